# ============================================================================
# hold_heavy.tcl  Database with hold buffers of 8% of cell area
# ============================================================================
read_db $::env(STAGE_DB)
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight]}
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}

# Buffers ahead of flop D pins, named as hold repair names its own, from a
# high number on, until they alone make 8% of the cell area
set added 0
foreach inst [$block getInsts] {
    if {$added * [area $buffer] >= 0.08 * $cell_area} break
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm D]
    set net   [$input getNet]
    if {$net eq "NULL"} continue
    set hold    [odb::dbInst_create $block $buffer hold[expr {9000000 + $added}]]
    set delayed [odb::dbNet_create $block hold_case_net_$added]
    $input disconnect
    [$hold findITerm A] connect $net
    [$hold findITerm Y] connect $delayed
    $input connect $delayed
    incr added
}
puts "$added hold buffers added"
write_db $::env(OUTPUT)
