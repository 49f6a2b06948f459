# ============================================================================
# picture_eco.tcl : PNG of the spare cells that an ECO uses
# ============================================================================

source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Used spares come from the mapping report; the window spans them with a
# margin, and they and the ECO's new nets are highlighted.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set names {}
set handle [open $::env(ECO_MAPPING)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\S+\s+\S+_ASAP7_75t_\S+\s+(spare_\S+)\s} $line match inst]} {
        lappend names $inst
    }
}
close $handle
set boxes {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture_eco: no cell $name" }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] == 0} { error "picture_eco: no spare cell in $::env(ECO_MAPPING)" }
set margin [expr {8 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 1 }]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 2 }]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 3 }]] + $margin) / double($dbu)}]

# Spares in one row would give a strip: the window is kept at least half as
# tall as it is wide, so the wires above and below show.
set grow [expr {(($x1 - $x0) / 2.0 - ($y1 - $y0)) / 2.0}]
if {$grow > 0} {
    set y0 [expr {$y0 - $grow}]
    set y1 [expr {$y1 + $grow}]
}

gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    foreach name $names {
        select -type Inst -name $name -highlight 0
    }
    select -type Net -name eco2_* -highlight 1
    save_image -area [list $x0 $y0 $x1 $y1] -width 900 $::env(PICTURE_PNG)
} false
