# ============================================================================
# final_report.tcl  Extracted timing, clock and hold figures of the layout
# ============================================================================
source [file join [file dirname [info script]] reports.tcl]

# The stage reads its SPEF once for both corners. Each corner reads it again
# on its own, as sign-off does, which moves fast-corner hold by a few ps.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage 6_final

# ============================================================================
# SRAM clock pins
# ============================================================================
# Insertion delay at SS of every SRAM clock pin, and its skew to the flop mean
# (negative ahead of it).
set flop_mean [flop_mean_arrival]
set file [open $::env(REPORTS_DIR)/6_final_sram_clocks.rpt w]
puts $file [format "%-58s %10s %10s" "SRAM clock pin" "insertion" "skew"]
foreach iterm [sram_clock_pins] {
    set arrival [clock_arrival [iterm_pin $iterm]]
    puts $file [format "%-58s %7.1f ps %7.1f ps" "[[$iterm getInst] getName]/clk" $arrival [expr {$arrival - $flop_mean}]]
}
puts $file [format "%-58s %7.1f ps" "flop mean" $flop_mean]
close $file
