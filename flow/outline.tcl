# ============================================================================
# outline.tcl  Die and core outline from the netlist area
# ============================================================================
set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set tap     [$db findMaster TAPCELL_ASAP7_75t_L]
set row_um  [expr {[$tap getHeight] / double($dbu)}]
set site_um [expr {[[$tap getSite] getWidth] / double($dbu)}]

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

# ============================================================================
# Areas
# ============================================================================
# Every flop counts at the size of its scan twin, which replaces it once the
# floorplan stands.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        set macro_size([$master getName]) [list [expr {[$master getWidth] / double($dbu)}] \
                                                [expr {[$master getHeight] / double($dbu)}]]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# ============================================================================
# Core from the utilization target
# ============================================================================
# Taps depend on the outline, so the core is sized three times. Each row is
# given two endcaps and a tap every 25 um, which overstates the taps a little.
set target    $::env(CORE_UTILIZATION_TARGET)
set aspect    $::env(CORE_ASPECT)
set tap_area  0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_height [expr {sqrt(($cell_area + $macro_area + $tap_area) / $target / $aspect)}]
    set tap_rows    [expr {ceil($core_height / $row_um)}]
    set tap_area    [expr {$tap_rows * (2 + ceil($core_height * $aspect / 25.0)) * [area_um2 $tap]}]
}

# ============================================================================
# Core from the macro field
# ============================================================================
# West to east: band, position buffers about a channel, lane strip, four hash
# columns with two channels, east strip, staging columns about a channel and
# band. Bands and strips are at least one channel wide, so every row piece
# beside a macro is long enough to hold a tap.
set channel $::env(MACRO_CHANNEL_UM)
lassign $macro_size($::env(HASH_SRAM))     hash_width     hash_height
lassign $macro_size($::env(POSITION_SRAM)) position_width position_height
lassign $macro_size($::env(STAGE_SRAM))    stage_width    stage_height
lassign $macro_size($::env(INDEX_SRAM))    index_width    index_height

# The hash and staging columns hang from the north edge and leave at least a
# channel below them for the south pins and the clock. Stacked macros stand a
# small gap apart.
set gap          $::env(MACRO_STACK_GAP_UM)
set field_width  [expr {2 * $position_width + 4 * $hash_width + 2 * $stage_width + 8 * $channel}]
set field_height [expr {max(4 * $hash_height + 3 * $gap + $channel, 4 * $stage_height + 3 * $gap + $channel, \
                            4 * $position_height + 2 * $index_height + 5 * $gap)}]

# ============================================================================
# Die
# ============================================================================
# Rows come in groups of eight (2.16 um), so the core edges lie on the M4
# track pitch and macros flush with them have their pins on track. Where the
# field does not fit, the core grows at the same aspect and the utilization
# falls short of its target.
set least   [expr {max($field_height, $field_width / $aspect) / $row_um / 8}]
set rows    [expr {8 * int(max(round($core_height / $row_um / 8), ceil($least)))}]
set sites   [expr {int(max(round($rows * $row_um * $aspect / $site_um), ceil($field_width / $site_um)))}]
set margin  $::env(CORE_MARGIN_UM)

# The outline was frozen with the RTL, so a later netlist keeps that die
# and its utilization moves instead.
if {[info exists ::env(FROZEN_DIE_UM)]} {
    lassign $::env(FROZEN_DIE_UM) die_width die_height
    set rows  [expr {int(round(($die_height - 2 * $margin) / $row_um))}]
    set sites [expr {int(round(($die_width - 2 * $margin) / $site_um))}]
    if {$rows < ceil($least) * 8 || $sites * $site_um < $field_width} {
        error [format "the macro field of %.2f x %.2f um does not fit the frozen die of %.2f x %.2f um" \
                   $field_width $field_height $die_width $die_height]
    }
}

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $sites * $site_um}]
set core_uy [expr {$margin + $rows * $row_um}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "Outline: %d flops, cells with scan %.0f um2, macros %.0f um2, taps %.0f um2" \
          $flops $cell_area $macro_area $tap_area]
puts [format "Outline: core %.2f x %.2f um, %.1f%% utilization, macro field %.2f x %.2f um" \
          [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] \
          [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}] $field_width $field_height]
