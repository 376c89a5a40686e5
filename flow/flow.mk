# Flow stages

FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    ?= build/flow
FLOW_THREADS  ?= 8
SYNTH_DIR      = $(FLOW_BUILD)/synth
STAMPS         = $(FLOW_BUILD)/stamps
LAYOUT_WORK    = $(abspath $(FLOW_BUILD))
RESULTS        = $(LAYOUT_WORK)/results/asap7/psc/base
REPORTS        = $(LAYOUT_WORK)/reports/asap7/psc/base
LOGS           = $(LAYOUT_WORK)/logs/asap7/psc/base
LAYOUT_CONFIG ?= flow/config.mk
LAYOUT_FILES  ?=
LAYOUT_SETTINGS = $(sort flow/config.mk $(LAYOUT_CONFIG) $(LAYOUT_FILES))

.PHONY: FORCE synth floorplan place place-report check-floorplan equiv cts grt route final gds views picture eco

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
FUNC_SDC      ?= constraints/psc_func.sdc
SHIFT_SDC     ?= constraints/psc_shift.sdc
SYNTH_SDC      = $(FUNC_SDC)
SYNTH_PARAMETERS ?=
SYNTH_ENV      = SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=psc SYNTH_THREADS=$(FLOW_THREADS) \
                 SYNTH_SOURCES="$(SYNTH_SOURCES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
                 SYNTH_LIBS="$(CELL_LIBS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
                 SYNTH_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
                 SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*" \
                 SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=/opt/signoff SLVT_LIMIT=25 $(if $(SYNTH_EFFORT),SYNTH_EFFORT=$(SYNTH_EFFORT))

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
	$(call stamp,$(LAYOUT_SETTINGS) flow/outline.tcl flow/scan_swap.tcl)

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/outline.sum
	$(LAYOUT) do-2_1_floorplan

$(STAMPS)/macros.sum: FORCE
	$(call stamp,$(LAYOUT_SETTINGS) flow/macros.tcl)

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/macros.sum
	$(LAYOUT) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(LAYOUT) do-2_3_floorplan_tapcell

$(STAMPS)/grid.sum: FORCE
	$(call stamp,$(LAYOUT_SETTINGS) flow/pdn.tcl flow/check_supply.tcl)

$(RESULTS)/2_4_floorplan_pdn.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/grid.sum
	$(LAYOUT) do-2_4_floorplan_pdn

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(LAYOUT) do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/stitch.sum: FORCE
	$(call stamp,$(LAYOUT_SETTINGS) flow/scan_stitch.tcl)

$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/stitch.sum
	$(LAYOUT) do-3_1_place_gp_skip_io

$(STAMPS)/pins.sum: FORCE
	$(call stamp,$(LAYOUT_SETTINGS) flow/pins.tcl)

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/3_1_place_gp_skip_io.odb $(STAMPS)/pins.sum
	$(LAYOUT) do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb
	$(LAYOUT) do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb
	$(LAYOUT) do-3_4_place_resized

$(STAMPS)/detail.sum: FORCE
	$(call stamp,$(LAYOUT_SETTINGS) flow/check_place.tcl)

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
	@mkdir -p $(FLOW_BUILD)/floorplan_bad
	python3 tests/cases/floorplan_bad/make_bad_case.py --def $(FLOW_BUILD)/psc_placed.def \
	  --out-def $(FLOW_BUILD)/floorplan_bad/psc.def --out-netlist $(FLOW_BUILD)/floorplan_bad/psc.v
	python3 scripts/check_floorplan.py --expect-fail tests/cases/floorplan_bad/expected.txt \
	  --def $(FLOW_BUILD)/floorplan_bad/psc.def --netlist $(FLOW_BUILD)/floorplan_bad/psc.v --config $(LAYOUT_CONFIG)

# Equivalence of the placed netlist with the RTL
# The scan inputs stay and scan_en is held low. The chains must be stitched, as they are after placement.
$(FLOW_BUILD)/psc_placed_equiv.v: $(RESULTS)/3_place.odb flow/equiv_netlist.tcl
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/equiv_netlist.tcl) NETLIST_OUT=$(abspath $@)

equiv: $(FLOW_BUILD)/psc_placed_equiv.v
	EQUIV_THREADS=$(FLOW_THREADS) $(EQUIV) $(FLOW_BUILD)/equiv $< $(SYNTH_DIR)/stages \
	  "$(CELL_LIBS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" "$(SYNTH_SOURCES)" "$(SYNTH_PARAMETERS)"

# Clock tree, with setup and hold repair
$(STAMPS)/cts.sum: FORCE
	$(call stamp,$(LAYOUT_SETTINGS) flow/cts_prepare.tcl flow/cts_repair.tcl flow/repair.tcl flow/measure.tcl $(SYNTH_SDC))

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(LAYOUT) do-4_1_cts

$(RESULTS)/4_cts.odb: $(RESULTS)/4_1_cts.odb
	$(LAYOUT) do-4_cts

cts: $(RESULTS)/4_cts.odb

# Global route, with repair on its parasitics
$(STAMPS)/grt.sum: FORCE
	$(call stamp,$(LAYOUT_SETTINGS) flow/grt_prepare.tcl flow/grt_repair.tcl flow/repair.tcl flow/measure.tcl)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sum
	$(LAYOUT) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

# Fill and detailed route
$(STAMPS)/route.sum: FORCE
	$(call stamp,$(LAYOUT_SETTINGS) flow/route_prepare.tcl)

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sum
	$(LAYOUT) do-5_2_route

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# Final database, DEF, netlist and parasitics
$(STAMPS)/final.sum: FORCE
	$(call stamp,$(LAYOUT_SETTINGS) flow/final_prepare.tcl flow/final_timing.tcl flow/measure.tcl)

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	$(LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@grep -h '^\(Clock\|Timing\|Cells\|Scan\):' $(LOGS)/6_report.log > $(REPORTS)/6_figures.txt
	@cat $(REPORTS)/6_figures.txt

final: $(RESULTS)/6_final.odb

# ECO on the routed database
# The ECO runs as a variant of its own on the main flow's final database, whose stages stay as they are. Its
# result is the hand-off layout.
# A later release can start its ECO from another layout's final database (ECO_SOURCE) with its own script.
ECO_VARIANT = eco
ECO_RESULTS = $(LAYOUT_WORK)/results/asap7/psc/$(ECO_VARIANT)
ECO_REPORTS = $(LAYOUT_WORK)/reports/asap7/psc/$(ECO_VARIANT)
ECO_LOGS    = $(LAYOUT_WORK)/logs/asap7/psc/$(ECO_VARIANT)
ECO_LAYOUT  = $(LAYOUT) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SOURCE ?= $(RESULTS)
ECO_SCRIPT ?= flow/eco.tcl

$(STAMPS)/eco.sum: FORCE
	$(call stamp,$(LAYOUT_SETTINGS) $(ECO_SCRIPT) flow/repair.tcl flow/measure.tcl)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_SOURCE)/6_final.odb $(STAMPS)/eco.sum
	@mkdir -p $(ECO_RESULTS)
	$(ECO_LAYOUT) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_eco ECO_SOURCE=$(abspath $(ECO_SOURCE))
	@test -f $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(STAMPS)/final.sum
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_LAYOUT) do-6_report
	@grep -h '^\(Clock\|Timing\|Cells\|Scan\):' $(ECO_LOGS)/6_report.log > $(ECO_REPORTS)/6_figures.txt
	@cat $(ECO_REPORTS)/6_figures.txt

eco: $(ECO_RESULTS)/6_final.odb

# GDS, merged from the final DEF and the cells' layouts
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_LAYOUT) do-gds

gds: $(ECO_RESULTS)/6_final.gds

# Hand-off views
# Each corner's timing view is written in a session of its own, from constraints without driving cells. The kit has
# one set of extraction rules, so one SPEF serves every corner. Each session removes its old output first and tests
# for the new one, because the stock run target returns the status of its log pipe, not the router's.
VIEWS        = $(FLOW_BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_FILES   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/psc_$(corner).lib) $(VIEWS)/psc.lef $(VIEWS)/psc.gds \
               $(VIEWS)/psc.v $(VIEWS)/psc.spef $(VIEWS)/psc.sdc $(VIEWS)/psc_shift.sdc

$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.odb
	@test -f $@

$(ECO_RESULTS)/6_views.sdc: $(ECO_RESULTS)/6_final.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/psc_%.lib: $(ECO_RESULTS)/6_views.sdc $(ECO_RESULTS)/6_final.spef flow/views.tcl flow/measure.tcl
	@mkdir -p $(VIEWS)
	@rm -f $@
	$(ECO_LAYOUT) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$* CORNERS=$* \
	  VIEWS_DIR=$(abspath $(VIEWS))
	@test -f $@

$(VIEWS)/psc.lef: $(ECO_RESULTS)/6_views.sdc flow/abstract.tcl
	@mkdir -p $(VIEWS)
	@rm -f $@
	$(ECO_LAYOUT) run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=views_abstract CORNERS=slow \
	  VIEW_LEF=$(abspath $@)
	@test -f $@

$(VIEWS)/psc.gds: $(ECO_RESULTS)/6_final.gds
$(VIEWS)/psc.v: $(ECO_RESULTS)/6_final.v
$(VIEWS)/psc.spef: $(ECO_RESULTS)/6_final.spef
$(VIEWS)/psc.gds $(VIEWS)/psc.v $(VIEWS)/psc.spef:
	@mkdir -p $(VIEWS)
	cp $< $@

# Constraints of each mode on the final layout
# The mode's file is read as sign-off reads it, with every corner loaded, so that each port budget takes the register
# nearest the mean clock arrival at all three.
# $(1) mode, $(2) constraints
define view_sdc
	@mkdir -p $(VIEWS)
	@rm -f $@
	$(ECO_LAYOUT) run RUN_SCRIPT=$(abspath flow/mode_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$(1) \
	  CORNERS="$(VIEW_CORNERS)" VIEW_MODE=$(1) VIEW_MODE_SDC=$(abspath $(2)) VIEW_SDC=$(abspath $@)
	@test -f $@
endef

$(VIEWS)/psc.sdc: $(FUNC_SDC) $(ECO_RESULTS)/6_final.spef flow/mode_sdc.tcl
	$(call view_sdc,func,$<)

$(VIEWS)/psc_shift.sdc: $(SHIFT_SDC) $(ECO_RESULTS)/6_final.spef flow/mode_sdc.tcl
	$(call view_sdc,shift,$<)

views: $(VIEW_FILES)
	@for view in $(VIEW_FILES); do printf 'Views: %-40s %12d bytes\n' $$view $$(stat -c %s $$view); done

# Layout picture of the final DEF
PICTURE      = $(FLOW_BUILD)/psc_layout.png
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach flavor,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
               $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(PICTURE): $(ECO_RESULTS)/6_final.odb flow/picture.tcl flow/picture_view.tcl
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }
	@test -f $@

picture: $(PICTURE)
