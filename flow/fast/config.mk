# psc of release 1.3, the 1.2 GHz grade, in the compact outline of release 1.1

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../compact/config.mk
FAST_DIR := $(FLOW_DIR)/fast

# Constraints
# The functional mode at 833 ps. The shift mode's constraints are constraints/psc_fast_shift.sdc, which the own
# checks and sign-off read, with the scan port delays and crossing bounds at 833 ps.
export SDC_FILE = $(PROJECT_DIR)/constraints/psc_fast_func.sdc

# Floorplan
# Release 1.1's outline, core, pins and macro places. The netlist synthesized for 833 ps at high effort fills this
# share of the core.
export OUTLINE_UTILIZATION = 67.7

# ECO
# The ECO repairs setup at SS to 15 ps on extracted wires, which sign-off reads about 9 ps higher. A larger margin
# buys its slack with SLVT cells, whose share of the cells must stay under 25%. Hold at FF keeps release 1.1's 11 ps.
export ECO_SETUP_MARGIN = 15
