# ============================================================================
# clock_session.tcl  Clock tree of a database timed at one corner
# ============================================================================
# Libraries of one corner
set corner $::env(CORNER)
foreach vt {LVT SLVT RVT} {
    foreach library [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $library
    }
}
foreach macro $::env(MACROS) {
    read_liberty $::env(LIB_DIR)/$macro.lib
}
read_db $::env(STAGE_DB)
foreach sdc $::env(SDC) {
    read_sdc $sdc
}

# A clock port that still drives register pins itself has no tree yet
set block  [ord::get_db_block]
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk} && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr direct
    }
}
if {$direct > 0} {
    puts "clk drives $direct register clock pins directly: no clock tree in $::env(STAGE_DB)"
    exit 1
}

# ============================================================================
# Parasitics
# ============================================================================
# Extracted parasitics of the routed layout, else an estimate
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from the placement"
}
set_propagated_clock [all_clocks]
