# ============================================================================
# global_route.tcl  Repair on global routes, setup then hold
# ============================================================================
source [file join [file dirname [info script]] reports.tcl]

# ============================================================================
# Design rules
# ============================================================================
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ============================================================================
# Timing
# ============================================================================
estimate_parasitics -global_routing
report_stage 5_1_grt_routed
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
