# ============================================================================
# place_report.tcl  Placed timing at the slow corner
# ============================================================================
# The clock is still ideal here, with the constraints' uncertainty and
# derates. Scan flops and clock gates are in the netlist.
set report $::env(REPORTS_DIR)/3_placed_timing.rpt

report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report

# Worst paths
# One line per endpoint: slack, cells on the path, start and end.
set ends [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
set out  [open $report a]
puts $out [format "\n%8s %6s  %-50s %s" slack cells startpoint endpoint]
foreach end $ends {
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    puts $out [format "%8.1f %6d  %-50s %s" [get_property $end slack] [expr {[llength [lsort -unique $cells]] - 2}] \
                   [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $out

report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 >> $report
