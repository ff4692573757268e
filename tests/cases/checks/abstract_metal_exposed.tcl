# ============================================================================
# abstract_metal_exposed.tcl  LEF abstract open over block metal beside pins
# ============================================================================
lassign $argv source_lef output_lef
set band 0.2

set channel [open $source_lef]
set lines [split [read -nonewline $channel] \n]
close $channel

set size [lsearch -regexp $lines {^\s+SIZE }]
if {$size < 0} {
    puts "no size in $source_lef"
    exit 1
}
lassign [regexp -all -inline {\S+} [lindex $lines $size]] - width - height

# Obstructions that lie in the band of the pins' cut-outs without reaching
# the die edge are the block's own metal beside a pin. They are dropped.
set kept {}
set dropped 0
set in_obstructions 0
foreach line $lines {
    if {[regexp {^\s+OBS\s*$} $line]} {
        set in_obstructions 1
    }
    if {$in_obstructions && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        set west  [expr {$x1 > 0 && $x2 <= $band}]
        set east  [expr {$x1 >= $width - $band && $x2 < $width}]
        set south [expr {$y1 > 0 && $y2 <= $band}]
        set north [expr {$y1 >= $height - $band && $y2 < $height}]
        if {$west || $east || $south || $north} {
            incr dropped
            continue
        }
    }
    lappend kept $line
}
if {!$dropped} {
    puts "no obstruction beside a pin in $source_lef"
    exit 1
}

set channel [open $output_lef w]
puts $channel [join $kept \n]
close $channel
