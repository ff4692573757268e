# ============================================================================
# spares_report.tcl  Spare cells by type, share and spread
# ============================================================================
source [file join [file dirname [info script]] spare_cells.tcl]

read_db $::env(STAGE_DB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]
set prefix $::env(SPARE_PREFIX)

proc area_um2 {master} {
    expr {[$master getWidth] / $::micron * [$master getHeight] / $::micron}
}

# ============================================================================
# Standard cells
# ============================================================================
# Taps, fill and decap are not counted, as in the cell figures of the flow.
set cells     0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# ============================================================================
# Spares by type
# ============================================================================
# The spread is sampled every 1.08 um along every fourth row, so it reads
# up to 0.8 um short of the exact figure.
set step      [expr {round(1.08 * $micron)}]
set positions [row_positions $block $step 4]
set bin       [expr {round(20 * $micron)}]

set types  [spares_by_type $block $prefix]
set lines  {}
set total  0
set area   0.0
set widest 0.0
dict for {type insts} $types {
    set masters [lsort -unique [lmap inst $insts { [$inst getMaster] getName }]]
    set type_area [tcl::mathop::+ {*}[lmap inst $insts { area_um2 [$inst getMaster] }]]
    lassign [largest_distance $positions $insts $bin] distance x y
    lappend lines [format "%-10s %6d %9.2f %9.2f  (%.1f, %.1f)  %s" $type [llength $insts] $type_area \
                       [expr {$distance / $micron}] [expr {$x / $micron}] [expr {$y / $micron}] [join $masters { }]]
    incr total [llength $insts]
    set area   [expr {$area + $type_area}]
    set widest [expr {max($widest, $distance / $micron)}]
}

# Every spare but the flop keeps its dont_touch flag, which the database
# holds and a DEF does not.
set faults [spare_faults $block $prefix]
dict for {type insts} $types {
    foreach inst $insts {
        if {[$inst isDoNotTouch] != ($type ne "DFFHQNx1")} {
            lappend faults "[$inst getName] has dont_touch [$inst isDoNotTouch]"
        }
    }
}

# ============================================================================
# Report
# ============================================================================
set report [file join $::env(REPORTS_DIR) spares.rpt]
set file   [open $report w]
puts $file "Spare cells of $::env(STAGE_DB)\n"
puts $file [format "%-10s %6s %9s %9s  %-14s %s" type count "area um2" "reach um" "farthest at" cells]
foreach line $lines {
    puts $file $line
}
puts $file [format "%-10s %6d %9.2f %9.2f" total $total $area $widest]
puts $file ""
puts $file [format "%d spares of %d standard cells (%.2f%%), %.1f of %.1f um2 (%.2f%%)" \
                $total $cells [expr {$cells ? 100.0 * $total / $cells : 0}] $area $cell_area \
                [expr {$cell_area > 0 ? 100.0 * $area / $cell_area : 0}]]
puts $file "[dict size $types] types, [llength $faults] faults"
foreach fault [lrange $faults 0 19] {
    puts $file "  $fault"
}
close $file
puts [exec cat $report]

exit [expr {[llength $faults] || !$total ? 1 : 0}]
