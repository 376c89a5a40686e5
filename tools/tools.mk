# Tools of the flow

# Synthesis
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Synthesis effort of release 1.3; the earlier releases take the default
FAST_SYNTH_EFFORT = high

# Place and route, which the flow scripts run in place of OpenROAD
PNR_EXE      = /usr/local/bin/laypnr

# Simulation
SIM          = poppy

# Equivalence of a netlist with the RTL
EQUIV        = tools/equiv.sh

# Check of the router's log of a stage for constraints that matched nothing
CONSTRAINT_CHECK = python3 tools/check_constraints.py
