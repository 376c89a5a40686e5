# psc of release 1.5, the repaired function at 833 ps with spare cells

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../spare/config.mk

# Floorplan
# Release 1.1's outline, core, pins and macro places. The repaired netlist, synthesized for 833 ps at high effort,
# fills this share of the core.
export OUTLINE_UTILIZATION = 68.0
