# ============================================================================
# pdn.tcl  Power grid from M1 rails to the M8 and M9 mesh
# ============================================================================

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# M9 carries the block's supply pins, where the level above connects.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps on the middle layers
# At 21.6 um on M7 and 10.8 um on M6, the drop at the position-buffer SRAMs
# (3.9 mW each, every cycle) was 4.9%, most of it laterally in M6 and M7.
# Both now share the 5.4 um pitch of M5, and the M8 mesh is twice as dense.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 2.0

# Mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0

# The default via arrays above M6 break the cut spacing rules, so those
# connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAM grid
# ============================================================================
# The SRAM supply pins are M4 bars across each macro. The core's M5 straps
# run over the macros at a pitch under the narrowest SRAM width, so every
# macro gets both nets.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $::env(MACRO_HALO_UM)
add_pdn_connect -grid sram -layers {M4 M5}
