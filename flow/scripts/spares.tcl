# ============================================================================
# spares.tcl : spare cell clusters, revision ties and their count
# ============================================================================

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------

# Cells of a cluster in their order along its row: kind, cell and the tie
# that holds the inputs. Each kind takes its smallest LVT cell outside the
# don't-use list, which bars the xp33 sizes. NAND and OAI inputs are held
# high and the others low, so both ties have loads.
set spare_cells {
    nand2 NAND2xp5_ASAP7_75t_L high
    nand2 NAND2xp5_ASAP7_75t_L high
    nand3 NAND3x1_ASAP7_75t_L  high
    oai22 OAI22xp5_ASAP7_75t_L high
    tiehi TIEHIx1_ASAP7_75t_L  {}
    tielo TIELOx1_ASAP7_75t_L  {}
    inv   INVxp67_ASAP7_75t_L  low
    inv   INVxp67_ASAP7_75t_L  low
    buf   BUFx2_ASAP7_75t_L    low
    nor2  NOR2xp67_ASAP7_75t_L low
    nor2  NOR2xp67_ASAP7_75t_L low
    nor3  NOR3x1_ASAP7_75t_L   low
    aoi22 AOI22xp5_ASAP7_75t_L low
    xor2  XOR2xp5_ASAP7_75t_L  low
}

# The flop joins its cluster after the clock tree.
set spare_flop {flop DFFHQNx1_ASAP7_75t_L low}

# Cells in these states are skipped by every detailed placement. LOCKED
# counts as held too, since a metal change may lock its cells.
set spare_status FIRM
set held_status  {FIRM LOCKED}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name in the kit" }
    if {$name in $::dont_use} { error "spares: $name is on the don't-use list" }
    if {![string match *_ASAP7_75t_L $name]} { error "spares: $name is not LVT" }
    return $master
}

proc spare_name {cluster kind {index ""}} {
    format "spare_%02d_%s%s" $cluster $kind [expr {$index eq "" ? "" : "_$index"}]
}

proc dbu {um} {
    expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc um {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "spares: [$inst getName] has no output"
}

proc signal_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} { lappend found $iterm }
    }
    return $found
}

# Width of the logic row in database units
proc spare_row_width {} {
    set width 0
    foreach {kind cell tie} $::spare_cells {
        incr width [[spare_master $cell] getWidth]
    }
    return $width
}

# Area of a whole cluster in um2, flop included
proc spare_cluster_area {} {
    set area [master_area [spare_master [lindex $::spare_flop 1]]]
    foreach {kind cell tie} $::spare_cells {
        set area [expr {$area + [master_area [spare_master $cell]]}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Regions of the standard-cell area: the core less the hardened blocks with
# their halo and the hard placement blockages, cut into bands at their edges.
# Pieces of adjacent bands with the same sides join. A level without blocks
# is one region, with its memories inside.
proc spare_regions {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set halo  [dbu $::macro_halo]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(BLACK_BOXES)} continue
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set edges [list [$core yMin] [$core yMax]]
    foreach box $obstacles {
        foreach y [list [lindex $box 1] [lindex $box 3]] {
            if {$y > [$core yMin] && $y < [$core yMax]} { lappend edges $y }
        }
    }
    set edges [lsort -integer -unique $edges]

    # Open regions, keyed by their sides and north edge, grow band by band.
    set regions {}
    set open [dict create]
    foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
        if {$y1 - $y0 < [dbu $::row_height]} continue
        set free [list [list [$core xMin] [$core xMax]]]
        foreach box $obstacles {
            lassign $box bx0 by0 bx1 by1
            if {$by0 >= $y1 || $by1 <= $y0} continue
            set cut {}
            foreach piece $free {
                lassign $piece x0 x1
                if {$bx1 <= $x0 || $bx0 >= $x1} {
                    lappend cut $piece
                    continue
                }
                if {$bx0 > $x0} { lappend cut [list $x0 $bx0] }
                if {$bx1 < $x1} { lappend cut [list $bx1 $x1] }
            }
            set free $cut
        }
        set grown [dict create]
        foreach piece $free {
            lassign $piece x0 x1
            set south $y0
            if {[dict exists $open [list $x0 $x1 $y0]]} {
                set south [dict get $open [list $x0 $x1 $y0]]
                dict unset open [list $x0 $x1 $y0]
            }
            dict set grown [list $x0 $x1 $y1] $south
        }
        dict for {key south} $open {
            lassign $key x0 x1 north
            lappend regions [list $x0 $south $x1 $north]
        }
        set open $grown
    }
    dict for {key south} $open {
        lassign $key x0 x1 north
        lappend regions [list $x0 $south $x1 $north]
    }
    lsort -integer -index 1 [lsort -integer -index 0 $regions]
}

# Each region takes the fewest columns and rows whose cells keep every point
# within the reach of the cell's centre, with a grid point at each centre.
# One entry a region: its box, columns, rows and points.
proc spare_grid {} {
    set reach [dbu $::spare_reach]
    set grid {}
    foreach box [spare_regions] {
        lassign $box x0 y0 x1 y1
        set width  [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        set short  [expr {min($width, $height)}]
        set long   [expr {max($width, $height)}]
        set best {}
        for {set across 1} {$across <= 64} {incr across} {
            set half [expr {$short / (2.0 * $across)}]
            if {$half >= $reach} continue
            set step [expr {2.0 * sqrt($reach * $reach - $half * $half)}]
            set along [expr {int(ceil($long / $step - 1e-9))}]
            if {$best eq "" || $across * $along < [lindex $best 0] * [lindex $best 1]} {
                set best [list $across $along]
            }
        }
        lassign $best across along
        lassign [expr {$width >= $height ? [list $along $across] : [list $across $along]}] columns rows
        set points {}
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend points [list [expr {$x0 + round(($column + 0.5) * $width / double($columns))}] \
                                     [expr {$y0 + round(($row + 0.5) * $height / double($rows))}]]
            }
        }
        lappend grid [list $box $columns $rows $points]
    }
    return $grid
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Row pieces by row index from the core's south edge: x0, x1, site width
# and orientation
proc spare_rows {} {
    set block [ord::get_db_block]
    set bottom [[$block getCoreArea] yMin]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set index [expr {([$box yMin] - $bottom) / [dbu $::row_height]}]
        dict lappend rows $index [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    return $rows
}

# Taken spans of each row: instances of the given placement statuses (any
# placed one when none are given) and hard blockages
proc spare_occupancy {statuses} {
    set block [ord::get_db_block]
    set height [dbu $::row_height]
    set bottom [[$block getCoreArea] yMin]
    set boxes {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {NONE UNPLACED}} continue
        if {[llength $statuses] && $status ni $statuses} continue
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
    }
    set spans [dict create]
    foreach box $boxes {
        set first [expr {int(floor(([$box yMin] - $bottom) / double($height)))}]
        set last  [expr {int(ceil(([$box yMax] - $bottom) / double($height))) - 1}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend spans $index [list [$box xMin] [$box xMax]]
        }
    }
    return $spans
}

# The legal spot for a row of cells of the given width whose centre lies
# nearest the target and inside the window: row index, left edge and
# orientation, or nothing.
proc spare_find_site {rows spans width target window} {
    set height [dbu $::row_height]
    set bottom [[[ord::get_db_block] getCoreArea] yMin]
    lassign $target tx ty
    lassign $window wx0 wy0 wx1 wy1
    set first [expr {max(0, int(floor(($wy0 - $bottom) / double($height))))}]
    set last  [expr {int(ceil(($wy1 - $bottom) / double($height)))}]
    set best {}
    for {set index $first} {$index <= $last} {incr index} {
        if {![dict exists $rows $index]} continue
        set cy [expr {$bottom + $index * $height + $height / 2}]
        if {$cy < $wy0 || $cy > $wy1} continue
        set taken {}
        if {[dict exists $spans $index]} { set taken [lsort -integer -index 0 [dict get $spans $index]] }
        foreach piece [dict get $rows $index] {
            lassign $piece rx0 rx1 site orient
            set gaps {}
            set start $rx0
            foreach span $taken {
                lassign $span sx0 sx1
                if {$sx1 <= $start || $sx0 >= $rx1} continue
                if {$sx0 > $start} { lappend gaps [list $start $sx0] }
                set start [expr {max($start, $sx1)}]
            }
            if {$start < $rx1} { lappend gaps [list $start $rx1] }

            # Left edges on the row's sites that keep the cells in the gap
            foreach gap $gaps {
                lassign $gap gx0 gx1
                set low  [expr {$rx0 + int(ceil(($gx0 - $rx0) / double($site))) * $site}]
                set high [expr {$rx0 + int(floor(($gx1 - $width - $rx0) / double($site))) * $site}]
                if {$high < $low} continue
                set left [expr {$rx0 + round(($tx - $width / 2.0 - $rx0) / double($site)) * $site}]
                set left [expr {min(max($left, $low), $high)}]
                set cx [expr {$left + $width / 2}]
                if {$cx < $wx0 || $cx > $wx1} continue
                set distance [expr {hypot($cx - $tx, $cy - $ty)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $index $left $orient]
                }
            }
        }
    }
    lrange $best 1 end
}

# The nearest free spot within growing squares around the target
proc spare_find_near {rows spans width target reaches} {
    lassign $target x y
    foreach reach $reaches {
        set half [dbu $reach]
        set spot [spare_find_site $rows $spans $width $target \
            [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
        if {[llength $spot]} { return $spot }
    }
    return {}
}

proc spare_take {spans_name index left width} {
    upvar $spans_name spans
    dict lappend spans $index [list $left [expr {$left + $width}]]
}

# Spots of the clusters' logic rows, legal against the fixed cells: one for
# each grid point whose grid cell has room. Each entry is the row index, the
# left edge and the orientation.
proc spare_plan {} {
    set rows  [spare_rows]
    set spans [spare_occupancy $::held_status]
    set width [spare_row_width]
    set plan {}
    foreach region [spare_grid] {
        lassign $region box columns rows_across points
        lassign $box x0 y0 x1 y1
        set half_x [expr {($x1 - $x0) / (2.0 * $columns)}]
        set half_y [expr {($y1 - $y0) / (2.0 * $rows_across)}]
        foreach point $points {
            lassign $point x y
            set window [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
            set spot [spare_find_site $rows $spans $width $point $window]
            if {![llength $spot]} continue
            spare_take spans [lindex $spot 0] [lindex $spot 1] $width
            lappend plan $spot
        }
    }
    return $plan
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# A record holds a line for each cell made by a stage: name, cell, x, y,
# orientation, and pins with their nets. Every later stage is held to it.
proc spare_record_line {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    lassign [$inst getLocation] x y
    list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] $pins
}

proc write_spare_record {file lines} {
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
}

proc read_spare_record {file} {
    if {![file exists $file]} { error "spares: no record $file" }
    set handle [open $file]
    set lines [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
    close $handle
    return $lines
}

# Loads of a net as instance/pin and port names
proc net_loads {net} {
    if {$net eq "NULL"} { return {} }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [$bterm getName]
    }
    lsort $loads
}

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# The tile's revision tie cells by name; a flattened name may carry an
# escape.
proc revision_ties {} {
    if {![info exists ::revision_ties]} { return {} }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $::revision_ties {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# The ties and the nets on their outputs are held from the floorplan on, and
# the record keeps each tie's net with that net's loads.
proc hold_revision_ties {} {
    set ties [revision_ties]
    if {[llength $ties] != $::revision_tie_count} {
        error "spares: revision tie cells missing, [llength $ties] of $::revision_tie_count match $::revision_ties"
    }
    set names {}
    set lines {}
    foreach inst $ties {
        set net [[output_pin $inst] getNet]
        lappend names [$inst getName]
        if {$net ne "NULL"} { lappend names [$net getName] }
        lappend lines [list {*}[spare_record_line $inst] [net_loads $net]]
    }
    set_dont_touch $names
    foreach inst $ties {
        set net [[output_pin $inst] getNet]
        if {![$inst isDoNotTouch] || ($net ne "NULL" && ![$net isDoNotTouch])} {
            error "spares: dont_touch did not take on [$inst getName]"
        }
    }
    write_spare_record $::report_dir/2_1_floorplan.revision_record.rpt $lines
    puts "spares: [llength $ties] revision ties held"
}

# ----------------------------------------------------------------------------
# Placing
# ----------------------------------------------------------------------------

proc place_held {inst index left orient} {
    set y [expr {[[[ord::get_db_block] getCoreArea] yMin] + $index * [dbu $::row_height]}]
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus $::spare_status
}

# Logic cells and ties of every cluster on their planned spots, then the
# revision ties, each pair together on the free spot nearest where global
# placement put the tie with loads, so that a metal change moves a bit's net
# by a few um. All are held in place and against repair.
proc place_spare_cells {} {
    set block [ord::get_db_block]
    set names {}
    set lines {}
    set cluster 0
    foreach spot [spare_plan] {
        lassign $spot index left orient
        set nets [dict create \
            high [odb::dbNet_create $block [spare_name $cluster high]] \
            low  [odb::dbNet_create $block [spare_name $cluster low]]]
        set counts [dict create]
        foreach {kind cell tie} $::spare_cells {
            set master [spare_master $cell]
            if {$tie eq ""} {
                set inst [odb::dbInst_create $block $master [spare_name $cluster $kind]]
                [output_pin $inst] connect [dict get $nets [expr {$kind eq "tiehi" ? "high" : "low"}]]
            } else {
                set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
                dict set counts $kind [expr {$number + 1}]
                set inst [odb::dbInst_create $block $master [spare_name $cluster $kind $number]]
                foreach iterm [signal_inputs $inst] {
                    $iterm connect [dict get $nets $tie]
                }
            }
            place_held $inst $index $left $orient
            incr left [$master getWidth]
            lappend names [$inst getName]
            lappend lines [spare_record_line $inst]
        }
        incr cluster
    }
    global_connect
    if {[llength $names]} { set_dont_touch $names }

    set rows  [spare_rows]
    set spans [spare_occupancy $::held_status]
    set pairs [dict create]
    foreach inst [revision_ties] {
        if {![regexp {(\d+)$} [$inst getName] -> bit]} { error "spares: no bit index in [$inst getName]" }
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { error "spares: [$inst getName] is not placed" }
        set loaded [llength [net_loads [[output_pin $inst] getNet]]]
        dict lappend pairs $bit [list [expr {!$loaded}] $inst]
    }
    dict for {bit pair} $pairs {
        set box [[lindex [lsort -index 0 $pair] 0 1] getBBox]
        set target [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        foreach entry [lsort -index 0 $pair] {
            set inst [lindex $entry 1]
            set width [[$inst getMaster] getWidth]
            set spot [spare_find_near $rows $spans $width $target {5 20 80}]
            if {![llength $spot]} { error "spares: no free site near [$inst getName]" }
            place_held $inst {*}$spot
            spare_take spans [lindex $spot 0] [lindex $spot 1] $width
            lappend lines [spare_record_line $inst]
        }
    }

    write_spare_record $::report_dir/3_1_gpl.spare_record.rpt $lines
    puts "spares: $cluster clusters placed"
    return $cluster
}

# One flop beside each cluster, on the free spot nearest the row above its
# tie-low, with clock and data on the cluster's low net
proc place_spare_flops {} {
    set block [ord::get_db_block]
    lassign $::spare_flop kind cell tie
    set master [spare_master $cell]
    set width  [$master getWidth]
    set rows   [spare_rows]
    set spans  [spare_occupancy {}]
    set names {}
    set lines {}
    for {set cluster 0} {[set tie_cell [$block findInst [spare_name $cluster tielo]]] ne "NULL"} {incr cluster} {
        set box [$tie_cell getBBox]
        set target [list [$box xMax] [expr {[$box yMax] + [dbu $::row_height] / 2}]]
        set spot [spare_find_near $rows $spans $width $target {3 10 30}]
        if {![llength $spot]} { error "spares: no free site beside cluster $cluster for its flop" }
        set inst [odb::dbInst_create $block $master [spare_name $cluster $kind 0]]
        foreach iterm [signal_inputs $inst] {
            $iterm connect [[output_pin $tie_cell] getNet]
        }
        place_held $inst {*}$spot
        spare_take spans [lindex $spot 0] [lindex $spot 1] $width
        lappend names [$inst getName]
        lappend lines [spare_record_line $inst]
    }
    global_connect
    if {[llength $names]} { set_dont_touch $names }
    write_spare_record $::report_dir/4_1_cts.spare_record.rpt $lines
    puts "spares: [llength $names] flops placed"
    return [llength $names]
}

# ----------------------------------------------------------------------------
# Count after each stage
# ----------------------------------------------------------------------------

# Records in force at a stage by the stage that wrote them. Stage names sort
# in the order of the flow.
proc spare_records {stage record_dir} {
    set found [dict create]
    foreach {from file} {
        2_1_floorplan 2_1_floorplan.revision_record.rpt
        3_1_gpl       3_1_gpl.spare_record.rpt
        4_1_cts       4_1_cts.spare_record.rpt
    } {
        if {[string compare $stage $from] < 0} continue
        if {$from eq "2_1_floorplan" && ![info exists ::revision_ties]} continue
        dict set found $from [read_spare_record $record_dir/$file]
    }
    return $found
}

# Every recorded cell: present, same cell, place, orientation and a held
# status, still dont_touch, inputs on their tie nets and outputs open. Each
# tie net is driven by its tie and loaded by its cluster alone, each
# revision tie keeps its net and that net its loads, and no spare is added.
# A level built in a folder of its own from another's database, as a metal
# change is, keeps the base's cells and places, but makes its own
# connections.
proc check_spares {stage} {
    set block [ord::get_db_block]
    set metal [expr {[file tail $::level_dir] ne $::level}]
    set record_dir [expr {$metal ? [file join [file dirname $::level_dir] $::level reports] : $::report_dir}]
    set records [spare_records $stage $record_dir]
    if {![dict size $records]} return

    set faults {}
    set recorded [dict create]
    set kinds [dict create]
    set tie_loads [dict create]
    dict for {from lines} $records {
        foreach line $lines {
            lassign $line name cell x y orient pins loads
            dict set recorded $name $from
            set spare [regexp {^spare_\d+_([a-z0-9]+?)(_\d+)?$} $name -> kind]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend faults "$name lost"
                continue
            }
            if {$spare} { dict incr kinds $kind }
            if {[[$inst getMaster] getName] ne $cell} {
                lappend faults "$name is [[$inst getMaster] getName], was $cell"
            }
            if {$from ne "2_1_floorplan"} {
                if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
                    lassign [$inst getLocation] now_x now_y
                    lappend faults [format "%s moved to %.3f %.3f %s" $name [um $now_x] [um $now_y] [$inst getOrient]]
                }
                if {[$inst getPlacementStatus] ni $::held_status} {
                    lappend faults "$name is [$inst getPlacementStatus]"
                }
            }
            if {$metal} continue

            if {![$inst isDoNotTouch]} { lappend faults "$name lost dont_touch" }
            foreach {pin net} $pins {
                set iterm [$inst findITerm $pin]
                set now [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
                if {[$iterm isOutputSignal] && $spare && $net eq ""} continue
                if {$now ne $net} {
                    lappend faults "$name/$pin on '$now', was '$net'"
                    continue
                }
                if {$spare && $now ne "" && ![dict exists $tie_loads $now]} { dict set tie_loads $now {} }
                if {$spare && ![$iterm isOutputSignal]} { dict lappend tie_loads $now "$name/$pin" }
                if {$from eq "2_1_floorplan" && $now ne ""} {
                    if {![[$block findNet $now] isDoNotTouch]} { lappend faults "$now lost dont_touch" }
                    if {[net_loads [$block findNet $now]] ne $loads} {
                        lappend faults "$now loads [net_loads [$block findNet $now]], were $loads"
                    }
                }
            }
        }
    }

    if {!$metal} {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![regexp {^spare_\d+_} $name]} continue
            if {![dict exists $recorded $name]} { lappend faults "$name added" }
            if {[regexp {_tie(hi|lo)$} $name]} continue
            set output [[output_pin $inst] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
                lappend faults "$name drives [$output getName]"
            }
        }
        dict for {name loads} $tie_loads {
            set net [$block findNet $name]
            set drivers [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
            if {$drivers != 1 || [llength [$net getBTerms]]} {
                lappend faults "$name has $drivers drivers and [llength [$net getBTerms]] ports"
            }
            if {[net_loads $net] ne [lsort $loads]} {
                lappend faults "$name loads [llength [net_loads $net]] pins, its cluster [llength $loads]"
            }
        }
    }

    set handle [open $::report_dir/$stage.spare_count.rpt w]
    puts $handle [format "%-24s %s" stage $stage]
    puts $handle [format "%-24s %s" records [dict keys $records]]
    foreach kind [lsort [dict keys $kinds]] {
        puts $handle [format "%-24s %d" $kind [dict get $kinds $kind]]
    }
    puts $handle [format "%-24s %d" faults [llength $faults]]
    if {[llength $faults]} { puts $handle [join $faults "\n"] }
    close $handle
    if {[llength $faults]} {
        error "spares: $stage fails the spare count, faults [llength $faults], first: [lindex $faults 0]"
    }
    puts "spares: $stage holds its [dict size $recorded] recorded cells"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Farthest site from a cluster's centre over sites every um along every
# fourth row: distance and site in um
proc spare_worst_distance {centres} {
    set block [ord::get_db_block]
    set bottom [[$block getCoreArea] yMin]
    set worst 0.0
    set where {0 0}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {(([$box yMin] - $bottom) / [dbu $::row_height]) % 4} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [dbu 1.0]} {
            set nearest 1e18
            foreach centre $centres {
                set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set where [list $x $y]
            }
        }
    }
    list [um $worst] [um [lindex $where 0]] [um [lindex $where 1]]
}

proc report_spares {file} {
    set block [ord::get_db_block]
    set cells {}
    set kinds [dict create]
    set boxes [dict create]
    set area 0.0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_([a-z0-9]+?)(_\d+)?$} [$inst getName] -> cluster kind]} continue
        set master [$inst getMaster]
        set box [$inst getBBox]
        dict incr kinds $kind
        dict lappend boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set area [expr {$area + [master_area $master]}]
        lappend cells [list [$inst getName] $kind [$master getName] [um [$box xMin]] [um [$box yMin]]]
    }
    set centres {}
    dict for {cluster cluster_boxes} $boxes {
        set x0 [tcl::mathfunc::min {*}[lmap box $cluster_boxes { lindex $box 0 }]]
        set y0 [tcl::mathfunc::min {*}[lmap box $cluster_boxes { lindex $box 1 }]]
        set x1 [tcl::mathfunc::max {*}[lmap box $cluster_boxes { lindex $box 2 }]]
        set y1 [tcl::mathfunc::max {*}[lmap box $cluster_boxes { lindex $box 3 }]]
        lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set cell_area 0.0
    foreach inst [logic_instances] {
        set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
    }
    lassign [spare_worst_distance $centres] worst site_x site_y

    set handle [open $file w]
    puts $handle [format "%-24s %d" clusters [dict size $boxes]]
    puts $handle [format "%-24s %d" cells [llength $cells]]
    puts $handle [format "%-24s %.1f" area_um2 $area]
    puts $handle [format "%-24s %.1f" level_cell_area_um2 $cell_area]
    puts $handle [format "%-24s %.2f" share_percent [expr {100.0 * $area / $cell_area}]]
    puts $handle [format "%-24s %.1f" reach_um $::spare_reach]
    puts $handle [format "%-24s %.1f" worst_distance_um $worst]
    puts $handle [format "%-24s %.1f %.1f" worst_site_um $site_x $site_y]
    puts $handle ""
    puts $handle [format "%-8s %6s" kind cells]
    foreach kind [lsort [dict keys $kinds]] {
        puts $handle [format "%-8s %6d" $kind [dict get $kinds $kind]]
    }
    puts $handle ""
    puts $handle [format "%-6s %8s %8s %8s %8s %7s %4s %8s %8s %8s %8s" \
        region x0_um y0_um x1_um y1_um columns rows pitch_x pitch_y origin_x origin_y]
    set index 0
    foreach region [spare_grid] {
        lassign $region box columns rows points
        lassign $box x0 y0 x1 y1
        lassign [lindex $points 0] origin_x origin_y
        puts $handle [format "%-6d %8.2f %8.2f %8.2f %8.2f %7d %4d %8.2f %8.2f %8.2f %8.2f" $index \
            [um $x0] [um $y0] [um $x1] [um $y1] $columns $rows \
            [expr {[um [expr {$x1 - $x0}]] / $columns}] [expr {[um [expr {$y1 - $y0}]] / $rows}] \
            [um $origin_x] [um $origin_y]]
        incr index
    }
    puts $handle ""
    puts $handle [format "%-20s %-6s %-22s %9s %9s" name kind cell x_um y_um]
    foreach cell [lsort -index 0 $cells] {
        puts $handle [format "%-20s %-6s %-22s %9.3f %9.3f" {*}$cell]
    }
    close $handle
}
