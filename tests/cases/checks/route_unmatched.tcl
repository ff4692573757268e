# ============================================================================
# route_unmatched.tcl  Constraints with a delay on a missing port
# ============================================================================
set file [open $::env(FUNC_SDC)]
set constraints [read $file]
close $file

# The vertex input has no parity port
set file [open [file join $::env(OUTPUT) psw_func.sdc] w]
puts $file $constraints
puts $file {set_input_delay -clock clk -max 280 [get_ports vertex_parity]}
close $file
puts "input delay added on vertex_parity"
