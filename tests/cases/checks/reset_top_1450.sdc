# ============================================================================
# reset_top_1450.sdc  Reset constraint of the block, func mode, 1.45 GHz
# ============================================================================
create_clock -name clk -period 690 [get_ports clk]
set_propagated_clock [get_clocks clk]

# ============================================================================
# Block reset
# ============================================================================
# The reset is asynchronous at the pin and synchronized inside the block,
# which bounds its own path to the synchronizer. The model's setup arc on
# rst_n already subtracts the block's clock insertion, so it is disabled
# and the bound ends at the pin.
set_false_path -hold -to [get_pins u_psw/rst_n]
set_disable_timing -from clk -to rst_n [get_cells u_psw]
set_max_delay 345 -ignore_clock_latency -to [get_pins u_psw/rst_n]
