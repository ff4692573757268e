# ============================================================================
# handoff_netlist.tcl  Netlist with physical cells and supplies
# ============================================================================
read_db $::env(STAGE_DB)
write_verilog -include_pwr_gnd $::env(NETLIST)
