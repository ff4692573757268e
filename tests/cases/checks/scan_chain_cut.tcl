# ============================================================================
# scan_chain_cut.tcl  Database with scan chain 5 cut open
# ============================================================================
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Port buffers, hold buffers and inverter pairs may stand between the links,
# beside functional inverters on QN, which lead to no scan input
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set output [[$iterm getInst] findITerm Y]
        if {[regexp {^(BUF|HB|INV)} [$master getName]] && [$iterm isInputSignal] && [$output getNet] ne "NULL"
                && ![catch {next_flop [$output getNet]} flop]} {
            return $flop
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
