# ============================================================================
# synth.tcl  Synthesis of the psw top level
# ============================================================================
set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================
# LVT comes first, so it sets the units and gives the flops. SLVT follows,
# and the macros' Liberty comes last.
read_liberty {*}$::env(SYNTH_LIBS)

# DFFHQx4 has no scan twin, and the platform bars its *x1p* and *xp* cells.
# Scan flops come from the flow. Clock gates come only from the RTL, since
# clock gating is not asked for here.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ============================================================================
# Registers
# ============================================================================
# Sign-off's RTL check pairs registers by name, so every register of the
# source stays, in its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The RTL's clock gates stay as instantiated, enabled or not.
set_dont_touch [get_cells -hierarchical *.u_cell]

# ============================================================================
# Synthesis
# ============================================================================
synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/$top.v

# ============================================================================
# Reports
# ============================================================================
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
