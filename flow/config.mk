# psc on ASAP7

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD  ?= $(PROJECT_DIR)/build/flow

# Design
export DESIGN_NAME     = psc
export DESIGN_NICKNAME = psc
export PLATFORM        = asap7

# Synthesized netlist, made outside the flow
export VERILOG_FILES       = $(FLOW_BUILD)/synth/psc.v
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/psc.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/psc_func.sdc

# Cells and corners
# LVT gives the flops and the clock tree, and SLVT is there for late paths. Setup closes at the slow corner and
# hold at both.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x128 fakeram_32x46 fakeregfile_64x64
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS += $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The macros have no layout, and the merge takes a single pattern for them.
export GDS_ALLOW_EMPTY = fake.*

# Signals route on M2 to M7 and reach the cells' pins on M1. M8 and M9 carry the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Floorplan
# The outline was fixed at the RTL freeze, where the frozen netlist filled 53% of this core. A later change of the
# RTL moves the utilization and leaves the outline alone.
export DIE_AREA            = 0 0 277.668 140.130
export CORE_AREA           = 1.404 1.350 276.264 138.780
# The netlist may fill up to one point more or less than the freeze's 53%, about 390 um2 of cells. A larger
# change of the RTL asks for a new decision on the outline.
export OUTLINE_UTILIZATION           = 53
export OUTLINE_UTILIZATION_TOLERANCE = 1.0
export OUTLINE_ASPECT                = 2
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export SCAN_EXCLUDE        = u_core_reset_sync.* u_ring_reset_sync.*

# Macros and keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_HALO          = 2.16
export FILL_BUFFER_SCOPE   = u_miss
export IMAGE_STORE_SCOPE   = u_image_store
export WEST_WIDTH          = 24
export BANK_CHANNEL_MIN    = 8
export BANK_CHANNEL_MAX    = 18
export BANK_STORE_GAP      = 12
export STORE_CHANNEL       = 14
export TAG_CHANNEL         = 12
export STACK_GAP           = 0.54
export MOUTH_DEPTH         = 3.24
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export AXI_PIN_REACH        = 16

# Power grid
export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS                   = 8
export SCAN_RING_SCOPE               = u_ring
export SCAN_SYNC_FIRST               = *.stage1_q*
export SCAN_BAND                     = 10.8
export SCAN_INVERTER                 = INVx2_ASAP7_75t_L
export PLACE_PINS_ARGS               = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY                 = 0.62
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/check_place.tcl

# Reports
export ALIGNER_REGISTERS = u_lookup.*pair_data*

# Clock tree
# The gates move under clk before the tree is built, and the SRAM clock pins that share a net with registers join
# the register tree after it. Timing is repaired in the hook, once the port budgets follow the tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_GATE_MASTER      = ICGx1_ASAP7_75t_L
export CLOCK_TRUNK_LAYERS     = M5-M6
export CLOCK_LEAF_BUFFER      = BUFx6f_ASAP7_75t_L

# The tree takes half of the 80 ps skew budget, leaving the rest to the SRAM pins and to routing. A slew of 60 ps
# at the slow corner keeps the typical corner well under its limit of 60 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_slew 60

# SDC_FILE is unset once the floorplan is done, so the tree hook reads the constraints under a name of its own.
export FUNCTIONAL_SDC = $(SDC_FILE)

# Timing repair
# The HB delay cells serve hold repair alone. Before routing, hold repair keeps 10 ps in hand against the change
# from estimated to extracted wires. The ECO works on extracted wires and keeps 3 ps.
export HOLD_CELLS        = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export ECO_HOLD_MARGIN   = 3

# Global route
# Repair on global routes runs in the hook, so that hold repair can take the delay cells.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route
# The platform's fill and decap cells go in before the wires.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl

# Final report
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
