# ============================================================================
# clock_late_sram.tcl  Database with one SRAM clock delayed by buffers
# ============================================================================
read_db $::env(STAGE_DB)
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Twelve buffers in series ahead of the first SRAM's clock pin
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        break
    }
}
set net [$pin getNet]
$pin disconnect
for {set index 0} {$index < 12} {incr index} {
    set stage [odb::dbInst_create $block $buffer clock_case_buffer_$index]
    set location [$inst getLocation]
    $stage setLocation [lindex $location 0] [lindex $location 1]
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $block clock_case_net_$index]
    [$stage findITerm Y] connect $net
}
$pin connect $net
puts "[$inst getName] clocked through 12 more buffers"
write_db $::env(OUTPUT)
