# ============================================================================
# route_placement.tcl  Database with one SRAM moved onto the next
# ============================================================================
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# The first SRAM with another stacked just below it
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set found 0
foreach upper $macros {
    foreach lower $macros {
        set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
        if {[[$upper getBBox] xMin] == [[$lower getBBox] xMin] && $gap >= 0 && $gap < 5000} {
            set found 1
            break
        }
    }
    if {$found} break
}
if {!$found} {
    error "no SRAM stands on another"
}

# It sinks 1 um into the SRAM below. A firm instance cannot move, so it is
# placed, moved and made firm again.
lassign [$upper getLocation] x y
$upper setPlacementStatus PLACED
$upper setLocation $x [expr {$y - $gap - 1000}]
$upper setPlacementStatus FIRM
puts "[$upper getName] moved onto [$lower getName]"
write_db [file join $::env(OUTPUT) 6_final.odb]
