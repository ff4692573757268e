# ============================================================================
# config.mk  Flow settings for the psw block
# ============================================================================
FLOW_DIR               := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR            := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME      = psw
export DESIGN_NICKNAME  = psw
export PLATFORM         = asap7

# ============================================================================
# Libraries and corner
# ============================================================================
# LVT is named first, so it gives the flops, ties and clock buffers.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC

# Setup is repaired at SS and hold at FF, with the SRAMs' typical view in both.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Margins of every timing repair, in ps, and the delay cells of hold repair
export SETUP_SLACK_MARGIN = 30
export PLACE_SETUP_MARGIN_PS = 30
export HOLD_SLACK_MARGIN  = 5
export HOLD_CELLS         = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

export HASH_SRAM        = fakeram7_256x34
export POSITION_SRAM    = fakeram7_128x64
export STAGE_SRAM       = fakeram_256x64
export INDEX_SRAM       = fakeram7_256x32
export MACROS           = $(HASH_SRAM) $(POSITION_SRAM) $(STAGE_SRAM) $(INDEX_SRAM)
export ADDITIONAL_LEFS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ============================================================================
# Netlist and constraints
# ============================================================================
export VERILOG_FILES    = $(SYNTH_NETLIST_FILES)
export DESIGN_SDC       = $(PROJECT_DIR)/constraints/psw_func.sdc
export SDC_FILE         = $(DESIGN_SDC)
export SCAN_TIMING_TCL  = $(FLOW_DIR)/scan_timing.tcl

# ============================================================================
# Floorplan
# ============================================================================
export CORE_UTILIZATION_TARGET = 0.62
export CORE_ASPECT              = 1.2
export FROZEN_DIE_UM            = 237.60 198.72
export CORE_MARGIN_UM           = 2.16
export MACRO_CHANNEL_UM         = 14.0
export MACRO_HALO_UM            = 1.0
export MACRO_STACK_GAP_UM       = 2.16
export MACRO_PLACE_HALO         = $(MACRO_HALO_UM) $(MACRO_HALO_UM)

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PIN_ORDER_TCL      = $(FLOW_DIR)/pin_order.tcl
export SCAN_SWAP_TCL      = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ============================================================================
# Placement
# ============================================================================
export SCAN_CHAINS                   = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_report.tcl

export PLACE_DENSITY      = 0.60
export TNS_END_PERCENT    = 100

# ============================================================================
# Spare cells
# ============================================================================
# 1.5% of the routed cell count of release 1.2, in groups on a grid of the
# core's shape
export SPARE_PREFIX        = spare_
export SPARE_SHARE_PERCENT = 1.5
export SPARE_BASE_CELLS    = 85190

include $(FLOW_DIR)/closure.mk
