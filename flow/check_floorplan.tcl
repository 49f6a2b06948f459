# ============================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] scripts common.tcl]

set stage   $::env(CHECK_STAGE)
set results {}

proc result {name failures detail} {
    lappend ::results [format "%-24s %-5s %6d  %s" $name [expr {$failures ? "FAIL" : "pass"}] $failures $detail]
}

read_kit
read_db $level_dir/$stage.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The targets of the specification by level, against which the settings are
# held too. An empty target is not one of that level's, and a level missing
# here fails the check.
set targets {
    mxu_partition {
        max_signal_layer M6
        supply_layers    {M6}
        pin_sides        {* east}
        utilization      0.53
        aspect           {}
        channel          {}
        keep_out         {}
    }
    kampar_mxu {
        max_signal_layer M7
        supply_layers    {M8 M9}
        pin_sides        {out_* north * south}
        utilization      {}
        aspect           {1.8 2.2}
        channel          12.0
        keep_out         30.0
    }
}

# The derivative with 256 accumulator rows keeps every target of the base.
dict set targets mxu_partition_r256 [dict get $targets mxu_partition]
dict set targets kampar_mxu_r256    [dict get $targets kampar_mxu]

if {![dict exists $targets $level]} { error "check_floorplan: no targets for $level" }
array set target [dict get $targets $level]
set target(chains)           4
set target(chain_length)     2000
set target(keep_out_layers)  {M1 M2 M3 M4}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set layer_bad {}
if {$max_signal_layer ne $target(max_signal_layer)} {
    lappend layer_bad "setting max_signal_layer is $max_signal_layer"
}
set top_routing [[[ord::get_db_tech] findLayer $target(max_signal_layer)] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
                lappend layer_bad "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    set top_strap ""
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL" || [$wire isVia]} continue
            if {$top_strap eq "" || [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_strap] getRoutingLevel]} {
                set top_strap [$layer getName]
            }
        }
    }
    if {$top_strap ni $target(supply_layers)} {
        lappend layer_bad "[$net getName] ends on $top_strap"
    }
}
result routing_layers [llength $layer_bad] [lindex $layer_bad 0]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

set side_bad {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend side_bad "[$bterm getName] unplaced"
        continue
    }
    set name [$bterm getName]
    set side [pin_side $bterm]
    set want ""
    foreach {pattern edge} $target(pin_sides) {
        if {[string match $pattern $name]} {
            set want $edge
            break
        }
    }
    if {$side ne $want} { lappend side_bad "$name on the $side edge" }
}
result pin_sides [llength $side_bad] [lindex $side_bad 0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_bad {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_orient $master] && [$inst getOrient] ni [dict get $macro_orient $master]} {
        lappend macro_bad "[$inst getName] in [$inst getOrient]"
    }
}

# Every macro is flush with a core edge or 60 um from every other macro.
set flush_bad {}
foreach inst $macros {
    if {[[$inst getMaster] getName] in $::env(BLACK_BOXES)} continue
    set box [$inst getBBox]
    set flush [expr {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax]
                  || [$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]}]
    if {$flush} continue
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set dx [expr {max(0, max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax]))}]
        set dy [expr {max(0, max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax]))}]
        if {[um [expr {max($dx, $dy)}]] < 60.0} {
            lappend flush_bad "[$inst getName] neither flush nor 60 um from [$other getName]"
        }
    }
}
result macro_orientation [llength $macro_bad] [lindex $macro_bad 0]
result macro_spacing [llength $flush_bad] [lindex $flush_bad 0]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Spare clusters count in full: a stage before the clock tree holds their
# logic cells, and their flops are added at the area they will take.
if {$target(utilization) ne ""} {
    set used 0.0
    set clusters 0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[regexp {^spare_\d+_tielo$} [$inst getName]]} { incr clusters }
        if {[regexp {^spare_\d+_flop_} [$inst getName]]} { incr flops }
    }
    set flop_master [[ord::get_db] findMaster [lindex $spare_flop 1]]
    set used [expr {$used + ($clusters - $flops) * [um [$flop_master getWidth]] * [um [$flop_master getHeight]]}]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set share [expr {$used / $core_area}]
    set off [expr {abs($share - $target(utilization)) > 0.01 || abs($utilization - $target(utilization)) > 1e-6
                   || $clusters == 0}]
    result utilization $off [format "%.1f %% with %d spare clusters (setting %.0f %%)" \
        [expr {100 * $share}] $clusters [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Outline, channels and keep-out of the top
# ----------------------------------------------------------------------------

if {$target(aspect) ne ""} {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    lassign $target(aspect) low high
    result aspect_ratio [expr {$ratio < $low || $ratio > $high}] [format "%.2f" $ratio]
}

if {$target(channel) ne ""} {
    # Gaps between partitions, pockets and the die edge, measured where two
    # of them face each other across an empty strip. The pockets are the
    # spaces below the lower west partition and above the upper east one.
    set boxes {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $partition_master} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set by_x [lsort -integer -index 1 $boxes]
    set west [lsort -integer -index 2 [lrange $by_x 0 1]]
    set east [lsort -integer -index 2 [lrange $by_x 2 3]]
    lassign [lindex $west 0] name x0 y0 x1 y1
    lappend boxes [list south_west_pocket [$die xMin] [$die yMin] $x1 $y0]
    lassign [lindex $east 1] name x0 y0 x1 y1
    lappend boxes [list north_east_pocket $x0 $y1 [$die xMax] [$die yMax]]
    set channel_bad {}
    foreach first $boxes {
        lassign $first name x0 y0 x1 y1
        set edges [list west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}] \
                        south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}]]
        foreach second $boxes {
            lassign $second other a0 b0 a1 b1
            if {$other eq $name} continue
            if {$b0 < $y1 && $y0 < $b1} {
                if {$a0 >= $x1} { dict set edges east  [expr {min([dict get $edges east], $a0 - $x1)}] }
                if {$a1 <= $x0} { dict set edges west  [expr {min([dict get $edges west], $x0 - $a1)}] }
            }
            if {$a0 < $x1 && $x0 < $a1} {
                if {$b0 >= $y1} { dict set edges north [expr {min([dict get $edges north], $b0 - $y1)}] }
                if {$b1 <= $y0} { dict set edges south [expr {min([dict get $edges south], $y0 - $b1)}] }
            }
        }
        dict for {side gap} $edges {
            if {[um $gap] > $target(channel) + 1e-6} {
                lappend channel_bad [format "%s %s gap %.1f um" $name $side [um $gap]]
            }
        }
    }
    result channels [llength $channel_bad] [lindex $channel_bad 0]
}

if {$target(keep_out) ne ""} {
    # Keep-out in the north-east corner: a hard placement blockage, routing
    # blockages on M1 to M4, no cell, macro or signal pin on it. Supply
    # straps above M4 may cross it.
    set size [expr {round($target(keep_out) * [$block getDbUnitsPerMicron])}]
    set kx0 [expr {[$die xMax] - $size}]
    set ky0 [expr {[$die yMax] - $size}]
    set keep_bad {}
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $kx0 && [$box yMin] <= $ky0
                && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} { set blocked 1 }
    }
    if {!$blocked} { lappend keep_bad "no hard placement blockage" }
    foreach layer $target(keep_out_layers) {
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $kx0 && [$box yMin] <= $ky0
                    && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} { set found 1 }
        }
        if {!$found} { lappend keep_bad "no routing blockage on $layer" }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "NONE" && [$box xMax] > $kx0 && [$box yMax] > $ky0} {
            lappend keep_bad "[$inst getName] inside"
        }
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            if {[$box xMax] > $kx0 && [$box yMax] > $ky0} { lappend keep_bad "pin [$bterm getName] on its edge" }
        }
    }
    result keep_out [llength $keep_bad] [lindex $keep_bad 0]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain runs from its scan_in port through SI and QN to the buffer that
# drives its scan_out port, and every scan flop lies on exactly one chain.
set chain_bad {}
if {$scan_chains != $target(chains)} { lappend chain_bad "setting scan_chains is $scan_chains" }
set on_chain {}
set chains 0
for {set port $scan_first_port} {$port < $scan_first_port + $target(chains)} {incr port} {
    set bterm [$block findBTerm "scan_in\[$port\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_bad "scan_in\[$port\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        if {[dict exists $on_chain [$next getName]]} {
            lappend chain_bad "[$next getName] on two chains"
            break
        }
        dict set on_chain [$next getName] $port
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set reaches 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "A"} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] eq $out_net} { set reaches 1 }
    }
    if {!$reaches} { lappend chain_bad "chain $port does not reach scan_out\[$port\]" }
    if {$length > $target(chain_length)} { lappend chain_bad "chain $port has $length flops" }
    if {$length == 0} { lappend chain_bad "chain $port is empty" }
    incr chains
}
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    incr flops
    if {![dict exists $on_chain [$inst getName]]} { lappend chain_bad "[$inst getName] on no chain" }
}
result scan_chains [llength $chain_bad] "[lindex $chain_bad 0] ($chains chains, $flops flops)"

# scan_en reaches scan enables, clock gate test enables and the partitions'
# scan_en pins through buffers and inverters alone, never through a register.
set enable_bad {}
set nets [list [[$block findBTerm scan_en] getNet]]
set reached 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SE" || ([$master isBlock] && $pin eq "scan_en")} {
            incr reached
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        } else {
            lappend enable_bad "[$inst getName]/$pin"
        }
    }
}
result scan_enable [llength $enable_bad] "[lindex $enable_bad 0] ($reached enables)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set handle [open $report_dir/check_floorplan.rpt w]
puts $handle [join $results "\n"]
close $handle
puts [join $results "\n"]
if {[lsearch -regexp $results {^\S+\s+FAIL}] >= 0} {
    error "check_floorplan: $level fails, see $report_dir/check_floorplan.rpt"
}
