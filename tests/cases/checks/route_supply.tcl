# ============================================================================
# route_supply.tcl  Database with one SRAM cut off from VDD
# ============================================================================
read_db $::env(STAGE_DB)

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} break
}
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
    }
}
puts "[$inst getName] has no VDD"
write_db [file join $::env(OUTPUT) 6_final.odb]
