# ============================================================================
# handoff_abstract.tcl  LEF abstract of the block with open pins
# ============================================================================
read_db $::env(STAGE_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# ============================================================================
# Layers in use
# ============================================================================
# Cut layers are left out, as the abstract writer leaves them out. Their
# metal above and below stays blocked.
proc use_layer {layer} {
    if {$layer ne "NULL" && [$layer getType] ne "CUT"} {
        set ::in_use([$layer getName]) $layer
    }
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
    foreach box [$master getObstructions] {
        use_layer [$box getTechLayer]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                use_layer [$box getTechLayer]
            }
        }
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                use_layer [$via getBottomLayer]
                use_layer [$via getTopLayer]
            } else {
                use_layer [$box getTechLayer]
            }
        }
    }
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        use_layer [$decoder getLayer]
    }
}

foreach obstruction [$block getObstructions] {
    use_layer [[$obstruction getBBox] getTechLayer]
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            use_layer [$box getTechLayer]
        }
    }
}

# ============================================================================
# Clearance around pins
# ============================================================================
# A pin is cut out of its layer's obstruction by the spacing that a wire of
# the top needs from a wide shape over the pin's length, which is the last
# row of the layer's spacing table (M4 and M5 0.072 um, M9 1.0 um along the
# supply straps). The LEF58 end-of-line, end-to-end, corner and keep-out
# distances of M4 and M5 are 0.048 um at most, so they are met as well.
set die_side [expr {min([$die dx], [$die dy])}]
set cuts [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name  [$layer getName]
            set run   [expr {max([$box getDX], [$box getDY])}]
            set space [expr {max([$layer getSpacing], [$layer findV55Spacing $die_side $run])}]
            if {![info exists clearance($name)] || $space > $clearance($name)} {
                set clearance($name) $space
            }
            dict lappend cuts $name [list \
                [expr {max([$box xMin] - $space, [lindex $die_box 0])}] \
                [expr {max([$box yMin] - $space, [lindex $die_box 1])}] \
                [expr {min([$box xMax] + $space, [lindex $die_box 2])}] \
                [expr {min([$box yMax] + $space, [lindex $die_box 3])}] \
                [[$bterm getNet] getName]]
        }
    }
}

# ============================================================================
# Block metal inside the cut-outs
# ============================================================================
# A cut-out reaches over the next tracks, where the block has wires of
# other nets near some pins. Their metal inside a cut-out stays blocked, so
# that the top finds only the pin and its own net's metal free there.
set kept {}
proc keep_metal {name net x1 y1 x2 y2} {
    global cuts kept
    if {![dict exists $cuts $name]} return
    foreach cut [dict get $cuts $name] {
        lassign $cut cut_x1 cut_y1 cut_x2 cut_y2 owner
        if {$owner eq $net} continue
        set left   [expr {max($x1, $cut_x1)}]
        set bottom [expr {max($y1, $cut_y1)}]
        set right  [expr {min($x2, $cut_x2)}]
        set top    [expr {min($y2, $cut_y2)}]
        if {$left < $right && $bottom < $top} {
            lappend kept [list $name $left $bottom $right $top]
        }
    }
}

# A via's shapes are placed by the offset of its bounding box.
proc keep_via {via net x1 y1 x2 y2} {
    set bbox [$via getBBox]
    set dx [expr {$x1 - [$bbox xMin]}]
    set dy [expr {$y1 - [$bbox yMin]}]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] eq "CUT"} continue
        keep_metal [$layer getName] $net [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                         [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
    }
}

set shape [odb::dbShape]
foreach net [$block getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                keep_via $via $net_name {*}$corners
            } else {
                keep_metal [[$shape getTechLayer] getName] $net_name {*}$corners
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                keep_via $via $net_name {*}$corners
            } else {
                keep_metal [[$box getTechLayer] getName] $net_name {*}$corners
            }
        }
    }
}

# A cell is kept whole on each layer on which its master has shapes.
set master_layers [dict create]
foreach master [dict keys $masters] {
    set names {}
    foreach box [$master getObstructions] {
        lappend names [[$box getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend names [[$box getTechLayer] getName]
                }
            }
        }
    }
    dict set master_layers $master [lsort -unique $names]
}
foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    foreach name [dict get $master_layers [$inst getMaster]] {
        keep_metal $name {} [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
    }
}

# ============================================================================
# Die less the cut-outs
# ============================================================================
# Bands are cut at every x edge of the cut-outs, and each band's free spans
# in y become rectangles, joined with the band before while they match.
proc free_rects {box cuts} {
    lassign $box box_x1 box_y1 box_x2 box_y2
    set edges [list $box_x1 $box_x2]
    foreach cut $cuts {
        lappend edges [lindex $cut 0] [lindex $cut 2]
    }
    set edges [lsort -integer -unique $edges]

    set rects {}
    set open  [dict create]
    foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
        set covered {}
        foreach cut $cuts {
            lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
            if {$cut_x1 <= $x1 && $cut_x2 >= $x2} {
                lappend covered [list $cut_y1 $cut_y2]
            }
        }
        set free {}
        set y $box_y1
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span span_y1 span_y2
            if {$span_y1 > $y} {
                lappend free [list $y $span_y1]
            }
            set y [expr {max($y, $span_y2)}]
        }
        if {$y < $box_y2} {
            lappend free [list $y $box_y2]
        }

        dict for {span start} $open {
            if {$span ni $free} {
                lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
                dict unset open $span
            }
        }
        foreach span $free {
            if {![dict exists $open $span]} {
                dict set open $span $x1
            }
        }
    }
    dict for {span start} $open {
        lappend rects [list $start [lindex $span 0] $box_x2 [lindex $span 1]]
    }
    return $rects
}

# Bands across x suit pins on the west and east edges, bands across y those
# on the north and south. The shorter list is kept.
proc transpose {rects} {
    lmap rect $rects {lassign $rect x1 y1 x2 y2; list $y1 $x1 $y2 $x2}
}

# ============================================================================
# Obstructions
# ============================================================================
# Instances, wires and earlier obstructions are removed from the session's
# copy of the database, so that the writer gives only the pins and the
# obstructions made here. The spares and their tie nets are dont_touch,
# which the database must first be told to drop.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

foreach name [lsort [array names in_use]] {
    set layer_cuts [expr {[dict exists $cuts $name] ? [dict get $cuts $name] : {}}]
    set across_x [free_rects $die_box $layer_cuts]
    set across_y [transpose [free_rects [lindex [transpose [list $die_box]] 0] [transpose $layer_cuts]]]
    set rects [expr {[llength $across_y] < [llength $across_x] ? $across_y : $across_x}]
    foreach rect $rects {
        odb::dbObstruction_create $block $in_use($name) {*}$rect
    }
    set metal 0
    foreach rect $kept {
        if {[lindex $rect 0] eq $name} {
            odb::dbObstruction_create $block $in_use($name) {*}[lrange $rect 1 end]
            incr metal
        }
    }
    set spacing [expr {[info exists clearance($name)] ? "[ord::dbu_to_microns $clearance($name)] um around [llength $layer_cuts] pin shapes" : "no pins"}]
    puts [format "abstract %-6s %6d obstructions, %s, %d of block metal in the cut-outs" $name [expr {[llength $rects] + $metal}] $spacing $metal]
}

# Obstructions are written as made. The default factor would grow them
# back over the pins.
write_abstract_lef -bloat_factor 0 $::env(LEF)
