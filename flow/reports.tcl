# ============================================================================
# reports.tcl  Clock, hold and slack summary of a stage
# ============================================================================
# Procedures shared by the stage hooks. Hooks are sourced inside procedures,
# so everything here works on globals or arguments.

# Mean of the early and late arrival of the rising clock at a pin, at the
# slow corner, in ps; empty where no clock arrives.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc iterm_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre_um {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc area_um2 {master} {
    expr {[$master getWidth] * [$master getHeight] / 1.0e6}
}

# ============================================================================
# Clock sinks
# ============================================================================
# Flops are the register sinks of the tree. The SRAM clock pins are listed
# apart, because they are set ahead of the flops on purpose.
proc flop_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend pins [$inst findITerm CLK]
        }
    }
    return $pins
}

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [$inst findITerm clk]
        }
    }
    return $pins
}

proc arrival_spread {iterms} {
    set times {}
    foreach iterm $iterms {
        set time [clock_arrival [iterm_pin $iterm]]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return {0 0.0 0.0 0.0}
    }
    set times [lsort -real $times]
    list [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

# The clock gate in front of a clock pin, through any tree buffers between.
proc clock_gate_of {iterm} {
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    while {![string match ICG* [[$inst getMaster] getName]]} {
        set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
    return $inst
}

proc flop_mean_arrival {} {
    lindex [arrival_spread [flop_clock_pins]] 2
}

# ============================================================================
# Hold cells
# ============================================================================
# Hold repair names its buffers hold*. Each is charged to the first load
# behind it that is not another hold buffer: an SRAM input, a scan input
# (SI), or any other pin.
proc hold_sink {inst} {
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set kinds {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
            lappend kinds [hold_sink $load]
        } elseif {[[$load getMaster] isBlock]} {
            lappend kinds sram
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend kinds scan
        } else {
            lappend kinds other
        }
    }
    foreach kind {sram scan} {
        if {$kind in $kinds} {
            return $kind
        }
    }
    return other
}

# ============================================================================
# Summary
# ============================================================================
proc report_stage {stage} {
    set block [ord::get_db_block]
    set file  [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]

    # Slack
    foreach side {max min} {
        with_output_to_variable worst [list report_worst_slack -$side -digits 1]
        with_output_to_variable total [list report_tns -$side -digits 1]
        puts $file [string trim $worst]
        puts $file [string trim $total]
    }

    # Cells and area
    set counts  [dict create cells 0 cell_area 0.0 macro_area 0.0]
    set holds   [dict create sram {0 0.0} scan {0 0.0} other {0 0.0}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set counts macro_area [expr {[dict get $counts macro_area] + [area_um2 $master]}]
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        dict incr counts cells
        dict set counts cell_area [expr {[dict get $counts cell_area] + [area_um2 $master]}]
        if {[string match hold* [$inst getName]]} {
            set kind [hold_sink $inst]
            lassign [dict get $holds $kind] number area
            dict set holds $kind [list [incr number] [expr {$area + [area_um2 $master]}]]
        }
    }
    set core      [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
    set cell_area [dict get $counts cell_area]
    puts $file [format "%-28s %8d" "cells" [dict get $counts cells]]
    puts $file [format "%-28s %8.1f um2" "cell area" $cell_area]
    puts $file [format "%-28s %8.1f %%" "utilization" \
                    [expr {100.0 * ($cell_area + [dict get $counts macro_area]) / $core_area}]]

    set total_number 0
    set total_area   0.0
    foreach kind {sram scan other} {
        lassign [dict get $holds $kind] number area
        puts $file [format "%-28s %8d %8.1f um2 %6.2f %%" "hold cells, $kind" $number $area [expr {100.0 * $area / $cell_area}]]
        incr total_number $number
        set total_area [expr {$total_area + $area}]
    }
    puts $file [format "%-28s %8d %8.1f um2 %6.2f %%" "hold cells" $total_number $total_area [expr {100.0 * $total_area / $cell_area}]]

    # Clock tree at the slow corner
    lassign [arrival_spread [flop_clock_pins]] flops flop_min flop_mean flop_max
    lassign [arrival_spread [sram_clock_pins]] srams sram_min sram_mean sram_max
    set all_min [expr {min($flop_min, $sram_min)}]
    set all_max [expr {max($flop_max, $sram_max)}]
    puts $file [format "%-28s %8d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" "flop clock pins" \
                    $flops $flop_min $flop_mean $flop_max [expr {$flop_max - $flop_min}]]
    puts $file [format "%-28s %8d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" "SRAM clock pins" \
                    $srams $sram_min $sram_mean $sram_max [expr {$sram_max - $sram_min}]]
    puts $file [format "%-28s %8.1f ps, skew %.1f ps" "insertion" $all_max [expr {$all_max - $all_min}]]
    puts $file [format "%-28s %8.1f to %.1f ps" "SRAM lead on flop mean" \
                    [expr {$flop_mean - $sram_max}] [expr {$flop_mean - $sram_min}]]
    close $file

    puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.rpt]
}
