# ============================================================================
# floorplan_top.tcl : tile outline, partitions, pockets, keep-out and pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $level_dir/1_synth.v
link_design $level
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

hold_revision_ties

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc on_grid {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# The pocket takes the A banks flush with the south core edge below the
# south-west partition, and the east column sits one pocket lower.
set partitions [macros_of $partition_master]
set banks      [macros_of $bank_master]
set fifos      [macros_of $fifo_master]
lassign [macro_size [lindex $partitions 0]] part_width part_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $fifos 0]] fifo_width fifo_height

# Each partition stands on the partition grid, so that its M4 and M6 pins
# meet the top's tracks, and the two of a column are their column's channel
# apart. The central channel parts the columns. The core's edges, to which
# the memories are flush, are whole rows from the die edge and on the M4 pin
# grid of the memories.
set core_grid   $row_height
while {abs(fmod($core_grid / $macro_grid + 0.5, 1.0) - 0.5) > 1e-6} {
    set core_grid [expr {$core_grid + $row_height}]
}
set core_left   $edge_gap
set core_bottom [on_grid $edge_gap $core_grid]
set south_east  [on_grid $core_bottom $partition_grid]
set south_west  [on_grid [expr {$core_bottom + $bank_height + $pocket_margin}] $partition_grid]
foreach name {west_channel east_channel} {
    set value [set $name]
    if {abs($value / $partition_grid - round($value / $partition_grid)) > 1e-6} {
        error "floorplan: $name $value um is off the $partition_grid um partition grid"
    }
}
set north_east  [expr {$south_east + $part_height + $east_channel}]
set north_west  [expr {$south_west + $part_height + $west_channel}]
set pocket      [expr {$south_west - $core_bottom}]
set core_width  [on_grid [expr {2 * $part_width + $central_channel}] $site_width]

# The west stack, south-west pocket and two partitions with their channel,
# sets the core's height; the east stack leaves the north-east pocket.
set core_height [on_grid [expr {$north_west + $part_height - $core_bottom}] $row_height]

# The FIFO memories are 28 um tall, no multiple of the M4 pitch, so flush
# with a core edge on that grid their pins would miss the tracks. They are
# mirrored instead, and the north core edge is raised by whole rows until it
# lies half an M4 pitch off the grid, where the mirrored pins meet the tracks.
while {abs(fmod(($core_bottom + $core_height) / $macro_grid, 1.0) - 0.5) > 1e-6} {
    set core_height [expr {$core_height + $row_height}]
}
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_right   [expr {$core_right + $edge_gap}]
set die_top     [expr {$core_top + $edge_gap}]
set north_pocket [expr {$core_top - ($north_east + $part_height)}]
if {$north_pocket < $fifo_height + $pocket_margin} {
    error [format "floorplan: north-east pocket %.2f um holds no %.2f um FIFO bank" $north_pocket $fifo_height]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set east_x [expr {$core_right - $part_width}]
set places [dict create \
    {north west} [list $core_left $north_west] \
    {south west} [list $core_left $south_west] \
    {north east} [list $east_x $north_east] \
    {south east} [list $east_x $south_east]]

foreach inst $partitions {
    if {![regexp {(\d+)$} [$inst getName] -> index] || ![dict exists $partition_places $index]} {
        error "floorplan: no place for partition [$inst getName]"
    }
    lassign [dict get $partition_places $index] row column orient
    place_macro -macro_name [$inst getName] -location [dict get $places [list $row $column]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pocket macros
# ----------------------------------------------------------------------------

# A banks in the south-west pocket, flush with the south core edge, the first
# also with the west edge. Mirrored so that their pins face the pocket.
set index 0
foreach inst $banks {
    set x [expr {$core_left + $index * ($bank_width + $macro_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] \
        -orientation [dict get $macro_orient $bank_master] -exact
    $inst setPlacementStatus FIRM
    incr index
}

# FIFO macros in the north-east pocket, flush with the north core edge and
# west of the keep-out, stepping west.
set index 0
foreach inst $fifos {
    set x [expr {$die_right - $keep_out - ($index + 1) * ($fifo_width + $macro_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $fifo_height}]] \
        -orientation [dict get $macro_orient $fifo_master] -exact
    $inst setPlacementStatus FIRM
    incr index
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The process monitor and thermal sensor take the north-east corner: no cell
# is placed there and the keep-out layers stay free.
set dbu [$block getDbUnitsPerMicron]
set keep_box [list [expr {round(($die_right - $keep_out) * $dbu)}] [expr {round(($die_top - $keep_out) * $dbu)}] \
                   [expr {round($die_right * $dbu)}] [expr {round($die_top * $dbu)}]]
odb::dbBlockage_create $block {*}$keep_box
foreach layer $keep_out_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keep_box
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows that reach into the keep-out end at its west edge, before the taps
# and endcaps go in.
set keep_left [lindex $keep_box 0]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $keep_left || [$box yMax] <= [lindex $keep_box 1]} continue
    set name    [$row getName]
    set site    [$row getSite]
    lassign [$row getOrigin] x y
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set count   [expr {($keep_left - $x) / $spacing}]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
    }
}

# The central channel is narrower than 14 um. Its rows are kept, because the
# endcaps at both ends of every row piece are taps of this kit.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each group is spread evenly along its stretch of edge, west to east.
proc place_row {names edge left right} {
    if {![llength $names]} return
    set pitch [expr {max($::pin_pitch, floor(($right - $left) / [llength $names] / $::pin_pitch) * $::pin_pitch)}]
    set y [expr {$edge eq "north" ? $::die_top : 0}]
    set x [expr {$left + $pitch / 2}]
    foreach name $names {
        if {$x > $right} { error "floorplan: no room on the $edge edge for $name" }
        place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

set south_ports [ordered_ports $pins_south]
set north_ports [ordered_ports $pins_north]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $south_ports && $name ni $north_ports} { error "floorplan: port $name has no place on an edge" }
}
place_row $south_ports south $core_left [expr {$core_left + $part_width + $central_channel}]
place_row $north_ports north [expr {$core_left + $part_width}] [expr {$die_right - $keep_out - 1.0}]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set handle [open $report_dir/2_1_floorplan.rpt w]
puts $handle [format "%-24s %10.2f" partition_width_um $part_width]
puts $handle [format "%-24s %10.2f" partition_height_um $part_height]
puts $handle [format "%-24s %10.2f" pocket_height_um $pocket]
puts $handle [format "%-24s %10.2f" north_pocket_um $north_pocket]
puts $handle [format "%-24s %10.3f" west_channel_um $west_channel]
puts $handle [format "%-24s %10.3f" east_channel_um $east_channel]
puts $handle [format "%-24s %10.3f" central_channel_um [expr {$east_x - $core_left - $part_width}]]
puts $handle [format "%-24s %10.3f" channel_um [expr {max($west_channel, $east_channel, $east_x - $core_left - $part_width)}]]
puts $handle [format "%-24s %10.2f" die_width_um $die_right]
puts $handle [format "%-24s %10.2f" die_height_um $die_top]
puts $handle [format "%-24s %10.1f" die_area_um2 [expr {$die_right * $die_top}]]
puts $handle [format "%-24s %10.2f" aspect_ratio [expr {$die_right / $die_top}]]
puts $handle [format "%-24s %10d"   spare_clusters [llength [spare_plan]]]
close $handle

save_stage 2_1_floorplan
