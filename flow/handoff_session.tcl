# ============================================================================
# handoff_session.tcl  Routed block timed at one corner
# ============================================================================
source [file join [file dirname [info script]] .. signoff checks timing_inputs.tcl]

read_corner_libraries $::env(CORNER)
read_db $::env(STAGE_DB)
read_parasitics

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
