# ============================================================================
# clock_session.tcl  Clock tree of a database timed at one corner
# ============================================================================
source [file join [file dirname [info script]] timing_inputs.tcl]

# Libraries of one corner
set corner $::env(CORNER)
read_corner_libraries $corner
read_db $::env(STAGE_DB)
read_constraints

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
read_parasitics
set_propagated_clock [all_clocks]
