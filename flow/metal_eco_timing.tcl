# ============================================================================
# metal_eco_timing.tcl  Extracted endpoint slacks of one corner and mode
# ============================================================================
foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_DB)

# Port budgets count from the routed tree, as sign-off reads them
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Timing reads the parasitics back from the SPEF, as the flow's stages do
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef

foreach check {setup hold} delay {max min} {
    report_checks -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 1e6 > $::env(OUTPUT)_$check.txt
}
