# ============================================================================
# check_reset_constraint.tcl  Reset bound of a top read at the block pin
# ============================================================================
read_liberty $::env(MODEL_LIB)
read_verilog $::env(TOP_NETLIST)
link_design reset_top
read_sdc $::env(TOP_SDC)

set bound $::env(RESET_BOUND_PS)
set path [lindex [find_timing_paths -to [get_pins u_psw/rst_n] -path_delay max] 0]
if {$path eq ""} {
    puts "CHECK reset_constraint FAIL no path to u_psw/rst_n in [file tail $::env(MODEL_LIB)]"
    exit 1
}

# The required time at the pin must be the bound itself.
set required [expr {[$path data_required_time] * 1e12}]
set endpoint [get_full_name [$path pin]]
set verdict [expr {$endpoint eq "u_psw/rst_n" && abs($required - $bound) <= 0.5 ? "PASS" : "FAIL"}]
set model [file rootname [file tail $::env(MODEL_LIB)]]
puts [format "CHECK reset_constraint %s %s required %.2f ps at %s, bound %s ps" $verdict $model $required $endpoint $bound]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
