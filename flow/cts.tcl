# ============================================================================
# cts.tcl  SRAM clocks, port budgets and repair after the tree
# ============================================================================
source [file join [file dirname [info script]] reports.tcl]

estimate_parasitics -placement

# ============================================================================
# SRAM clock lead
# ============================================================================
# Each SRAM clock pin is set SRAM_CLOCK_LEAD ps ahead of the flop mean, so
# that the flat 50 ps hold of the SRAM inputs costs fewer delay cells. The
# tree builder clocks the one-pin SRAM gate branches early, so buffers are
# put in front of each gate until its pin is within half a buffer's delay of
# that lead. A pin that comes later is left as it is.
set target [expr {[flop_mean_arrival] - $::env(SRAM_CLOCK_LEAD)}]
set pads   {}
foreach sram_pin [sram_clock_pins] {
    set gate       [clock_gate_of $sram_pin]
    set gate_clock [$gate findITerm CLK]
    lassign [centre_um $gate] x y
    set arrival [clock_arrival [iterm_pin $sram_pin]]
    set step    15.0
    while {$target - $arrival > $step / 2} {
        lappend pads [insert_buffer -buffer_cell $::env(SRAM_CLOCK_PAD_CELL) \
                          -load_pins [list [iterm_pin $gate_clock]] -location [list $x $y] \
                          -buffer_name sram_clock_pad -net_name sram_clock_pad]
        set before  $arrival
        set arrival [clock_arrival [iterm_pin $sram_pin]]
        set step    [expr {$arrival - $before}]
    }
}

# Repair must not size or remove them.
foreach pad $pads {
    set_dont_touch $pad
}
puts [format "CTS: %d buffers set the SRAM clock pins %.1f ps ahead of the flops" [llength $pads] $::env(SRAM_CLOCK_LEAD)]

# ============================================================================
# Port budgets
# ============================================================================
# The port delays count from the mean arrival at the flops, so the SDC is read
# again now that the tree stands.
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
source $::env(SCAN_TIMING_TCL)

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
report_stage 4_cts_tree
repair_timing_helper -setup

# The platform bars the HB delay cells along with its other *xp* cells. Hold
# repair gets them back, because they give about twice the delay of a buffer
# for the area, and most hold paths here need 30 to 50 ps.
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
