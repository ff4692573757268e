# ============================================================================
# spare_cells.tcl  Spare group, its faults and its spread
# ============================================================================
# Shared by the placement stage, the spare report and the floorplan check.
# Spares are found by their name prefix and typed by their cell, whatever
# its flavour.

# Instance suffix and cell, in the order the group stands in its row. The
# tie cell sits in the middle to keep the tie net short.
proc spare_group {} {
    return {
        nand2_0  NAND2x1
        nand2_1  NAND2x1
        nor2_0   NOR2x1
        nor2_1   NOR2x1
        aoi21    AOI21x1
        oai21    OAI21x1
        and2     AND2x2
        tie_low  TIELOx1
        or2      OR2x2
        xor2     XOR2x1
        inv_0    INVx2
        inv_1    INVx2
        buf      BUFx4
        hold     HB2xp67
        flop     DFFHQNx1
        tie_high TIEHIx1
    }
}

# Grid of the spare groups over the core: columns and rows of the core's
# shape for the given number of groups, and their pitches in database units
proc spare_grid {core groups} {
    set columns [expr {max(1, int(round(sqrt($groups * double([$core dx]) / [$core dy]))))}]
    set lines   [expr {max(1, int(round(double($groups) / $columns)))}]
    list $columns $lines [expr {double([$core dx]) / $columns}] [expr {double([$core dy]) / $lines}]
}

proc spare_type {master} {
    regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {} type
    return $type
}

# Spares of a block as a dictionary from type to instances
proc spares_by_type {block prefix} {
    set types [dict create]
    foreach inst [$block getInsts] {
        if {[string match $prefix* [$inst getName]]} {
            dict lappend types [spare_type [$inst getMaster]] $inst
        }
    }
    return $types
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Row positions at every step along every n-th row above the core edge,
# at the row's centre line. Rows stop at a macro's halo, so positions
# under macros are left out.
proc row_positions {block step every} {
    set core_y    [[$block getCoreArea] yMin]
    set positions {}
    foreach row [$block getRows] {
        set box    [$row getBBox]
        set height [[$row getSite] getHeight]
        if {(([$box yMin] - $core_y) / $height) % $every} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            lappend positions $x $y
        }
    }
    return $positions
}

# Largest distance, in database units, from a row position to the nearest
# of the given instances, and that position. The instances are binned on
# a square grid, and each position searches rings of bins outward until no
# nearer bin is left.
proc largest_distance {positions insts bin} {
    if {![llength $insts]} {
        return {Inf 0 0}
    }
    array set bins {}
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) $x $y
    }
    set worst {-1 0 0}
    foreach {x y} $positions {
        set column [expr {$x / $bin}]
        set line   [expr {$y / $bin}]
        set best   Inf
        for {set ring 0} {($ring - 1) * $bin < $best} {incr ring} {
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                for {set j [expr {$line - $ring}]} {$j <= $line + $ring} {incr j} {
                    if {max(abs($i - $column), abs($j - $line)) != $ring || ![info exists bins($i,$j)]} continue
                    foreach {sx sy} $bins($i,$j) {
                        set distance [expr {hypot($sx - $x, $sy - $y)}]
                        if {$distance < $best} {
                            set best $distance
                        }
                    }
                }
            }
        }
        if {$best > [lindex $worst 0]} {
            set worst [list $best $x $y]
        }
    }
    return $worst
}

# Faults of the spares as a list of messages. Every group is whole, every input but the flop's clock is on the output
# of its own TIELOx1, every other output is open, no spare is a scan flop
# and every spare flop is clocked from a unit gate through buffers and
# inverters alone.
proc spare_faults {block prefix} {
    set faults   {}
    set groups   [dict create]
    set expected [lsort [dict values [spare_group]]]
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}(\\d+)_" [$inst getName] -> group]} {
            dict lappend groups $group $inst
        }
    }
    if {![dict size $groups]} {
        return [list "no cell named ${prefix}*"]
    }

    dict for {group insts} $groups {
        set types [lsort [lmap inst $insts { spare_type [$inst getMaster] }]]
        if {$types ne $expected} {
            lappend faults "group $group holds [llength $insts] cells ([join $types { }])"
        }
        set tie_output NULL
        set tie_net    NULL
        foreach inst $insts {
            if {[spare_type [$inst getMaster]] eq "TIELOx1"} {
                set tie_output [$inst findITerm L]
                set tie_net    [$tie_output getNet]
            }
        }
        foreach inst $insts {
            set master [$inst getMaster]
            if {[$master findMTerm SI] ne "NULL"} {
                lappend faults "[$inst getName] is a scan flop"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && $pin eq "CLK"} {
                    if {![from_unit_gate $net]} {
                        lappend faults "[$inst getName]/CLK is not clocked from a unit gate"
                    }
                } elseif {[$iterm isInputSignal]} {
                    if {$net eq "NULL" || $tie_net eq "NULL" || [$net getId] != [$tie_net getId]} {
                        lappend faults "[$inst getName]/$pin is not on the tie of group $group"
                    }
                } elseif {[$iterm isOutputSignal] && $iterm ne $tie_output} {
                    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        lappend faults "[$inst getName]/$pin drives [$net getName]"
                    }
                }
            }
        }
        if {$tie_net ne "NULL"} {
            foreach iterm [$tie_net getITerms] {
                if {[lsearch -exact $insts [$iterm getInst]] < 0} {
                    lappend faults "tie of group $group reaches [[$iterm getInst] getName]"
                }
            }
            if {[llength [$tie_net getBTerms]]} {
                lappend faults "tie of group $group reaches a port"
            }
        }
    }
    return $faults
}

# Whether a net is driven by a unit gate through buffers and inverters
proc from_unit_gate {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match *u_gate_unit* [$inst getName]]} {
            return 1
        }
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}
