# ============================================================================
# eco2.tcl : ECO 2 mapped onto spare cells of the base tile
# ============================================================================
#
# ECO 2 drops a CONFIG whose value sets a reserved bit and holds code 13. On
# the decoder's registers and its config clock gate the change is
#
#   config_written_q.D  = accept & !reserved
#   u_config_gate ENA   = enable & !(reserved & !reset)
#   error_q[i].D        = next[i] ^ set_reserved     for i = 0, 2, 3
#   set_reserved        = accept & reserved & error_q == NONE & !packet_open_q
#   reserved            = |main_data_q[63:48]
#
# where accept, enable and next[i] are the base's nets at those pins, and
# next[i] is NONE whenever set_reserved is high. eco/eco2_logic.sv states
# it and eco/eco2_gates.v maps it onto the cells of four spare clusters.
# This stage takes the clusters nearest the change, puts each gate on the
# nearest free spare of its kind, takes the used inputs off their tie nets
# and connects them, and moves the five pins to the new nets. It also moves revision bit 0 to its TIEHI. No cell is
# added, removed, moved or resized. The touched nets lose their wires and
# are listed for routing.

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $::env(ECO_START)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(ECO_OUT)

proc fail {message} {
    error "eco2: $message"
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Registers by RTL name: synthesis appends the kind of flip-flop after a '$'
proc rtl_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    return $name
}

set registers [dict create]
foreach inst [$block getInsts] {
    set name [rtl_name $inst]
    if {[string match u_decoder.* $name] || [string match u_ingress.main_data_q* $name] || $name eq "rst_q1_south"} {
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} { fail "no register $name" }
    dict get $::registers $name
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $name" }
    return $iterm
}

proc pin_net {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} { fail "[$inst getName]/$name is not connected" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# The change as gates
# ----------------------------------------------------------------------------

# Gates of the synthesized change: name, master and pin to net
set gates {}
set handle [open $::env(ECO_LOGIC)]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text
foreach {match master name pins} [regexp -all -inline {([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(([^;]*)\)\s*;} $text] {
    set connections {}
    foreach {pin_match pin_name net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $pins] {
        dict set connections $pin_name [string map {\\ {}} $net]
    }
    lappend gates [list [string map {\\ {}} $name] $master $connections]
}
if {[llength $gates] == 0} { fail "no gates in $::env(ECO_LOGIC)" }
puts "eco2: [llength $gates] gates in the change"

# Inputs of the change read the base's nets.
set port_nets [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
    dict set port_nets "value_n\[$bit\]" [pin_net [register "u_ingress.main_data_q\[[expr {48 + $bit}]\]"] QN]
}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set port_nets "error_n\[$bit\]" [pin_net [register "u_decoder.error_q\[$bit\]"] QN]
}
dict set port_nets open_n [pin_net [register u_decoder.packet_open_q] QN]

set config_written [register u_decoder.config_written_q]
set config_gate [$block findInst u_decoder.u_config_gate.u_icg]
if {$config_gate eq "NULL"} { fail "no config clock gate" }
dict set port_nets accept [pin_net $config_written D]
dict set port_nets enable [pin_net $config_gate ENA]
dict set port_nets reset [pin_net [register rst_q1_south] QN]

set error_bits {0 2 3}
foreach bit $error_bits index {0 1 2} {
    dict set port_nets "error_next\[$index\]" [pin_net [register "u_decoder.error_q\[$bit\]"] D]
}

# Pins that the change's outputs drive in place of the base's nets
set output_pins [dict create accept_new [pin $config_written D] enable_new [pin $config_gate ENA]]
foreach bit $error_bits index {0 1 2} {
    dict set output_pins "error_new\[$index\]" [pin [register "u_decoder.error_q\[$bit\]"] D]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare logic cells by cluster and kind
set clusters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name match cluster] || [regexp {_tie(hi|lo)$} $name]} continue
    dict lappend clusters $cluster $inst
}
if {[dict size $clusters] == 0} { fail "no spare cells" }

# Anchors of each net of the change: places of the base pins it joins
set anchors [dict create]
foreach {port net} $port_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict lappend anchors $port [center [$iterm getInst]] }
    }
}
foreach {port iterm} $output_pins {
    dict lappend anchors $port [center [$iterm getInst]]
}

# The change takes the clusters nearest the centre of its anchors, as few
# as hold every kind that it needs, so that its gates stay together.
set needed [dict create]
foreach gate $gates {
    dict incr needed [lindex $gate 1]
}
set points {}
foreach point_list [dict values $anchors] {
    lappend points {*}$point_list
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
set ranked {}
dict for {cluster cells} $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap inst $cells { lindex [center $inst] 0 }]] / [llength $cells]}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $cells { lindex [center $inst] 1 }]] / [llength $cells]}]
    lappend ranked [list $cluster [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
}
set spares [dict create]
set short $needed
set chosen_clusters {}
foreach entry [lsort -real -index 1 $ranked] {
    if {[dict size $short] == 0} break
    set cluster [lindex $entry 0]
    lappend chosen_clusters $cluster
    foreach inst [dict get $clusters $cluster] {
        set master [[$inst getMaster] getName]
        dict lappend spares $master $inst
        if {[dict exists $short $master]} {
            dict incr short $master -1
            if {[dict get $short $master] == 0} { dict unset short $master }
        }
    }
}
if {[dict size $short]} { fail "the spare cells lack [dict keys $short]" }
puts "eco2: clusters [join $chosen_clusters {, }] nearest the change"

proc target {connections} {
    set points {}
    foreach net [dict values $connections] {
        if {[dict exists $::anchors $net]} { lappend points {*}[dict get $::anchors $net] }
    }
    if {[llength $points] == 0} { return "" }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Gates are placed in turns: each turn takes the gate with most anchored
# nets, puts it on the nearest free spare of its kind and anchors its nets
# there, so that a gate between two others lands between them.
set fixed_anchors $anchors
set mapping {}
set left $gates
set used [dict create]
while {[llength $left]} {
    set best -1
    set best_count -1
    for {set index 0} {$index < [llength $left]} {incr index} {
        set count 0
        foreach net [dict values [lindex $left $index 2]] {
            if {[dict exists $anchors $net]} { incr count }
        }
        if {$count > $best_count} {
            set best $index
            set best_count $count
        }
    }
    lassign [lindex $left $best] name master connections
    set left [lreplace $left $best $best]
    set point [target $connections]
    if {$point eq ""} { fail "gate $name has no anchored net" }
    if {![dict exists $spares $master]} { fail "no spare cell of kind $master" }

    set choice ""
    set choice_distance 0
    foreach inst [dict get $spares $master] {
        if {[dict exists $used [$inst getName]]} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$choice eq "" || $distance < $choice_distance} {
            set choice $inst
            set choice_distance $distance
        }
    }
    if {$choice eq ""} { fail "no free spare cell of kind $master for $name" }
    dict set used [$choice getName] 1
    lappend mapping [list $name $master $choice $connections]
    foreach net [dict values $connections] {
        dict lappend anchors $net [center $choice]
    }
}

# Then each gate in turn moves to a free spare of its kind, or swaps places
# with a gate of its kind, wherever that shortens the change's wires (the sum
# of each net's bounding box over its base pins and gates), until no move
# does.
proc wire_length {mapping} {
    set points $::fixed_anchors
    foreach entry $mapping {
        set point [center [lindex $entry 2]]
        foreach net [dict values [lindex $entry 3]] {
            dict lappend points $net $point
        }
    }
    set total 0
    dict for {net list} $points {
        set xs [lmap point $list { lindex $point 0 }]
        set ys [lmap point $list { lindex $point 1 }]
        set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    return $total
}

set length [wire_length $mapping]
set greedy_length $length
set improved 1
while {$improved} {
    set improved 0
    for {set index 0} {$index < [llength $mapping]} {incr index} {
        set master [lindex $mapping $index 1]
        set current [lindex $mapping $index 2]
        foreach inst [dict get $spares $master] {
            if {$inst eq $current} continue
            set trial $mapping
            set other [lsearch -exact -index 2 $mapping $inst]
            lset trial $index 2 $inst
            if {$other >= 0} { lset trial $other 2 $current }
            set trial_length [wire_length $trial]
            if {$trial_length < $length} {
                set mapping $trial
                set length $trial_length
                set current $inst
                set improved 1
            }
        }
    }
}
puts [format "eco2: wire estimate %.1f um nearest first, %.1f um after moves" \
    [expr {$greedy_length / double($dbu)}] [expr {$length / double($dbu)}]]
set used [dict create]
foreach entry $mapping {
    dict set used [[lindex $entry 2] getName] 1
}

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc connect {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

# Nets of the change: its ports name base nets, the rest are new
set nets $port_nets
foreach gate_entry $mapping {
    foreach net [dict values [lindex $gate_entry 3]] {
        if {[dict exists $nets $net]} continue
        set name "eco2_[string map {[ _ ] {}} $net]"
        set created [odb::dbNet_create $block $name]
        if {$created eq "NULL"} { fail "net $name exists" }
        dict set nets $net $created
    }
}

foreach gate_entry $mapping {
    lassign $gate_entry name master inst connections
    $inst setDoNotTouch 0
    foreach {pin_name net} $connections {
        connect [pin $inst $pin_name] [dict get $nets $net]
    }
}

foreach {port iterm} $output_pins {
    [$iterm getInst] setDoNotTouch 0
    connect $iterm [dict get $nets $port]
}

# Revision bit 0: its net moves from the TIELO to the TIEHI of its pair, and
# the TIELO takes the TIEHI's open net.
set low  [$block findInst u_revision.u_low_0]
set high [$block findInst u_revision.u_high_0]
if {$low eq "NULL" || $high eq "NULL"} { fail "no tie pair of revision bit 0" }
set low_pin  [pin $low L]
set high_pin [pin $high H]
set bit_net  [$low_pin getNet]
set open_net [$high_pin getNet]
if {$bit_net eq "NULL"} { fail "revision bit 0 is not on its TIELO" }
foreach item [list $low $high] { $item setDoNotTouch 0 }
foreach net [list $bit_net $open_net] {
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
}
$low_pin disconnect
if {$open_net ne "NULL"} {
    $high_pin disconnect
    $low_pin connect $open_net
    touch $open_net
}
$high_pin connect $bit_net
touch $bit_net

# An open output's own net is left without pins and goes. A routed net
# left without pins would leave its wires behind.
foreach {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} continue
    if {[$net getWire] ne "NULL"} { fail "$name has wires and no pins after the change" }
    dict unset touched $name
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------

foreach net [dict values $touched] {
    if {[$net isSpecial]} { fail "[$net getName] is special wiring" }
    if {[$net getSigType] eq "CLOCK"} { fail "[$net getName] is a clock net" }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# A touched net left with one pin (the TIELO's open net) has nothing to
# route and is not listed.
set routed {}
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend routed $name }
}
set handle [open $out/eco2_nets.txt w]
puts $handle [join $routed "\n"]
close $handle
set handle [open $out/eco2_unrouted.txt w]
foreach name [lsort [dict keys $touched]] {
    if {$name ni $routed} { puts $handle $name }
}
close $handle

set handle [open $report_dir/eco2_mapping.rpt w]
puts $handle [format "%-15s %-22s %-18s %8s %8s  %s" gate kind spare x_um y_um pins]
foreach gate_entry $mapping {
    lassign $gate_entry name master inst connections
    lassign [center $inst] x y
    set pins {}
    foreach {pin_name net} $connections {
        lappend pins "$pin_name=[[dict get $nets $net] getName]"
    }
    puts $handle [format "%-15s %-22s %-18s %8.2f %8.2f  %s" $name $master [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $pins " "]]
}
puts $handle ""
puts $handle [format "%-24s %.1f" wire_estimate_um [expr {$length / double($dbu)}]]
puts $handle [format "%-24s %d" gates [llength $mapping]]
puts $handle [format "%-24s %s" clusters [join $chosen_clusters ,]]
puts $handle [format "%-24s %d" nets_touched [dict size $touched]]
puts $handle [format "%-24s %d" nets_routed [llength $routed]]
puts $handle [format "%-24s %s" revision_bit_0 "[$bit_net getName] on [$high getName]"]
close $handle

write_db $out/6_0_map.odb
write_def $out/6_0_map.def
puts "eco2: [llength $mapping] spare cells used, [dict size $touched] nets touched, [llength $routed] to route"
