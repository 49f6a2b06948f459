# ============================================================================
# clock_arrivals.tcl : clock sink arrivals of two layouts compared
# ============================================================================

source [file join [file dirname [file dirname [info script]]] scripts common.tcl]

# Arrivals are read one corner a session, because latency mixes the corners
# when several are loaded. The session that compares runs one session of
# this script for each layout and corner.
set corners {SS FF}

# New wires beside a clock leaf add coupling, which moves its sinks by a
# fraction of a ps. Every sink that moves by more than 0.1 ps is listed, and
# the check fails on one that moves by more than 1 ps, an eighth of the
# tile's hold slack at FF.
set listed    0.1
set tolerance 1.0

# ----------------------------------------------------------------------------
# One layout at one corner
# ----------------------------------------------------------------------------

if {[info exists ::env(ARRIVAL_CORNER)]} {
    set ::clock_tree_built 1
    read_kit $::env(ARRIVAL_CORNER)
    read_def $::env(ARRIVAL_DEF)
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $::env(ARRIVAL_SPEF)

    # Sinks are the clock pins of registers, clock gates, memories and
    # partitions. A sink that no clock reaches is written as none.
    set handle [open $::env(ARRIVAL_OUT) w]
    set count 0
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_clock]} continue
        set values {}
        foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && abs($value) < 1e9} {
                lappend values [format %.4f $value]
            } else {
                lappend values none
            }
        }
        puts $handle "[get_full_name $pin] $values"
        incr count
    }
    close $handle
    if {$count == 0} { error "clock_arrivals: no clock sinks in $::env(ARRIVAL_DEF)" }
    puts "clock_arrivals: $count sinks at $::env(ARRIVAL_CORNER)"
    exit 0
}

# ----------------------------------------------------------------------------
# Sessions of each layout and corner
# ----------------------------------------------------------------------------

set report $::env(ARRIVAL_REPORT)
set work [file rootname $report]
file mkdir [file dirname $report]
set layouts [dict create before $::env(ARRIVAL_BEFORE) after $::env(ARRIVAL_AFTER)]

dict for {layout files} $layouts {
    if {[llength $files] != 2} { error "clock_arrivals: ARRIVAL_[string toupper $layout] must give a DEF and a SPEF" }
    foreach file $files {
        if {![file exists $file]} { error "clock_arrivals: no file $file" }
    }
    foreach corner $corners {
        set out $work.$layout.$corner.txt
        file delete $out
        set ::env(ARRIVAL_CORNER) $corner
        set ::env(ARRIVAL_DEF) [lindex $files 0]
        set ::env(ARRIVAL_SPEF) [lindex $files 1]
        set ::env(ARRIVAL_OUT) $out
        if {[catch {exec [info nameofexecutable] -threads $::env(THREADS) -no_splash -exit [info script] \
                >& $work.$layout.$corner.log} message]} {
            error "clock_arrivals: the $layout layout at $corner failed, see $work.$layout.$corner.log"
        }
        set handle [open $out]
        foreach line [split [string trim [read $handle]] \n] {
            dict set arrivals $layout $corner [lindex $line 0] [lrange $line 1 end]
        }
        close $handle
    }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# A sink changes when any of its early and late arrivals of either edge moves,
# or when a clock reaches it in one layout only.
set changed {}
set moved {}
set worst [dict create]
set lines {}
foreach corner $corners {
    set before [dict get $arrivals before $corner]
    set after [dict get $arrivals after $corner]
    dict set worst $corner 0.0
    foreach pin [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        if {![dict exists $before $pin] || ![dict exists $after $pin]} {
            lappend changed [list $corner $pin missing]
            lappend moved [list $corner $pin missing]
            continue
        }
        set old [dict get $before $pin]
        set new [dict get $after $pin]
        set difference 0.0
        foreach a $old b $new {
            if {$a eq "none" || $b eq "none"} {
                if {$a ne $b} { set difference inf }
                continue
            }
            set difference [expr {max($difference, abs($b - $a))}]
        }
        set shown none
        if {$difference ne "inf"} { set shown [format %.4f $difference] }
        if {$difference > [dict get $worst $corner]} { dict set worst $corner $difference }
        if {$difference > $tolerance} { lappend changed [list $corner $pin $shown] }
        if {$difference > $listed} { lappend moved [list $corner $pin $shown] }
        lappend lines [format "%-4s %-64s %10s %10s %10s %10s %10s" $corner $pin \
            [lindex $old 1] [lindex $new 1] [lindex $old 0] [lindex $new 0] $shown]
    }
}

set handle [open $report w]
puts $handle [format "%-24s %s" before [dict get $layouts before]]
puts $handle [format "%-24s %s" after [dict get $layouts after]]
puts $handle [format "%-24s %.1f" listed_ps $listed]
puts $handle [format "%-24s %.1f" tolerance_ps $tolerance]
foreach corner $corners {
    puts $handle [format "%-24s %d" sinks_$corner [dict size [dict get $arrivals after $corner]]]
    puts $handle [format "%-24s %.4f" max_difference_ps_$corner [dict get $worst $corner]]
}
puts $handle [format "%-24s %d" sinks_listed [llength $moved]]
puts $handle [format "%-24s %d" sinks_changed [llength $changed]]
puts $handle ""
puts $handle "Sinks whose arrival changed by more than $listed ps"
foreach entry $moved {
    puts $handle [join $entry " "]
}
puts $handle ""
puts $handle "Rising arrivals in ps: late before and after, early before and after, and the largest change of any edge"
puts $handle [join $lines \n]
close $handle

foreach corner $corners {
    puts [format "clock_arrivals: %s %d sinks, largest change %.4f ps" $corner \
        [dict size [dict get $arrivals after $corner]] [dict get $worst $corner]]
}
if {[llength $changed] > 0} {
    error "clock_arrivals: [llength $changed] sink arrivals changed by more than $tolerance ps, see $report"
}
puts "clock_arrivals: no sink changed by more than $tolerance ps"
