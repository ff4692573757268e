# ============================================================================
# write_def.tcl  DEF of a saved stage for sign-off and pictures
# ============================================================================
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
