# ============================================================================
# handoff_session.tcl  Routed block timed at one corner
# ============================================================================
set corner $::env(CORNER)
foreach vt {LVT SLVT RVT} {
    foreach library [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $library
    }
}
foreach macro $::env(MACROS) {
    read_liberty $::env(LIB_DIR)/$macro.lib
}
read_db $::env(STAGE_DB)
read_spef $::env(SPEF)

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
