# ============================================================================
# pdn_partition.tcl : partition power grid ending in M6 supply pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $level_dir/2_1_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 follow the rows. M5 straps run over the macros too,
# where they meet the macros' M4 supply pins. The M6 straps are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer $strap_layers {
    add_pdn_stripe -grid core -layer $layer \
        -width   [dict get $strap_width $layer] \
        -spacing [dict get $strap_spacing $layer] \
        -pitch   [dict get $strap_pitch $layer] \
        -offset  [dict get $strap_offset $layer]
}

# Each strap layer is joined to the one below it, from the M2 rails up.
add_pdn_connect -grid core -layers {M1 M2}
set below M2
foreach layer $strap_layers {
    set spread {}
    if {[dict exists $cut_pitch $below]} {
        set spread [list -cut_pitch [dict get $cut_pitch $below]]
    }
    add_pdn_connect -grid core -layers [list $below $layer] {*}$spread
    set below $layer
}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# A memory draws its current through its M4 rails. M5 straps at a fraction
# of the core pitch over it, joined to the M6 straps above, spread that
# current over many vias, where the core's two straps a memory left it on a
# few.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 \
    -width   [dict get $strap_width M5] \
    -spacing [dict get $strap_spacing M5] \
    -pitch   $macro_strap_pitch \
    -offset  [dict get $strap_offset M5]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The top's drop analysis draws a block's current at the middle of each of
# its supply pin shapes. Each M6 strap is therefore given as pin segments
# of about one top M7 pitch, so that the current enters near the top's vias
# along the whole strap, as the cells below draw it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set straps {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
    }
    foreach strap $straps {
        lassign $strap layer x0 y0 x1 y1
        set pieces [expr {max(1, round(($x1 - $x0) / ($pin_segment * $dbu)))}]
        set step [expr {($x1 - $x0) / $pieces}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            set left [expr {$x0 + $piece * $step}]
            set right [expr {$piece == $pieces - 1 ? $x1 : $left + $step}]
            set segment [odb::dbBPin_create $bterm]
            odb::dbBox_create $segment $layer $left $y0 $right $y1
            $segment setPlacementStatus FIRM
        }
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/2_2_pdn.$net.rpt
}

save_stage 2_2_pdn
