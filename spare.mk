# Spare cells of release 1.4

SPARE_DEF     ?= $(OWN_RESULTS)/6_final.def
SPARE_PLAN    ?= flow/spare/plan.txt
SPARE_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS    ?= $(SPARE_LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,L SL,$(SPARE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,$(OWN_MACROS),$(SPARE_LEF_DIR)/$(macro).lef)

.PHONY: own-spares own-spares-bad own-spares-used-bad

# Spares that a fix has connected, listed by the fix's stage
SPARE_USED ?=

# $(1) final DEF, $(2) report, $(3) list of used spares
spare_check = python3 scripts/check_spares.py --def $(1) --plan $(SPARE_PLAN) \
  $(foreach lef,$(SPARE_LEFS),--lef $(lef)) $(if $(OWN_CHAINS),--chains $(OWN_CHAINS)) --report $(2) \
  $(if $(3),--used $(3))

# Counts, reach, ties, scan and places of the spare clusters
own-spares:
	@mkdir -p $(OWN)/spares
	$(call spare_check,$(SPARE_DEF),$(OWN)/spares/spares.rpt,$(SPARE_USED))

# The bad input is the final DEF without cluster 00. The copy is removed afterwards, because it is as large as the
# layout. Which unit then loses its reach depends on the layout, so each layout names its own expected failures.
SPARE_BAD_EXPECTED ?= tests/cases/spares_bad/expected.txt

own-spares-bad:
	@mkdir -p $(OWN)/spares_bad
	python3 tests/cases/spares_bad/make_bad_case.py --def $(SPARE_DEF) --out $(OWN)/spares_bad/psc.def
	$(call own_expect_failure,$(call spare_check,$(OWN)/spares_bad/psc.def,$(OWN)/spares_bad/spares.rpt,$(SPARE_USED)),\
	  $(OWN)/spares_bad/check.log,$(SPARE_BAD_EXPECTED))
	rm -f $(OWN)/spares_bad/psc.def

# The bad input of a layout with used spares is that layout without their list, so each used spare's connections
# must fail as those of an unused one.
SPARE_USED_BAD_EXPECTED ?= tests/cases/spares_used_bad/expected.txt

own-spares-used-bad:
	@mkdir -p $(OWN)/spares_used_bad
	$(call own_expect_failure,$(call spare_check,$(SPARE_DEF),$(OWN)/spares_used_bad/spares.rpt,),\
	  $(OWN)/spares_used_bad/check.log,$(SPARE_USED_BAD_EXPECTED))
