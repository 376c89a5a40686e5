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

# Release 1.2, the status registers
# The patches in eco/ are applied to copies of rtl/ and tb/ in build/status, which synthesis, the bench and sign-off of
# release 1.2 read. Its layout is an ECO on release 1.1's final database, which is built first. Each target runs on
# release 1.2 as status-TARGET.
STATUS_DIR     = build/status
STATUS_PATCHES = eco/status_rtl.patch eco/status_tb.patch
STATUS_APPLY   = python3 scripts/apply_eco.py --out $(STATUS_DIR) $(foreach patch,$(STATUS_PATCHES),--patch $(patch)) \
                 --plusargs eco/status_plusargs.txt
STATUS = STATUS_RELEASE=1 FLOW_BUILD=$(STATUS_DIR) LAYOUT_CONFIG=flow/status/config.mk \
         LAYOUT_FILES="flow/compact/pins.tcl flow/compact/pins.txt" SYNTH_SOURCES="$(addprefix $(STATUS_DIR)/,$(SYNTH_SOURCES))" \
         ECO_SOURCE=build/compact/results/asap7/psc/eco ECO_SCRIPT=flow/status_eco.tcl LAYOUT_TARGETS="synth gds views picture insertion power" \
         BENCH_DESIGN=$(STATUS_DIR)/design.json BENCH_BUILD=$(STATUS_DIR)/sim OWN_RTL=$(STATUS_DIR)/rtl \
         OWN=build/own-status VIEWS_OWN=build/views-status SIGNOFF_CONFIG=signoff/psc_status.toml SIGNOFF_OUT=build/signoff-status \
         OWN_UTILIZATION_PCT=67.6 HANDOFF=handoff/psc-status OWN_CHAINS=build/compact/reports/asap7/psc/base/scan_chains.txt \
         OWN_PLACED=build/compact/results/asap7/psc/base/3_place.odb OWN_DEF=build/compact/psc_placed.def \
         FLOORPLAN_CONFIG=flow/compact/config.mk

status-patch:
	$(STATUS_APPLY)

status-%: status-patch
	$(MAKE) --no-print-directory $* $(STATUS)

# Directed cases of the status registers, each seen to fail on a copy of the patched RTL with one field broken,
# and the check on a fault that no read can see, where it must fail
ifeq ($(STATUS_RELEASE),1)
OWN_CHECKS += own-status-cases own-status-cases-bad
endif

own-status-cases:
	python3 scripts/check_status_cases.py --threads $(OWN_THREADS) --out $(OWN)/status_cases

own-status-cases-bad:
	$(call own_expect_failure,python3 scripts/check_status_cases.py --threads $(OWN_THREADS) \
	  --cases tests/cases/status_fields_bad --out $(OWN)/status_cases_bad,$(OWN)/status_cases_bad/check.log,\
	  tests/cases/status_fields_bad/expected.txt)

# Release 1.1's final database under the ECO, and its placed DEF for the floorplan check's bad case
ifeq ($(STATUS_RELEASE),1)
# The sub-make starts without this one's settings, which belong to release 1.2 and reach it through the
# environment as well.
STATUS_SETTINGS = STATUS_RELEASE FLOW_BUILD LAYOUT_CONFIG LAYOUT_FILES SYNTH_SOURCES ECO_SOURCE ECO_SCRIPT LAYOUT_TARGETS \
                  BENCH_DESIGN BENCH_BUILD OWN_RTL OWN VIEWS_OWN SIGNOFF_CONFIG SIGNOFF_OUT OWN_UTILIZATION_PCT HANDOFF \
                  OWN_CHAINS OWN_PLACED OWN_DEF FLOORPLAN_CONFIG STATUS_PATCHES

$(ECO_SOURCE)/6_final.odb: FORCE
	env -u MAKEFLAGS -u MFLAGS $(foreach setting,$(STATUS_SETTINGS),-u $(setting)) \
	  $(MAKE) --no-print-directory compact-place compact-eco FLOW_THREADS=$(FLOW_THREADS)
endif

# Release 1.1's layout with the ECO's cells marked and its nets drawn
ECO_PICTURE = $(STATUS_DIR)/psc_status_eco.png

status-eco-picture: status-patch
	$(MAKE) --no-print-directory $(STATUS) eco
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(STATUS_DIR)/results/asap7/psc/eco/6_final.def PICTURE_PNG=$(abspath $(ECO_PICTURE)) \
	  PICTURE_WIDTH=800 PICTURE_VIEW=picture_eco_view.tcl QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(STATUS_DIR)/eco_picture.log 2>&1 || { tail -20 $(STATUS_DIR)/eco_picture.log; exit 1; }
	@test -f $(ECO_PICTURE)
