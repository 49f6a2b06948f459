# ============================================================================
# eco1.tcl : ECO 1 on the routed tile of release 1.0
# ============================================================================
#
# A LAUNCH is refused while an error is held, or when its own span check
# fails, and enters the job queue as a status entry with code REFUSED (12).
# In the patched RTL:
#
#   push           = header_fire & length_ok & (is_launch | is_status)
#   launch_refused = push & is_launch & !(pending_code == NONE & launch_code_q == NONE)
#   entry.status   = status_accept | launch_refused
#   entry.code     = launch_refused ? 12 : pending_code
#
# The released netlist builds push from the opcode term, the LAUNCH span
# check and the STATUS opcode bit in one OAI211. Taking the span check out of
# it gives the new push. The refusal is then three gates, and each entry bit
# that changes (status and code) gets one gate in each polarity that the two
# queue slots read. The cells are found from the decoder's registers by
# their names and the structure around them; the script stops if that
# structure is not what it expects.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_kit {SS FF}
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc fail {message} {
    error "eco1: $message"
}

# ----------------------------------------------------------------------------
# Timing of the start
# ----------------------------------------------------------------------------

proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set before [dict create \
    setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
    hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min]]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Registers by RTL name: synthesis keeps the name and appends the kind of
# flip-flop after a '$'. The database escapes the brackets.
proc rtl_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    return $name
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match u_decoder.* [$inst getName]] || [string match u_ingress.main_data_q* [$inst getName]]} {
        dict set registers [rtl_name $inst] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} { fail "no register $name" }
    dict get $::registers $name
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    fail "[$inst getName] drives no net"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend result $iterm }
    }
    return $result
}

proc pin_name {iterm} {
    return "[rtl_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc is_sink {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock]}
}

proc master_is {inst pattern} {
    string match $pattern [[$inst getMaster] getName]
}

# Register and macro pins that an input pin reaches through logic
proc reach {iterm {depth 10}} {
    set inst [$iterm getInst]
    if {[is_sink $inst]} { return [list [pin_name $iterm]] }
    set result {}
    if {$depth == 0} { return [list depth] }
    foreach load [loads [output_net $inst]] {
        lappend result {*}[reach $load [expr {$depth - 1}]]
    }
    lsort -unique $result
}

# Whether a net's fan-in reaches another net within a number of gates
proc depends_on {net target {depth 12}} {
    set frontier [list $net]
    set seen [dict create]
    for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach current $frontier {
            if {$current eq $target} { return 1 }
            if {[dict exists $seen $current]} continue
            dict set seen $current 1
            set source [driver $current]
            if {$source eq "" || [is_sink [$source getInst]]} continue
            foreach iterm [[$source getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set frontier $next
    }
    return 0
}

proc register_output {name} {
    set inst [register $name]
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL"} { fail "$name has no QN" }
    $iterm getNet
}

# ----------------------------------------------------------------------------
# The queue write
# ----------------------------------------------------------------------------

# LAUNCH span check: the gate that reads all four bits of launch_code_q. The
# registers keep only QN, so it is the AND of the inverted bits, true for NONE.
set code_nets [lmap bit {0 1 2 3} { register_output "u_decoder.launch_code_q\[$bit\]" }]
set code_ok_gate ""
foreach load [loads [lindex $code_nets 0]] {
    set inst [$load getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
    }
    set shared 0
    foreach net $code_nets {
        if {$net in $inputs} { incr shared }
    }
    if {$shared == 4} { set code_ok_gate $inst }
}
if {$code_ok_gate eq "" || ![master_is $code_ok_gate AND4*]} { fail "no AND4 reads launch_code_q" }
set code_ok [output_net $code_ok_gate]
set code_ok_loads [loads $code_ok]
if {[llength $code_ok_loads] != 1} { fail "the span check has [llength $code_ok_loads] loads" }

# The push gate: ~((code_ok | data[0]) & opcode_4_or_5 & rest), where data[0]
# is the STATUS bit of the opcode.
set push_pin  [lindex $code_ok_loads 0]
set push_gate [$push_pin getInst]
if {![master_is $push_gate OAI211*]} { fail "the span check feeds [[$push_gate getMaster] getName]" }
set pair [dict create A1 A2 A2 A1]
set code_pin [[$push_pin getMTerm] getName]
if {![dict exists $pair $code_pin]} { fail "the span check enters the push gate on $code_pin" }
set status_bit [[$push_gate findITerm [dict get $pair $code_pin]] getNet]
set opcode_term [[$push_gate findITerm B] getNet]
set status_source [driver $status_bit]
set data0 [register_output "u_ingress.main_data_q\[0\]"]
if {![master_is [$status_source getInst] INV*] || [[[$status_source getInst] findITerm A] getNet] ne $data0} {
    fail "the push gate's other OR input is not opcode bit 0"
}

# ~push: the gate after the push gate, which every queue register reads
set push_loads [loads [output_net $push_gate]]
if {[llength $push_loads] != 1 || ![master_is [[lindex $push_loads 0] getInst] OR3*]} {
    fail "the push gate does not feed one OR3"
}
set push_n [output_net [[lindex $push_loads 0] getInst]]
set push_reach {}
foreach load [loads $push_n] { lappend push_reach {*}[reach $load] }
foreach name {head_valid_q wait_valid_q head_q[0] wait_q[0] head_q[51] wait_q[51]} {
    if {"u_decoder.$name/D" ni $push_reach} { fail "~push does not reach $name" }
}

# ----------------------------------------------------------------------------
# Entry bits that change
# ----------------------------------------------------------------------------

# Queue entry bits: 51 is the status mark, 50 to 47 the code. Under a refusal
# the entry holds status 1 and code 12.
set refused_value {51 1 50 1 49 1 48 0 47 0}

# The new entry's value of a bit comes into the waiting slot's D gate on the
# one input that is neither the slot's own output nor a select, which all
# depend on ~push. With QN registers that input carries the inverted bit.
set entry_nets [dict create]
dict for {bit value} $refused_value {
    set slot [register "u_decoder.wait_q\[$bit\]"]
    set own [[$slot findITerm QN] getNet]
    set source [driver [[$slot findITerm D] getNet]]
    set found {}
    foreach iterm [[$source getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq $own || [depends_on $net $push_n]} continue
        lappend found $net
    }
    if {[llength [lsort -unique $found]] != 1} { fail "wait_q\[$bit\] has [llength $found] entry inputs" }
    dict set entry_nets $bit [lindex $found 0]
}

# Each polarity of an entry bit that feeds the slots: the inverted net and,
# where it comes from an inverter, that inverter's input. Only loads that
# reach this bit's two slot registers alone are moved.
proc slot_loads {net bit skip} {
    set targets [list "u_decoder.head_q\[$bit\]/D" "u_decoder.wait_q\[$bit\]/D"]
    set result {}
    foreach load [loads $net] {
        if {[$load getInst] eq $skip} continue
        set reached [reach $load]
        set inside 1
        foreach pin $reached {
            if {$pin ni $targets} { set inside 0 }
        }
        if {$inside && [llength $reached] > 0} { lappend result $load }
    }
    return $result
}

set changes {}
dict for {bit value} $refused_value {
    set inverted [dict get $entry_nets $bit]
    set loads_inverted [slot_loads $inverted $bit ""]
    if {[llength $loads_inverted] == 0} { fail "no slot reads entry bit $bit" }
    lappend changes [list $bit 0 $inverted $loads_inverted]
    set source [driver $inverted]
    if {$source ne "" && [master_is [$source getInst] INV*]} {
        set plain [[[$source getInst] findITerm A] getNet]
        set loads_plain [slot_loads $plain $bit [$source getInst]]
        if {[llength $loads_plain] > 0} {
            lappend changes [list $bit 1 $plain $loads_plain]
        }
    }
}

# ----------------------------------------------------------------------------
# Free sites beside the fan-in and fan-out
# ----------------------------------------------------------------------------

set site_width 0
set rows {}
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    lappend rows $row
}

set removed_fillers {}
set window_cells {}

# Cells in a window around the change, read once: fill cells are free sites.
proc read_window {x0 y0 x1 y1} {
    set ::window_cells {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        lappend ::window_cells [list $inst [string match FILLER* [[$inst getMaster] getName]] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Centre of the cells on an added cell's nets
proc centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [[$peer getMaster] isBlock]} continue
            if {[$peer getPlacementStatus] in {NONE UNPLACED}} continue
            set box [$peer getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Nearest run of fill sites to (x, y) that takes the master, in the rows
# within the window
proc free_site {master x y} {
    set width [$master getWidth]
    set half [expr {20 * $::dbu}]
    set best ""
    set best_cost 1e30
    foreach row $::rows {
        lassign [$row getOrigin] rx ry
        set height [[$row getSite] getHeight]
        if {abs($ry + $height / 2.0 - $y) > $half} continue
        set sites [$row getSiteCount]
        set rx_end [expr {$rx + $sites * $::site_width}]
        set taken {}
        foreach entry $::window_cells {
            lassign $entry inst filler bx0 by0 bx1 by1
            if {!$filler && $by1 > $ry && $by0 < $ry + $height} { lappend taken [list $bx0 $bx1] }
        }
        set first [expr {max(0, int(($x - $half - $rx) / $::site_width))}]
        set last [expr {min($sites, int(($x + $half - $rx) / $::site_width))}]
        for {set s $first} {$s <= $last} {incr s} {
            set cx [expr {$rx + $s * $::site_width}]
            if {$cx + $width > $rx_end} break
            set clash 0
            foreach span $taken {
                if {[lindex $span 1] > $cx && [lindex $span 0] < $cx + $width} { set clash 1; break }
            }
            if {$clash} continue
            set cost [expr {abs($cx + $width / 2.0 - $x) + abs($ry + $height / 2.0 - $y)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $cx $ry [$row getOrient] $height]
            }
        }
    }
    if {$best eq ""} { fail "no free site for [$master getName] near [expr {$x / $::dbu}] [expr {$y / $::dbu}]" }
    return $best
}

# Places an added cell on fill sites, which give way to it
proc place_beside {inst x y} {
    set master [$inst getMaster]
    lassign [free_site $master $x $y] cx cy orient height
    set width [$master getWidth]
    set kept {}
    foreach entry $::window_cells {
        lassign $entry other filler bx0 by0 bx1 by1
        if {$filler && $bx1 > $cx && $bx0 < $cx + $width && $by1 > $cy && $by0 < $cy + $height} {
            lappend ::removed_fillers [$other getName]
            odb::dbInst_destroy $other
            continue
        }
        lappend kept $entry
    }
    set ::window_cells $kept
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    lappend ::window_cells [list $inst 0 $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

set added {}
set touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# An added cell is named after the net that it drives, with u_ in front, since
# a netlist may not give a cell and a net one name.
proc add_cell {name master inputs} {
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} { fail "no master $master" }
    set inst [odb::dbInst_create $::block $lib_master [regsub {^eco1_} $name eco1_u_]]
    set net [odb::dbNet_create $::block $name]
    foreach {pin net_in} $inputs {
        [$inst findITerm $pin] connect $net_in
        touch $net_in
    }
    [$inst findITerm Y] connect $net
    touch $net
    lappend ::added $inst
    return $inst
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    touch $net
}

global_route -start_incremental

# push: the span check leaves the push gate. Its OR input takes the opcode
# term, which the gate's B input already holds, so the OR is true for every
# LAUNCH and STATUS header and the gate reads only the opcode and the rest.
touch $code_ok
touch $opcode_term
$push_pin disconnect
$push_pin connect $opcode_term

# Refusal: a LAUNCH header on push with a pending code (error_q, or LENGTH
# when it cuts a load short) or a failing span check.
set pending_inputs {}
foreach pin {A B C D} bit {0 1 2 3} {
    lappend pending_inputs $pin [register_output "u_decoder.error_q\[$bit\]"]
}
lappend pending_inputs E [register_output u_decoder.packet_open_q]
set pending_none [add_cell eco1_pending_none AND5x1_ASAP7_75t_L $pending_inputs]
set accept_n [add_cell eco1_refused_n AO211x2_ASAP7_75t_L \
    [list A1 [output_net $pending_none] A2 $code_ok B $push_n C $status_bit]]
set refused [add_cell eco1_refused INVx1_ASAP7_75t_L [list A [output_net $accept_n]]]

# Entry bits: the inverted polarity carries !value, the plain one value.
foreach change $changes {
    lassign $change bit plain net iterms
    set forced [expr {$plain ? [dict get $refused_value $bit] : ![dict get $refused_value $bit]}]
    set name eco1_entry_${bit}_[expr {$plain ? "p" : "n"}]
    if {$forced} {
        set gate [add_cell $name OR2x2_ASAP7_75t_L [list A $net B [output_net $refused]]]
    } else {
        set gate [add_cell $name AND2x2_ASAP7_75t_L [list A $net B [output_net $accept_n]]]
    }
    move_loads $iterms [output_net $gate]
}

# The window spans every placed cell on the added cells' nets. Cells are
# placed in the order of their creation, each beside what is placed by then.
set xs {}
set ys {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {[$peer getPlacementStatus] in {NONE UNPLACED} || [[$peer getMaster] isBlock]} continue
            lappend xs [[$peer getBBox] xMin]
            lappend ys [[$peer getBBox] yMin]
        }
    }
}
set margin [expr {25 * $dbu}]
read_window [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
foreach inst $added {
    place_beside $inst {*}[centre $inst]
}
global_connect

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco1: [llength $added] cells added, [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route -output_drc $report_dir/6_1_eco.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
set antennas [check_antennas -report_file $report_dir/6_1_eco.antenna.rpt]

set fillers {}
foreach cell [lsearch -all -inline $fill_cells FILLER*] {
    lappend fillers $cell [regsub {_L$} $cell _SL]
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $report_dir/6_1_eco.placement.rpt

extract $level_dir/6_1_eco.spef

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $report_dir/6_1_eco.rpt w]
puts $handle [format "%-24s %d" cells_added [llength $added]]
puts $handle [format "%-24s %d" nets_routed_again [dict size $touched]]
puts $handle [format "%-24s %d" fillers_removed [llength $removed_fillers]]
puts $handle [format "%-24s %d" antenna_violations $antennas]
dict for {key value} $before {
    puts $handle [format "%-24s %.1f" ${key}_before $value]
}
puts $handle [format "%-24s %.1f" setup_wns_ps_after [worst_slack -max]]
puts $handle [format "%-24s %.1f" setup_tns_ps_after [total_negative_slack -max]]
puts $handle [format "%-24s %.1f" hold_wns_ps_after [worst_slack -min]]
puts $handle [format "%-24s %.1f" hold_tns_ps_after [total_negative_slack -min]]
# Worst paths through the added cells: setup at SS and hold at FF
set through [lmap inst $added { get_pins [$inst getName]/Y }]
set setup_path [lindex [find_timing_paths -through $through -path_delay max -corner SS] 0]
set hold_path [lindex [find_timing_paths -through $through -path_delay min -corner FF] 0]
puts $handle [format "%-24s %.1f" eco_cells_setup_ps [get_property $setup_path slack]]
puts $handle [format "%-24s %.1f" eco_cells_hold_ps [get_property $hold_path slack]]
report_checks -through $through -path_delay max -corner SS -fields {slew cap fanout} -digits 1 \
    > $report_dir/6_1_eco.setup.rpt
report_checks -through $through -path_delay min -corner FF -fields {slew cap fanout} -digits 1 \
    > $report_dir/6_1_eco.hold.rpt
foreach inst $added {
    set box [$inst getBBox]
    puts $handle [format "cell %-22s %-20s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
foreach net [lsort [dict keys $touched]] {
    puts $handle "net $net"
}
foreach name $removed_fillers {
    puts $handle "filler $name"
}
close $handle

save_stage 6_1_eco
