# psc

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include verify.mk
include own.mk
include views.mk

# Release 1.1, the compact outline
# Each target of release 1.0 runs on the compact layout as compact-TARGET, with its own build folders.
COMPACT = FLOW_BUILD=build/compact LAYOUT_CONFIG=flow/compact/config.mk \
          LAYOUT_FILES="flow/compact/pins.tcl flow/compact/pins.txt" OWN=build/own-compact \
          VIEWS_OWN=build/views-compact SIGNOFF_CONFIG=signoff/psc_compact.toml SIGNOFF_OUT=build/signoff-compact \
          OWN_UTILIZATION_PCT=67.6 HANDOFF=handoff/psc-compact

compact-%:
	$(MAKE) --no-print-directory $* $(COMPACT)
