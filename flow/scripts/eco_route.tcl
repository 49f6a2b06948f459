# ============================================================================
# eco_route.tcl : route an ECO's nets with every other wire held
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set started [clock milliseconds]
set ::clock_tree_built 1
read_kit
read_def $::env(ECO_DEF)
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]

proc fail {message} {
    error "eco_route: $message"
}

# ----------------------------------------------------------------------------
# Shapes of a net
# ----------------------------------------------------------------------------

# Segments, patches and vias of a net's regular wire, by layer or via name
proc wire_shapes {net} {
    set shapes {}
    if {[$net getWire] eq "NULL"} { return $shapes }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
        } else {
            lappend shapes [list box [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lsort $shapes
}

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lappend shapes [list via [$via getName] {*}[$sbox getViaXY]]
            } else {
                lappend shapes [list box [[$sbox getTechLayer] getName] \
                    [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    lsort $shapes
}

proc via_named {name} {
    set via [[ord::get_db_tech] findVia $name]
    if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $name] }
    return $via
}

# Metal and cut rectangles of shapes as wire_shapes gives them
proc shape_boxes {shapes} {
    set boxes {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq "box"} {
            lappend boxes [lrange $shape 1 end]
            continue
        }
        lassign $shape kind name x y
        foreach box [[via_named $name] getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

# ----------------------------------------------------------------------------
# Nets of the ECO
# ----------------------------------------------------------------------------

set listed {}
set handle [open $::env(ECO_NETS)]
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "listed net $name is not in $::env(ECO_DEF)" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { fail "listed net $name is a supply net" }
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} { fail "listed net $name still has wires" }
    dict set listed $name $net
}
close $handle
if {[dict size $listed] == 0} { fail "no nets listed in $::env(ECO_NETS)" }

# ----------------------------------------------------------------------------
# Every other net held as special wiring
# ----------------------------------------------------------------------------

# The router moves regular wires of nets that it does not route, fixed or
# not, so each shape of every other net becomes a special wire of the same
# layer and size, which it only avoids.
set tech [ord::get_db_tech]
set held [dict create]
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
    set shapes [wire_shapes $net]
    dict set held [$net getName] $shapes
    incr held_shapes [llength $shapes]
    if {[$net getWire] ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind name x y
                odb::dbSBox_create $swire [via_named $name] $x $y NONE
            } else {
                lassign $shape kind name x0 y0 x1 y1
                odb::dbSBox_create $swire [$tech findLayer $name] $x0 $y0 $x1 $y1 NONE
            }
        }
        odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
}

dict for {name shapes} $held {
    if {[special_shapes [$block findNet $name]] ne $shapes} { fail "net $name changed when it was made special" }
}
puts "eco_route: [dict size $held] nets held with $held_shapes shapes, [dict size $listed] to route"

# ----------------------------------------------------------------------------
# Spacing to the clock tree
# ----------------------------------------------------------------------------

# The router keeps only a layer's own spacing to special wires, and so would
# lay new wire beside a clock wire where the tree's rule asks for more. The
# listed nets take that wider spacing on the clock layers, at the layers' own
# widths. They keep the rule in the routed DEF, since their wires name it once
# it is taken off, and the ECO DEF's own header replaces it in the splice.
set first_level [[$tech findLayer $min_clock_layer] getRoutingLevel]
set last_level [[$tech findLayer $max_clock_layer] getRoutingLevel]
set clock_spacing [dict create]
dict for {name shapes} $held {
    set rule [[$block findNet $name] getNonDefaultRule]
    if {$rule eq "NULL"} continue
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        set level [$layer getRoutingLevel]
        if {$level < $first_level || $level > $last_level} continue
        set spacing [$layer_rule getSpacing]
        if {$spacing <= [$layer getSpacing]} continue
        if {![dict exists $clock_spacing [$layer getName]] || $spacing > [dict get $clock_spacing [$layer getName]]} {
            dict set clock_spacing [$layer getName] $spacing
        }
    }
}
set spaced 0
if {[dict size $clock_spacing] > 0} {
    set dbu [$block getDbUnitsPerMicron]
    create_ndr -name eco_clock_spacing -width *1 \
        -spacing [concat {*}[lmap {layer spacing} $clock_spacing { list $layer [expr {double($spacing) / $dbu}] }]]
    dict for {name net} $listed {
        if {[$net getNonDefaultRule] ne "NULL"} continue
        assign_ndr -ndr eco_clock_spacing -net $name
        incr spaced
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $report_dir/eco_route.congestion.rpt

set guided {}
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} { lappend guided [$net getName] }
}
foreach name $guided {
    if {![dict exists $listed $name]} { fail "global route gave guides to net $name, which is not listed" }
}
puts "eco_route: [llength $guided] nets with guides"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/eco_route.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
set violations [drt::detailed_route_num_drvs]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set changed {}
dict for {name shapes} $held {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" || [special_shapes $net] ne $shapes} { lappend changed $name }
}

set unrouted {}
set open {}
dict for {name net} $listed {
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    } elseif {[pin_groups $net] > 1} {
        lappend open $name
    }
}

# New wire inside the spacing of a held net's rule, which is left below the
# clock layers, is counted and listed. The clock arrivals judge its effect.
set wide {}
dict for {name shapes} $held {
    set rule [[$block findNet $name] getNonDefaultRule]
    if {$rule eq "NULL"} continue
    foreach box [shape_boxes $shapes] {
        set layer [$tech findLayer [lindex $box 0]]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} continue
        lappend wide [list $name [$layer_rule getSpacing] {*}$box]
    }
}
set crowded {}
dict for {name net} $listed {
    foreach box [shape_boxes [wire_shapes $net]] {
        lassign $box layer x0 y0 x1 y1
        foreach entry $wide {
            lassign $entry other spacing other_layer u0 v0 u1 v1
            if {$other_layer ne $layer} continue
            set dx [expr {max(0, $u0 - $x1, $x0 - $u1)}]
            set dy [expr {max(0, $v0 - $y1, $y0 - $v1)}]
            if {hypot($dx, $dy) < $spacing} { dict incr crowded "$name $other $layer" }
        }
    }
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set handle [open $report_dir/eco_route.rpt w]
puts $handle [format "%-24s %d" nets_listed [dict size $listed]]
puts $handle [format "%-24s %d" nets_guided [llength $guided]]
puts $handle [format "%-24s %d" nets_clock_spacing $spaced]
puts $handle [format "%-24s %d" nets_held [dict size $held]]
puts $handle [format "%-24s %d" shapes_held $held_shapes]
puts $handle [format "%-24s %d" held_nets_changed [llength $changed]]
puts $handle [format "%-24s %d" violations $violations]
puts $handle [format "%-24s %d" nets_unrouted [llength $unrouted]]
puts $handle [format "%-24s %d" nets_open [llength $open]]
puts $handle [format "%-24s %d" rule_spacing_places [tcl::mathop::+ 0 {*}[dict values $crowded]]]
puts $handle [format "%-24s %.1f" run_time_s $seconds]
foreach name [lsort [dict keys $listed]] {
    puts $handle "net $name"
}
foreach name $changed {
    puts $handle "changed $name"
}
foreach name [concat $unrouted $open] {
    puts $handle "open $name"
}
dict for {place count} $crowded {
    puts $handle "rule_spacing $place $count"
}
close $handle

if {[llength $changed] > 0} { fail "[llength $changed] held nets changed, first [lindex $changed 0]" }
if {$violations > 0} { fail "$violations routing violations, see $report_dir/eco_route.drc.rpt" }
if {[llength $unrouted] > 0} { fail "nets left unrouted: $unrouted" }
if {[llength $open] > 0} { fail "nets left open: $open" }

write_def $::env(ECO_ROUTED_DEF)
puts "eco_route: [dict size $listed] nets routed in [format %.1f $seconds] s, every other net held"
