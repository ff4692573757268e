# ============================================================================
# extract.tcl  Extraction of the routed layout for both corners
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACTED_SPEF)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(EXTRACTED_SPEF)
}
