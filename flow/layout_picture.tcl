# ============================================================================
# layout_picture.tcl  Picture of the placed or routed block
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_DEF)

# The viewer draws nothing smaller than a pixel, so the picture is taken
# wide enough to show single rows and scaled down afterwards.
proc draw_placement {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 2400 $::env(PICTURE)
}
gui::show draw_placement false
