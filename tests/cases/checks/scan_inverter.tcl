# ============================================================================
# scan_inverter.tcl  Database with an inverter added in chain 9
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

# Follow chain 9 from its input to its twentieth flop
set net [[$block findBTerm "scan_in\[9\]"] getNet]
for {set stage 0} {$stage < 20} {incr stage} {
    set flop [next_flop $net]
    set net  [[$flop findITerm QN] getNet]
}

# An inverter between that flop's scan input and its driver
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] scan_case_inverter]
set inverted [odb::dbNet_create $block scan_case_inverted]
set input    [$flop findITerm SI]
set driver   [$input getNet]
$input disconnect
[$inverter findITerm A] connect $driver
[$inverter findITerm Y] connect $inverted
$input connect $inverted
puts "inverter added ahead of the scan input of [$flop getName]"
write_db $::env(OUTPUT)
