# ============================================================================
# closure.mk  Flow settings from the clock tree to the final layout
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export CLOCK_WIRE_LAYER       = M5

# SRAM clock pins lead the flop mean by SRAM_CLOCK_LEAD ps, set with
# buffers in front of their gates.
export SRAM_CLOCK_LEAD        = 20
export SRAM_CLOCK_PAD_CELL    = BUFx2_ASAP7_75t_L

# ============================================================================
# Global route
# ============================================================================
# The stage's own repair is replaced by global_route.tcl, which repairs hold
# with the delay cells.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl

# ============================================================================
# Leakage recovery
# ============================================================================
# Cells with setup slack to spare move to a slower flavour on the routed and
# extracted layout, down to this worst slack at SS.
export LEAKAGE_SETUP_MARGIN_PS = 10

# ============================================================================
# Final layout
# ============================================================================
export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_report.tcl
