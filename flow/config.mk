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
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fakeram.* fakeregfile.*

# Signals route on M2 to M7 and reach the cells' pins on M1. M8 and M9 carry the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Floorplan
export OUTLINE_UTILIZATION = 53
export OUTLINE_ASPECT      = 2
export OUTLINE_MARGIN      = 1.35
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
