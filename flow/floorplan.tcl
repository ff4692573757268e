# ============================================================================
# floorplan.tcl  Macro field, pins and scan flops
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux  [expr {[$die xMax] / double($dbu)}]

# Macro corners go on the manufacturing grid of 1 nm.
proc snap {value} {
    expr {round($value * 1000) / 1000.0}
}

# ============================================================================
# Macros by role
# ============================================================================
array set role_of [list $::env(HASH_SRAM) hash $::env(POSITION_SRAM) position \
                        $::env(STAGE_SRAM) stage $::env(INDEX_SRAM) index]
foreach role {hash position stage index} {
    set macros($role) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set role $role_of([$master getName])
    lappend macros($role) [$inst getName]
    set width($role)  [expr {[$master getWidth] / double($dbu)}]
    set height($role) [expr {[$master getHeight] / double($dbu)}]
}
foreach {role count} {hash 16 position 8 stage 8 index 4} {
    if {[llength $macros($role)] != $count} {
        error "Floorplan: $count $role SRAMs expected, found [llength $macros($role)]"
    }
    set macros($role) [lsort -dictionary $macros($role)]
}

# ============================================================================
# Columns, west to east
# ============================================================================
# The SRAM views have their pins on the west edge. Columns mirrored about
# the y axis (MY) face east, so each pair of columns faces a shared channel.
set channel $::env(MACRO_CHANNEL_UM)
set fixed   [expr {2 * $width(position) + 4 * $width(hash) + 2 * $width(stage) + 4 * $channel}]
set spare   [expr {$core_ux - $core_lx - $fixed}]

# The spare width goes to the west band, lane strip, east strip and east band
# as 14:16:26:14, but none is narrower than a channel.
set shares {14 16 26 14}
set parts  {}
foreach share $shares {
    lappend parts [expr {max($channel, $spare * $share / 70.0)}]
}
set excess [expr {[tcl::mathop::+ {*}$parts] - $spare}]
set wide   [tcl::mathop::+ {*}[lmap part $parts { expr {$part > $channel ? $part : 0} }]]
set parts  [lmap part $parts { expr {$part > $channel ? $part - $excess * $part / $wide : $part} }]
lassign $parts west_band lane_strip east_strip east_band

set position_west_x [snap [expr {$core_lx + $west_band}]]
set position_east_x [snap [expr {$position_west_x + $width(position) + $channel}]]
set hash_x(0)       [snap [expr {$position_east_x + $width(position) + $lane_strip}]]
set hash_x(1)       [snap [expr {$hash_x(0) + $width(hash) + $channel}]]
set hash_x(2)       [expr {$hash_x(1) + $width(hash)}]
set hash_x(3)       [snap [expr {$hash_x(2) + $width(hash) + $channel}]]
set stage_west_x    [snap [expr {$hash_x(3) + $width(hash) + $east_strip}]]
set stage_east_x    [snap [expr {$stage_west_x + $width(stage) + $channel}]]
set index_west_x    [expr {$position_west_x + $width(position) - $width(index)}]
set index_east_x    $position_east_x

if {$stage_east_x + $width(stage) + $channel > $core_ux + 0.01} {
    error "Floorplan: the macro field is wider than the core"
}

# ============================================================================
# Macro placement
# ============================================================================
# The core edges lie on the M4 track pitch, and every macro height and the
# stacking gap are multiples of it, so the pins of stacked macros stay on
# track. Each SRAM has a pin 48 nm from its lower edge, so abutting macros
# would leave the router no legal M4 access to it beside the obstruction of
# the macro below. Stacked macros therefore stand MACRO_STACK_GAP_UM apart.
proc place_column {names x orient bottom step} {
    set gap [expr {$step > 0 ? $::env(MACRO_STACK_GAP_UM) : -$::env(MACRO_STACK_GAP_UM)}]
    set y   $bottom
    foreach name $names {
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        set y [expr {$y + $step + $gap}]
    }
}

# Position buffers: lane pairs across the channel, from the south edge up
set evens [lmap {even odd} $macros(position) { set even }]
set odds  [lmap {even odd} $macros(position) { set odd }]
place_column $evens $position_west_x MY $core_ly $height(position)
place_column $odds  $position_east_x R0 $core_ly $height(position)

# Index SRAMs above them, flush with the north edge, under the index pins
set top [expr {$core_uy - $height(index)}]
place_column [lrange $macros(index) 0 1] $index_west_x MY $top -$height(index)
place_column [lrange $macros(index) 2 3] $index_east_x R0 $top -$height(index)

# Hash banks: two mirrored column pairs about the bank-slice channels, with
# the inner columns back to back, flush with the north edge
set top [expr {$core_uy - $height(hash)}]
foreach column {0 1 2 3} orient {MY R0 MY R0} {
    place_column [lrange $macros(hash) [expr {4 * $column}] [expr {4 * $column + 3}]] \
        $hash_x($column) $orient $top -$height(hash)
}

# Staging SRAMs: two columns about a channel, flush with the north edge
set top [expr {$core_uy - $height(stage)}]
place_column [lrange $macros(stage) 0 3] $stage_west_x MY $top -$height(stage)
place_column [lrange $macros(stage) 4 7] $stage_east_x R0 $top -$height(stage)

foreach role {hash position stage index} {
    foreach name $macros($role) {
        [$block findInst $name] setPlacementStatus FIRM
    }
}

# ============================================================================
# Pins
# ============================================================================
source $::env(PIN_ORDER_TCL)

proc expand_ports {entries} {
    set names {}
    foreach entry $entries {
        if {[llength $entry] == 1} {
            lappend names $entry
            continue
        }
        lassign $entry bus first last
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
    }
    return $names
}

# Ports are spread evenly from one end of their span to the other, at their
# edge of the die.
proc place_edge {edge names layer from to} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]
    set step  [expr {($to - $from) / [llength $names]}]
    set along [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            south { set location [list $along 0] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
}

place_edge west [expand_ports $pin_order(west)] M4 $core_ly $core_uy
place_edge east [expand_ports $pin_order(east)] M4 $core_ly $core_uy
place_edge north [expand_ports $pin_order(north)] M5 $index_west_x [expr {$index_east_x + $width(index)}]

# South pins sit 1 um apart about the centre of the edge, where clk falls.
set south  [expand_ports $pin_order(south)]
set centre [expr {$die_ux / 2}]
place_edge south $south M5 [expr {$centre - [llength $south] / 2.0}] [expr {$centre + [llength $south] / 2.0}]

# ============================================================================
# Scan
# ============================================================================
source $::env(SCAN_SWAP_TCL)
source $::env(SCAN_TIMING_TCL)

puts [format "Floorplan: west band %.1f, lane strip %.1f, east strip %.1f, east band %.1f um" \
          $west_band $lane_strip $east_strip $east_band]
