# ============================================================================
# route_drc.tcl  Router DRC report with one short, and no waiver
# ============================================================================
set file [open [file join $::env(OUTPUT) 5_route_drc.rpt] w]
puts $file "violation type: Short"
puts $file "\tsrcs: net:index_data\[0\] net:VSS "
puts $file "\tbbox = ( 120.024, 186.948 ) - ( 120.096, 186.966 ) on Layer M2"
close $file

# The pending list without the router DRC row
set file [open $::env(PENDING)]
set rows [split [string trimright [read $file]] \n]
close $file
set file [open [file join $::env(OUTPUT) pending] w]
foreach row $rows {
    if {![string match "psw:drc*" $row]} {
        puts $file $row
    }
}
close $file
puts "one short reported"
