# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each flop with a scan twin is rebuilt as the twin under the same name, with
# SE on scan_en. The twins differ in pins, so swapMaster cannot be used.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $::scan_twins [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    foreach inst $flops {
        set name      [$inst getName]
        set twin      [[ord::get_db] findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
        set status    [$inst getPlacementStatus]
        set location  [$inst getLocation]
        set orient    [$inst getOrient]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $scan_enable
        if {$status ne "NONE"} {
            $flop setOrient $orient
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
    }
    return [llength $flops]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} { lappend found $inst }
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port's driver (a buffer of a tied constant in the netlist) takes the
# chain's last QN. A tie cell left without loads goes.
proc drive_scan_out {name net} {
    set block [ord::get_db_block]
    set out_net [port_net $name]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [[[$driver getInst] getMaster] findMTerm A] ne "NULL"
            && [llength [[$driver getInst] getITerms]] <= 4} {
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne ""} { $driver disconnect }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::tree_buffers 0]] ${name}_buffer]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        set tie_net NULL
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        odb::dbInst_destroy $tie
    }
}

# Flops in snake order through horizontal strips, so that links stay short
proc snake_order {entries strip} {
    set ordered {}
    foreach entry $entries {
        lassign $entry x y item
        set band [expr {$y / $strip}]
        lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $item]
    }
    # lsort is stable, so the second sort keeps the order within a strip
    set ordered [lsort -integer -index 1 $ordered]
    lmap entry [lsort -integer -index 0 $ordered] { lindex $entry 2 }
}

# The flop of a chain nearest a port, by the distance from its centre to the
# port's pin.
proc nearest_to_port {instances name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { error "scan: no placed pin for $name" }
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach inst $instances {
        lassign [center $inst] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc chain_ends {ordered in_port out_port} {
    set last [nearest_to_port $ordered $out_port]
    set ordered [lsearch -all -inline -not -exact $ordered $last]
    set first [nearest_to_port $ordered $in_port]
    set ordered [lsearch -all -inline -not -exact $ordered $first]
    concat [list $first] $ordered [list $last]
}

# Flops are grouped by the net on their clock pin, which is a clock gate's
# output or the free clock, and each group is snaked on its own. The groups
# follow each other in snake order of their centres, and the whole order is
# cut into equal chains. Links then cross from one gated branch to another
# only between groups, since every such crossing costs hold buffers in shift.
proc stitch_scan_chains {chains first_port strip_height} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set strip [expr {int($strip_height * $dbu)}]
    set groups [dict create]
    foreach inst [scan_flops] {
        if {[$inst getPlacementStatus] eq "NONE"} { error "scan: [$inst getName] is not placed" }
        set clock [[$inst findITerm CLK] getNet]
        set key [expr {$clock eq "NULL" ? "" : [$clock getName]}]
        dict lappend groups $key [list {*}[center $inst] $inst]
    }
    set centres {}
    dict for {key entries} $groups {
        set count [llength $entries]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / $count}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / $count}]
        lappend centres [list $x $y $key]
    }
    set placed {}
    foreach key [snake_order $centres $strip] {
        lappend placed {*}[snake_order [dict get $groups $key] $strip]
    }

    set total [llength $placed]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set ordered [lrange $placed $first $last]

        # Each chain starts at its flop nearest the scan_in pin and ends at
        # the one nearest the scan_out pin. In functional mode the ports
        # are timed as any other, and an end flop deep in the core cost
        # the tile its worst paths across the die.
        set port [expr {$first_port + $chain}]
        set ordered [chain_ends $ordered "scan_in\[$port\]" "scan_out\[$port\]"]
        set net [port_net "scan_in\[$port\]"]
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
        }
        drive_scan_out "scan_out\[$port\]" $net
        lappend lengths [llength $ordered]
    }
    return $lengths
}

# Chain order as written into a report: port, length, first and last flop.
proc report_scan_chains {file first_port chains} {
    set handle [open $file w]
    puts $handle [format "%-14s %8s  %s" chain flops "first .. last"]
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} continue
        if {$port < $first_port || $port >= $first_port + $chains} continue
        set net [$bterm getNet]
        set length 0
        set first ""
        set last ""
        set seen {}
        while {$net ne "NULL"} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] ne "SI"} continue
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                if {$first eq ""} { set first [$inst getName] }
                set last [$inst getName]
                incr length
                set next [[$inst findITerm QN] getNet]
            }
            set net $next
        }
        puts $handle [format "%-14s %8d  %s .. %s" [$bterm getName] $length $first $last]
    }
    close $handle
}
