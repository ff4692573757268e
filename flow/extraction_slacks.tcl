# ============================================================================
# extraction_slacks.tcl  Endpoint slacks of one corner and mode from a SPEF
# ============================================================================
foreach vt {LVT SLVT RVT} {
    foreach library [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}_$::env(CORNER)_nldm_2*.lib*]] {
        read_liberty $library
    }
}
foreach macro $::env(MACROS) {
    read_liberty $::env(LIB_DIR)/$macro.lib
}
read_db $::env(STAGE_DB)

# Port budgets count from the routed tree, as sign-off reads them
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set delay [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e6 > $::env(OUTPUT)
