# Fill before detailed routing

# Fill every gap in the rows
# Fill and decap cells go in before the wires, so that the router sees their metal and no decap lands under a
# finished wire.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
