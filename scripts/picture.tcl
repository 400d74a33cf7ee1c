# =============================================================================
# picture.tcl                Layout picture from the final DEF
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Misc/Fills" visible false
gui::fit

save_image -resolution 2.0 $::env(PNG_FILE)
