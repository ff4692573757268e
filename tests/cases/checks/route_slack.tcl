# ============================================================================
# route_slack.tcl  Constraints with the clock 15% faster, and no waiver
# ============================================================================
set file [open $::env(FUNC_SDC)]
set constraints [read $file]
close $file

# The period of every speed grade is cut, and the check reads the 1.6 GHz
# grade's
if {![regexp {set psw_periods \{([^\}]*)\}} $constraints -> periods] || ![dict exists $periods 1600]} {
    error "no period of the 1.6 GHz grade in $::env(FUNC_SDC)"
}
set period [dict get $periods 1600]
set faster_periods {}
dict for {grade value} $periods {
    lappend faster_periods $grade [format %.0f [expr {0.85 * $value}]]
}
set faster [dict get $faster_periods 1600]
regsub {set psw_periods \{[^\}]*\}} $constraints "set psw_periods {$faster_periods}" constraints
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
