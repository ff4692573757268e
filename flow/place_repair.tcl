# ============================================================================
# place_repair.tcl  Setup repair on the placed netlist
# ============================================================================
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
