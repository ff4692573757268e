# ============================================================================
# scan_chain_cut.tcl  Database with scan chain 5 cut open
# ============================================================================
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_walk.tcl]

# Follow chain 5 from its input to its tenth flop
set net [[$block findBTerm "scan_in\[5\]"] getNet]
for {set stage 0} {$stage < 10} {incr stage} {
    set flop [next_flop $net]
    set net  [[$flop findITerm QN] getNet]
}

# The tenth flop's scan input is left floating
[$flop findITerm SI] disconnect
puts "scan input of [$flop getName] disconnected"
write_db $::env(OUTPUT)
