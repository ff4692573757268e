# ============================================================================
# slvt_heavy.tcl  Database with every other LVT cell made SLVT
# ============================================================================
read_db $::env(STAGE_DB)
set db [ord::get_db]

set swapped 0
set index   0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)L$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set twin [$db findMaster ${base}SL]
    if {$twin ne "NULL" && [incr index] % 2 == 0} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(OUTPUT)
