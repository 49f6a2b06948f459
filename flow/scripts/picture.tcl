# ============================================================================
# picture.tcl : PNG of a checkpoint's DEF
# ============================================================================

source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Spare clusters by index, each as the box around its cells in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $spares $cluster]} {
        lassign [dict get $spares $cluster] x0 y0 x1 y1
    } else {
        lassign [list 1e18 1e18 -1e18 -1e18] x0 y0 x1 y1
    }
    dict set spares $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                   [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

# Display controls act only inside the viewer, which is started without a
# window for the picture. The supply straps would hide the cells and wires.
# Spare cells are highlighted, and a white diamond marks each cluster, since
# a cluster is a few pixels wide in the picture.
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    select -type Inst -name spare_* -highlight 0
    gui::clear_selections
    dict for {cluster box} $spares {
        lassign $box x0 y0 x1 y1
        add_label -position [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
            -anchor center -color white -size 12 "\u25c6"
    }
    gui::fit
    save_image -width 900 $::env(PICTURE_PNG)
} false
