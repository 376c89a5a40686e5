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

# Idle and sustained power of the final layout
POWER_REPORT = $(VIEWS_OWN)/power.txt

power: $(VIEWS_DB) $(VIEWS_SPEF)
	@mkdir -p $(VIEWS_OWN)
	@status=0; $(MAKE) --no-print-directory own-idle-power OWN_DB=$(VIEWS_DB) OWN_SPEF=$(VIEWS_SPEF) \
	  > $(VIEWS_OWN)/power.log 2>&1 || status=1; \
	grep -E '^(FIGURE|BENCH|idle power:)' $(VIEWS_OWN)/power.log; \
	python3 scripts/report_power.py --log $(VIEWS_OWN)/power.log --out $(POWER_REPORT) || status=1; \
	exit $$status

# Run the view checks and the insertion report with the own checks of a whole sign-off
OWN_CHECKS += views-check views-check-bad insertion

# Committed copies of the hand-off views
# The timing views, the constraints by mode, the LEF and the insertion and power reports are committed in HANDOFF,
# and sign-off's rebuilt check compares them with a new build. GDS, netlist and parasitics are too large to commit
# and are rebuilt by make views. make views insertion power handoff renews the copies.
HANDOFF       ?= handoff/psc
HANDOFF_FILES  = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/psc_$(corner).lib) $(VIEWS)/psc.lef $(VIEWS)/psc.sdc \
                 $(VIEWS)/psc_shift.sdc $(INSERTION_REPORT) $(POWER_REPORT)

.PHONY: handoff

handoff:
	@for file in $(HANDOFF_FILES); do test -f $$file || { echo "Views: $$file is missing, run make views insertion power"; exit 1; }; done
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_FILES) $(HANDOFF)/
	@echo "Views: copied to $(HANDOFF) from the build"
