# Own checks beyond sign-off

FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
OWN         = build/own
OWN_THREADS = 4
OWN_TIMEOUT = 900

# Layout under test
# Give OWN_FLOW=build/flow_full, or OWN_DB and OWN_SPEF, to check a later run. By default the latest database of the
# run is taken, so the clock tree and hold checks fail until a tree exists.
OWN_FLOW     ?= $(FLOW_BUILD)
OWN_RESULTS  ?= $(OWN_FLOW)/results/asap7/psc/base
OWN_REPORTS  ?= $(OWN_FLOW)/reports/asap7/psc/base
OWN_LOGS     ?= $(OWN_FLOW)/logs/asap7/psc/base
OWN_PLACED   ?= $(OWN_RESULTS)/3_place.odb
OWN_LATER    = $(wildcard $(OWN_RESULTS)/4_cts.odb $(OWN_RESULTS)/5_route.odb $(OWN_RESULTS)/6_final.odb)
OWN_DB       ?= $(lastword $(OWN_PLACED) $(OWN_LATER))
OWN_SPEF     ?= $(if $(findstring 6_final,$(OWN_DB)),$(wildcard $(OWN_RESULTS)/6_final.spef))
OWN_SYNTH    ?= $(OWN_FLOW)/synth/psc.v
OWN_CHAINS   ?= $(OWN_REPORTS)/scan_chains.txt
OWN_DEF      ?= $(OWN_FLOW)/psc_placed.def
FLOORPLAN_CONFIG ?= $(LAYOUT_CONFIG)
FUNC_SDC     ?= constraints/psc_func.sdc
CORE_PERIOD_PS ?= 937
OWN_SDC       = $(FUNC_SDC)
CORE_PERIOD_NS = $(shell echo $(CORE_PERIOD_PS) | awk '{printf "%g", $$1 / 1000}')
SHIFT_SDC    ?= constraints/psc_shift.sdc
OWN_MODE_SDCS = func:$(FUNC_SDC) shift:$(SHIFT_SDC)
OWN_RTL      ?= rtl

# Libraries by corner
OWN_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
OWN_RC       = $(FLOW_HOME)/platforms/asap7/setRC.tcl
OWN_MACROS   = fakeram_256x128 fakeram_32x46 fakeregfile_64x64
own_groups    = AO_$(1)_nldm_211120.lib.gz INVBUF_$(1)_nldm_220122.lib.gz OA_$(1)_nldm_211120.lib.gz \
                SIMPLE_$(1)_nldm_211120.lib.gz SEQ_$(1)_nldm_220123.lib
own_cell_libs = $(foreach vt,LVT SLVT,$(foreach group,$(call own_groups,$(vt)_$(1)),$(OWN_LIB_DIR)/asap7sc7p5t_$(group)))
own_libs      = $(call own_cell_libs,$(1)) $(foreach macro,$(OWN_MACROS),$(OWN_LIB_DIR)/$(macro).lib)
OWN_CORNERS  = slow:SS fast:FF typical:TT

# Specification's targets
OWN_UTILIZATION_PCT    = 53
OWN_UTILIZATION_SLACK  = 1.0
OWN_SKEW_PS            = 80
OWN_INSERTION_PS       = 350
OWN_HOLD_PCT           = 10
OWN_SLVT_PCT           = 25
OWN_IDLE_PCT           = 15
OWN_HIT_LATENCY        = 7

SIM_RUNNER ?= tools/sim.sh
OWN_PNR     = OWN_SDC=$(OWN_SDC) OWN_RC=$(OWN_RC) timeout $(OWN_TIMEOUT) \
              $(PNR_EXE) -exit -no_init -threads $(OWN_THREADS)
OWN_SIM_RUN = env SIM_THREADS=$(OWN_THREADS) SIM_TIMEOUT=$(OWN_TIMEOUT) $(SIM_RUNNER)

.PHONY: report-eco own-checks own-scan-shift own-scan-shift-bad own-reset-x own-reset-x-bad own-utilization own-utilization-bad \
        own-clock-tree own-clock-tree-bad own-hold-buffers own-hold-buffers-bad own-slvt own-slvt-bad \
        own-idle-power own-idle-power-bad own-floorplan-bad own-hit-latency own-hit-latency-bad \
        report-hold report-setup-classes report-clock-sinks report-congestion report-congestion-bad

# Run a check on its bad input, and pass only if it fails there with every line of the expected messages
# $(1) command, $(2) log, $(3) file of expected lines
define own_expect_failure
	@mkdir -p $(dir $(2))
	@if ( $(1) ) > $(2) 2>&1; then cat $(2); echo "Own: the check passed on its bad input"; exit 1; fi
	@cat $(2)
	@while read -r line; do \
	  [ -z "$$line" ] || grep -qF -- "$$line" $(2) || { echo "Own: the bad input failed, but not with: $$line"; exit 1; }; \
	done < $(3)
	@echo "Own: the check failed on its bad input, as it must"
endef

# Netlist and cell models of a database
# $(1) database, $(2) folder
define own_netlist
	@mkdir -p $(2)
	OWN_DB=$(1) OWN_NETLIST=$(2)/psc.v OWN_MACROS=22 $(OWN_PNR) scripts/check_netlist.tcl
	python3 scripts/check_gate_cells.py --netlist $(2)/psc.v $(foreach lib,$(call own_cell_libs,TT),--liberty $(lib)) \
	  $(foreach macro,$(OWN_MACROS),--macro-model models/$(macro).v) --out $(2)/cells
endef

OWN_GATE_MODELS = $(1)/cells/cells.v $(1)/cells/cells_extra.v $(foreach macro,$(OWN_MACROS),models/$(macro).v)

# Scan shift through every chain
own-scan-shift:
	$(call own_netlist,$(OWN_DB),$(OWN)/scan)
	python3 scripts/check_scan_shift.py --netlist $(OWN)/scan/psc.v --chains $(OWN_CHAINS) --build $(OWN)/scan/sim \
	  --simulator "$(OWN_SIM_RUN)" $(foreach model,$(call OWN_GATE_MODELS,$(OWN)/scan),--models $(model))

own-scan-shift-bad:
	$(call own_netlist,$(OWN_DB),$(OWN)/scan_bad)
	python3 tests/cases/scan_shift/make_bad_case.py --netlist $(OWN)/scan_bad/psc.v --chains $(OWN_CHAINS) \
	  --out $(OWN)/scan_bad/psc_broken.v
	$(call own_expect_failure,python3 scripts/check_scan_shift.py --netlist $(OWN)/scan_bad/psc_broken.v \
	  --chains $(OWN_CHAINS) --build $(OWN)/scan_bad/sim --simulator "$(OWN_SIM_RUN)" \
	  $(foreach model,$(call OWN_GATE_MODELS,$(OWN)/scan_bad),--models $(model)),$(OWN)/scan_bad/check.log,\
	  tests/cases/scan_shift/expected.txt)

# Four-state reset of the RTL
own-reset-x:
	python3 scripts/check_reset_x.py --simulator "$(OWN_SIM_RUN)" --rtl $(OWN_RTL) --build $(OWN)/reset_x

own-reset-x-bad:
	rm -rf $(OWN)/reset_x_bad
	mkdir -p $(OWN)/reset_x_bad
	cp -r $(OWN_RTL) $(OWN)/reset_x_bad/rtl
	cd $(OWN)/reset_x_bad && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/tests/cases/reset_x/remove_reset.patch
	$(call own_expect_failure,python3 scripts/check_reset_x.py --simulator "$(OWN_SIM_RUN)" \
	  --rtl $(OWN)/reset_x_bad/rtl --build $(OWN)/reset_x_bad/sim,$(OWN)/reset_x_bad/check.log,\
	  tests/cases/reset_x/expected.txt)

# Hit latency from the accepted handle to the first write at an image store macro, on the RTL workload
own-hit-latency:
	python3 scripts/check_hit_latency.py --simulator "$(OWN_SIM_RUN)" --limit $(OWN_HIT_LATENCY) --rtl $(OWN_RTL) \
	  --build $(OWN)/hit_latency

own-hit-latency-bad:
	rm -rf $(OWN)/hit_latency_bad
	mkdir -p $(OWN)/hit_latency_bad
	cp -r $(OWN_RTL) $(OWN)/hit_latency_bad/rtl
	cd $(OWN)/hit_latency_bad && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/tests/cases/hit_latency/delay_write.patch
	$(call own_expect_failure,python3 scripts/check_hit_latency.py --simulator "$(OWN_SIM_RUN)" --limit $(OWN_HIT_LATENCY) \
	  --rtl $(OWN)/hit_latency_bad/rtl --build $(OWN)/hit_latency_bad/sim,$(OWN)/hit_latency_bad/check.log,\
	  tests/cases/hit_latency/expected.txt)

# Core utilization
own-utilization:
	OWN_DB=$(OWN_DB) OWN_SYNTH_NETLIST=$(OWN_SYNTH) OWN_UTILIZATION_PCT=$(OWN_UTILIZATION_PCT) \
	  OWN_UTILIZATION_TOLERANCE=$(OWN_UTILIZATION_SLACK) $(OWN_PNR) scripts/check_utilization.tcl

own-utilization-bad:
	@mkdir -p $(OWN)/utilization_bad
	python3 tests/cases/utilization/make_bad_case.py $(OWN_SYNTH) $(OWN)/utilization_bad/psc.v
	$(call own_expect_failure,OWN_DB=$(OWN_DB) OWN_SYNTH_NETLIST=$(OWN)/utilization_bad/psc.v \
	  OWN_UTILIZATION_PCT=$(OWN_UTILIZATION_PCT) OWN_UTILIZATION_TOLERANCE=$(OWN_UTILIZATION_SLACK) \
	  $(OWN_PNR) scripts/check_utilization.tcl,$(OWN)/utilization_bad/check.log,tests/cases/utilization/expected.txt)

# Clock skew and insertion delay at every corner
# $(1) database, $(2) parasitics
define own_clock_tree
	status=0; for corner in $(OWN_CORNERS); do \
	  OWN_CORNER=$${corner%%:*} OWN_LIBS="$(call own_libs,$${corner##*:})" OWN_DB=$(1) OWN_SPEF=$(2) \
	  OWN_SKEW_LIMIT_PS=$(OWN_SKEW_PS) OWN_INSERTION_LIMIT_PS=$(OWN_INSERTION_PS) \
	  OWN_MACRO_CLOCK_PINS=32 OWN_PERIOD_PS=$(CORE_PERIOD_PS) \
	  $(OWN_PNR) scripts/check_clock_tree.tcl || status=1; \
	done; exit $$status
endef

own-clock-tree:
	$(call own_clock_tree,$(OWN_DB),$(OWN_SPEF))

own-clock-tree-bad:
	@mkdir -p $(OWN)/clock_tree_bad
	OWN_DB=$(OWN_PLACED) OWN_LIBS="$(call own_libs,SS)" OWN_BAD_DB=$(OWN)/clock_tree_bad/psc.odb OWN_BAD_STAGES=8 \
	  $(OWN_PNR) tests/cases/clock_tree/make_bad_case.tcl > $(OWN)/clock_tree_bad/make.log 2>&1 \
	  || { tail $(OWN)/clock_tree_bad/make.log; exit 1; }
	$(call own_expect_failure,$(call own_clock_tree,$(OWN)/clock_tree_bad/psc.odb,),$(OWN)/clock_tree_bad/check.log,\
	  tests/cases/clock_tree/expected.txt)

# Hold repair share of the cell area
OWN_HOLD = OWN_HOLD_LIMIT_PCT=$(OWN_HOLD_PCT) OWN_HOLD_NAMES='hold*' OWN_DELAY_CELLS='HB*' OWN_LIBS="$(call own_libs,SS)"

own-hold-buffers:
	OWN_DB=$(OWN_DB) $(OWN_HOLD) $(OWN_PNR) scripts/check_hold_buffers.tcl

own-hold-buffers-bad:
	@mkdir -p $(OWN)/hold_buffers_bad
	OWN_DB=$(OWN_PLACED) OWN_LIBS="$(call own_libs,FF)" OWN_BAD_DB=$(OWN)/hold_buffers_bad/psc.odb \
	  OWN_BAD_HOLD_MARGIN=150 $(OWN_PNR) tests/cases/hold_buffers/make_bad_case.tcl > $(OWN)/hold_buffers_bad/make.log \
	  2>&1 || { tail $(OWN)/hold_buffers_bad/make.log; exit 1; }
	$(call own_expect_failure,OWN_DB=$(OWN)/hold_buffers_bad/psc.odb $(OWN_HOLD) \
	  $(OWN_PNR) scripts/check_hold_buffers.tcl,$(OWN)/hold_buffers_bad/check.log,tests/cases/hold_buffers/expected.txt)

# SLVT share of the cells
OWN_SLVT = OWN_SLVT_LIMIT_PCT=$(OWN_SLVT_PCT) OWN_SLVT_CELLS='*_ASAP7_75t_SL'

own-slvt:
	OWN_DB=$(OWN_DB) $(OWN_SLVT) $(OWN_PNR) scripts/check_slvt.tcl

own-slvt-bad:
	@mkdir -p $(OWN)/slvt_bad
	OWN_DB=$(OWN_DB) OWN_BAD_DB=$(OWN)/slvt_bad/psc.odb $(OWN_PNR) tests/cases/slvt/make_bad_case.tcl
	$(call own_expect_failure,OWN_DB=$(OWN)/slvt_bad/psc.odb $(OWN_SLVT) $(OWN_PNR) scripts/check_slvt.tcl,\
	  $(OWN)/slvt_bad/check.log,tests/cases/slvt/expected.txt)

# Idle power against the sustained workload, at the typical corner
# The workload runs on the netlist of the database under test. Its activity is dumped from just before the sustained
# window, so that the file holds both windows and little else.
# $(1) database, $(2) parasitics, $(3) folder
OWN_DUMP_FROM_NS = 3000

define own_activity
	$(call own_netlist,$(1),$(2))
	printf '%s\n' $(call OWN_GATE_MODELS,$(2)) $(2)/psc.v tb/psc_ref.sv tb/psc_tb.sv tests/psc_power_tb.sv > $(2)/files.f
	$(OWN_SIM_RUN) $(2)/files.f psc_power_tb $(2)/workload.log +test=workload +period_ns=$(CORE_PERIOD_NS) \
	  +dump=$(abspath $(2))/workload.vcd +dump_from_ns=$(OWN_DUMP_FROM_NS) || { tail -20 $(2)/workload.log; exit 1; }
	@grep -E '^(FIGURE|BENCH)' $(2)/workload.log
endef

OWN_DUMP_SCOPE = psc_power_tb/bench/dut

# $(1) database, $(2) parasitics, $(3) folder
own_power_check = OWN_DB=$(1) OWN_SPEF=$(2) OWN_LIBS="$(call own_libs,TT)" OWN_VCD=$(3)/workload.vcd \
  OWN_VCD_SCOPE=$(OWN_DUMP_SCOPE) OWN_SIM_LOG=$(3)/workload.log OWN_DUMP_FROM_NS=$(OWN_DUMP_FROM_NS) OWN_WORK=$(3) \
  OWN_IDLE_LIMIT_PCT=$(OWN_IDLE_PCT) $(OWN_PNR) scripts/check_idle_power.tcl

# Activity of each measured window as SAIF, written from the dump before it is removed
# Give OWN_SAIF_DIR to keep it. The simulator's own SAIF runs from a start time to the end of the run, so it cannot
# hold a window that ends before the run does.
OWN_SAIF_DIR ?=
OWN_SAIF_WINDOWS = sustained idle

# $(1) folder
own_saif = python3 scripts/write_saif.py --vcd $(1)/workload.vcd --scope $(OWN_DUMP_SCOPE) --netlist $(1)/psc.v \
  --log $(1)/workload.log $(foreach window,$(OWN_SAIF_WINDOWS),--window $(window)=$(OWN_SAIF_DIR)/psc_$(window).saif)

own-idle-power:
	$(call own_activity,$(OWN_DB),$(OWN)/idle_power)
	$(call own_power_check,$(OWN_DB),$(OWN_SPEF),$(OWN)/idle_power)
	$(if $(OWN_SAIF_DIR),$(call own_saif,$(OWN)/idle_power))
	rm -f $(OWN)/idle_power/workload.vcd

own-idle-power-bad:
	@mkdir -p $(OWN)/idle_power_bad
	OWN_DB=$(OWN_PLACED) OWN_BAD_DB=$(OWN)/idle_power_bad/psc.odb $(OWN_PNR) tests/cases/idle_power/make_bad_case.tcl
	$(call own_activity,$(OWN)/idle_power_bad/psc.odb,$(OWN)/idle_power_bad)
	$(call own_expect_failure,$(call own_power_check,$(OWN)/idle_power_bad/psc.odb,,$(OWN)/idle_power_bad),\
	  $(OWN)/idle_power_bad/check.log,tests/cases/idle_power/expected.txt)
	rm -f $(OWN)/idle_power_bad/workload.vcd

# Floorplan check on its bad case, built from the placed DEF
# The placed DEF is read as it stands and never rebuilt from here.
own-floorplan-bad:
	@test -f $(OWN_DEF) || { echo "Own: $(OWN_DEF) is missing"; exit 1; }
	@mkdir -p $(OWN)/floorplan_bad
	python3 tests/cases/floorplan_bad/make_bad_case.py --def $(OWN_DEF) --out-def $(OWN)/floorplan_bad/psc.def \
	  --out-netlist $(OWN)/floorplan_bad/psc.v
	python3 scripts/check_floorplan.py --expect-fail tests/cases/floorplan_bad/expected.txt \
	  --def $(OWN)/floorplan_bad/psc.def --netlist $(OWN)/floorplan_bad/psc.v --config $(FLOORPLAN_CONFIG)

# Every own check, on the layout under test and on its bad input
OWN_CHECKS = own-scan-shift own-scan-shift-bad own-reset-x own-reset-x-bad own-utilization own-utilization-bad \
             own-clock-tree own-clock-tree-bad own-hold-buffers own-hold-buffers-bad own-slvt own-slvt-bad \
             own-idle-power own-idle-power-bad own-floorplan-bad own-hit-latency own-hit-latency-bad

own-checks:
	@mkdir -p $(OWN)/logs
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  echo "Own: $$check on $(OWN_DB)"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(OWN)/logs/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; failures="$$failures $$check"; \
	  fi; \
	  grep -E '(: FAIL |passes$$|: [0-9.]+%|skew|chains pass|unknown after|as it must|fails exactly|faults caught)' \
	    $(OWN)/logs/$$check.log | tail -4 | sed 's/^/Own:   /'; \
	  echo "Own: $$check $$verdict in $$(( $$(date +%s) - start )) s, log in $(OWN)/logs/$$check.log"; \
	done; \
	echo "Own: failed:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Reports for the run records
# The ten worst hold endpoints at FF in each mode, by class, and the clock sinks that set the skew at SS with the
# SRAM pins against the flops that feed them. Both read the layout under test with its extracted parasitics.
OWN_REPORT_DB   ?= $(OWN_DB)
OWN_REPORT_SPEF ?= $(OWN_SPEF)

# Worst setup and hold paths through a functional ECO's new cells, at every corner
report-eco:
	@mkdir -p $(OWN)/reports
	@test -n "$(OWN_REPORT_SPEF)" || { echo "Own: report-eco needs the extracted parasitics of $(OWN_REPORT_DB)"; exit 1; }
	@for corner in $(OWN_CORNERS); do \
	  name=$${corner%%:*}; \
	  OWN_CORNER=$$name OWN_LIBS="$(call own_libs,$${corner##*:})" OWN_DB=$(OWN_REPORT_DB) OWN_SPEF=$(OWN_REPORT_SPEF) \
	    $(OWN_PNR) scripts/report_eco_paths.tcl > $(OWN)/reports/eco_$$name.log 2>&1 \
	    || { tail $(OWN)/reports/eco_$$name.log; exit 1; }; \
	  grep '^eco:' $(OWN)/reports/eco_$$name.log; \
	done

report-hold:
	@mkdir -p $(OWN)/reports
	@test -n "$(OWN_REPORT_SPEF)" || { echo "Own: report-hold needs the extracted parasitics of $(OWN_REPORT_DB)"; exit 1; }
	for pair in $(OWN_MODE_SDCS); do \
	  mode=$${pair%%:*}; \
	  OWN_MODE=$$mode OWN_HOLD_ENDPOINTS=10 OWN_CORNER=FF OWN_DB=$(OWN_REPORT_DB) OWN_SPEF=$(OWN_REPORT_SPEF) \
	    OWN_LIBS="$(call own_libs,FF)" OWN_MODE_SDC=$${pair#*:} $(OWN_PNR) scripts/report_hold.tcl \
	    > $(OWN)/reports/hold_$$mode.log 2>&1 || { tail $(OWN)/reports/hold_$$mode.log; exit 1; }; \
	  grep '^hold:' $(OWN)/reports/hold_$$mode.log; \
	done

# Setup endpoints under OWN_CLASS_SLACK_PS at SS in each mode, by class, with the worst path of each. Give FUNC_SDC
# to time a layout at another grade's clock.
OWN_CLASS_SLACK_PS ?= 0

report-setup-classes:
	@mkdir -p $(OWN)/reports
	@test -n "$(OWN_REPORT_SPEF)" || { echo "Own: report-setup-classes needs the extracted parasitics of $(OWN_REPORT_DB)"; exit 1; }
	@for pair in $(OWN_MODE_SDCS); do \
	  mode=$${pair%%:*}; \
	  OWN_MODE=$$mode OWN_CORNER=SS OWN_SLACK_PS=$(OWN_CLASS_SLACK_PS) OWN_ALIGNER='u_lookup.*pair_data*' \
	    OWN_DB=$(OWN_REPORT_DB) OWN_SPEF=$(OWN_REPORT_SPEF) OWN_LIBS="$(call own_libs,SS)" OWN_MODE_SDC=$${pair#*:} \
	    $(OWN_PNR) scripts/report_setup_classes.tcl > $(OWN)/reports/setup_classes_$$mode.log 2>&1 \
	    || { tail $(OWN)/reports/setup_classes_$$mode.log; exit 1; }; \
	  grep '^classes:' $(OWN)/reports/setup_classes_$$mode.log; \
	  grep -q '^classes: end' $(OWN)/reports/setup_classes_$$mode.log || exit 1; \
	done

report-clock-sinks:
	@mkdir -p $(OWN)/reports
	@test -n "$(OWN_REPORT_SPEF)" || { echo "Own: report-clock-sinks needs the extracted parasitics of $(OWN_REPORT_DB)"; exit 1; }
	OWN_SINKS_LISTED=10 OWN_CORNER=SS OWN_DB=$(OWN_REPORT_DB) OWN_SPEF=$(OWN_REPORT_SPEF) OWN_LIBS="$(call own_libs,SS)" \
	  $(OWN_PNR) scripts/report_clock_sinks.tcl > $(OWN)/reports/clock_sinks.log 2>&1 \
	  || { tail $(OWN)/reports/clock_sinks.log; exit 1; }
	@grep '^sinks:' $(OWN)/reports/clock_sinks.log

# Global route overflow by region and unit, with a heat map over the die
# The markers are those of the global route before repair, placed on the final DEF. Give OWN_CONGESTION_BEFORE, the
# flow folder of an earlier run, to set its overflow beside this one's, and name both runs in the labels.
OWN_CONGESTION_BEFORE       ?=
OWN_CONGESTION_LABEL        ?= layout
OWN_CONGESTION_BEFORE_LABEL ?= before
OWN_LEF_DIR            = $(FLOW_HOME)/platforms/asap7/lef
OWN_CONGESTION_LEFS    = $(foreach vt,L SL,$(OWN_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                         $(foreach macro,$(OWN_MACROS),$(OWN_LEF_DIR)/$(macro).lef)
own_before_files       = --before-markers $(1)/reports/asap7/psc/base/congestion.rpt \
                         --before-def $(1)/results/asap7/psc/base/6_final.def \
                         --before-log $(1)/logs/asap7/psc/base/5_1_grt.log --before-label $(OWN_CONGESTION_BEFORE_LABEL)

# $(1) marker file, $(2) folder
own_congestion = python3 scripts/report_congestion.py --markers $(1) --def $(OWN_RESULTS)/6_final.def \
  --log $(OWN_LOGS)/5_1_grt.log --drc $(OWN_REPORTS)/5_route_drc.rpt-5.rpt --drc $(OWN_REPORTS)/5_route_drc.rpt \
  $(foreach lef,$(OWN_CONGESTION_LEFS),--lef $(lef)) --label $(OWN_CONGESTION_LABEL) \
  $(if $(OWN_CONGESTION_BEFORE),$(call own_before_files,$(OWN_CONGESTION_BEFORE))) --png $(2)/congestion.png

report-congestion:
	@mkdir -p $(OWN)/reports
	$(call own_congestion,$(OWN_REPORTS)/congestion.rpt,$(OWN)/reports) > $(OWN)/reports/congestion.log 2>&1 \
	  || { cat $(OWN)/reports/congestion.log; exit 1; }
	@cat $(OWN)/reports/congestion.log

# The bad input is the marker file cut off two lines into its second marker.
report-congestion-bad:
	@mkdir -p $(OWN)/congestion_bad
	head -n 6 $(OWN_REPORTS)/congestion.rpt > $(OWN)/congestion_bad/congestion.rpt
	$(call own_expect_failure,$(call own_congestion,$(OWN)/congestion_bad/congestion.rpt,$(OWN)/congestion_bad),\
	  $(OWN)/congestion_bad/check.log,tests/cases/congestion/expected.txt)
