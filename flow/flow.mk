# Flow stages through placement

FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    ?= build/flow
FLOW_THREADS  ?= 8
SYNTH_DIR      = $(FLOW_BUILD)/synth
STAMPS         = $(FLOW_BUILD)/stamps
LAYOUT_WORK    = $(abspath $(FLOW_BUILD))
RESULTS        = $(LAYOUT_WORK)/results/asap7/psc/base
REPORTS        = $(LAYOUT_WORK)/reports/asap7/psc/base
LOGS           = $(LAYOUT_WORK)/logs/asap7/psc/base
LAYOUT_CONFIG  = flow/config.mk

.PHONY: FORCE synth floorplan place place-report check-floorplan equiv

# Stamps of stage inputs
# A stamp is rewritten only when the content of its inputs or settings changes, so a stage is redone for a real
# change alone and not for a new file time.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
CELL_LIBS      = $(foreach flavor,L SL,$(foreach group,AO_$(flavor)VT_SS_nldm_211120.lib.gz INVBUF_$(flavor)VT_SS_nldm_220122.lib.gz \
                   OA_$(flavor)VT_SS_nldm_211120.lib.gz SIMPLE_$(flavor)VT_SS_nldm_211120.lib.gz \
                   SEQ_$(flavor)VT_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
MACROS         = fakeram_256x128 fakeram_32x46 fakeregfile_64x64
SYNTH_SOURCES ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
SYNTH_SDC      = constraints/psc_func.sdc
SYNTH_PARAMETERS ?=
SYNTH_ENV      = SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=psc SYNTH_THREADS=$(FLOW_THREADS) \
                 SYNTH_SOURCES="$(SYNTH_SOURCES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
                 SYNTH_LIBS="$(CELL_LIBS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
                 SYNTH_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
                 SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*" \
                 SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=/opt/signoff SLVT_LIMIT=25

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(SYNTH_SOURCES) $(SYNTH_SDC) $(SYNTH_SCRIPT),$(SYNTH_ENV))

$(SYNTH_DIR)/psc.v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	@echo "Flow: synthesis of $(words $(SYNTH_SOURCES)) sources"
	@date +%s > $(SYNTH_DIR)/start
	$(SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@echo "Flow: synthesis took $$(( $$(date +%s) - $$(cat $(SYNTH_DIR)/start) )) s"
	@cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_DIR)/psc.v

# Layout stages, one database each
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
         FLOW_BUILD=$(abspath $(FLOW_BUILD)) WORK_HOME=$(LAYOUT_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)

$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/psc.v
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/psc.v $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/psc.v $(RESULTS)/1_synth.v
	cp $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth
	$(CONSTRAINT_CHECK) $(LOGS)/1_synth.json

$(STAMPS)/outline.sum: FORCE
	$(call stamp,$(LAYOUT_CONFIG) flow/outline.tcl flow/scan_swap.tcl)

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/outline.sum
	$(LAYOUT) do-2_1_floorplan

$(STAMPS)/macros.sum: FORCE
	$(call stamp,$(LAYOUT_CONFIG) flow/macros.tcl)

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/macros.sum
	$(LAYOUT) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(LAYOUT) do-2_3_floorplan_tapcell

$(STAMPS)/grid.sum: FORCE
	$(call stamp,$(LAYOUT_CONFIG) flow/pdn.tcl flow/check_supply.tcl)

$(RESULTS)/2_4_floorplan_pdn.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/grid.sum
	$(LAYOUT) do-2_4_floorplan_pdn

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(LAYOUT) do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/stitch.sum: FORCE
	$(call stamp,$(LAYOUT_CONFIG) flow/scan_stitch.tcl)

$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/stitch.sum
	$(LAYOUT) do-3_1_place_gp_skip_io

$(STAMPS)/pins.sum: FORCE
	$(call stamp,$(LAYOUT_CONFIG) flow/pins.tcl)

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/3_1_place_gp_skip_io.odb $(STAMPS)/pins.sum
	$(LAYOUT) do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb
	$(LAYOUT) do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb
	$(LAYOUT) do-3_4_place_resized

$(STAMPS)/detail.sum: FORCE
	$(call stamp,$(LAYOUT_CONFIG) flow/check_place.tcl)

$(RESULTS)/3_5_place_dp.odb: $(RESULTS)/3_4_place_resized.odb $(STAMPS)/detail.sum
	$(LAYOUT) do-3_5_place_dp

$(RESULTS)/3_place.odb: $(RESULTS)/3_5_place_dp.odb
	$(LAYOUT) do-3_place do-3_place.sdc

# Placed design as DEF, for sign-off and the floorplan check
$(FLOW_BUILD)/psc_placed.def: $(RESULTS)/3_place.odb flow/write_def.tcl
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/write_def.tcl) DEF_OUT=$(abspath $@)

place: $(FLOW_BUILD)/psc_placed.def

# Slow-corner timing of the placed design
place-report: $(RESULTS)/3_place.odb
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/report_place.tcl)

# Floorplan and scan targets
# The check must pass on the placed design and fail on the planted faults of the bad case.
check-floorplan: $(FLOW_BUILD)/psc_placed.def
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/psc_placed.def --netlist $(SYNTH_DIR)/psc.v \
	  --config $(LAYOUT_CONFIG)
	python3 scripts/check_floorplan.py --expect-fail tests/cases/floorplan_bad/expected.txt \
	  --def tests/cases/floorplan_bad/psc.def --netlist tests/cases/floorplan_bad/psc.v --config $(LAYOUT_CONFIG)

# Equivalence of the placed netlist with the RTL
# The scan inputs stay and scan_en is held low. The chains must be stitched, as they are after placement.
$(FLOW_BUILD)/psc_placed_equiv.v: $(RESULTS)/3_place.odb flow/equiv_netlist.tcl
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/equiv_netlist.tcl) NETLIST_OUT=$(abspath $@)

equiv: $(FLOW_BUILD)/psc_placed_equiv.v
	EQUIV_THREADS=$(FLOW_THREADS) $(EQUIV) $(FLOW_BUILD)/equiv $< $(SYNTH_DIR)/stages \
	  "$(CELL_LIBS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" "$(SYNTH_SOURCES)" "$(SYNTH_PARAMETERS)"
