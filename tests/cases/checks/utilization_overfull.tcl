# ============================================================================
# utilization_overfull.tcl  Database with 5% of the core added in buffers
# ============================================================================
read_db $::env(STAGE_DB)
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

# Unconnected buffers that add 5% of the core area
set core  [$block getCoreArea]
set count [expr {int(0.05 * [$core dx] * [$core dy] / ([$buffer getWidth] * [$buffer getHeight])) + 1}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer utilization_case_$index
}
puts "$count buffers added"
write_db $::env(OUTPUT)
