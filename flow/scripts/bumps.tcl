# ============================================================================
# bumps.tcl : the tile's bump lattices and their feed points on the M9 straps
# ============================================================================

# Each rail's bumps form a square lattice of the bump pitch, the VSS lattice
# offset by half a pitch both ways, and both together are centred on the die.
# Every strap of the bump's rail under its pad is fed at points along it.
# bump_feed fills the arrays bumps(NET) (bump count), bump_centres(NET)
# ({x y} in um) and bump_points(NET) ({x y} in um along the straps).

# Centre line and span of every vertical strap of the supply pin layer, by
# net, in um
proc supply_straps {net} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::supply_pin_layer} continue
            if {[$wire getDX] >= [$wire getDY]} continue
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
        }
    }
    set straps [lsort -real -index 0 $straps]
    if {![llength $straps]} { error "bumps: no $::supply_pin_layer straps on $net" }
    return $straps
}

proc bump_feed {} {
    global bumps bump_centres bump_points bump_pitch bump_pad bump_point_step
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set die_width  [expr {[$die xMax] / double($dbu)}]
    set die_height [expr {[$die yMax] / double($dbu)}]
    set half       [expr {$bump_pitch / 2}]

    foreach axis {x y} size [list $die_width $die_height] {
        set count [expr {int(floor(($size - $bump_pad - $half) / $bump_pitch)) + 1}]
        set start($axis) [expr {($size - ($count - 1) * $bump_pitch - $half) / 2}]
    }
    set origin(VDD) [list $start(x) $start(y)]
    set origin(VSS) [list [expr {$start(x) + $half}] [expr {$start(y) + $half}]]

    foreach net {VDD VSS} {
        set straps [supply_straps $net]
        set bump_points($net) {}
        set bump_centres($net) {}
        set bumps($net) 0
        lassign $origin($net) x0 y0
        for {set x $x0} {$x + $bump_pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
            for {set y $y0} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
                set fed 0
                foreach strap $straps {
                    lassign $strap strap_x low high
                    if {abs($strap_x - $x) > $bump_pad / 2} continue
                    for {set along [expr {$y - $bump_pad / 2}]} {$along <= $y + $bump_pad / 2 + 1e-6} \
                            {set along [expr {$along + $bump_point_step}]} {
                        if {$along < $low || $along > $high} continue
                        lappend bump_points($net) [list $strap_x $along]
                        set fed 1
                    }
                }
                if {!$fed} { error "bumps: no $net strap under the bump at $x $y" }
                lappend bump_centres($net) [list $x $y]
                incr bumps($net)
            }
        }
    }
}
