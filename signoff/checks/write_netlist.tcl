# ============================================================================
# write_netlist.tcl  Simulation netlist of a layout database
# ============================================================================
read_db $::env(STAGE_DB)

# Taps, fill and decap have no function and no Liberty view
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
