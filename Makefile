# psc

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include verify.mk
include own.mk
include views.mk
include spare.mk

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

# A release with more patches moves the cases onto its patched sources first (STATUS_CASE_SOURCES).
STATUS_CASE_ARGS    ?=
STATUS_CASE_SOURCES ?=
STATUS_CASES         = $(if $(STATUS_CASE_SOURCES),$(OWN)/cases/status_fields,tests/cases/status_fields)
STATUS_CASES_BAD     = $(if $(STATUS_CASE_SOURCES),$(OWN)/cases/status_fields_bad,tests/cases/status_fields_bad)

# $(1) folder of the cases
define status_cases_move
	$(if $(STATUS_CASE_SOURCES),python3 scripts/rebase_cases.py --cases tests/cases/$(notdir $(1)) \
	  --sources $(STATUS_CASE_SOURCES) --out $(1))
endef

own-status-cases:
	$(call status_cases_move,$(STATUS_CASES))
	python3 scripts/check_status_cases.py --threads $(OWN_THREADS) --cases $(STATUS_CASES) --out $(OWN)/status_cases \
	  $(STATUS_CASE_ARGS)

own-status-cases-bad:
	$(call status_cases_move,$(STATUS_CASES_BAD))
	$(call own_expect_failure,python3 scripts/check_status_cases.py --threads $(OWN_THREADS) \
	  --cases $(STATUS_CASES_BAD) --out $(OWN)/status_cases_bad $(STATUS_CASE_ARGS),$(OWN)/status_cases_bad/check.log,\
	  $(STATUS_CASES_BAD)/expected.txt)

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

# Release 1.3, the 1.2 GHz grade
# Release 1.2's function, from the same patches on copies in build/fast, synthesized and laid out anew for an 833 ps
# core clock in release 1.1's outline and pins. Its design description gives the bench the new period. Synthesis
# runs at a higher effort, whose netlist needs fewer SLVT cells to close (run R21). Each target runs on release 1.3
# as fast-TARGET.
FAST_DIR     = build/fast
FAST_PATCHES = $(STATUS_PATCHES)
FAST_CLOCK   = --clock=clk=0.833
FAST_APPLY   = python3 scripts/apply_eco.py --out $(FAST_DIR) $(foreach patch,$(FAST_PATCHES),--patch $(patch)) \
               --plusargs eco/status_plusargs.txt $(FAST_CLOCK) --flow-config flow/fast/config.mk \
               --sdc constraints/psc_fast_func.sdc
FAST = FAST_RELEASE=1 FLOW_BUILD=$(FAST_DIR) LAYOUT_CONFIG=flow/fast/config.mk SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) \
       LAYOUT_FILES="flow/compact/pins.tcl flow/compact/pins.txt" SYNTH_SOURCES="$(addprefix $(FAST_DIR)/,$(SYNTH_SOURCES))" \
       FUNC_SDC=constraints/psc_fast_func.sdc SHIFT_SDC=constraints/psc_fast_shift.sdc CORE_PERIOD_PS=833 \
       BENCH_DESIGN=$(FAST_DIR)/design.json BENCH_BUILD=$(FAST_DIR)/sim OWN_RTL=$(FAST_DIR)/rtl \
       OWN=build/own-fast VIEWS_OWN=build/views-fast SIGNOFF_CONFIG=signoff/psc_fast.toml SIGNOFF_OUT=build/signoff-fast \
       OWN_UTILIZATION_PCT=$(FAST_UTILIZATION_PCT) HANDOFF=handoff/psc-fast FLOORPLAN_CONFIG=flow/fast/config.mk \
       STATUS_CASE_ARGS="--eco-arg=$(FAST_CLOCK)" LAYOUT_TARGETS="place gds views picture insertion power fast-reference"

# The utilization of the compact core that release 1.3's netlist fills, as its floorplan settings give it
FAST_UTILIZATION_PCT = $(shell sed -n 's/^export OUTLINE_UTILIZATION *= *//p' flow/fast/config.mk)

fast-patch:
	$(FAST_APPLY)

fast-%: fast-patch
	$(MAKE) --no-print-directory $* $(FAST)

ifeq ($(FAST_RELEASE),1)
OWN_CHECKS += own-status-cases own-status-cases-bad
endif

# Release 1.2's final DEF, against which release 1.3's ports, pin order and outline are frozen
ifeq ($(FAST_RELEASE),1)
FAST_SETTINGS = FAST_RELEASE FLOW_BUILD LAYOUT_CONFIG LAYOUT_FILES SYNTH_SOURCES FUNC_SDC SHIFT_SDC CORE_PERIOD_PS BENCH_DESIGN \
                BENCH_BUILD OWN_RTL OWN VIEWS_OWN SIGNOFF_CONFIG SIGNOFF_OUT OWN_UTILIZATION_PCT HANDOFF FLOORPLAN_CONFIG \
                STATUS_CASE_ARGS LAYOUT_TARGETS SYNTH_EFFORT

fast-reference:
	env -u MAKEFLAGS -u MFLAGS $(foreach setting,$(FAST_SETTINGS),-u $(setting)) \
	  $(MAKE) --no-print-directory status-eco FLOW_THREADS=$(FLOW_THREADS)
endif

# Release 1.4, spare cells
# Release 1.3's routed layout with clusters of spare gates and flops in its free sites, for later metal-only fixes.
# The function, constraints and bench are release 1.3's, patched into build/spare. The spares are added by a stage
# on release 1.3's final database, which is built first. Each target runs on release 1.4 as spare-TARGET.
SPARE_DIR     = build/spare
SPARE_BASE    = fast
SPARE_APPLY   = python3 scripts/apply_eco.py --out $(SPARE_DIR) $(foreach patch,$(FAST_PATCHES),--patch $(patch)) \
                --plusargs eco/status_plusargs.txt $(FAST_CLOCK) --flow-config flow/spare/config.mk \
                --sdc constraints/psc_fast_func.sdc
SPARE = SPARE_RELEASE=1 FLOW_BUILD=$(SPARE_DIR) LAYOUT_CONFIG=flow/spare/config.mk \
        LAYOUT_FILES="flow/compact/pins.tcl flow/compact/pins.txt flow/spare/plan.txt scripts/plan_spares.py" \
        SYNTH_SOURCES="$(addprefix $(FAST_DIR)/,$(SYNTH_SOURCES))" \
        FUNC_SDC=constraints/psc_fast_func.sdc SHIFT_SDC=constraints/psc_fast_shift.sdc CORE_PERIOD_PS=833 \
        ECO_SOURCE=build/fast/results/asap7/psc/eco ECO_SCRIPT=flow/spare_eco.tcl \
        BENCH_DESIGN=$(SPARE_DIR)/design.json BENCH_BUILD=$(SPARE_DIR)/sim OWN_RTL=$(SPARE_DIR)/rtl \
        OWN=build/own-spare VIEWS_OWN=build/views-spare SIGNOFF_CONFIG=signoff/psc_spare.toml SIGNOFF_OUT=build/signoff-spare \
        OWN_UTILIZATION_PCT=$(FAST_UTILIZATION_PCT) HANDOFF=handoff/psc-spare FLOORPLAN_CONFIG=flow/fast/config.mk \
        OWN_SYNTH=build/fast/synth/psc.v OWN_CHAINS=build/fast/reports/asap7/psc/base/scan_chains.txt \
        OWN_PLACED=build/fast/results/asap7/psc/base/3_place.odb OWN_DEF=build/fast/psc_placed.def \
        STATUS_CASE_ARGS="--eco-arg=$(FAST_CLOCK)" LAYOUT_TARGETS="gds views picture insertion power list-spares"

spare-patch:
	$(SPARE_APPLY)

spare-%: spare-patch
	$(MAKE) --no-print-directory $* $(SPARE)

ifeq ($(SPARE_RELEASE),1)
OWN_CHECKS += own-status-cases own-status-cases-bad own-spares own-spares-bad
endif

# Release 1.3's final database under the spares, with its placed DEF and scan chains for the own checks
ifeq ($(SPARE_RELEASE),1)
SPARE_SETTINGS = SPARE_RELEASE FLOW_BUILD LAYOUT_CONFIG LAYOUT_FILES SYNTH_SOURCES FUNC_SDC SHIFT_SDC CORE_PERIOD_PS \
                 ECO_SOURCE ECO_SCRIPT BENCH_DESIGN BENCH_BUILD OWN_RTL OWN VIEWS_OWN SIGNOFF_CONFIG SIGNOFF_OUT \
                 OWN_UTILIZATION_PCT HANDOFF FLOORPLAN_CONFIG OWN_SYNTH OWN_CHAINS OWN_PLACED OWN_DEF STATUS_CASE_ARGS \
                 LAYOUT_TARGETS SPARE_DIR SPARE_BASE STATUS_CASE_SOURCES SPARE_BAD_EXPECTED

$(ECO_SOURCE)/6_final.odb: FORCE
	env -u MAKEFLAGS -u MFLAGS $(foreach setting,$(SPARE_SETTINGS),-u $(setting)) \
	  $(MAKE) --no-print-directory $(SPARE_BASE)-place $(SPARE_BASE)-eco FLOW_THREADS=$(FLOW_THREADS)

# Cluster places from the logic of the layout under the spares
export SPARE_PLAN    = $(abspath flow/spare/plan.txt)
export SPARE_TARGETS = $(abspath $(SPARE_DIR)/spare_targets.txt)

$(SPARE_TARGETS): $(ECO_SOURCE)/6_final.odb flow/spare/plan.txt scripts/plan_spares.py
	python3 scripts/plan_spares.py --def $(ECO_SOURCE)/6_final.def --plan flow/spare/plan.txt --out $@

$(ECO_RESULTS)/6_1_fill.odb: $(SPARE_TARGETS)

HANDOFF_FILES += $(SPARE_LIST)
SPARE_DEF      = $(ECO_RESULTS)/6_final.def
endif

# List of the spare cells by cluster, unit and place, handed off with the views
SPARE_LIST = $(VIEWS_OWN)/spare_cells.txt

list-spares: $(ECO_RESULTS)/6_final.odb scripts/list_spares.py
	@mkdir -p $(VIEWS_OWN)
	python3 scripts/list_spares.py --def $(ECO_RESULTS)/6_final.def --targets $(SPARE_TARGETS) --out $(SPARE_LIST) \
	  $(if $(SPARE_USED),--used $(SPARE_USED))

# Release 1.3's layout with the spare clusters marked
SPARE_PICTURE = $(SPARE_DIR)/psc_spare_clusters.png

spare-cluster-picture: spare-patch
	$(MAKE) --no-print-directory $(SPARE) eco
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(SPARE_DIR)/results/asap7/psc/eco/6_final.def PICTURE_PNG=$(abspath $(SPARE_PICTURE)) \
	  PICTURE_WIDTH=1200 PICTURE_VIEW=picture_spare_view.tcl QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(SPARE_DIR)/cluster_picture.log 2>&1 || { tail -20 $(SPARE_DIR)/cluster_picture.log; exit 1; }
	@test -f $(SPARE_PICTURE)

# Release 1.5, the repaired function
# Release 1.3's function with two faults repaired: the drain keeps each macro for the unit that read at the last edge,
# so full blocks bound in turn keep one bind every 11 cycles, and a prefetch that an invalidate of its handle overtakes
# is dropped, or its fetch marked. The repair's patches follow the status patches on copies in build/fix-base, which
# is synthesized and laid out anew for 833 ps as release 1.3 is. Release 1.4's spare stage then adds the spare
# clusters in build/fix. Each target runs on the layout under the spares as fixbase-TARGET, and on release 1.5 as
# fix-TARGET.
FIXBASE_DIR   = build/fix-base
FIX_DIR       = build/fix
FIX_PATCHES   = $(STATUS_PATCHES) eco/fix_rtl.patch eco/fix_tb.patch
FIX_CASE_ARGS = --eco-arg=$(FAST_CLOCK) --eco-arg=--patch --eco-arg=eco/fix_rtl.patch --eco-arg=--patch --eco-arg=eco/fix_tb.patch

# $(1) folder of the patched copies
fix_apply = python3 scripts/apply_eco.py --out $(1) $(foreach patch,$(FIX_PATCHES),--patch $(patch)) \
            --plusargs eco/status_plusargs.txt $(FAST_CLOCK) --flow-config flow/fix/config.mk \
            --sdc constraints/psc_fast_func.sdc

FIXBASE = FAST_RELEASE=1 FLOW_BUILD=$(FIXBASE_DIR) LAYOUT_CONFIG=flow/fix/config.mk SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) \
          LAYOUT_FILES="flow/compact/pins.tcl flow/compact/pins.txt" SYNTH_SOURCES="$(addprefix $(FIXBASE_DIR)/,$(SYNTH_SOURCES))" \
          FUNC_SDC=constraints/psc_fast_func.sdc SHIFT_SDC=constraints/psc_fast_shift.sdc CORE_PERIOD_PS=833 \
          BENCH_DESIGN=$(FIXBASE_DIR)/design.json BENCH_BUILD=$(FIXBASE_DIR)/sim OWN_RTL=$(FIXBASE_DIR)/rtl \
          OWN=build/own-fix-base VIEWS_OWN=build/views-fix-base SIGNOFF_CONFIG=signoff/psc_fix.toml \
          SIGNOFF_OUT=build/signoff-fix-base OWN_UTILIZATION_PCT=$(FIX_UTILIZATION_PCT) HANDOFF=build/handoff-fix-base \
          FLOORPLAN_CONFIG=flow/fix/config.mk STATUS_CASE_ARGS="$(FIX_CASE_ARGS)" LAYOUT_TARGETS="place eco"

FIX = SPARE_RELEASE=1 SPARE_DIR=$(FIX_DIR) SPARE_BASE=fixbase FLOW_BUILD=$(FIX_DIR) LAYOUT_CONFIG=flow/fix/config.mk \
      LAYOUT_FILES="flow/compact/pins.tcl flow/compact/pins.txt flow/spare/plan.txt scripts/plan_spares.py" \
      SYNTH_SOURCES="$(addprefix $(FIXBASE_DIR)/,$(SYNTH_SOURCES))" \
      FUNC_SDC=constraints/psc_fast_func.sdc SHIFT_SDC=constraints/psc_fast_shift.sdc CORE_PERIOD_PS=833 \
      ECO_SOURCE=$(FIXBASE_DIR)/results/asap7/psc/eco ECO_SCRIPT=flow/spare_eco.tcl \
      BENCH_DESIGN=$(FIX_DIR)/design.json BENCH_BUILD=$(FIX_DIR)/sim OWN_RTL=$(FIX_DIR)/rtl \
      OWN=build/own-fix VIEWS_OWN=build/views-fix SIGNOFF_CONFIG=signoff/psc_fix.toml SIGNOFF_OUT=build/signoff-fix \
      OWN_UTILIZATION_PCT=$(FIX_UTILIZATION_PCT) HANDOFF=handoff/psc-fix FLOORPLAN_CONFIG=flow/fix/config.mk \
      OWN_SYNTH=$(FIXBASE_DIR)/synth/psc.v OWN_CHAINS=$(FIXBASE_DIR)/reports/asap7/psc/base/scan_chains.txt \
      OWN_PLACED=$(FIXBASE_DIR)/results/asap7/psc/base/3_place.odb OWN_DEF=$(FIXBASE_DIR)/psc_placed.def \
      STATUS_CASE_ARGS="$(FIX_CASE_ARGS)" STATUS_CASE_SOURCES=$(FIX_DIR) \
      SPARE_BAD_EXPECTED=tests/cases/spares_bad/expected_fix.txt \
      LAYOUT_TARGETS="gds views picture insertion power list-spares fix-reference"

# The utilization of the compact core that release 1.5's netlist fills, as its floorplan settings give it
FIX_UTILIZATION_PCT = $(shell sed -n 's/^export OUTLINE_UTILIZATION *= *//p' flow/fix/config.mk)

fixbase-patch:
	$(call fix_apply,$(FIXBASE_DIR))

fixbase-%: fixbase-patch
	$(MAKE) --no-print-directory $* $(FIXBASE)

fix-patch:
	$(call fix_apply,$(FIX_DIR))

fix-%: fix-patch
	$(MAKE) --no-print-directory $* $(FIX)

# Release 1.4's final DEF, against which release 1.5's ports, pin order and outline are frozen
ifeq ($(SPARE_BASE),fixbase)
fix-reference:
	env -u MAKEFLAGS -u MFLAGS $(foreach setting,$(SPARE_SETTINGS),-u $(setting)) \
	  $(MAKE) --no-print-directory spare-eco FLOW_THREADS=$(FLOW_THREADS)
endif

# Release 1.6, cmd_busy over a prefetch's allocation
# Release 1.5's function with the lookup counting its allocation register as busy, so that cmd_busy stays high while
# a prefetch takes its miss entry. The repair's patches follow release 1.5's on copies in build/busy, which are
# synthesized for the equivalence checks. The layout is release 1.5's final database, where a metal-only stage
# connects a spare AND2 and a spare BUFx2, and each target runs on release 1.6 as busy-TARGET.
BUSY_DIR       = build/busy
BUSY_PATCHES   = $(FIX_PATCHES) eco/busy_rtl.patch eco/busy_tb.patch
BUSY_CASE_ARGS = $(FIX_CASE_ARGS) --eco-arg=--patch --eco-arg=eco/busy_rtl.patch --eco-arg=--patch --eco-arg=eco/busy_tb.patch
BUSY_APPLY     = python3 scripts/apply_eco.py --out $(BUSY_DIR) $(foreach patch,$(BUSY_PATCHES),--patch $(patch)) \
                 --plusargs eco/status_plusargs.txt $(FAST_CLOCK) --flow-config flow/busy/config.mk \
                 --sdc constraints/psc_fast_func.sdc
BUSY = BUSY_RELEASE=1 FLOW_BUILD=$(BUSY_DIR) LAYOUT_CONFIG=flow/busy/config.mk SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) \
       LAYOUT_FILES="flow/compact/pins.tcl flow/compact/pins.txt" SYNTH_SOURCES="$(addprefix $(BUSY_DIR)/,$(SYNTH_SOURCES))" \
       FUNC_SDC=constraints/psc_fast_func.sdc SHIFT_SDC=constraints/psc_fast_shift.sdc CORE_PERIOD_PS=833 \
       ECO_SOURCE=$(FIX_DIR)/results/asap7/psc/eco ECO_SCRIPT=flow/busy_eco.tcl \
       BENCH_DESIGN=$(BUSY_DIR)/design.json BENCH_BUILD=$(BUSY_DIR)/sim OWN_RTL=$(BUSY_DIR)/rtl \
       OWN=build/own-busy VIEWS_OWN=build/views-busy SIGNOFF_CONFIG=signoff/psc_busy.toml SIGNOFF_OUT=build/signoff-busy \
       OWN_UTILIZATION_PCT=$(FIX_UTILIZATION_PCT) HANDOFF=handoff/psc-busy FLOORPLAN_CONFIG=flow/fix/config.mk \
       OWN_SYNTH=$(FIXBASE_DIR)/synth/psc.v OWN_CHAINS=$(FIXBASE_DIR)/reports/asap7/psc/base/scan_chains.txt \
       OWN_PLACED=$(FIXBASE_DIR)/results/asap7/psc/base/3_place.odb OWN_DEF=$(FIXBASE_DIR)/psc_placed.def \
       STATUS_CASE_ARGS="$(BUSY_CASE_ARGS)" STATUS_CASE_SOURCES=$(BUSY_DIR) \
       SPARE_BAD_EXPECTED=tests/cases/spares_bad/expected_fix.txt \
       SIGNOFF_EARLY_DEF=$(BUSY_DIR)/results/asap7/psc/eco/6_final.def \
       LAYOUT_TARGETS="synth gds views picture insertion power list-spares"

busy-patch:
	$(BUSY_APPLY)

busy-%: busy-patch
	$(MAKE) --no-print-directory $* $(BUSY)

ifeq ($(BUSY_RELEASE),1)
OWN_CHECKS += own-status-cases own-status-cases-bad own-spares own-spares-bad own-spares-used-bad own-busy-case-bad
endif

# Release 1.6's test patch on release 1.5's sources, where the directed case and the idle check must fail
BUSY_CASE_BAD = $(OWN)/busy_case_bad

own-busy-case-bad:
	python3 scripts/apply_eco.py --out $(BUSY_CASE_BAD) $(foreach patch,$(FIX_PATCHES) eco/busy_tb.patch,--patch $(patch)) \
	  --plusargs tests/cases/busy_case/plusargs.txt $(FAST_CLOCK)
	$(call own_expect_failure,BENCH_DESIGN=$(BUSY_CASE_BAD)/design.json BENCH_BUILD=$(BUSY_CASE_BAD)/sim \
	  BENCH_THREADS=$(OWN_THREADS) python3 scripts/run_bench.py; status=$$?; cat $(BUSY_CASE_BAD)/sim/run.*.log; \
	  exit $$status,$(BUSY_CASE_BAD)/check.log,tests/cases/busy_case/expected.txt)

# Release 1.5's final database under the metal-only stage, with its spare plan and the spares that the stage connects
ifeq ($(BUSY_RELEASE),1)
BUSY_SETTINGS = BUSY_RELEASE FLOW_BUILD LAYOUT_CONFIG LAYOUT_FILES SYNTH_SOURCES FUNC_SDC SHIFT_SDC CORE_PERIOD_PS \
                ECO_SOURCE ECO_SCRIPT BENCH_DESIGN BENCH_BUILD OWN_RTL OWN VIEWS_OWN SIGNOFF_CONFIG SIGNOFF_OUT \
                OWN_UTILIZATION_PCT HANDOFF FLOORPLAN_CONFIG OWN_SYNTH OWN_CHAINS OWN_PLACED OWN_DEF STATUS_CASE_ARGS \
                STATUS_CASE_SOURCES SPARE_BAD_EXPECTED SIGNOFF_EARLY_DEF LAYOUT_TARGETS SYNTH_EFFORT

$(ECO_SOURCE)/6_final.odb: FORCE
	env -u MAKEFLAGS -u MFLAGS $(foreach setting,$(BUSY_SETTINGS),-u $(setting)) \
	  $(MAKE) --no-print-directory fix-eco FLOW_THREADS=$(FLOW_THREADS)

export SPARE_TARGETS = $(abspath $(FIX_DIR)/spare_targets.txt)
SPARE_USED     = $(ECO_RESULTS)/spares_used.txt
SPARE_DEF      = $(ECO_RESULTS)/6_final.def
HANDOFF_FILES += $(SPARE_LIST)
endif

# The part of release 1.6's layout around the change, with the used spares and the new nets marked
BUSY_PICTURE = $(BUSY_DIR)/psc_busy_eco.png

busy-eco-picture: busy-patch
	$(MAKE) --no-print-directory $(BUSY) eco
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(BUSY_DIR)/results/asap7/psc/eco/6_final.def PICTURE_PNG=$(abspath $(BUSY_PICTURE)) \
	  PICTURE_USED=$(BUSY_DIR)/results/asap7/psc/eco/spares_used.txt PICTURE_AREA="24 60 76 106" PICTURE_WIDTH=800 \
	  PICTURE_VIEW=picture_busy_view.tcl QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(BUSY_DIR)/eco_picture.log 2>&1 || { tail -20 $(BUSY_DIR)/eco_picture.log; exit 1; }
	@test -f $(BUSY_PICTURE)

# Random streams of full blocks in turn, 180 of them in three runs, outside CI and sign-off
# The stream check must pass on release 1.5 and fail on its patched sources without the repair of the drain.
TURN_STRESS = python3 scripts/apply_eco.py --plusargs tests/cases/turn_stress/plusargs.txt $(FAST_CLOCK)
TURN_STRESS_PATCHES = eco/fix_tb.patch tests/cases/turn_stress/turn_stress.patch

turn-stress:
	$(TURN_STRESS) --out build/turn-stress $(foreach patch,$(STATUS_PATCHES) eco/fix_rtl.patch $(TURN_STRESS_PATCHES),--patch $(patch))
	BENCH_DESIGN=build/turn-stress/design.json BENCH_BUILD=build/turn-stress/sim python3 scripts/run_bench.py

turn-stress-bad:
	$(TURN_STRESS) --out build/turn-stress-bad $(foreach patch,$(STATUS_PATCHES) $(TURN_STRESS_PATCHES),--patch $(patch))
	! BENCH_DESIGN=build/turn-stress-bad/design.json BENCH_BUILD=build/turn-stress-bad/sim python3 scripts/run_bench.py
