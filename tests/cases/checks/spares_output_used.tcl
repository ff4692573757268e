# ============================================================================
# spares_output_used.tcl  Placed layout with spare inputs and outputs in use
# ============================================================================
# One spare inverter drives the input of the other, as an ECO would join
# them, and a spare NAND's input leaves the tie for that net. The database
# refuses to connect a dont_touch cell, so the flags are lifted first.
read_db $::env(STAGE_DB)
set block  [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
[$block findNet ${prefix}20_tie] setDoNotTouch 0
foreach name {inv_0 inv_1 nand2_0} {
    [$block findInst ${prefix}20_$name] setDoNotTouch 0
}

set net [odb::dbNet_create $block ${prefix}case_link]
[[$block findInst ${prefix}20_inv_0] findITerm Y] connect $net
[[$block findInst ${prefix}20_inv_1] findITerm A] connect $net
[[$block findInst ${prefix}20_nand2_0] findITerm A] connect $net
puts "spare group 20: inv_0 drives inv_1 and nand2_0"
write_def $::env(OUTPUT)
