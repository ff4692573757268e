# ============================================================================
# psw_func.sdc  Functional mode constraints, ps and fF
# ============================================================================

# ============================================================================
# Speed grade
# ============================================================================
# The functional period of each speed grade in ps, chosen here and nowhere
# else. The layout is closed at the 1.6 GHz grade, which also holds every
# path of the 1.45 GHz grade, so the flow and every reader that names no
# grade take 1600. A sign-off of the 1.45 GHz grade reads
# constraints/psw_grade_1450.sdc ahead of this file. The clock, reset and
# scan ports take half the period, and the stream ports keep their budgets
# in ps at both grades.
set psw_periods {1600 625 1450 690}
if {![info exists psw_grade]} {
    set psw_grade 1600
}
if {![dict exists $psw_periods $psw_grade]} {
    error "psw_func.sdc: no speed grade $psw_grade"
}
set psw_period [dict get $psw_periods $psw_grade]
set psw_half_period [expr {$psw_period / 2.0}]

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period $psw_period [get_ports clk]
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
# register without a register of its own, so its path inside has the period
# less 310 ps (315 ps at 1.6 GHz).
set_input_delay  {*}$outside -max 310 [get_ports index_ready]
set_input_delay  {*}$outside -min 0   [get_ports index_ready]
set index_outputs [get_ports {index_valid index_data[*]}]
set_output_delay {*}$outside -max 310 $index_outputs
set_output_delay {*}$outside -min 0   $index_outputs

# Packed stream, to the memory write unit across the GPU. packed_ready loads
# the output register directly, which leaves the period less 380 ps inside
# (245 ps at 1.6 GHz).
set_input_delay  {*}$outside -max 380 [get_ports packed_ready]
set_input_delay  {*}$outside -min 0   [get_ports packed_ready]
set packed_outputs [get_ports {packed_valid packed_data[*] packed_header}]
set_output_delay {*}$outside -max 380 $packed_outputs
set_output_delay {*}$outside -min 0   $packed_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $psw_half_period $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max $psw_half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# ============================================================================
# Reset
# ============================================================================
# rst_n is asynchronous to clk and enters only the two-stage synchronizer, so
# it has no input delay. The bound keeps its wire to the first stage within
# half the period, as for the other control ports, and hold is not checked
# on an asynchronous input.
set_max_delay $psw_half_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
