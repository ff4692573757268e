# ============================================================================
# scan_timing.tcl  Flow-only timing of the scan enable
# ============================================================================
# The flow times the shift paths as well, so that they get hold repair.
# Sign-off holds scan_en by case analysis in each mode. This file is sourced
# again wherever the functional SDC is read anew.
unset_case_analysis [get_ports scan_en]

# scan_en only changes ahead of a shift, so its tree is held to the shift
# cycle less the shift port budget (10 ns - 2 ns), not to the functional
# clock, which would build it of fast cells for nothing.
set_max_delay 8000 -from [get_ports scan_en]
