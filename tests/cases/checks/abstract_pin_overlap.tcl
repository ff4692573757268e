# ============================================================================
# abstract_pin_overlap.tcl  LEF abstract with one pin on its neighbour
# ============================================================================
lassign $argv source_lef output_lef
set pins {index_data[40] index_data[41]}

set channel [open $source_lef]
set lines [split [read -nonewline $channel] \n]
close $channel

foreach pin $pins {
    set start [lsearch -exact $lines "  PIN $pin"]
    set end   [lsearch -exact $lines "  END $pin"]
    set shape [expr {$start < 0 ? -1 : [lsearch -start $start -regexp $lines {^\s+RECT }]}]
    if {$shape < 0 || $shape > $end} {
        puts "no shape of $pin in $source_lef"
        exit 1
    }
    lappend shapes $shape
}

# The second pin takes the shape of the first.
lassign $shapes first second
set lines [lreplace $lines $second $second [lindex $lines $first]]

set channel [open $output_lef w]
puts $channel [join $lines \n]
close $channel
