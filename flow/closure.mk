# ============================================================================
# closure.mk  Flow settings from the clock tree to the final layout
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Cells by level: BUFx16f at the root, BUFx12f on the trunk, and leaves
# sized by their load from BUFx4f to BUFx12f. The leaves drive the register
# pins and take most of the clock power. Without BUFx12f among them, the
# large clock gates were clocked 5 to 9 ps earlier against the flops, and
# the port paths into their enables lost setup. The skew and slew limits
# are the tree builder's own (CTS_TOOL_ARGS).
export CTS_BUF_LIST           = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUF           = BUFx16f_ASAP7_75t_L
export CTS_TREE_BUF           = BUFx12f_ASAP7_75t_L
export CTS_LEAF_BUF_LIST      = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                BUFx12f_ASAP7_75t_L
export CTS_ARGS               = -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUF) -tree_buf $(CTS_TREE_BUF) \
                                -sink_clustering_buffer {$(CTS_LEAF_BUF_LIST)} $(CTS_TOOL_ARGS)

# The tree is built with the slow corner's libraries alone. With the fast
# corner loaded too, the tree builder balanced the one-pin SRAM branches
# 40 to 100 ps early and the flops over 32 ps at placement, against 19 ps
# for the SRAM pins and 26 ps for the flops from the slow corner alone.
# Hold at FF is repaired from global route on, with both corners.
CTS_CORNERS                   = slow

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
# The ECO repairs setup at SS up to ROUTED_SETUP_MARGIN_PS, and hold in
# both corners up to ROUTED_HOLD_MARGIN_PS at the ends that miss it, in up
# to ECO_ROUNDS rounds of repair, routing and extraction. The threshold
# swap then keeps both margins. Timed with sign-off's parasitics in place
# of the flow's, the endpoints of layouts r03 and r04 read about 4 ps more
# setup slack on average but up to 10.9 ps less, and hold 0.8 to 0.9 ps
# less on average and up to 7.9 ps less (make compare-extraction). An
# earlier layout read 23 ps less setup slack on one long net of high
# fanout. With a 30 ps margin sign-off read +26.6 ps on r04, on the reset
# fanout from u_sync, so setup kept 34 ps (+30.4 ps at sign-off in r05).
# With the unit gates, 34 ps read +29.6 ps at sign-off, on a repair chain
# of weak inverters into u_input.configuration_base, so setup keeps 38 ps
# (+38.4 ps at sign-off on the same layout up to the ECO). Hold keeps
# 10 ps, so that the worst endpoint difference still leaves sign-off a
# positive hold slack.
export ROUTED_SETUP_MARGIN_PS = 38
export ROUTED_HOLD_MARGIN_PS  = 10
export ECO_ROUNDS             = 3

# ============================================================================
# Final layout
# ============================================================================
export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_report.tcl
