# ============================================================================
# psw_shift.sdc  Scan shift mode constraints, ps and fF
# ============================================================================

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period 10000 [get_ports clk]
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
# Scan shift holds scan_en at 1 for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set timed_inputs [get_ports {vertex_valid vertex_data[*] vertex_side[*] index_ready packed_ready scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 2000 $timed_inputs
set_input_delay  {*}$outside -min 0    $timed_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# ============================================================================
# Reset
# ============================================================================
# rst_n is asynchronous to clk and enters only the two-stage synchronizer, so
# it has no input delay. The bound is the shift-mode port budget, and hold is
# not checked on an asynchronous input.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
