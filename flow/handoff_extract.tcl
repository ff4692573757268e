# ============================================================================
# handoff_extract.tcl  Parasitics of the routed block
# ============================================================================
# The kit's rules hold a single process corner, so every corner's SPEF is
# extracted from model 0.
read_db $::env(STAGE_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
