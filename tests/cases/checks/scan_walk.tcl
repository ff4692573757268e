# ============================================================================
# scan_walk.tcl  Next scan flop along a chain of a database
# ============================================================================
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
