# ============================================================================
# cts.tcl : clock tree, repair at both corners and legal placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_2_place {SS FF}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the memories on a macro tree of their own, which
# clocks them well before the registers that feed them and costs hold buffers
# on every input. Their clock pins are taken off here and hung on the
# register tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::env(BLACK_BOXES)} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
        lappend memory_clocks $iterm $net
    }
}
foreach {iterm net} $memory_clocks {
    $iterm disconnect
}
puts "clock tree: [expr {[llength $memory_clocks] / 2}] memory clock pins taken off"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Hardened blocks stay on the tree, which balances them by the insertion
# delay of their timing views.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_root -buf_list $tree_buffers \
    -max_skew $cts_max_skew -max_slew $cts_max_slew
report_cts -out_file $report_dir/4_1_cts.tree.rpt

# ----------------------------------------------------------------------------
# Memory clock pins on the register tree
# ----------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the tree below a root net, through the tree's own buffers only, so
# that a memory never lands behind a clock gate.
proc tree_nets {root} {
    set buffers [concat $::tree_buffers $::tree_root]
    set found [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $buffers} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found $output
                lappend queue $output
            }
        }
    }
    return $found
}

# The leaf net with the register clock pin nearest to a point.
proc nearest_leaf {root x y} {
    set best ""
    set best_distance 1e18
    foreach net [tree_nets $root] {
        foreach sink [$net getITerms] {
            if {[[$sink getMTerm] getName] ne "CLK"} continue
            lassign [center [$sink getInst]] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# Latest arrival at a pin, at SS
proc arrival {iterm} {
    get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# A memory clock pin holds 25 fF, too much to share a leaf with registers.
# Each memory gets a buffer of its own beside its clock pins. The memories
# need 55 ps of hold on every input, and their inputs have setup slack to
# spare, so the buffer is clocked memory_clock_lead ahead of the earliest
# register that feeds the memory. It is driven from the net above the
# nearest register leaf, or from the ancestor of that net whose arrival at
# the memory comes nearest to that aim.
proc feeder_aim {inst lead} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {![sta::is_clock $pin]} { lappend inputs $pin }
    }
    set arrivals {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin is_register_clock]} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
    if {![llength $arrivals]} { error "clock tree: no register feeds [$inst getName]" }
    expr {[tcl::mathfunc::min {*}$arrivals] - $lead}
}

set memory_buffer [lindex $tree_buffers 1]
set memories [dict create]
foreach {iterm net} $memory_clocks {
    dict lappend memories [$iterm getInst] $iterm
    set roots([$iterm getInst]) $net
}
set index 0
dict for {inst iterms} $memories {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    if {!$found} { lassign [center $inst] x y }
    set leaf [nearest_leaf $roots($inst) $x $y]
    if {$leaf eq ""} { error "clock tree: no register leaf for [$inst getName]" }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_buffer] memory_clock_buffer_$index]
    set net [odb::dbNet_create $block memory_clock_$index]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    [$buffer findITerm A] connect [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    lappend memory_buffers $buffer $iterms $leaf
    incr index
}

# Moves a clock input up the tree, from the leaf's parent towards the root
# buffer's output, to the net that brings the latest of the measured pins
# nearest to the aim. Only the tree's own nets are candidates.
proc lift_clock {input measured leaf aim} {
    estimate_parasitics -placement
    set best [$input getNet]
    set best_arrival [tcl::mathfunc::max {*}[lmap iterm $measured { arrival $iterm }]]
    set best_error [expr {abs($best_arrival - $aim)}]
    set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    while {$parent ne "NULL"} {
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL"} break
        if {[[[$driver getInst] getMaster] getName] ni [concat $::tree_buffers $::tree_root]} break
        $input disconnect
        $input connect $parent
        estimate_parasitics -placement
        set late [tcl::mathfunc::max {*}[lmap iterm $measured { arrival $iterm }]]
        set error [expr {abs($late - $aim)}]
        if {$error < $best_error} {
            set best $parent
            set best_error $error
            set best_arrival $late
        }
        set parent [[[$driver getInst] findITerm A] getNet]
    }
    $input disconnect
    $input connect $best
    list $best $best_arrival
}

# A choice loads its net and moves the arrivals of the others, so every
# memory is chosen twice.
foreach pass {1 2} {
    estimate_parasitics -placement
    foreach {buffer iterms leaf} $memory_buffers {
        set aim [feeder_aim [[lindex $iterms 0] getInst] $memory_clock_lead]
        lassign [lift_clock [$buffer findITerm A] $iterms $leaf $aim] best arrival
        if {$pass == 2} {
            puts [format "clock tree: %s on %s from %s, at %.1f ps, aim %.1f ps" \
                [[[lindex $iterms 0] getInst] getName] [[[$buffer findITerm Y] getNet] getName] \
                [$best getName] $arrival $aim]
        }
    }
}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# A dont_touch flop would stop the tree builder, so the spare flops join
# their clusters only now, on free sites of the legal placement.
place_spare_flops

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers, which only the
# built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired against SS and hold against FF, both loaded.
repair_design
repair_timing -setup -setup_margin [repair_margin $cts_margin clock_tree]
# Hold repair may take setup slack down to hold_setup_margin, or to 0 where
# the settings give none. Without a bound it can put a delay cell where a
# setup path shares the stretch, such as ahead of a port's input buffer.
set hold_setup [expr {[info exists hold_setup_margin] ? [repair_margin $hold_setup_margin clock_tree] : 0}]
repair_hold $hold_margin $hold_setup

estimate_parasitics -placement
set swapped [hold_slvt_cap]
puts "slvt: $swapped cells back to LVT, share [format %.1f [expr {100 * [slvt_share]}]] %"

detailed_placement
check_placement -verbose -report_file_name $report_dir/4_1_cts.placement.rpt

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en must reach every SE and clock gate test enable through buffers or
# inverter pairs alone. No net of its tree may drive more than twice the
# loads of a clock leaf, since case analysis keeps repair off the net.
set max_enable_fanout 128
set enable_bad {}
set enable_sinks 0
set enable_cells 0
set enable_depth 0
set queue [list [[$block findBTerm scan_en] getNet] 0 0]
while {[llength $queue]} {
    set queue [lassign $queue net inverted depth]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB|INV)} $master kind]} {
            incr enable_cells
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} { set output [$term getNet] }
            }
            lappend queue $output [expr {$kind eq "INV" ? !$inverted : $inverted}] [expr {$depth + 1}]
            continue
        }
        if {$pin ni {SE TE} && ![[$inst getMaster] isBlock]} {
            lappend enable_bad "$master/$pin of [$inst getName] on the enable"
        } elseif {$inverted} {
            lappend enable_bad "[$inst getName]/$pin inverted"
        }
        incr enable_sinks
        set enable_depth [expr {max($enable_depth, $depth)}]
    }
    if {$loads > $max_enable_fanout} {
        lappend enable_bad "[$net getName] drives $loads loads"
    }
}
set handle [open $report_dir/4_1_cts.scan_enable.rpt w]
puts $handle [format "%-24s %d" enables $enable_sinks]
puts $handle [format "%-24s %d" tree_cells $enable_cells]
puts $handle [format "%-24s %d" tree_depth $enable_depth]
puts $handle [format "%-24s %d" faults [llength $enable_bad]]
puts $handle [join $enable_bad "\n"]
close $handle
if {[llength $enable_bad]} {
    error "scan: scan_en tree is broken: [lindex $enable_bad 0]"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/4_1_cts.skew.rpt
report_checks -path_delay min -corner FF -fields {slew cap} -digits 1 > $report_dir/4_1_cts.hold.rpt
report_stage 4_1_cts
save_stage 4_1_cts
