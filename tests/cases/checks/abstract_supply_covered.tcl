# ============================================================================
# abstract_supply_covered.tcl  LEF abstract with a supply strap covered
# ============================================================================
lassign $argv source_lef output_lef

set channel [open $source_lef]
set lines [split [read -nonewline $channel] \n]
close $channel

set start [lsearch -exact $lines "  PIN VDD"]
set shape [expr {$start < 0 ? -1 : [lsearch -start $start -regexp $lines {^\s+RECT }]}]
set layer [expr {$start < 0 ? -1 : [lsearch -start $start -regexp $lines {^\s+LAYER }]}]
set obstructions [lsearch -regexp $lines {^\s+OBS\s*$}]
if {$shape < 0 || $layer < 0 || $obstructions < 0} {
    puts "no VDD shape or no OBS section in $source_lef"
    exit 1
}

# The first VDD strap gets an obstruction of its own size on its layer.
set rect [string trim [lindex $lines $shape]]
set name [lindex [regexp -all -inline {\S+} [lindex $lines $layer]] 1]
set lines [linsert $lines [expr {$obstructions + 1}] "    LAYER $name ;" "     $rect"]

set channel [open $output_lef w]
puts $channel [join $lines \n]
close $channel
