# ============================================================================
# picture.tcl : PNG of a checkpoint's DEF
# ============================================================================

source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)






save_image -resolution 0.1 $::env(PICTURE_PNG)
