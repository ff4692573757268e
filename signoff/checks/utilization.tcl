# ============================================================================
# utilization.tcl  Starting utilization against the outline target
# ============================================================================
read_db $::env(STAGE_DB)

set block     [ord::get_db_block]
set micron    [expr {double([$block getDefUnits])}]
set core      [$block getCoreArea]
set core_area [expr {[$core dx] / $micron * [$core dy] / $micron}]

# Cells, taps and macros count, fill and decap do not
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [$master getWidth] / $micron * [$master getHeight] / $micron}]
}

set utilization [expr {100.0 * $used / $core_area}]
set target      $::env(UTILIZATION_PCT)
set tolerance   $::env(UTILIZATION_TOLERANCE_PCT)
puts [format "%.0f um2 of cells, taps and macros in %.0f um2 of core" $used $core_area]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "CHECK utilization %s %.2f %.2f+-%.2f" $verdict $utilization $target $tolerance]
exit [expr {$verdict ne "PASS"}]
