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
# Routed layout
# ============================================================================
# The ECO repairs setup up to this worst slack at SS, and the threshold swap
# then moves cells with slack to spare down to it. Against sign-off's
# extraction the flow's read 4 ps less slack on average, but up to 10 ps more
# at one endpoint in a thousand and 23 ps more at the worst, on long nets of
# high fanout, so the margin is 30 ps.
export ROUTED_SETUP_MARGIN_PS = 30

# ============================================================================
# Final layout
# ============================================================================
export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_report.tcl
