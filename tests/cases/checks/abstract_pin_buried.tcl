# ============================================================================
# abstract_pin_buried.tcl  LEF abstract with one pin inside the block
# ============================================================================
lassign $argv source_lef output_lef
set pin {vertex_data[0]}

set channel [open $source_lef]
set lines [split [read -nonewline $channel] \n]
close $channel

set size [lsearch -regexp $lines {^\s+SIZE }]
set start [lsearch -exact $lines "  PIN $pin"]
set end   [lsearch -exact $lines "  END $pin"]
set shape [expr {$start < 0 ? -1 : [lsearch -start $start -regexp $lines {^\s+RECT }]}]
if {$size < 0 || $shape < 0 || $shape > $end} {
    puts "no size or no shape of $pin in $source_lef"
    exit 1
}

# The shape keeps its size and moves to the middle of the block.
lassign [regexp -all -inline {\S+} [lindex $lines $size]] - width - height
lassign [regexp -all -inline {\S+} [lindex $lines $shape]] - x1 y1 x2 y2
set x [expr {$width / 2.0 - ($x2 - $x1) / 2.0}]
set y [expr {$height / 2.0 - ($y2 - $y1) / 2.0}]
set rect [format "        RECT  %.3f %.3f %.3f %.3f ;" $x $y [expr {$x + $x2 - $x1}] [expr {$y + $y2 - $y1}]]
set lines [lreplace $lines $shape $shape $rect]

set channel [open $output_lef w]
puts $channel [join $lines \n]
close $channel
