# ============================================================================
# route_unrouted.tcl  Database with the wire of one net removed
# ============================================================================
read_db $::env(STAGE_DB)

# The first routed signal net with three pins or more
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 3 && [$net getWire] ne "NULL"} break
}
odb::dbWire_destroy [$net getWire]
puts "wire of [$net getName] removed"
write_db [file join $::env(OUTPUT) 6_final.odb]
