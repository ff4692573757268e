# ============================================================================
# psw_func.sdc  Functional mode constraints, ps and fF
# ============================================================================

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period 690 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]

# ============================================================================
# Mode
# ============================================================================
# Scan shift is off in functional mode. The shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 4.0 [get_ports vertex_ready]
set_load 6.0 [get_ports {index_valid index_data[*]}]
set_load 8.0 [get_ports {packed_valid packed_data[*] packed_header}]
set_load 4.0 [get_ports {scan_out[*]}]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Vertex input, from the adjacent transform unit
set vertex_inputs [get_ports {vertex_valid vertex_data[*] vertex_side[*]}]
set_input_delay  {*}$outside -max 280 $vertex_inputs
set_input_delay  {*}$outside -min 0   $vertex_inputs
set_output_delay {*}$outside -max 280 [get_ports vertex_ready]
set_output_delay {*}$outside -min 0   [get_ports vertex_ready]

# Index stream, to the binner one block away. index_ready loads the output
# register without a register of its own, so 380 ps of the period are left
# for its path inside.
set_input_delay  {*}$outside -max 310 [get_ports index_ready]
set_input_delay  {*}$outside -min 0   [get_ports index_ready]
set index_outputs [get_ports {index_valid index_data[*]}]
set_output_delay {*}$outside -max 310 $index_outputs
set_output_delay {*}$outside -min 0   $index_outputs

# Packed stream, to the memory write unit across the GPU. packed_ready loads
# the output register directly, which leaves 310 ps inside.
set_input_delay  {*}$outside -max 380 [get_ports packed_ready]
set_input_delay  {*}$outside -min 0   [get_ports packed_ready]
set packed_outputs [get_ports {packed_valid packed_data[*] packed_header}]
set_output_delay {*}$outside -max 380 $packed_outputs
set_output_delay {*}$outside -min 0   $packed_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 345 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 345 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# ============================================================================
# Reset
# ============================================================================
# rst_n is asynchronous to clk and enters only the two-stage synchronizer, so
# it has no input delay. The bound keeps its wire to the first stage within
# the south-edge budget, and hold is not checked on an asynchronous input.
set_max_delay 345 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
