# ============================================================================
# cts.tcl  Port budgets and repair after the tree
# ============================================================================
source [file join [file dirname [info script]] reports.tcl]

# ============================================================================
# Scan chains
# ============================================================================
# A link between two clock gate groups shares little of the tree, so it
# needs hold cells at FF. The chains are stitched again by group and leaf
# cell now that the tree stands.
source [file join [file dirname [info script]] scan_restitch.tcl]

estimate_parasitics -placement

# ============================================================================
# Port budgets
# ============================================================================
# The port delays count from the mean arrival at the flops, so the SDC is read
# again now that the tree stands.
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
source $::env(SCAN_TIMING_TCL)

# ============================================================================
# Output register clock
# ============================================================================
# packed_ready selects the load of the packed output register 380 ps after
# the mean clock arrival, and the register's outputs to the east pins keep
# slack to spare. The two gates of the register drive nothing else, so a
# buffer at each gate's clock pin moves the register's capture later.
foreach gate {u_stage_buffer.u_gate_output.u_cell u_stage_buffer.u_gate_position.u_cell} {
    insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell BUFx4f_ASAP7_75t_L \
        -buffer_name skew_output -net_name skew_output
}

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
report_stage 4_cts_tree
repair_timing_helper -setup

# The platform bars the HB delay cells along with its other *xp* cells. Hold
# repair gets them back, because they give about twice the delay of a buffer
# for the area, and most hold paths here need 30 to 50 ps.
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(HOLD_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
