# ============================================================================
# abstract_pin_covered.tcl  LEF abstract with one pin under an obstruction
# ============================================================================
lassign $argv source_lef output_lef
set pin {vertex_data[0]}

set channel [open $source_lef]
set lines [split [read -nonewline $channel] \n]
close $channel

set start [lsearch -exact $lines "  PIN $pin"]
set shape [expr {$start < 0 ? -1 : [lsearch -start $start -regexp $lines {^\s+RECT }]}]
set layer [expr {$start < 0 ? -1 : [lsearch -start $start -regexp $lines {^\s+LAYER }]}]
set obstructions [lsearch -regexp $lines {^\s+OBS\s*$}]
if {$shape < 0 || $layer < 0 || $obstructions < 0} {
    puts "no shape of $pin or no OBS section in $source_lef"
    exit 1
}

# The pin's cut-out is blocked again, 0.2 um around the pin, and the other
# pins stay open.
lassign [regexp -all -inline {\S+} [lindex $lines $shape]] - x1 y1 x2 y2
set name [lindex [regexp -all -inline {\S+} [lindex $lines $layer]] 1]
set rect [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {max(0.0, $x1 - 0.2)}] [expr {max(0.0, $y1 - 0.2)}] \
              [expr {$x2 + 0.2}] [expr {$y2 + 0.2}]]
set lines [linsert $lines [expr {$obstructions + 1}] "    LAYER $name ;" $rect]

set channel [open $output_lef w]
puts $channel [join $lines \n]
close $channel
