# ============================================================================
# hold_trace.tcl : hold buffers of a checkpoint by launch and capture unit
# ============================================================================

source [file join [file dirname [file dirname [info script]]] scripts common.tcl]

# One corner alone, so that a pin's early and late arrivals are both its own
set corner $::env(HOLD_CORNER)
read_kit $corner
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A port by its bus name, a partition pin by its partition, and a register
# or memory by the first two levels of its instance name.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return "port [regsub {\[\d+\]$} $name {}]"
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] in $::env(BLOCK_NAMES)} {
        return "pins [$inst getName]"
    }
    set parts [split [$inst getName] .]
    set levels {}
    foreach part [lrange $parts 0 end-1] {
        if {![string match u_* $part] || [llength $levels] == 2} break
        lappend levels $part
    }
    if {![llength $levels]} { return "top" }
    join $levels .
}

proc is_hold {name} {
    string match hold* $name
}

# Early arrival of the launching clock and late arrival of the capturing
# clock, at their clock pins; a port counts from its delay.
proc clock_arrival {pin edge} {
    if {[get_property $pin is_port]} { return "" }
    set inst [get_property $pin instance]
    foreach candidate [get_pins -of_objects $inst] {
        if {[get_property $candidate direction] ne "input"} continue
        if {![sta::is_clock $candidate] && ![get_property $candidate is_register_clock]} continue
        return [get_property $candidate [expr {$edge eq "early" ? "arrival_min_rise" : "arrival_max_rise"}]]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Each buffer is traced on the worst hold path through it, in the functional
# mode first and in shift for those that only shift times. Along the path,
# the delay of every hold buffer is taken out of the data path, which gives
# the shortest path that the repair found and the hold that it lacked.
set buffers {}
foreach inst [$block getInsts] {
    if {[is_hold [$inst getName]]} { lappend buffers [$inst getName] }
}

set groups [dict create]
set left $buffers
foreach mode {func shift} {
    read_constraints $mode
    set unclassed {}
    foreach name $left {
        set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/A]] 0]
        if {$path eq ""} {
            lappend unclassed $name
            continue
        }
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set points [get_property $path points]
        set first [get_property [lindex $points 0] arrival]
        set last  [get_property [lindex $points end] arrival]
        set slack [get_property $path slack]
        set buffered 0.0
        set previous ""
        foreach point $points {
            set pin [get_property $point pin]
            set inst_name [expr {[get_property $pin is_port] ? "" : [get_full_name [get_property $pin instance]]}]
            if {[is_hold $inst_name] && [get_property $pin direction] eq "output" && $previous ne ""} {
                set buffered [expr {$buffered + [get_property $point arrival] - $previous}]
            }
            set previous [get_property $point arrival]
        }
        set required [expr {$last - $slack}]
        set data [expr {$last - $first}]
        set shortest [expr {$data - $buffered}]
        set lacked [expr {$required - $first - $shortest}]
        set key [list $mode [unit_of $start] [unit_of $end]]
        dict lappend groups $key [list $name [clock_arrival $start early] [clock_arrival $end late] \
            $first $shortest $lacked $slack [get_full_name $start] [get_full_name $end]]
    }
    set left $unclassed
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc span {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} { return "-" }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {abs($high - $low) < 0.05} { return [format "%.1f" $low] }
    format "%.1f..%.1f" $low $high
}

set handle [open $::env(HOLD_REPORT) w]
puts $handle "# Hold buffers of $::env(CHECK_STAGE) at $corner by group: launch unit, capture unit and mode."
puts $handle "# launch_clk and capture_clk are the clock arrivals at the two registers (ps, early and late),"
puts $handle "# start is the data's launch time (a port's delay from the mean arrival), shortest the data"
puts $handle "# path without its hold buffers, lacked the hold that it missed before repair, and slack its"
puts $handle "# hold slack now, against the repair's margin of $hold_margin ps. Ranges run over the group."
puts $handle [format "%-5s %-28s %-28s %7s %14s %14s %14s %14s %14s %12s" mode launch capture buffers \
    launch_clk capture_clk start shortest lacked slack]
set rows {}
dict for {key entries} $groups {
    lappend rows [list [llength $entries] $key $entries]
}
set total 0
foreach row [lsort -integer -decreasing -index 0 $rows] {
    lassign $row count key entries
    lassign $key mode launch capture
    set columns {}
    foreach index {1 2 3 4 5 6} {
        lappend columns [span [lmap entry $entries { lindex $entry $index }]]
    }
    puts $handle [format "%-5s %-28s %-28s %7d %14s %14s %14s %14s %14s %12s" $mode $launch $capture $count {*}$columns]
    incr total $count
}
puts $handle [format "%-5s %-28s %-28s %7d" all "" "" $total]
puts $handle [format "%-5s %-28s %-28s %7d" none "no hold path" "" [llength $left]]

# Worst path of each group, for reading
puts $handle ""
foreach row [lsort -integer -decreasing -index 0 $rows] {
    lassign $row count key entries
    set worst [lindex [lsort -real -decreasing -index 5 $entries] 0]
    lassign $worst name launch_clock capture_clock first shortest lacked slack start end
    puts $handle [format "%-5s %-60s -> %-60s lacked %.1f ps, shortest %.1f ps, via %s" [lindex $key 0] $start $end $lacked $shortest $name]
}
close $handle
