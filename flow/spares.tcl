# ============================================================================
# spares.tcl  Spare cell groups on a grid over the core
# ============================================================================
# The flow sources hooks inside a procedure, so the tables that the
# procedures below read are made global.
global keepouts segments taken last_row core_y row_height group_width clocked

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# ============================================================================
# Group
# ============================================================================
source [file join [file dirname [info script]] spare_cells.tcl]

set prefix  $::env(SPARE_PREFIX)
set flavour _ASAP7_75t_L

set group_width 0
dict for {suffix cell} [spare_group] {
    set master [$db findMaster $cell$flavour]
    if {$master eq "NULL"} {
        error "Spares: no cell $cell$flavour in the libraries"
    }
    dict set masters $suffix $master
    incr group_width [$master getWidth]
}

# ============================================================================
# Macro keep-outs
# ============================================================================
set halo [expr {round($::env(MACRO_HALO_UM) * $units)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc in_keepout {x y} {
    foreach box $::keepouts {
        lassign $box lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
            return 1
        }
    }
    return 0
}

# ============================================================================
# Count and grid
# ============================================================================
# The count is a share of the routed cell count of the base release. The
# groups stand on a grid of the core's shape, one group for each cell of
# the grid, whether its centre is free or on a macro.
set core       [$block getCoreArea]
set group_size [dict size [spare_group]]
set spares     [expr {int(ceil($::env(SPARE_SHARE_PERCENT) * $::env(SPARE_BASE_CELLS) / 100.0))}]
set groups     [expr {int(round(double($spares) / $group_size))}]
lassign [spare_grid $core $groups] columns lines pitch_x pitch_y

set row        [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]

puts [format "Spares: %.1f%% of %d cells is %d spares, %d groups of %d" \
          $::env(SPARE_SHARE_PERCENT) $::env(SPARE_BASE_CELLS) $spares $groups $group_size]
puts [format "Spares: grid of %d x %d cells, pitch %.2f x %.2f um" $columns $lines [um $pitch_x] [um $pitch_y]]

# ============================================================================
# Free row positions
# ============================================================================
# Each row is known by its index above the core edge. A placed cell counts
# in the row of its centre, since global placement leaves cells off the rows.
set core_y [$core yMin]
set segments [dict create]
foreach row [$block getRows] {
    set box   [$row getBBox]
    set index [expr {([$box yMin] - $core_y) / $row_height}]
    dict lappend segments $index [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
}

set last_row [lindex [lsort -integer [dict keys $segments]] end]

set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box   [$inst getBBox]
    set index [expr {(([$box yMin] + [$box yMax]) / 2 - $core_y) / $row_height}]
    dict lappend taken $index [list [$box xMin] [$box xMax]]
}

# Gaps of a row segment, as {start end} pairs, between the cells taken in it
proc row_gaps {segment intervals} {
    lassign $segment lx ux
    set gaps {}
    set edge $lx
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval from to
        if {$to <= $edge || $from >= $ux} {
            set edge [expr {max($edge, min($to, $ux))}]
            continue
        }
        if {$from > $edge} {
            lappend gaps [list $edge $from]
        }
        set edge [expr {max($edge, $to)}]
    }
    if {$edge < $ux} {
        lappend gaps [list $edge $ux]
    }
    return $gaps
}

# Nearest start of a free run of the group's width to a point, searched
# outward row by row until no closer row is left
proc nearest_free {x y} {
    set best     {}
    set distance Inf
    set centre   [expr {($y - $::core_y) / $::row_height}]
    for {set offset 0} {$offset <= $::last_row} {incr offset} {
        if {$offset * $::row_height - $::row_height > $distance} break
        foreach index [lsort -unique [list [expr {$centre - $offset}] [expr {$centre + $offset}]]] {
            if {![dict exists $::segments $index]} continue
            set intervals [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]
            foreach segment [dict get $::segments $index] {
                lassign $segment lx ux row_y orient site
                foreach gap [row_gaps $segment $intervals] {
                    lassign $gap from to
                    set first [expr {$lx + (($from - $lx + $site - 1) / $site) * $site}]
                    set last  [expr {$lx + (($to - $lx - $::group_width) / $site) * $site}]
                    if {$last < $first} continue
                    set start [expr {$lx + (($x - $::group_width / 2 - $lx) / $site) * $site}]
                    set start [expr {min(max($start, $first), $last)}]
                    set dx    [expr {$start + $::group_width / 2.0 - $x}]
                    set dy    [expr {$row_y + $::row_height / 2.0 - $y}]
                    set reach [expr {hypot($dx, $dy)}]
                    if {$reach < $distance} {
                        set distance $reach
                        set best     [list $index $start $row_y $orient]
                    }
                }
            }
        }
    }
    return $best
}

# Row position nearest to a point, taken or not
proc on_point {x y} {
    set best     {}
    set distance Inf
    dict for {index segments} $::segments {
        foreach segment $segments {
            lassign $segment lx ux row_y orient site
            if {$ux - $lx < $::group_width} continue
            set start [expr {$lx + (($x - $::group_width / 2 - $lx) / $site) * $site}]
            set start [expr {min(max($start, $lx), $lx + (($ux - $lx - $::group_width) / $site) * $site)}]
            set reach [expr {hypot($start + $::group_width / 2.0 - $x, $row_y + $::row_height / 2.0 - $y)}]
            if {$reach < $distance} {
                set distance $reach
                set best     [list $index $start $row_y $orient]
            }
        }
    }
    return $best
}

# ============================================================================
# Unit clocks
# ============================================================================
# A spare flop takes the unit clock of the functional flop nearest to it,
# so that it stops with that unit at idle. Before the tree a unit clock is
# the output of a u_gate_unit cell, reached from a flop's clock pin through
# leaf gates. Flops on the free clock reach the port instead and are not
# taken.
set unit_of_net [dict create]
set clocked     {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set start $net
    if {![dict exists $unit_of_net [$start getId]]} {
        set unit NULL
        for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            if {[string match *u_gate_unit* [[$driver getInst] getName]]} {
                set unit $net
                break
            }
            set net [[[$driver getInst] findITerm CLK] getNet]
        }
        dict set unit_of_net [$start getId] $unit
    }
    set unit [dict get $unit_of_net [$start getId]]
    if {$unit ne "NULL"} {
        lappend clocked {*}[inst_centre $inst] $unit
    }
}
if {![llength $clocked]} {
    error "Spares: no flop behind a unit gate"
}

proc unit_clock_near {x y} {
    set best     NULL
    set distance Inf
    foreach {fx fy net} $::clocked {
        set reach [expr {hypot($fx - $x, $fy - $y)}]
        if {$reach < $distance} {
            set distance $reach
            set best     $net
        }
    }
    return $best
}

# ============================================================================
# Groups
# ============================================================================
# Every input of a group, the flop's data input too, is tied to the group's
# TIELOx1 and every output is left open. The flop is not dont_touch because
# the tree builder stops on such a sink. The tie net is dont_touch as well,
# so that repair never buffers it. An ECO lifts both flags on what it uses,
# since the database refuses to connect, disconnect or swap a dont_touch
# cell or net.
set reach_limit [expr {min($pitch_x, $pitch_y) / 4}]
set crowded     0
set on_macro    0
set group       0
set moved       0.0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
        set y [expr {[$core yMin] + round(($line + 0.5) * $pitch_y)}]
        set place [nearest_free $x $y]
        if {![llength $place]} {
            error "Spares: no free row near [um $x] [um $y] um"
        }
        lassign $place index start row_y orient

        # A centre on a macro takes the nearest free run beside it. Where
        # global placement left no free run near a free centre, the group
        # goes on its centre over the cells there, and the detailed placer
        # makes room. A free run far off would leave a hole in the grid.
        set shift [expr {hypot($start + $group_width / 2.0 - $x, $row_y + $row_height / 2.0 - $y)}]
        if {[in_keepout $x $y]} {
            incr on_macro
        } elseif {$shift > $reach_limit} {
            lassign [on_point $x $y] index start row_y orient
            set shift [expr {hypot($start + $group_width / 2.0 - $x, $row_y + $row_height / 2.0 - $y)}]
            incr crowded
        }
        set moved [expr {max($moved, $shift)}]
        set clock [unit_clock_near [expr {$start + $group_width / 2}] [expr {$row_y + $row_height / 2}]]

        set tie [odb::dbNet_create $block ${prefix}${group}_tie]
        set at  $start
        dict for {suffix master} $masters {
            set inst [odb::dbInst_create $block $master ${prefix}${group}_$suffix]
            $inst setOrient $orient
            $inst setLocation $at $row_y
            $inst setPlacementStatus PLACED
            incr at [$master getWidth]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock
                } else {
                    $iterm connect $tie
                }
            }
            if {$suffix eq "tie_low"} {
                [$inst findITerm L] connect $tie
            }
            if {$suffix ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
        $tie setDoNotTouch 1
        dict lappend taken $index [list $start $at]
        incr group
    }
}
global_connect

puts [format "Spares: %d groups of %d cells placed, %d of them beside a macro that covers their centre" \
          $group $group_size $on_macro]
puts [format "Spares: %d groups placed over cells, with no free run within %.2f um" $crowded [um $reach_limit]]
puts [format "Spares: %d cells, largest distance from a grid point to its group %.2f um" \
          [expr {$group * $group_size}] [um $moved]]
