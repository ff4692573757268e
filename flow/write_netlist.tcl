# ============================================================================
# write_netlist.tcl  Verilog netlist of a saved stage
# ============================================================================
read_db $::env(STAGE_DB)
write_verilog $::env(STAGE_NETLIST)
