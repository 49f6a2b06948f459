# ============================================================================
# eco_route_trial.tcl : stand-in ECO on the routed tile near the decoder
# ============================================================================

read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set net_count  [expr {[info exists ::env(TRIAL_NETS)] ? $::env(TRIAL_NETS) : 25}]
set move_count [expr {[info exists ::env(TRIAL_MOVES)] ? $::env(TRIAL_MOVES) : 3}]

# ----------------------------------------------------------------------------
# Nets beside the decoder
# ----------------------------------------------------------------------------

# Signal nets of two to five pins, every pin on a cell inside the box of the
# decoder's registers and one of them a decoder register, nearest first.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match u_decoder* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set x0 [tcl::mathfunc::min {*}$xs]
set x1 [tcl::mathfunc::max {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set y1 [tcl::mathfunc::max {*}$ys]
set centre_x [expr {($x0 + $x1) / 2.0}]
set centre_y [expr {($y0 + $y1) / 2.0}]

set ranked {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[$net getBTermCount] > 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 5} continue
    set decoder 0
    set inside 1
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[string match u_decoder* [$inst getName]]} { incr decoder }
        if {[string match TIE* [[$inst getMaster] getName]]} { set inside 0 }
        if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} { set inside 0 }
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {!$decoder || !$inside} continue
    set count [llength $iterms]
    set distance [expr {hypot($sum_x / $count - $centre_x, $sum_y / $count - $centre_y)}]
    lappend ranked [list $distance [$net getName] $net]
}
set chosen [lmap entry [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 $net_count-1] { lindex $entry 2 }]
if {[llength $chosen] < $net_count} {
    error "eco_route_trial: only [llength $chosen] nets beside the decoder"
}

# ----------------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------------

# A register's data or scan input moves from a net that keeps another load to
# the next chosen net that the register does not already read. A register
# input closes no loop.
set moves {}
set used {}
foreach net $chosen {
    if {[llength $moves] >= $move_count} break
    if {$net in $used} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < 2} continue
    foreach iterm $loads {
        if {![[[$iterm getInst] getMaster] isSequential]} continue
        set target ""
        foreach other $chosen {
            if {$other eq $net || $other in $used} continue
            set shared 0
            foreach peer [$other getITerms] {
                if {[$peer getInst] eq [$iterm getInst]} { set shared 1 }
            }
            if {!$shared} { set target $other; break }
        }
        if {$target eq ""} continue
        lappend moves [list [$iterm getInst] [[$iterm getMTerm] getName] $net $target]
        lappend used $net $target
        break
    }
}
if {[llength $moves] < $move_count} {
    error "eco_route_trial: only [llength $moves] pin moves found"
}

foreach move $moves {
    lassign $move inst pin from to
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $to
    puts [format "move %-40s %-4s %-12s -> %s" [$inst getName] $pin [$from getName] [$to getName]]
}

# ----------------------------------------------------------------------------
# ECO DEF and net list
# ----------------------------------------------------------------------------

foreach net $chosen {
    odb::dbWire_destroy [$net getWire]
}
write_def $::env(ECO_DEF)

set handle [open $::env(ECO_NETS) w]
foreach net $chosen {
    puts $handle [$net getName]
}
close $handle
puts "eco_route_trial: [llength $chosen] nets without wires, [llength $moves] pins moved"
