# ============================================================================
# extraction_slacks.tcl  Endpoint slacks of one corner and mode from a SPEF
# ============================================================================
source [file join [file dirname [info script]] .. signoff checks timing_inputs.tcl]

read_corner_libraries $::env(CORNER)
read_db $::env(STAGE_DB)

# Port budgets count from the routed tree, as sign-off reads them
set ::clock_tree_built 1
read_constraints source
set_propagated_clock [all_clocks]
read_parasitics

set delay [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e6 > $::env(OUTPUT)
