# psc in the compact outline of release 1.1

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk
COMPACT_DIR := $(FLOW_DIR)/compact

# Floorplan
# A 2:1 outline of at most 31,100 um2, on whole sites and rows with release 1.0's margins. The synthesized netlist
# of release 1.0 fills 67.6% of this core.
export DIE_AREA                      = 0 0 248.940 124.470
export CORE_AREA                     = 1.404 1.350 247.536 123.120
export OUTLINE_UTILIZATION           = 67.6
export OUTLINE_UTILIZATION_TOLERANCE = 1.0
export OUTLINE_ASPECT                = 2

# Macros and keep-outs
# The west region and the bank channels narrow to what their wires need, and the room goes east of the banks, where
# most of the image store's write queues stand. The image store stacks keep gaps of 2.7 um, which let wires cross
# a column on M2 and M4 where its macros block everything up to M4.
export WEST_WIDTH       = 6
export BANK_CHANNEL_MIN = 8
export BANK_CHANNEL_MAX = 12
export BANK_STORE_GAP   = 16
export STORE_CHANNEL    = 26
export FILL_CHANNEL     = 14
export STACK_GAP        = 2.7

# Pins
# Every pin keeps its edge and its place in release 1.0's order along it.
export PRE_IO_PLACEMENT_TCL = $(COMPACT_DIR)/pins.tcl
export PIN_ORDER            = $(COMPACT_DIR)/pins.txt

# ECO
# The ECO repairs hold at FF to 11 ps and setup at SS to 45 ps on extracted wires, so that sign-off keeps release
# 1.0's 8.7 ps of hold and 49.9 ps of setup. Sign-off reads setup about 9 ps better than the flow's own report.
export ECO_HOLD_MARGIN  = 11
export ECO_SETUP_MARGIN = 45
