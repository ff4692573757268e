# ============================================================================
# route_slack.tcl  Constraints with the clock 15% faster, and no waiver
# ============================================================================
set file [open $::env(FUNC_SDC)]
set constraints [read $file]
close $file

# Only the first period is cut, which is that of clk
if {![regexp {create_clock[^\n]*-period\s+([0-9.]+)} $constraints -> period]} {
    error "no clock period in $::env(FUNC_SDC)"
}
set faster [format %.0f [expr {0.85 * $period}]]
regsub {(create_clock[^\n]*-period\s+)[0-9.]+} $constraints "\\1$faster" constraints
set file [open [file join $::env(OUTPUT) psw_func.sdc] w]
puts -nonewline $file $constraints
close $file

# The pending list without the slack row
set file [open $::env(PENDING)]
set rows [split [string trimright [read $file]] \n]
close $file
set file [open [file join $::env(OUTPUT) pending] w]
foreach row $rows {
    if {![string match "psw:slack*" $row]} {
        puts $file $row
    }
}
close $file
puts "clock period $period cut to $faster"
