# ============================================================================
# handoff_model.tcl  Liberty timing model of the block
# ============================================================================
source [file join [file dirname [info script]] handoff_session.tcl]
write_timing_model -library_name $::env(LIBRARY) -cell_name psw $::env(LIBERTY)
