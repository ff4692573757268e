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

# Setup ends under the margin at the start, by endpoint pin. A swap may
# take no other end under the margin and none of these further down, so
# that a layout that starts under the margin is not swapped down to its
# worst slack everywhere. Each end, hold too, may lose up to 2 ps from the
# margin or from a lower start. The swapped cells' pins load the clock and
# data nets around the paths, and ends with no swapped cell on their
# paths, nets or clock nets lost up to 1.6 ps in a pass (trial T6).
proc short_setup_ends {} {
    find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 1000000 -endpoint_path_count 1
}

set start_short [dict create]
foreach path_end [short_setup_ends] {
    dict set start_short [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}
set slack_tolerance 2.0
set hold_floor      [expr {min($start_hold, $::env(ROUTED_HOLD_MARGIN_PS)) - $slack_tolerance}]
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

proc db_inst_of_pin {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    expr {$cell eq "" ? "NULL" : [sta::sta_to_db_inst $cell]}
}

# Nets of the clock tree from the clock pins among the given pins up to the
# clock port. A register on one of them shifts the clock of every register
# below it.
proc clock_nets {pins} {
    set nets {}
    set pending [lmap pin $pins {expr {[get_property $pin is_clock] && [get_property $pin direction] eq "input" ? $pin : [continue]}}]
    while {[llength $pending]} {
        set net     [get_nets -quiet -of_objects [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        if {$net eq "" || [lsearch -exact $nets $net] >= 0} continue
        lappend nets $net
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [db_inst_of_pin $driver]
            if {$inst ne "NULL" && [dict exists $::clock_cells [$inst getName]]} {
                lappend pending {*}[get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
            }
        }
    }
    return $nets
}

# The port delays count from the clock arrival at one register pin, which
# the SDC names in its variable outside, so the registers on that pin's
# clock nets stay as they are too.
set reference [lindex $::outside [expr {[lsearch -exact $::outside -reference_pin] + 1}]]
if {[string match -* $reference]} {
    error "the SDC names no reference pin for the port delays"
}
foreach pin [get_pins -quiet -of_objects [clock_nets [list $reference]]] {
    set inst [db_inst_of_pin $pin]
    if {$inst ne "NULL"} {
        dict set clock_cells [$inst getName] 1
    }
}
puts "[dict size $clock_cells] clock tree cells and registers kept"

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
        # Spares keep their flavour, the flop too, which is not dont_touch
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|ICG|HB)} $name] || [$inst isDoNotTouch]
                || [string match $::env(SPARE_PREFIX)* [$inst getName]]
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
# A batch is kept when no setup end falls more than the tolerance under
# the margin, or under its start where that was lower, hold does the same,
# and no slew or capacitance limit is newly broken.
proc setup_failures {} {
    set failures {}
    foreach path_end [short_setup_ends] {
        set end   [get_full_name [get_property $path_end endpoint]]
        set start [expr {[dict exists $::start_short $end] ? [dict get $::start_short $end] : $::setup_margin}]
        if {[get_property $path_end slack] < $start - $::slack_tolerance} {
            lappend failures $path_end
        }
    }
    return $failures
}

proc acceptable {} {
    expr {[worst_hold_ps] >= $::hold_floor && ![llength [setup_failures]]
          && [electrical_violations] <= $::start_electrical}
}

proc swap_slower {entries} {
    set swapped [dict create]
    foreach entry $entries {
        set inst     [lindex $entry 1]
        set previous [$inst getMaster]
        set master   [slower_master [$previous getName]]
        if {$master ne "" && ![catch {$inst swapMaster $master}]} {
            dict set swapped $inst $previous
        }
    }
    return $swapped
}

proc restore {swapped insts} {
    foreach inst $insts {
        $inst swapMaster [dict get $swapped $inst]
    }
}

# Cells of the batch to undo: on every path that misses a margin, the more
# critical half of the batch's cells on it, and the batch's cells at or
# driving a newly broken slew or capacitance limit. A path without such a
# cell names those on its nets, on the pins of its two registers and on
# their clock tree instead, because a swapped load changes the delay of
# the stage that drives it, and a swapped register that of its clock net.
proc batch_cells {swapped rank pins} {
    set found [dict create]
    foreach pin $pins {
        set inst [db_inst_of_pin $pin]
        if {[dict exists $swapped $inst]} {
            dict set found $inst [dict get $rank $inst]
        }
    }
    return $found
}

proc culprits {swapped rank} {
    set found [dict create]
    set setup_ends [setup_failures]
    set hold_ends  [find_timing_paths -path_delay min -slack_max $::hold_floor \
                        -group_path_count 100000 -endpoint_path_count 1]
    foreach path_ends [list $setup_ends $hold_ends] {
        foreach path_end $path_ends {
            set pins    [lmap point [get_property $path_end points] {get_property $point pin}]
            set on_path [batch_cells $swapped $rank $pins]
            if {![dict size $on_path]} {
                set registers [get_cells -quiet -of_objects [list [lindex $pins 0] [lindex $pins end]]]
                if {$registers ne ""} {
                    lappend pins {*}[get_pins -quiet -of_objects $registers]
                }
                set nets [concat [get_nets -quiet -of_objects $pins] [clock_nets $pins]]
                set on_path [batch_cells $swapped $rank [get_pins -quiet -of_objects $nets]]
            }
            set order [lsort -integer -decreasing -stride 2 -index 1 $on_path]
            foreach {inst position} [lrange $order 0 [expr {2 * ((([dict size $on_path] + 1) / 2)) - 1}]] {
                dict set found $inst 1
            }
        }
    }
    if {[electrical_violations] > $::start_electrical} {
        with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
        foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $report] {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {$pin eq ""} continue
            set nets [get_nets -quiet -of_objects $pin]
            set drivers [expr {$nets eq "" ? {} : [get_pins -quiet -of_objects $nets -filter "direction == output"]}]
            foreach related [concat $pin $drivers] {
                set inst [db_inst_of_pin $related]
                if {[dict exists $swapped $inst]} {
                    dict set found $inst 1
                }
            }
        }
    }
    dict keys $found
}

# Fallback for a failure that no path names: halves of the batch are tried
# again, down to single cells.
proc try_swaps {entries} {
    set swapped [swap_slower $entries]
    if {![dict size $swapped] || [acceptable]} {
        return [dict size $swapped]
    }
    restore $swapped [dict keys $swapped]
    if {[llength $entries] <= 1} {
        return 0
    }
    set half [expr {[llength $entries] / 2}]
    expr {[try_swaps [lrange $entries 0 [expr {$half - 1}]]] + [try_swaps [lrange $entries $half end]]}
}

# Each pass moves a cell one flavour slower, from the largest slack down,
# in a few large batches. After a batch the timing is updated once, and
# the cells on failing paths are undone, half of them per path and round,
# until the batch meets the margins. Undone cells go to the front of the
# next batch, up to four times, because halving undoes more than it must.
# The last pass goes down to the margin itself.
set swapped_total 0
set batches       8
set retries       4
foreach threshold [list [expr {$setup_margin + 70}] [expr {$setup_margin + 30}] [expr {$setup_margin + 10}] $setup_margin] {
    set list  [candidates $threshold]
    set rank  [dict create]
    set tries [dict create]
    set position 0
    foreach entry $list {
        dict set rank [lindex $entry 1] [incr position]
    }
    set size    [expr {max(1, ([llength $list] + $batches - 1) / $batches)}]
    set pending $list
    while {[llength $pending]} {
        set batch   [lrange $pending 0 [expr {$size - 1}]]
        set pending [lrange $pending $size end]
        set swapped [swap_slower $batch]
        set retry   [dict create]
        set rounds  0
        while {[dict size $swapped] && ![acceptable]} {
            incr rounds
            set undo [culprits $swapped $rank]
            if {![llength $undo]} {
                puts [format "  no path names the failure (setup %.2f ps, hold %.2f ps), bisection of %d cells" \
                          [worst_setup_ps] [worst_hold_ps] [dict size $swapped]]
                foreach path_end [lrange [setup_failures] 0 2] {
                    set end [get_full_name [get_property $path_end endpoint]]
                    puts [format "    setup end %s at %.2f ps, %s at the start" $end [get_property $path_end slack] \
                              [expr {[dict exists $::start_short $end] ? [dict get $::start_short $end] : "over the margin"}]]
                }
                restore $swapped [dict keys $swapped]
                set remaining [lmap entry $batch {expr {[dict exists $swapped [lindex $entry 1]] ? $entry : [continue]}}]
                set swapped [dict create]
                set kept    [try_swaps $remaining]
                incr swapped_total $kept
                puts "  bisection kept $kept"
                break
            }
            restore $swapped $undo
            foreach inst $undo {
                dict unset swapped $inst
                dict incr tries $inst
                if {[dict get $tries $inst] <= $retries} {
                    dict set retry $inst 1
                }
            }
        }
        incr swapped_total [dict size $swapped]
        set pending [concat [lmap entry $batch {expr {[dict exists $retry [lindex $entry 1]] ? $entry : [continue]}}] $pending]
        puts [format "  batch of %5d: %5d kept, %5d to retry, %2d rounds of undo" \
                  [llength $batch] [dict size $swapped] [dict size $retry] $rounds]
    }
    puts [format "threshold %3.0f ps: %6d candidates, %6d swaps so far, setup %.1f ps, hold %.1f ps, leakage %.3f mW" \
              $threshold [llength $list] $swapped_total [worst_setup_ps] [worst_hold_ps] [leakage_mw]]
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
puts $file [format "%-34s %10d" "cells swapped" $swapped_total]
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
