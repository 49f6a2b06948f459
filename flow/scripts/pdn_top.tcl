# ============================================================================
# pdn_top.tcl : tile power grid up to M9, joining the partitions from M7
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
# Tile grid
# ----------------------------------------------------------------------------

# M5 and M6 stop at the partitions, whose abstracts block M1 to M6. M7 to M9
# run over everything, and M9 carries the bump points.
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
# Partitions and macros
# ----------------------------------------------------------------------------

# The partitions' top straps are their supply pins, met by the next layer.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list $partition_master]
add_pdn_connect -grid partitions -layers $partition_connect \
    -cut_pitch [dict get $cut_pitch [lindex $partition_connect 0]]

# A memory draws its current through its M4 rails. M5 straps at a fraction
# of the core pitch over it, joined to the M6 straps above, spread that
# current over many vias, where the core's two straps a memory left it on a
# few. The pockets' memories lie up to 50 um from the nearest bump row of
# the shorter die, so the straps stand every 0.54 um.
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
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/2_2_pdn.$net.rpt
}

# The narrow channels between the partitions of a column hold no loose strap
# or via pieces.
source [file join [file dirname [info script]] channel_grid.tcl]
lassign [check_channel_grid $report_dir/2_2_pdn.channels.rpt $partition_master $macro_halo $row_height] channels loose
puts "pdn: $channels narrow channels, $loose loose pieces"
if {$loose > 0} {
    error "pdn: $loose loose strap or via pieces in the narrow channels, see $report_dir/2_2_pdn.channels.rpt"
}

save_stage 2_2_pdn
