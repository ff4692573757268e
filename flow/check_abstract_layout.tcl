# ============================================================================
# check_abstract_layout.tcl  LEF abstract against the routed block's metal
# ============================================================================
read_db $::env(STAGE_DB)
read_lef $::env(ABSTRACT_LEF)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
    puts "CHECK abstract_layout FAIL no macro $::env(DESIGN_NAME) in the abstract"
    exit 1
}

# ============================================================================
# Obstructions and pins of the abstract
# ============================================================================
array set blocked {}
foreach box [$master getObstructions] {
    lappend blocked([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each pin's own net may show metal within the spacing that the technology
# asks of a wire beside a wide shape over the pin's length, the room that
# the top keeps from the pin.
set die_side [expr {min([$master getWidth], [$master getHeight])}]
array set opening {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set run   [expr {max([$box getDX], [$box getDY])}]
            set space [expr {max([$layer getSpacing], [$layer findV55Spacing $die_side $run])}]
            lappend opening([$layer getName]) [list [$mterm getName] \
                [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
        }
    }
}

# ============================================================================
# Geometry
# ============================================================================
# The parts of a rectangle that a list of rectangles leaves uncovered
proc uncovered {rect covers} {
    set pieces [list $rect]
    foreach cover $covers {
        lassign $cover cx1 cy1 cx2 cy2
        set next {}
        foreach piece $pieces {
            lassign $piece x1 y1 x2 y2
            if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
                lappend next $piece
                continue
            }
            if {$x1 < $cx1} { lappend next [list $x1 $y1 $cx1 $y2] }
            if {$cx2 < $x2} { lappend next [list $cx2 $y1 $x2 $y2] }
            set left  [expr {max($x1, $cx1)}]
            set right [expr {min($x2, $cx2)}]
            if {$y1 < $cy1} { lappend next [list $left $y1 $right $cy1] }
            if {$cy2 < $y2} { lappend next [list $left $cy2 $right $y2] }
        }
        set pieces $next
        if {![llength $pieces]} break
    }
    return $pieces
}

proc inside {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 >= $bx1 && $ax2 <= $bx2 && $ay1 >= $by1 && $ay2 <= $by2}
}

# A piece of metal outside every obstruction is allowed only beside a pin
# of its own net, since the top may use the rest.
set shapes 0
set exposed 0
proc judge {layer net x1 y1 x2 y2} {
    global blocked opening shapes exposed
    incr shapes
    if {![info exists opening($layer)]} {
        set covers [expr {[info exists blocked($layer)] ? $blocked($layer) : {}}]
        if {[llength [uncovered [list $x1 $y1 $x2 $y2] $covers]]} {
            report $layer $net $x1 $y1 $x2 $y2 "on a layer without pins"
        }
        return
    }
    set pieces [uncovered [list $x1 $y1 $x2 $y2] $blocked($layer)]
    foreach piece $pieces {
        set owned 0
        foreach pin $opening($layer) {
            if {[lindex $pin 0] eq $net && [inside $piece [lrange $pin 1 end]]} {
                set owned 1
                break
            }
        }
        if {!$owned} {
            report $layer $net {*}$piece "outside every obstruction"
        }
    }
}

proc report {layer net x1 y1 x2 y2 where} {
    global exposed
    incr exposed
    if {$exposed <= 20} {
        puts [format "exposed %s %s %.3f %.3f %.3f %.3f %s" $layer [expr {$net eq "" ? "(cell)" : $net}] \
                  [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] \
                  [ord::dbu_to_microns $y2] $where]
    }
}

proc judge_via {via net x1 y1} {
    set bbox [$via getBBox]
    set dx [expr {$x1 - [$bbox xMin]}]
    set dy [expr {$y1 - [$bbox yMin]}]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] eq "CUT"} continue
        judge [$layer getName] $net [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
    }
}

# ============================================================================
# Block metal
# ============================================================================
# Only metal that reaches an opening can be exposed, so shapes far from
# every pin are judged by their layer's obstructions alone.
set shape [odb::dbShape]
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                judge_via $via $name [$shape xMin] [$shape yMin]
            } else {
                judge [[$shape getTechLayer] getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                judge_via $via $name [$box xMin] [$box yMin]
            } else {
                judge [[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

puts "CHECK abstract_layout [expr {$exposed || !$shapes ? "FAIL" : "PASS"}] shapes $shapes exposed $exposed"
exit [expr {$exposed || !$shapes ? 1 : 0}]
