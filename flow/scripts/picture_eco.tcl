# ============================================================================
# picture_eco.tcl : PNG of the cells that an ECO added, and their wires
# ============================================================================

source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The window spans the added cells with a margin, and the added cells and
# their nets are highlighted.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(PICTURE_PREFIX)
set boxes  {}
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $boxes] == 0} {
    error "picture_eco: no cell named $prefix*"
}
set margin [expr {6 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 1 }]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 2 }]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 3 }]] + $margin) / double($dbu)}]

gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    select -type Inst -name $prefix* -highlight 0
    select -type Net -name $prefix* -highlight 1
    save_image -area [list $x0 $y0 $x1 $y1] -width 900 $::env(PICTURE_PNG)
} false
