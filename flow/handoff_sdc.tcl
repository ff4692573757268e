# ============================================================================
# handoff_sdc.tcl  Constraints of one mode as read after the tree
# ============================================================================
source [file join [file dirname [info script]] handoff_session.tcl]
write_sdc $::env(OUTPUT_SDC)
