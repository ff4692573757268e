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

# A listed miss passes only at its own figure
set listed [expr {[info exists ::env(UTILIZATION_LISTED_PCT)] ? $::env(UTILIZATION_LISTED_PCT) : ""}]
if {$verdict eq "FAIL" && $listed ne "" && abs($utilization - $listed) <= 0.05} {
    set verdict LISTED
}
puts [format "CHECK utilization %s %.2f %.2f+-%.2f%s" $verdict $utilization $target $tolerance \
          [expr {$verdict eq "LISTED" ? " listed miss at $listed" : ""}]]
exit [expr {$verdict eq "FAIL"}]
