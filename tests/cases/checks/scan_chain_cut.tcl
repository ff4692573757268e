# ============================================================================
# scan_chain_cut.tcl  Database with scan chain 5 cut open
# ============================================================================
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Port buffers and repair buffers may stand between the links
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        } elseif {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
            return [next_flop [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    error "no scan flop follows [$net getName]"
}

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
