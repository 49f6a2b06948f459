# ============================================================================
# channel_grid.tcl : power grid in the narrow channels between partitions
# ============================================================================

# A channel between the two partitions of a column that is too narrow for a
# row inside the partitions' halos holds no cell, so no power grid of its
# own. Only the upper straps that cross it, M7 to M9, may lie there, with
# the vias where they cross one another. Loose pieces fail: a shape of a
# lower layer, a via from a lower layer, a strap piece that lies inside the
# channel from end to end, and a via that no crossing strap covers.

set channel_upper_layers {M7 M8 M9}

# Column channels: the gap between two partitions whose x spans overlap and
# of which one ends where the other's halo begins, with no row's room.
proc narrow_channels {master halo row_height} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set limit [expr {round((2 * $halo + $row_height) * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set channels {}
    foreach low $boxes {
        lassign $low low_name lx0 ly0 lx1 ly1
        foreach high $boxes {
            lassign $high high_name hx0 hy0 hx1 hy1
            if {$hy0 < $ly1 || $hx1 <= $lx0 || $hx0 >= $lx1} continue
            set gap [expr {$hy0 - $ly1}]
            if {$gap >= $limit} continue
            lappend channels [list "$low_name-$high_name" [expr {max($lx0, $hx0)}] $ly1 [expr {min($lx1, $hx1)}] $hy0]
        }
    }
    return $channels
}

# Layer of a special wire's box, and for a via its bottom and top layers
proc channel_box_text {sbox} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    format "(%.3f %.3f) (%.3f %.3f)" [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}] \
        [expr {[$sbox xMax] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]
}

proc channel_box_layers {sbox} {
    if {![$sbox isVia]} {
        return [list [[$sbox getTechLayer] getName]]
    }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# Every supply shape that meets a channel is judged. The findings go to the
# report, one line each, and their count is returned.
proc check_channel_grid {report master halo row_height} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set channels [narrow_channels $master $halo $row_height]
    set handle [open $report w]
    puts $handle [format "%-28s %s" narrow_channels [llength $channels]]
    set loose 0
    foreach channel $channels {
        lassign $channel name cx0 cy0 cx1 cy1
        set wires {}
        set vias {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox xMax] <= $cx0 || [$sbox xMin] >= $cx1 || [$sbox yMax] <= $cy0 || [$sbox yMin] >= $cy1} continue
                    if {[$sbox isVia]} {
                        lappend vias [list [$net getName] $sbox]
                    } else {
                        lappend wires [list [$net getName] $sbox]
                    }
                }
            }
        }
        set crossing {}
        set findings {}
        foreach entry $wires {
            lassign $entry net sbox
            set layer [lindex [channel_box_layers $sbox] 0]
            # A strap that leaves the channel along its own direction joins
            # the grid outside it; one that lies inside it from end to end
            # is a loose piece.
            if {[$sbox getDY] > [$sbox getDX]} {
                set inside [expr {[$sbox yMin] >= $cy0 && [$sbox yMax] <= $cy1}]
            } else {
                set inside [expr {[$sbox xMin] >= $cx0 && [$sbox xMax] <= $cx1}]
            }
            if {$layer ni $::channel_upper_layers} {
                lappend findings "$net $layer shape in the channel [channel_box_text $sbox]"
            } elseif {$inside} {
                lappend findings "$net $layer strap piece that lies inside the channel [channel_box_text $sbox]"
            } else {
                lappend crossing [list $net $layer $sbox]
            }
        }
        foreach entry $vias {
            lassign $entry net sbox
            lassign [channel_box_layers $sbox] bottom top
            if {$bottom ni $::channel_upper_layers} {
                lappend findings "$net via $bottom-$top in the channel [channel_box_text $sbox]"
                continue
            }
            set covered 0
            foreach wire $crossing {
                lassign $wire wire_net layer box
                if {$wire_net ne $net || $layer ni [list $bottom $top]} continue
                if {[$box xMin] <= [$sbox xMin] && [$box xMax] >= [$sbox xMax] && [$box yMin] <= [$sbox yMin] && [$box yMax] >= [$sbox yMax]} {
                    set covered 1
                    break
                }
            }
            if {!$covered} { lappend findings "$net via $bottom-$top on no crossing strap [channel_box_text $sbox]" }
        }
        puts $handle [format "%-28s %.3f %.3f %.3f %.3f um, %d crossing straps, %d vias, %d loose" "channel $name" \
            [expr {$cx0 / double($dbu)}] [expr {$cy0 / double($dbu)}] [expr {$cx1 / double($dbu)}] [expr {$cy1 / double($dbu)}] \
            [llength $crossing] [llength $vias] [llength $findings]]
        foreach finding [lrange $findings 0 19] {
            puts $handle "  loose: $finding"
        }
        incr loose [llength $findings]
    }
    puts $handle [format "%-28s %d" loose_pieces $loose]
    close $handle
    return [list [llength $channels] $loose]
}
