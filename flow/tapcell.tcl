# ============================================================================
# tapcell.tcl  Endcaps and well taps
# ============================================================================
# The platform's tap and endcap cell at its 25 um step. Rows stop one halo
# short of every macro, which keeps the pin edges clear for the router.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_HALO_UM) \
    -halo_width_y $::env(MACRO_HALO_UM)
