# ============================================================================
# place_repair.tcl  Setup repair on the placed netlist
# ============================================================================
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS) -repair_tns $::env(TNS_END_PERCENT)

# Spares go in after repair, so that it leaves them alone, and before the
# detailed placer legalizes them with the rest.
source [file join [file dirname [info script]] spares.tcl]
