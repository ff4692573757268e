# ============================================================================
# check_reset_constraint.tcl  Reset bound of a top read at the block pin
# ============================================================================
# Period and reset bound of the grade, from the block's hand-off constraints
set file [open $::env(BLOCK_SDC)]
set block_sdc [read $file]
close $file
set grade [file rootname [file tail $::env(BLOCK_SDC)]]
if {![regexp {create_clock -name clk -period ([0-9.]+)} $block_sdc -> period] ||
    ![regexp {set_max_delay -ignore_clock_latency\\\s+-from \[get_ports \{rst_n\}\] ([0-9.]+)} $block_sdc -> bound]} {
    puts "CHECK reset_constraint FAIL no clk period or rst_n bound in $::env(BLOCK_SDC)"
    exit 1
}

read_liberty $::env(MODEL_LIB)
read_verilog $::env(TOP_NETLIST)
link_design reset_top
read_sdc $::env(TOP_SDC)

set path [lindex [find_timing_paths -to [get_pins u_psw/rst_n] -path_delay max] 0]
if {$path eq ""} {
    puts "CHECK reset_constraint FAIL no path to u_psw/rst_n in [file tail $::env(MODEL_LIB)]"
    exit 1
}

# The top must run the grade's clock, and the required time at the pin must
# be the block's bound itself.
set top_period [get_property [get_clocks clk] period]
set required [expr {[$path data_required_time] * 1e12}]
set endpoint [get_full_name [$path pin]]
set verdict [expr {$endpoint eq "u_psw/rst_n" && abs($required - $bound) <= 0.5 &&
                   abs($top_period - $period) <= 0.5 ? "PASS" : "FAIL"}]
set model [file rootname [file tail $::env(MODEL_LIB)]]
puts [format "CHECK reset_constraint %s %s required %.2f ps at %s, bound %g ps of %s, clk %g ps at the top and %g ps in the block" \
          $verdict $model $required $endpoint $bound $grade $top_period $period]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
