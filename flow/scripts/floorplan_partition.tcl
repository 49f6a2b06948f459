# ============================================================================
# floorplan_partition.tcl : partition outline, macros, taps and pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $level_dir/1_synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# Flops are counted at the area of their scan twins, which replace them in
# the next stage but one.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# Taps stand every tap_distance in each row, and an endcap at each row end.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area   [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
# The macros' M4 pins lie on tracks only where a macro's origin is a
# multiple of the M4 pitch. The core edges, to which macros are flush, are
# rows apart, so the row count is cut to a height on that grid as well.
proc on_macro_grid {value} {
    expr {abs(fmod($value / $::macro_grid + 0.5, 1.0) - 0.5) < 1e-6}
}
set rows       [expr {int(floor($core_height / $row_height))}]
while {![on_macro_grid [expr {$rows * $row_height}]]} {
    incr rows -1
}
set height     [expr {$rows * $row_height}]
set width      [expr {($cell_area + $macro_area) / ($utilization * $height)}]
set taps       [expr {$rows * (ceil($width / $tap_distance) + 2)}]
set width      [expr {($cell_area + $macro_area + $taps * $tap_area) / ($utilization * $height)}]
set sites      [expr {int(ceil($width / $site_width))}]

# The outline is fixed at RTL freeze, since the top is built around it. A
# later netlist that needs more sites than the fixed width stops here.
if {$core_sites ne ""} {
    if {$sites > $core_sites} {
        error "floorplan: $sites sites needed at [expr {100 * $utilization}] %, the fixed core has $core_sites"
    }
    set sites $core_sites
}
set width      [expr {$sites * $site_width}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core's south edge is a whole number of rows from the die's, and on the
# macro grid. The die's height is a multiple of the partition grid, so that
# the pins stay on the top's tracks.
set core_bottom [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
while {![on_macro_grid $core_bottom]} {
    set core_bottom [expr {$core_bottom + $row_height}]
}
set core_left   $core_margin
set core_right  [expr {$core_left + $width}]
set core_top    [expr {$core_bottom + $height}]
set die_right   [expr {$core_right + $core_margin}]
set die_top     [expr {ceil(($core_top + $core_margin) / $partition_grid - 1e-6) * $partition_grid}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# B banks at the pin edge, staggered: bank 0 flush with the east and south
# core edges, bank 1 one width and a gap further west, flush with the north
# edge.
set banks [macros_of $bank_master]
foreach inst $banks index {0 1} {
    lassign [macro_size $inst] macro_width macro_height
    set x [expr {$core_right - ($index + 1) * $macro_width - $index * $macro_gap}]
    set y [expr {$index ? $core_top - $macro_height : $core_bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [dict get $macro_orient $bank_master] -exact
}

# Accumulator macros at the far (west) end beside the accumulate stages,
# alternating south and north. Each column of accumulator_stack macros steps
# east by a width and a gap: one a column staggers them, two stacks a south
# and a north macro at the same x.
set accumulators [macros_of $accumulator_master]
set index 0
foreach inst $accumulators {
    lassign [macro_size $inst] macro_width macro_height
    if {$accumulator_stack * $macro_height > $height} {
        error "floorplan: $accumulator_stack stacked $accumulator_master need more than the [format %.2f $height] um core"
    }
    set x [expr {$core_left + ($index / $accumulator_stack) * ($macro_width + $macro_gap)}]
    set y [expr {$index % 2 ? $core_top - $macro_height : $core_bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [dict get $macro_orient $accumulator_master] -exact
    incr index
}
foreach inst [concat $banks $accumulators] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Row pieces under 14 um beside a macro would get no tap, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Slots on M6 that fall on a supply strap are skipped.
proc on_strap {y layer} {
    if {$layer ne $::supply_pin_layer} { return 0 }
    set pitch  [dict get $::strap_pitch $layer]
    set offset [expr {$::core_bottom + [dict get $::strap_offset $layer]}]
    set span   [expr {2 * [dict get $::strap_width $layer] + [dict get $::strap_spacing $layer] + 0.2}]
    set phase  [expr {fmod($y - $offset + 0.1, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    expr {$phase < $span}
}

# Each group is spread evenly over its part of the edge, north to south.
proc place_group {names layer top bottom least_pitch} {
    if {![llength $names]} return
    set pitch [expr {max($least_pitch, floor(($top - $bottom) / [llength $names] / $least_pitch) * $least_pitch)}]
    set y $top
    foreach name $names {
        set y [expr {$y - $pitch}]
        while {[on_strap $y $layer]} { set y [expr {$y - $least_pitch}] }
        if {$y < $bottom} { error "floorplan: no room on $layer for $name" }
        place_pin -pin_name $name -layer $layer -location [list $::die_right $y] -force_to_die_boundary
    }
}

set free_ports [ordered_ports $pins_free_edge]
set over_ports [ordered_ports $pins_over_bank]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $free_ports && $name ni $over_ports} { error "floorplan: port $name has no place on the pin edge" }
}

lassign [macro_size [lindex $banks 0]] bank_width bank_height
place_group $free_ports $pin_layer_free [expr {$core_top - 0.5}] [expr {$core_bottom + $bank_height + $macro_halo}] $pin_pitch_free
place_group $over_ports $pin_layer_over [expr {$core_bottom + $bank_height - 0.5}] [expr {$core_bottom + 0.5}] $pin_pitch_over

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} { incr tap_count }
}

# The spare clusters that global placement will add count at their planned
# area, flops included.
set spare_clusters [llength [spare_plan]]
set spare_area [expr {$spare_clusters * [spare_cluster_area]}]
set core_area [expr {$width * $height}]
set used [expr {$cell_area + $macro_area + $tap_count * $tap_area + $spare_area}]
set share [expr {$used / $core_area}]
set handle [open $report_dir/2_1_floorplan.rpt w]
puts $handle [format "%-24s %10.1f" cell_area_um2 $cell_area]
puts $handle [format "%-24s %10d"   scan_flops $flops]
puts $handle [format "%-24s %10.1f" macro_area_um2 $macro_area]
puts $handle [format "%-24s %10d"   taps $tap_count]
puts $handle [format "%-24s %10.1f" tap_area_um2 [expr {$tap_count * $tap_area}]]
puts $handle [format "%-24s %10d"   spare_clusters $spare_clusters]
puts $handle [format "%-24s %10.1f" spare_area_um2 $spare_area]
puts $handle [format "%-24s %10.2f" core_width_um $width]
puts $handle [format "%-24s %10.2f" core_height_um $height]
puts $handle [format "%-24s %10.2f" die_width_um $die_right]
puts $handle [format "%-24s %10.2f" die_height_um $die_top]
puts $handle [format "%-24s %10.1f" utilization_percent [expr {100.0 * $share}]]
close $handle

if {abs($share - $utilization) > $utilization_band} {
    error [format "floorplan: utilization %.1f %% with spare cells, outside %.0f +- %.0f %%" \
        [expr {100 * $share}] [expr {100 * $utilization}] [expr {100 * $utilization_band}]]
}

save_stage 2_1_floorplan
