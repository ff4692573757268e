# ============================================================================
# leakage.tcl  Threshold swap on the routed layout by slack
# ============================================================================
# SLVT leaks about six times as much as LVT at SS, and LVT several times as
# much as RVT, so leakage sets most of the idle power at SS. Every flavour
# has the same footprint and pin shapes, so a swap keeps placement and
# wiring as they are, and the extracted parasitics stay valid.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] reports.tcl]
load_design 5_4_eco.odb 5_route.sdc
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
set_propagated_clock [all_clocks]

set ::env(EXTRACTED_SPEF) $::env(RESULTS_DIR)/5_5_leakage.spef
source [file join [file dirname [info script]] extract.tcl]

# The port delays count from the mean clock arrival of the routed tree, as
# sign-off reads them, so the SDC is read again.
set ::clock_tree_built 1
source $::env(DESIGN_SDC)

# ============================================================================
# Figures
# ============================================================================
set setup_margin $::env(ROUTED_SETUP_MARGIN_PS)

proc worst_setup_ps {} {
    sta::time_sta_ui [sta::worst_slack_cmd max]
}

proc worst_hold_ps {} {
    sta::time_sta_ui [sta::worst_slack_cmd min]
}

proc electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc leakage_mw {} {
    with_output_to_variable report {report_power -corner slow -digits 6}
    if {![regexp {\nTotal\s+\S+\s+\S+\s+(\S+)} $report -> total]
            || ![regexp {\nMacro\s+\S+\s+\S+\s+(\S+)} $report -> macro]} {
        error "report_power gives no leakage"
    }
    expr {1000.0 * ($total - $macro)}
}

set start_setup      [worst_setup_ps]
set start_hold       [worst_hold_ps]
set start_electrical [electrical_violations]
set start_leakage    [leakage_mw]
set setup_floor      [expr {min($start_setup, $setup_margin)}]
set hold_floor       [expr {min($start_hold, $::env(ROUTED_HOLD_MARGIN_PS))}]
puts [format "leakage recovery start: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations, leakage %.3f mW" \
          $start_setup $start_hold $start_electrical $start_leakage]

# ============================================================================
# Candidates
# ============================================================================
# Every cell of the clock tree, from the clock port through buffers and
# gates to the register and SRAM clock pins, stays as it is, and so do the
# hold buffers, so that the tree's balance and the hold repair hold. STA's
# clock flag does not mark the tree's buffers, so the tree is traced here.
# Each candidate is ranked by the worst setup slack through its pins.
set block [ord::get_db_block]
set clock_cells [dict create]
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || [dict exists $clock_cells [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} continue
        dict set clock_cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
}
puts "[dict size $clock_cells] clock tree cells kept"
proc slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match "*$from" $name]} {
            set master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
            return [expr {$master eq "NULL" ? "" : $master}]
        }
    }
    return ""
}

proc candidates {threshold} {
    set found {}
    foreach cell [get_cells *] {
        set inst   [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|ICG|HB)} $name] || [$inst isDoNotTouch]
                || [dict exists $::clock_cells [$inst getName]]} continue
        if {[slower_master $name] eq ""} continue
        set worst 1e9
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                if {[get_property $pin direction] eq "output"} {
                    set worst -1e9
                    break
                }
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst > $threshold} {
            lappend found [list $worst $inst]
        }
    }
    lsort -real -decreasing -index 0 $found
}

# ============================================================================
# Swaps
# ============================================================================
# A batch is kept when setup and hold stay above their margins, or above
# their start where that was lower, and no slew or capacitance limit is
# newly broken.
# Otherwise it is undone and tried again in halves, down to single cells.
proc acceptable {} {
    expr {[worst_setup_ps] >= $::setup_floor && [worst_hold_ps] >= $::hold_floor
          && [electrical_violations] <= $::start_electrical}
}

proc try_swaps {entries} {
    set undo {}
    foreach entry $entries {
        set inst     [lindex $entry 1]
        set previous [$inst getMaster]
        set master   [slower_master [$previous getName]]
        if {$master ne "" && ![catch {$inst swapMaster $master}]} {
            lappend undo [list $inst $previous]
        }
    }
    if {![llength $undo] || [acceptable]} {
        return [llength $undo]
    }
    foreach entry $undo {
        [lindex $entry 0] swapMaster [lindex $entry 1]
    }
    if {[llength $entries] <= 1} {
        return 0
    }
    set half [expr {[llength $entries] / 2}]
    expr {[try_swaps [lrange $entries 0 [expr {$half - 1}]]] + [try_swaps [lrange $entries $half end]]}
}

# Each pass moves a cell one flavour slower, from the largest slack down.
# A last pass down to the margin itself gave 8% less leakage and more than
# doubled the run time, so the passes stop 10 ps above it.
set swapped 0
foreach threshold [list [expr {$setup_margin + 70}] [expr {$setup_margin + 30}] [expr {$setup_margin + 10}]] {
    set list  [candidates $threshold]
    set batch [expr {max(1, [llength $list] / 16)}]
    for {set first 0} {$first < [llength $list]} {incr first $batch} {
        incr swapped [try_swaps [lrange $list $first [expr {$first + $batch - 1}]]]
    }
    puts [format "threshold %3.0f ps: %6d candidates, %6d swaps so far, setup %.1f ps, hold %.1f ps, leakage %.3f mW" \
              $threshold [llength $list] $swapped [worst_setup_ps] [worst_hold_ps] [leakage_mw]]
}

# ============================================================================
# Result
# ============================================================================
set file [open $::env(REPORTS_DIR)/5_5_leakage.rpt w]
puts $file [format "%-34s %10s %10s" "" before after]
puts $file [format "%-34s %10.1f %10.1f" "worst setup slack, slow (ps)" $start_setup [worst_setup_ps]]
puts $file [format "%-34s %10.1f %10.1f" "worst hold slack, fast (ps)" $start_hold [worst_hold_ps]]
puts $file [format "%-34s %10d %10d" "slew and capacitance violations" $start_electrical [electrical_violations]]
puts $file [format "%-34s %10.3f %10.3f" "cell leakage, slow (mW)" $start_leakage [leakage_mw]]
puts $file [format "%-34s %10d" "cells swapped" $swapped]
set counts [dict create SL 0 L 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr counts $flavour
    }
}
dict for {flavour count} $counts {
    puts $file [format "%-34s %10d" "cells, flavour $flavour" $count]
}
close $file
puts [exec cat $::env(REPORTS_DIR)/5_5_leakage.rpt]

report_stage 5_5_leakage
write_db $::env(RESULTS_DIR)/5_route.odb
