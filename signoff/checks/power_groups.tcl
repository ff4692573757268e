# ============================================================================
# power_groups.tcl  Standard-cell power by clock and logic group
# ============================================================================
source [file join [file dirname [info script]] timing_inputs.tcl]

set corners {TT SS}
read_corner_libraries $corners
read_db $::env(STAGE_DB)
read_constraints

read_parasitics
set_propagated_clock [all_clocks]

# ============================================================================
# Clock network
# ============================================================================
# The tree is traced from the clock port. A buffer or inverter belongs to
# the tree at the gate depth where it is met, and a register or SRAM clock
# pin ends a branch.
set block [ord::get_db_block]
set group [dict create]

proc trace {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set master [$inst getMaster]
        if {[dict exists $::group $name]} continue
        if {[$master isBlock]} {
            dict set ::group $name macro
        } elseif {[string match ICG* [$master getName]]} {
            dict set ::group $name gate_[expr {$depth + 1}]
            trace [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            dict set ::group $name [expr {$depth ? "tree_gated" : "tree_root"}]
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                trace [$output getNet] $depth
            }
        } else {
            dict set ::group $name [expr {$depth ? "flop_gated" : "flop_free"}]
        }
    }
}
trace [[$block findBTerm clk] getNet] 0

proc group_of {inst} {
    set name [$inst getName]
    if {[dict exists $::group $name]} {
        return [dict get $::group $name]
    }
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[regexp {^hold[0-9]+$} $name]} {
        return hold
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
        return physical
    }
    return logic
}

# ============================================================================
# Power by run, corner and group
# ============================================================================
set labels {
    tree_root   "clock tree from the port to the gates"
    gate_1      "clock gates, first level"
    gate_2      "clock gates, second level"
    tree_gated  "clock tree behind the gates"
    flop_free   "flops on the ungated tree"
    flop_gated  "flops behind the gates"
    hold        "hold cells"
    logic       "other logic"
    physical    "taps, fill and decaps"
}

set instances {}
foreach inst [$block getInsts] {
    set kind [group_of $inst]
    if {$kind eq "macro"} continue
    lappend instances [list [sta::find_instance [$inst getName]] $kind]
}

set failures {}
foreach run {workload idle} {
    sta::redirect_string_begin
    read_saif -scope $::env(SAIF_SCOPE) $::env([string toupper $run]_SAIF)
    set message [sta::redirect_string_end]
    if {![regexp {Annotated ([0-9]+) pin} $message -> annotated] || $annotated == 0} {
        lappend failures "no activity annotated from the $run run"
    }
    foreach corner $corners {
        set corner_object [sta::find_corner $corner]
        set cells [dict create]
        set dynamic [dict create]
        foreach {kind label} $labels {
            dict set dynamic $kind 0.0
        }
        set leakage 0.0
        foreach entry $instances {
            lassign $entry instance kind
            lassign [sta::instance_power $instance $corner_object] internal switching leak
            dict incr cells $kind
            dict set dynamic $kind [expr {[dict get $dynamic $kind] + $internal + $switching}]
            set leakage [expr {$leakage + $leak}]
        }
        puts ""
        puts "$run run, $corner, 100 C (mW)"
        set total 0.0
        foreach {kind label} $labels {
            if {![dict exists $cells $kind]} continue
            set watts [dict get $dynamic $kind]
            set total [expr {$total + $watts}]
            puts [format "  %-40s %7d %10.3f" $label [dict get $cells $kind] [expr {1000.0 * $watts}]]
        }
        puts [format "  %-40s %7s %10.3f" "leakage, every cell" "" [expr {1000.0 * $leakage}]]
        puts [format "  %-40s %7s %10.3f" "standard-cell total" "" [expr {1000.0 * ($total + $leakage)}]]
        set clock_network 0.0
        foreach kind {tree_root gate_1 gate_2 tree_gated} {
            set clock_network [expr {$clock_network + [dict get $dynamic $kind]}]
        }
        puts [format "  %-40s %7s %10.3f" "clock network (tree and gates)" "" [expr {1000.0 * $clock_network}]]
    }
}

foreach failure $failures {
    puts $failure
}
puts "POWER GROUPS [expr {[llength $failures] ? "FAIL" : "DONE"}]"
exit [llength $failures]
