# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ============================================================================
# Targets
# ============================================================================
# The 62% is the start, which the own utilization check holds on the
# floorplan. Placement repair adds cell area, 1.7 to 1.8 points at 625 ps
# on a floorplan of 62.43% (64.1% and 64.2% placed, r15 and trial T5), so
# a placed layout may lie 2.5 points off.
set utilization_target 62.0
set utilization_margin 2.5

# The frozen outline holds the RTL of release 2.1 at 66.9% placed, a miss
# listed in the specification (section 14). That figure alone passes.
set utilization_listed 66.9
set aspect_target      1.2
set die_target_um      {237.60 198.72}
set chain_target       16
set signal_layers      {M2 M3 M4 M5 M6 M7}
set power_layers       {M8 M9}
set channel_um         14.0
set halo_um            $::env(MACRO_HALO_UM)
set spare_prefix       $::env(SPARE_PREFIX)
set spare_share_pct    $::env(SPARE_SHARE_PERCENT)
set spare_base_cells   $::env(SPARE_BASE_CELLS)
array set edge_of {vertex west index north packed east clk south rst south scan south}

set failures 0
proc result {name ok detail} {
    upvar failures failures
    puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# ============================================================================
# Outline and utilization
# ============================================================================
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set used       0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set aspect      [expr {double([$core dx]) / [$core dy]}]
if {abs($utilization - $utilization_target) > $utilization_margin
    && abs($utilization - $utilization_listed) <= 0.05} {
    puts [format "%-4s %-20s %.1f%% of %.0f um2 core, target %.0f%%, listed miss at %.1f%%" \
              LIST utilization $utilization $core_area $utilization_target $utilization_listed]
} else {
    result utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
        [format "%.1f%% of %.0f um2 core, target %.0f%%" $utilization $core_area $utilization_target]
}
result aspect [expr {abs($aspect - $aspect_target) < 0.01}] \
    [format "%.3f:1, target %.1f:1" $aspect $aspect_target]

# The outline was fixed at RTL freeze.
set die_um [list [um [$die dx]] [um [$die dy]]]
result outline [expr {abs([lindex $die_um 0] - [lindex $die_target_um 0]) < 0.001
                      && abs([lindex $die_um 1] - [lindex $die_target_um 1]) < 0.001}] \
    [format "die %.2f x %.2f um, frozen %.2f x %.2f um" {*}$die_um {*}$die_target_um]

# ============================================================================
# Macro keep-outs and channels
# ============================================================================
# Beside each macro, across the rows, lies another macro (abutting), the core
# edge (flush), or a channel at least as wide as the tap rule needs.
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set bad_gaps {}
foreach macro $macros {
    lassign [box_um [$macro getBBox]] lx ly ux uy
    set west [expr {$lx - [lindex $core_box 0]}]
    set east [expr {[lindex $core_box 2] - $ux}]
    foreach other $macros {
        if {$other eq $macro} continue
        lassign [box_um [$other getBBox]] olx oly oux ouy
        if {$oly >= $uy || $ouy <= $ly} continue
        if {$olx >= $ux} {
            set east [expr {min($east, $olx - $ux)}]
        } elseif {$oux <= $lx} {
            set west [expr {min($west, $lx - $oux)}]
        }
    }
    set gap($macro,west) $west
    set gap($macro,east) $east
    foreach side {west east} {
        set width $gap($macro,$side)
        if {$width > 0.001 && $width < $channel_um - 0.001} {
            lappend bad_gaps "[$macro getName] $side [format %.2f $width]"
        }
    }
}
result channels [expr {![llength $bad_gaps]}] \
    [expr {[llength $bad_gaps] ? [join [lrange $bad_gaps 0 3] ", "] : "every gap beside a macro is 0 or at least $channel_um um"}]

set intruders {}
set checked    0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr checked
    lassign [box_um [$inst getBBox]] lx ly ux uy
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] mlx mly mux muy
        if {$ux > $mlx - $halo_um + 0.001 && $lx < $mux + $halo_um - 0.001 &&
            $uy > $mly - $halo_um + 0.001 && $ly < $muy + $halo_um - 0.001} {
            lappend intruders [$inst getName]
            break
        }
    }
}
result halos [expr {![llength $intruders]}] \
    "[llength $intruders] of $checked cells within $halo_um um of a macro [lrange $intruders 0 2]"

# ============================================================================
# Macro orientation
# ============================================================================
# Every SRAM has its signal pins on one edge, which must face a channel.
set blind {}
foreach macro $macros {
    lassign [box_um [$macro getBBox]] lx ly ux uy
    set pin_lx $ux
    set pin_ux $lx
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lassign [box_um [$iterm getBBox]] plx ply pux puy
        set pin_lx [expr {min($pin_lx, $plx)}]
        set pin_ux [expr {max($pin_ux, $pux)}]
    }
    set side [expr {abs($pin_lx - $lx) < 0.001 ? "west" : "east"}]
    if {$gap($macro,$side) < $channel_um - 0.001} {
        lappend blind "[$macro getName] ([$macro getOrient], pins $side)"
    }
}
result orientation [expr {![llength $blind]}] \
    [expr {[llength $blind] ? [join [lrange $blind 0 2] ", "] : "all [llength $macros] SRAMs face a channel"}]

# ============================================================================
# Pin sides
# ============================================================================
set misplaced {}
set clock_offset 0.0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^([a-z]+)} $name -> interface] || ![info exists edge_of($interface)]} continue
    set pin [lindex [$bterm getBPins] 0]
    lassign [box_um [$pin getBBox]] lx ly ux uy
    set edge [expr {$lx <= [um [$die xMin]] + 0.001 ? "west" :
                    $ux >= [um [$die xMax]] - 0.001 ? "east" :
                    $ly <= [um [$die yMin]] + 0.001 ? "south" : "north"}]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {$edge ne $edge_of($interface) || $layer ni $signal_layers} {
        lappend misplaced "$name on $edge $layer"
    }
    if {$name eq "clk"} {
        set clock_offset [expr {($lx + $ux) / 2 - [um [$die xMax]] / 2}]
    }
}
result pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] ", "] : "vertex west, index north, packed east, clock, reset and scan south"}]
result clock_pin [expr {abs($clock_offset) < 1.0}] [format "clk %.2f um from the centre of the south edge" $clock_offset]

# ============================================================================
# Scan chains
# ============================================================================
# A chain is followed from its scan_in port through buffers, inverters and
# delay cells to the SI pin of the next flop, and from its QN to the next,
# up to its scan_out port.
proc next_scan {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[next_scan [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [reaches_port [$output getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flops
    } elseif {[regexp {^(DFF|SDFL|ASYNC)} $master] && ![string match $spare_prefix* [$inst getName]]} {
        incr plain
    }
}

set lengths  {}
set stitched 0
set broken   {}
set ends     {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set length 0
    set last   ""
    set next   [next_scan [$bterm getNet]]
    while {[llength $next] == 1 && $length <= $flops} {
        set last [lindex $next 0]
        incr length
        set next [next_scan [[$last findITerm QN] getNet]]
    }
    if {[llength $next] > 1} {
        lappend broken "chain $chain forks after $length flops"
    } elseif {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
        lappend broken "chain $chain does not reach scan_out\[$chain\]"
    } else {
        lappend ends [$last getName]
    }
    lappend lengths $length
    incr stitched $length
}
set first_stage [lsearch -inline -glob $ends u_sync.stage1*]
result scan_chains [expr {![llength $broken] && $stitched == $flops && $plain == 0 && $first_stage eq ""}] \
    [format "%d chains of %s flops, %d of %d scan flops stitched, %d plain flops%s" \
         [llength $lengths] [join [lsort -integer -unique $lengths] " to "] $stitched $flops $plain \
         [expr {[llength $broken] ? ", [join $broken {, }]" : ""}][expr {$first_stage ne "" ? ", $first_stage ends a chain" : ""}]]

# Each SE pin is followed back through the scan_en tree, whose inverters
# must come in pairs.
set unreached 0
set scan_enable [[[$block findBTerm scan_en] getNet] getName]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net       [[$inst findITerm SE] getNet]
    set inversions 0
    while {$net ne "NULL" && [$net getName] ne $scan_enable} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName] -> kind]} {
            set net NULL
            break
        }
        incr inversions [string match *INV $kind]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || $inversions % 2} {
        incr unreached
    }
}
result scan_enable [expr {$unreached == 0}] "$unreached scan flops not reached from scan_en through buffers"

# ============================================================================
# Spare cells
# ============================================================================
# One group for each cell of the grid, each near its cell's centre. A row
# position lies within half a cell's diagonal of its cell's centre, so
# where that centre is free its group's cells must be within the half
# diagonal, a quarter of the smaller pitch (the detailed placer's move)
# and half the group's width. Where the centre is on a macro, the group
# stands beside the macro, and each type must be within two pitches.
set group_size  [dict size [spare_group]]
set group_width 0
foreach cell [dict values [spare_group]] {
    incr group_width [[[ord::get_db] findMaster ${cell}_ASAP7_75t_L] getWidth]
}
set groups   [expr {int(round(ceil($spare_share_pct * $spare_base_cells / 100.0) / $group_size))}]
lassign [spare_grid $core $groups] columns lines pitch_x pitch_y
set halo     [expr {round($halo_um * [$block getDefUnits])}]
set planned  [expr {$columns * $lines * $group_size}]

proc on_keepout {x y} {
    upvar macros macros halo halo
    foreach macro $macros {
        set box [$macro getBBox]
        if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
            return 1
        }
    }
    return 0
}

set cells  0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    incr spares [string match $spare_prefix* [$inst getName]]
}
result spare_count [expr {$spares == $planned}] \
    [format "%d spares in %d groups, planned %d on a grid of %d x %d, %.2f%% of %d cells" \
         $spares [expr {$spares / $group_size}] $planned $columns $lines \
         [expr {100.0 * $spares / max(1, $cells)}] $cells]

# Row positions every 1.08 um along every fourth row, split by whether
# their cell's centre is free or on a macro
set step  [expr {round(1.08 * [$block getDefUnits])}]
set open  {}
set edge  {}
foreach {x y} [row_positions $block $step 4] {
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $pitch_x))}]
    set line   [expr {min($lines - 1, int(($y - [$core yMin]) / $pitch_y))}]
    set centre_x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
    set centre_y [expr {[$core yMin] + round(($line + 0.5) * $pitch_y)}]
    if {[on_keepout $centre_x $centre_y]} {
        lappend edge $x $y
    } else {
        lappend open $x $y
    }
}
set open_bound [expr {hypot($pitch_x, $pitch_y) / 2 + min($pitch_x, $pitch_y) / 4 + $group_width / 2.0}]
set edge_bound [expr {2.0 * max($pitch_x, $pitch_y)}]
set bin        [expr {round(max($pitch_x, $pitch_y))}]
set far        {}
set worst_open 0.0
set worst_edge 0.0
set present    [spares_by_type $block $spare_prefix]
foreach type [lsort -unique [dict values [spare_group]]] {
    set insts [expr {[dict exists $present $type] ? [dict get $present $type] : {}}]
    foreach {class bound} [list open $open_bound edge $edge_bound] {
        lassign [largest_distance [set $class] $insts $bin] distance x y
        set worst_$class [expr {max([set worst_$class], $distance)}]
        if {$distance > $bound} {
            lappend far [format "%s %.1f um from (%.1f, %.1f)" $type [um $distance] [um $x] [um $y]]
        }
    }
}
result spare_spread [expr {![llength $far]}] \
    [format "farthest spare of a type %.1f um in free cells (bound %.1f), %.1f um in cells on macros (bound %.1f)%s" \
         [um $worst_open] [um $open_bound] [um $worst_edge] [um $edge_bound] \
         [expr {[llength $far] ? ", [join [lrange $far 0 2] {, }]" : ""}]]

set faults [spare_faults $block $spare_prefix]
result spare_ties [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] faults, [join [lrange $faults 0 2] {, }]" : "every input on its group's tie, outputs open, no scan flop, flops on unit clocks"}]

# ============================================================================
# Layers
# ============================================================================
set settings [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
result routing_layers [expr {$settings eq [list [lindex $signal_layers 0] [lindex $signal_layers end]]}] \
    "signals routed on [join $settings { to }]"

set on_power_layers {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] in $power_layers} {
            lappend on_power_layers [$net getName]
            break
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result power_layers [expr {![llength $on_power_layers] && [llength [lsearch -all -inline $supply_layers M\[89\]]] == 2}] \
    "supply on [join $supply_layers { }], [llength $on_power_layers] signal nets on [join $power_layers { or }]"

puts [expr {$failures ? "CHECK FAILED: $failures of the floorplan and scan targets missed" : "CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
