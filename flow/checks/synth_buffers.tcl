# ============================================================================
# synth_buffers.tcl : nets left to layout, against the placed design
# ============================================================================

source [file join [file dirname [file dirname [info script]]] scripts common.tcl]

set listing $report_dir/1_synth_layout_nets.rpt
set report  $report_dir/check_synth_buffers.rpt

# A net passes where placement adds no more delay than the difference of the
# two stage margins, or where the paths through it keep the synthesis margin
# with all that placement adds.
set margin    [stage_bar synthesis]
set allowance [expr {$margin - [stage_bar placement]}]

proc plain {name} {
    string map {\\ ""} $name
}

# ----------------------------------------------------------------------------
# Synthesis list
# ----------------------------------------------------------------------------

if {![file exists $listing]} {
    error "synth_buffers: no $listing"
}
set handle [open $listing]
set count  -1
set nets   {}
foreach line [split [read $handle] "\n"] {
    switch -- [lindex $line 0] {
        nets { set count [lindex $line 1] }
        net  { dict set nets [lindex $line 1] [dict create driver [lindex $line 2] fanout [lindex $line 3] \
                   delay [lindex $line 6] slack [lindex $line 7] sinks {}] }
        sink { dict set nets [lindex $line 1] sinks [concat [dict get $nets [lindex $line 1] sinks] [list [lindex $line 2]]] }
    }
}
close $handle
if {$count != [dict size $nets]} {
    error "synth_buffers: $listing names $count nets and lists [dict size $nets]"
}

open_stage 3_2_place
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Placed nets
# ----------------------------------------------------------------------------

# From each driver the placed net is followed through the buffers and
# inverters that are not sinks of the synthesized net, down to its sinks.
set rows {}
set failures 0
dict for {name entry} $nets {
    set sinks [dict get $entry sinks]
    set driver [get_pins -quiet [dict get $entry driver]]
    if {![llength $driver]} {
        lappend rows [format "%-14s %6d  driver [dict get $entry driver] is gone  FAIL" $name [llength $sinks]]
        incr failures
        continue
    }

    set buffers 0
    set found {}
    set pending [list $driver]
    while {[llength $pending]} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {[plain [get_full_name $load]] in $sinks} {
                lappend found $load
                continue
            }
            set cell [get_cells -of_objects $load]
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                incr buffers
                lappend pending [get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }

    # A tie cell is not buffered but copied, one copy near each group of pins.
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {![llength $inputs]} {
        set master [get_property [get_cells -of_objects $driver] ref_name]
        set copies {}
        set reached [lmap load $found { plain [get_full_name $load] }]
        foreach sink $sinks {
            if {$sink in $reached} continue
            set pin [get_pins -quiet $sink]
            if {![llength $pin]} continue
            foreach source [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set cell [get_cells -of_objects $source]
                if {[get_property $cell ref_name] eq $master} {
                    lappend found $pin
                    dict set copies [get_full_name $cell] 1
                }
            }
        }
        incr buffers [dict size $copies]
    }

    # Delay from the latest input of the driver to the latest sink
    set placed -
    set start {}
    foreach input $inputs {
        set arrival [get_property $input arrival_max]
        if {$arrival ne "" && abs($arrival) < 1e20} { lappend start $arrival }
    }
    set end {}
    foreach load $found {
        set arrival [get_property $load arrival_max]
        if {$arrival ne "" && abs($arrival) < 1e20} { lappend end $arrival }
    }
    if {[llength $start] && [llength $end]} {
        set placed [format %.1f [expr {[tcl::mathfunc::max {*}$end] - [tcl::mathfunc::max {*}$start]}]]
    }

    # Sinks that placement rebuilt away are not looked for.
    set present 0
    foreach sink $sinks {
        if {[llength [get_pins -quiet $sink]]} { incr present }
    }

    set synthesis [dict get $entry delay]
    set slack     [dict get $entry slack]
    set kept      -
    set ok [expr {$buffers > 0 && [llength $found] == $present}]

    # A net that synthesis timed must be timed in placement too.
    if {$synthesis ne "-" && $placed eq "-"} {
        set ok 0
    } elseif {$synthesis ne "-"} {
        set added [expr {max(0.0, $placed - $synthesis)}]
        set kept  [format %.1f [expr {$slack - $added}]]
        set ok    [expr {$ok && ($added <= $allowance || $kept >= $margin)}]
    }
    if {!$ok} { incr failures }
    lappend rows [format "%-14s %6d %8d %7s %10s %8s %8s %8s  %s" $name [llength $sinks] $buffers \
        [llength $found]/$present $synthesis $placed $slack $kept [expr {$ok ? "pass" : "FAIL"}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $report w]
puts $handle [format "%-14s %6s %8s %7s %10s %8s %8s %8s  %s" net fanout buffers sinks synthesis placed slack kept result]
if {[llength $rows]} { puts $handle [join $rows "\n"] }
puts $handle [format "%-14s %d" nets [dict size $nets]]
puts $handle [format "%-14s %.0f" allowance_ps $allowance]
puts $handle [format "%-14s %s" result [expr {$failures ? "FAIL" : "pass"}]]
close $handle

set handle [open $report]
puts [read $handle]
close $handle
if {$failures} {
    error "synth_buffers: $failures of [dict size $nets] nets differ in placement, see $report"
}
