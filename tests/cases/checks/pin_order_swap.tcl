# ============================================================================
# pin_order_swap.tcl  LEF abstract with two index pins exchanged
# ============================================================================
lassign $argv source_lef output_lef
set pins {index_data[40] index_data[41]}

set channel [open $source_lef]
set lines [split [read -nonewline $channel] \n]
close $channel

# First shape of each pin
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

lassign $shapes first second
set moved [lreplace $lines $first $first [lindex $lines $second]]
set moved [lreplace $moved $second $second [lindex $lines $first]]

set channel [open $output_lef w]
puts $channel [join $moved \n]
close $channel
