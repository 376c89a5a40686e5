# Checks and figures of the hand-off views

VIEWS_OWN     = build/views
VIEWS_DB      = $(ECO_RESULTS)/6_final.odb
VIEWS_SPEF    = $(ECO_RESULTS)/6_final.spef
VIEWS_SDC     = $(ECO_RESULTS)/6_views.sdc
VIEWS_CORNERS = slow:SS typical:TT fast:FF

.PHONY: views-check views-check-bad insertion power

# Timing model against the flat layout
# The bound is under a third of the 10 ps hold uncertainty, which has to cover model error at the top, and above the
# 1 to 2 ps by which the model's lookup between load points, or its choice between near-equal paths, may differ from
# the flat timing. The reset inputs are left out, because their only bound is set_max_delay, which the model writes
# as a setup arc.
VIEWS_CHECK_BOUND_PS  = 3
VIEWS_CHECK_LEAVE_OUT = ring_rst_n
VIEWS_CHECK_BAD_PIN   = cmd_bind_valid

# $(1) corner, $(2) Liberty view, $(3) libraries, $(4) folder
views_check = python3 scripts/check_views.py --corner $(1) --liberty $(2) --libs "$(3)" --work $(4) \
  --db $(VIEWS_DB) --spef $(VIEWS_SPEF) --sdc $(VIEWS_SDC) --router "$(OWN_PNR)" \
  --bound-ps $(VIEWS_CHECK_BOUND_PS) --leave-out $(VIEWS_CHECK_LEAVE_OUT) --report $(4)/report.txt

views-check: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/psc_$(corner).lib) $(VIEWS_SDC) $(VIEWS_SPEF)
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  name=$${corner%%:*}; \
	  $(call views_check,$$name,$(VIEWS)/psc_$$name.lib,$(call own_libs,$${corner##*:}),$(VIEWS_OWN)/check/$$name) \
	    || status=1; \
	done; \
	grep -h 'largest difference' $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OWN)/check/$(corner)/report.txt); \
	exit $$status

views-check-bad: $(VIEWS)/psc_slow.lib $(VIEWS_SDC) $(VIEWS_SPEF)
	@mkdir -p $(VIEWS_OWN)/check_bad
	python3 tests/cases/views_check/make_bad_case.py --liberty $(VIEWS)/psc_slow.lib \
	  --out $(VIEWS_OWN)/check_bad/psc_slow.lib --pin $(VIEWS_CHECK_BAD_PIN) --shift-ps 20
	$(call own_expect_failure,$(call views_check,slow,$(VIEWS_OWN)/check_bad/psc_slow.lib,$(call own_libs,SS),\
	  $(VIEWS_OWN)/check_bad/slow),$(VIEWS_OWN)/check_bad/check.log,tests/cases/views_check/expected.txt)

# Clock insertion delay at each corner
INSERTION_REPORT = $(VIEWS_OWN)/insertion.txt

insertion: $(VIEWS_DB) $(VIEWS_SDC) $(VIEWS_SPEF)
	@mkdir -p $(VIEWS_OWN)/insertion
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  name=$${corner%%:*}; \
	  INSERTION_CORNER=$$name INSERTION_LIBS="$(call own_libs,$${corner##*:})" INSERTION_DB=$(VIEWS_DB) \
	    INSERTION_SPEF=$(VIEWS_SPEF) INSERTION_SDC=$(VIEWS_SDC) INSERTION_SRAM_PINS=32 \
	    $(OWN_PNR) scripts/report_insertion.tcl > $(VIEWS_OWN)/insertion/$$name.log 2>&1 || status=1; \
	  grep '^insertion: ' $(VIEWS_OWN)/insertion/$$name.log; \
	done; exit $$status
	@echo "Rising clock arrival at each sink from the port, without derates or a driving cell, on $(patsubst $(CURDIR)/%,%,$(VIEWS_DB))" \
	  > $(INSERTION_REPORT)
	@grep -h '^insertion: [a-z_]* [a-z]* [a-zA-Z]*: ' \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OWN)/insertion/$(corner).log) >> $(INSERTION_REPORT)
	@test $$(grep -c '^insertion: ' $(INSERTION_REPORT)) -eq 12 \
	  || { echo "insertion: FAIL $(INSERTION_REPORT) holds no line for every clock, corner and class"; exit 1; }
	@echo "insertion: report in $(INSERTION_REPORT)"

# Idle and sustained power of the final layout, with the activity of both windows
# One workload run gives the power report and one SAIF file a window, so that the top can read the same activity
# that the report measures. Its log is renamed only on success, to avoid a stale run that passes on the next call.
POWER_REPORT   = $(VIEWS_OWN)/power.txt
POWER_LOG      = $(VIEWS_OWN)/power.log
VIEWS_ACTIVITY = $(foreach window,$(OWN_SAIF_WINDOWS),$(VIEWS)/psc_$(window).saif)
VIEWS_SAIF_TOLERANCE_PCT = 0.5
POWER_INPUTS   = tests/psc_power_tb.sv tb/psc_tb.sv tb/psc_ref.sv scripts/check_netlist.tcl scripts/check_gate_cells.py \
                 scripts/check_idle_power.tcl scripts/write_saif.py scripts/check_saif_power.tcl

# $(1) log
power_report = grep -E '^(FIGURE|BENCH|idle power:|saif)' $(1); python3 scripts/report_power.py --log $(1) --out $(POWER_REPORT)

$(POWER_LOG) $(VIEWS_ACTIVITY) &: $(VIEWS_DB) $(VIEWS_SPEF) $(POWER_INPUTS)
	@mkdir -p $(VIEWS_OWN)/saif $(VIEWS)
	@rm -f $(POWER_LOG) $(VIEWS_ACTIVITY)
	@$(MAKE) --no-print-directory own-idle-power OWN_DB=$(VIEWS_DB) OWN_SPEF=$(VIEWS_SPEF) OWN_SAIF_DIR=$(VIEWS) \
	  > $(POWER_LOG).run 2>&1 || { $(call power_report,$(POWER_LOG).run); rm -f $(VIEWS_ACTIVITY); exit 1; }
	@SAIF_DB=$(VIEWS_DB) SAIF_SPEF=$(VIEWS_SPEF) SAIF_SDC=$(OWN_SDC) SAIF_LIBS="$(call own_libs,TT)" \
	  SAIF_SCOPE=$(OWN_DUMP_SCOPE) SAIF_WINDOWS="$(join $(addsuffix =,$(OWN_SAIF_WINDOWS)),$(VIEWS_ACTIVITY))" \
	  SAIF_DUMP_WORK=$(OWN)/idle_power SAIF_WORK=$(VIEWS_OWN)/saif SAIF_TOLERANCE_PCT=$(VIEWS_SAIF_TOLERANCE_PCT) \
	  $(OWN_PNR) scripts/check_saif_power.tcl >> $(POWER_LOG).run 2>&1 \
	  || { $(call power_report,$(POWER_LOG).run); rm -f $(VIEWS_ACTIVITY); exit 1; }
	@mv $(POWER_LOG).run $(POWER_LOG)
	@grep -E '^saif power: (sustained|idle):' $(POWER_LOG)

power: $(POWER_LOG)
	@$(call power_report,$(POWER_LOG))

views: $(VIEWS_ACTIVITY)

VIEW_FILES += $(VIEWS_ACTIVITY)

# Run the view checks and the insertion report with the own checks of a whole sign-off
OWN_CHECKS += views-check views-check-bad insertion

# Committed copies of the hand-off views
# The timing views, the constraints by mode, the LEF and the insertion and power reports are committed in HANDOFF,
# and sign-off's rebuilt check compares them with a new build. GDS, netlist, parasitics and the SAIF files are too
# large to commit and are rebuilt by make views. make views insertion power handoff renews the copies.
HANDOFF       ?= handoff/psc
HANDOFF_FILES  = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/psc_$(corner).lib) $(VIEWS)/psc.lef $(VIEWS)/psc.sdc \
                 $(VIEWS)/psc_shift.sdc $(INSERTION_REPORT) $(POWER_REPORT)

.PHONY: handoff

handoff:
	@for file in $(HANDOFF_FILES); do test -f $$file || { echo "Views: $$file is missing, run make views insertion power"; exit 1; }; done
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_FILES) $(HANDOFF)/
	@echo "Views: copied to $(HANDOFF) from the build"
