# ============================================================================
# idle_power.tcl  Idle to full-load standard-cell power ratio
# ============================================================================
source [file join [file dirname [info script]] timing_inputs.tcl]

# Typical corner, and SS at 100 C where leakage is several times larger
set corners {TT SS}
read_corner_libraries $corners
read_db $::env(STAGE_DB)
read_constraints
if {![info exists psw_grade]} {
    error "no speed grade in $::env(SDC)"
}
set period [get_property [get_clocks clk] period]
puts "grade $psw_grade, clk period $period ps"

read_parasitics
set_propagated_clock [all_clocks]

# ============================================================================
# Power by run and corner
# ============================================================================
proc captured {command} {
    sta::redirect_string_begin
    eval $command
    sta::redirect_string_end
}

# Standard-cell power is the total less the macro and pad groups. Each
# figure is returned as total and leakage, in mW.
proc cell_power_mw {corner} {
    set report [captured "report_power -corner $corner -digits 5 -format json"]
    foreach group {Total Macro Pad} {
        set pattern [string map [list GROUP $group] {"GROUP": \{[^\}]*"leakage": ([-+.e0-9]+),[^\}]*"total": ([-+.e0-9]+)}]
        if {![regexp $pattern $report -> leakage($group) watts($group)]} {
            error "report_power gives no $group group at $corner"
        }
    }
    list [expr {1000.0 * ($watts(Total) - $watts(Macro) - $watts(Pad))}] \
         [expr {1000.0 * ($leakage(Total) - $leakage(Macro) - $leakage(Pad))}]
}

# The timer takes the clock pins' activity from the period of the
# constraints and every other pin's from the activity file. Both runs were
# simulated at SIM_PERIOD_NS, so their times are scaled to this grade's
# period first.
set simulated [expr {1000.0 * $::env(SIM_PERIOD_NS)}]
foreach run {workload idle} {
    set saif($run) $::env(SAIF_DIR)/$run.saif
    puts [exec python3 [file join [file dirname [info script]] saif_period.py] --from-ps $simulated \
              --to-ps $period $::env([string toupper $run]_SAIF) $saif($run)]
}

# Every pin must take its activity from the workload run. A pin left out
# of the idle run would keep the workload's activity, so that run must
# annotate exactly as many pins.
set failures {}
foreach run {workload idle} {
    set message [captured "read_saif -scope $::env(SAIF_SCOPE) $saif($run)"]
    if {![regexp {Annotated ([0-9]+) pin} $message -> annotated($run)]} {
        set annotated($run) 0
    }
    foreach corner $corners {
        set power($run,$corner) [cell_power_mw $corner]
    }
}
set annotation [captured report_activity_annotation]
if {![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated] || $unannotated > 0} {
    lappend failures "pins without activity: [string trim $annotation]"
}
if {$annotated(idle) != $annotated(workload) || $annotated(idle) == 0} {
    lappend failures "pins annotated: $annotated(workload) by the workload, $annotated(idle) by the idle run"
}
puts "$annotated(workload) pins annotated by each run"

set limit $::env(IDLE_RATIO_PCT)
set worst 0.0
set ratios {}
puts [format "%-6s %-8s %14s %12s %14s %10s" grade corner "workload mW" "idle mW" "idle leak mW" "ratio %"]
foreach corner $corners {
    lassign $power(workload,$corner) workload
    lassign $power(idle,$corner) idle idle_leakage
    set ratio [expr {100.0 * $idle / $workload}]
    set worst [expr {max($worst, $ratio)}]
    lappend ratios $corner [format "%.2f" $ratio]
    puts [format "%-6s %-8s %14.3f %12.3f %14.3f %10.2f" $psw_grade $corner $workload $idle $idle_leakage $ratio]
}

foreach failure $failures {
    puts $failure
}
set verdict [expr {$worst <= $limit && ![llength $failures] ? "PASS" : "FAIL"}]
puts [format "GRADE %s %s %.2f %s %s" $psw_grade $verdict $worst $limit $ratios]
exit [expr {$verdict ne "PASS"}]
