# ============================================================================
# hold_buffers.tcl  Hold-repair buffer area by sink
# ============================================================================
read_db $::env(STAGE_DB)

set block  [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]

# Hold is repaired on a built tree. A clock port that still drives register
# pins itself has none, and its database has no hold repair to judge.
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        puts "clk drives register clock pins directly: no clock tree in $::env(STAGE_DB)"
        puts "CHECK hold_buffers FAIL none $::env(HOLD_AREA_PCT)"
        exit 1
    }
}

proc area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] / $::micron * [$master getHeight] / $::micron}
}

# Hold repair names every buffer it inserts hold<N>, and no other step of
# the flow uses that name.
proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

# A chain of hold buffers is followed to the pins that it feeds. The SRAM
# inputs come first, then the scan inputs of flops, then the rest.
proc sink_of {inst} {
    set kind other
    set net  [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return $kind
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[is_hold $sink]} {
            set found [sink_of $sink]
        } elseif {[[$sink getMaster] isBlock]} {
            set found sram
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            set found scan
        } else {
            set found other
        }
        if {$found eq "sram" || ($found eq "scan" && $kind eq "other")} {
            set kind $found
        }
    }
    return $kind
}

# ============================================================================
# Areas
# ============================================================================
array set hold_area {sram 0.0 scan 0.0 other 0.0}
array set hold_count {sram 0 scan 0 other 0}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [area $inst]}]
    if {[is_hold $inst]} {
        set kind [sink_of $inst]
        set hold_area($kind) [expr {$hold_area($kind) + [area $inst]}]
        incr hold_count($kind)
    }
}

set limit $::env(HOLD_AREA_PCT)
if {$cell_area == 0.0} {
    puts "no standard cells in $::env(STAGE_DB)"
    puts "CHECK hold_buffers FAIL none $limit"
    exit 1
}

puts [format "%-12s %8s %10s %8s" sink buffers "area um2" "share %"]
set total 0.0
foreach {kind label} {sram "SRAM inputs" scan "scan paths" other "other flops"} {
    puts [format "%-12s %8d %10.1f %8.2f" $label $hold_count($kind) $hold_area($kind) \
              [expr {100.0 * $hold_area($kind) / $cell_area}]]
    set total [expr {$total + $hold_area($kind)}]
}
set share [expr {100.0 * $total / $cell_area}]
puts [format "%-12s %8s %10.1f %8.2f of %.1f um2 of standard cells" total "" $total $share $cell_area]

set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
puts [format "CHECK hold_buffers %s %.2f %s" $verdict $share $limit]
exit [expr {$verdict ne "PASS"}]
