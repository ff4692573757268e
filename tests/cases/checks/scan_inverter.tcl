# ============================================================================
# scan_inverter.tcl  Database with an inverter added in chain 9
# ============================================================================
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_walk.tcl]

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
