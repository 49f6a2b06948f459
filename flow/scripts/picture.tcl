# ============================================================================
# picture.tcl : PNG of a checkpoint's DEF
# ============================================================================

source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls act only inside the viewer, which is started without a
# window for the picture. The supply straps would hide the cells and wires.
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::fit
    save_image -width 900 $::env(PICTURE_PNG)
} false
