# ============================================================================
# rc_split.tcl : estimated against extracted parasitics by net class
# ============================================================================

source [file join [file dirname [file dirname [info script]]] scripts common.tcl]

set report   $::env(RC_REPORT)
set scratch  [file rootname $report]
set spef     $::env(CHECK_SPEF)
set worst_count 500

# The full adder's inputs are M2 bars across the cell, reached anywhere along
# their length, so its nets are followed as a class of their own.
set adder_masters {FAx1_*}

if {![file exists $spef]} {
    error "rc_split: no extracted parasitics $spef"
}
file mkdir $scratch

read_kit
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Wire values of the set-up
# ----------------------------------------------------------------------------

set handle [open $::env(TECH_DIR)/rc.tcl]
set rc_text [read $handle]
close $handle
foreach {- layer r c} [regexp -all -inline -line {^set_layer_rc -layer (\S+)\s+-resistance (\S+) -capacitance (\S+)} $rc_text] {
    set layer_r($layer) [expr {1000.0 * $r}]
    set layer_c($layer) $c
}
foreach {- cut r} [regexp -all -inline -line {^set_layer_rc -via (\S+)\s+-resistance (\S+)} $rc_text] {
    set cut_r($cut) [expr {1000.0 * $r}]
}
if {![array size layer_c] || ![array size cut_r]} {
    error "rc_split: no layer values in $::env(TECH_DIR)/rc.tcl"
}

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------

# Length per layer in um and cuts per via layer, from the wire encoding.
set decoder [odb::dbWireDecoder]
proc wire_geometry {wire} {
    set lengths {}
    set cuts {}
    set decoder $::decoder
    $decoder begin $wire
    set previous {}
    set layer ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set step [expr {(abs([lindex $point 0] - [lindex $previous 0])
                               + abs([lindex $point 1] - [lindex $previous 1])) / $::dbu}]
                if {[dict exists $lengths $layer]} { set step [expr {[dict get $lengths $layer] + $step}] }
                dict set lengths $layer $step
            }
            set previous $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            dict incr cuts V[string range [[$via getBottomLayer] getName] 1 end]
            set layer [[$decoder getLayer] getName]
        }
    }
    list $lengths $cuts
}

set nets {}
set db_nets {}
set pin_net {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    foreach iterm [$net getITerms] {
        dict set pin_net [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name
    }
    foreach bterm [$net getBTerms] {
        dict set pin_net [$bterm getName] $name
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    set masters {}
    set macro 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        lappend masters [$master getName]
        if {[$master isBlock]} { set macro 1 }
    }
    set adder 0
    foreach pattern $adder_masters {
        if {[lsearch -glob $masters $pattern] >= 0} { set adder 1 }
    }
    lassign [wire_geometry $wire] lengths cuts
    dict set db_nets $name $net
    dict set nets $name [dict create \
        length  [expr {[$wire getLength] / $dbu}] \
        clock   [expr {[$net getSigType] eq "CLOCK"}] \
        fanout  [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] \
        macro   $macro adder $adder masters $masters \
        layers  $lengths cuts $cuts]
}
if {![dict size $nets]} {
    error "rc_split: [file tail $::env(CHECK_DB)] has no routed net"
}

# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------

proc classes {record} {
    dict with record {}
    if {$clock} { return [list clock] }
    set found [list signal]
    foreach {low high label} {0 2 "0-2 um" 2 5 "2-5 um" 5 20 "5-20 um" 20 50 "20-50 um" 50 1e9 "over 50 um"} {
        if {$length > $low && $length <= $high} { lappend found "length $label" }
    }
    foreach {low high label} {0 1 "1" 1 4 "2-4" 4 16 "5-16" 16 1e9 "over 16"} {
        if {$fanout > $low && $fanout <= $high} { lappend found "fanout $label" }
    }
    if {$adder} {
        lappend found "full-adder pin"
    } elseif {$length <= 5.0} {
        lappend found "other, 0-5 um"
    }
    if {$macro} { lappend found "macro pin" }
    return $found
}

set class_order {signal clock {length 0-2 um} {length 2-5 um} {length 5-20 um} {length 20-50 um}
    {length over 50 um} {fanout 1} {fanout 2-4} {fanout 5-16} {fanout over 16}
    {full-adder pin} {other, 0-5 um} {macro pin}}
set net_class {}
dict for {name record} $nets {
    dict set net_class $name [classes $record]
}

# ----------------------------------------------------------------------------
# Parasitics readers
# ----------------------------------------------------------------------------

# Resistance of each net, the sum of its resistors in a SPEF file.
proc spef_resistance {file} {
    set names {}
    set result {}
    set net ""
    set section ""
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set first [lindex [split $line] 0]
        if {$section eq "map" && [regexp {^\*\d+$} $first]} {
            dict set names $first [string map {\\ ""} [lindex [split $line] 1]]
            continue
        }
        switch -- $first {
            *NAME_MAP { set section map }
            *D_NET {
                set key [lindex [split $line] 1]
                set net [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ ""} $key]}]
                dict set result $net 0.0
                set section net
            }
            *RES { set section res }
            *CAP - *CONN - *END { set section net }
            default {
                set words [regexp -all -inline {\S+} $line]
                if {$section eq "res" && [llength $words] == 4} {
                    dict set result $net [expr {[dict get $result $net] + [lindex $words 3]}]
                } elseif {$section eq "map" && $first ne ""} {
                    set section ""
                }
            }
        }
    }
    close $handle
    return $result
}

# A copy of an estimated SPEF file with the capacitance of some nets scaled.
proc scale_spef {from to ratios} {
    set names {}
    set ratio 1.0
    set section ""
    set in [open $from]
    set out [open $to w]
    while {[gets $in line] >= 0} {
        set words [split $line]
        set first [lindex $words 0]
        if {$section eq "map" && [regexp {^\*\d+$} $first]} {
            dict set names $first [string map {\\ ""} [lindex $words 1]]
        } elseif {$first eq "*NAME_MAP"} {
            set section map
        } elseif {$first eq "*D_NET"} {
            set key [lindex $words 1]
            set net [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ ""} $key]}]
            set ratio [expr {[dict exists $ratios $net] ? [dict get $ratios $net] : 1.0}]
            set line "*D_NET $key [expr {[lindex $words 2] * $ratio}]"
            set section net
        } elseif {$first eq "*CAP"} {
            set section cap
        } elseif {$first in {*RES *CONN *END}} {
            set section net
        } elseif {$section eq "cap" && [llength $words] == 3} {
            set line "[join [lrange $words 0 1] " "] [expr {[lindex $words 2] * $ratio}]"
        }
        puts $out $line
    }
    close $in
    close $out
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# The estimate prices no net that case analysis holds, as in the targets
# check: the scan enable is freed while wires are priced.
set held_inputs [get_ports -quiet scan_en]

proc wire_capacitance {} {
    set result {}
    dict for {name net} $::db_nets {
        dict set result $name [expr {1e15 * [[sta::db_net_to_sta $net] wire_capacitance $::scene max]}]
    }
    return $result
}

proc endpoint_slack {} {
    set result {}
    foreach pin [sta::endpoints] {
        set value [get_property $pin slack_max]
        if {$value ne "" && abs($value) < 1e20} {
            set name [get_full_name $pin]
            dict set result $name $value
            set ::endpoint_pin($name) $pin
        }
    }
    return $result
}

# One path per endpoint: slack, capture clock, CRPR, setup, launch clock at
# the register's clock pin, and the data path points (pin, arrival, driver).
proc path_record {endpoint} {
    set path_end [lindex [find_timing_paths -to $::endpoint_pin($endpoint) -path_delay max -group_path_count 1] 0]
    set points {}
    foreach point [$path_end points] {
        set pin [$point pin]
        lappend points [list [get_full_name $pin] [expr {1e12 * [$point arrival]}] [$pin is_driver]]
    }
    set start [[lindex [$path_end points] 0] pin]
    set launch 0.0
    if {![$start is_top_level_port]} {
        set clock_pin [get_pins -quiet -of_objects [$start instance] -filter "is_register_clock==1"]
        if {$clock_pin ne ""} {
            set launch [expr {1e12 * [sta::time_ui_sta [get_property $clock_pin arrival_max_rise]]}]
        }
    }
    dict create slack [expr {1e12 * [$path_end slack]}] \
        capture [expr {1e12 * [$path_end target_clk_delay]}] \
        crpr [expr {1e12 * [$path_end check_crpr]}] \
        setup [expr {1e12 * [$path_end margin]}] \
        launch $launch points $points
}

proc path_parts {record} {
    set points [dict get $record points]
    set start [lindex $points 0 1]
    set cells 0.0
    set wires 0.0
    foreach previous [lrange $points 0 end-1] point [lrange $points 1 end] {
        set step [expr {[lindex $point 1] - [lindex $previous 1]}]
        if {[lindex $point 2]} {
            set cells [expr {$cells + $step}]
        } else {
            set wires [expr {$wires + $step}]
        }
    }
    set launch [dict get $record launch]
    dict create "launch clock" $launch "clock to output" [expr {$start - $launch}] \
        "data cells" $cells "data wires" $wires \
        "capture clock" [dict get $record capture] CRPR [dict get $record crpr] \
        setup [dict get $record setup] slack [dict get $record slack]
}

proc mean_difference {slack worst} {
    set sum 0.0
    set count 0
    foreach {pin value} $worst {
        if {![dict exists $slack $pin]} continue
        set sum [expr {$sum + [dict get $slack $pin] - $value}]
        incr count
    }
    expr {$count ? $sum / $count : 1e9}
}

# Extracted
unset_case_analysis $held_inputs
read_spef $spef
set capacitance(extracted) [wire_capacitance]
set resistance(extracted)  [spef_resistance $spef]
set_case_analysis 0 $held_inputs
set slack(extracted) [endpoint_slack]
set worst [lrange [lsort -real -stride 2 -index 1 $slack(extracted)] 0 [expr {2 * $worst_count - 1}]]
if {[llength $worst] != 2 * $worst_count} {
    error "rc_split: fewer than $worst_count timed endpoints"
}
foreach {pin value} $worst {
    dict set paths(extracted) $pin [path_record $pin]
}

# Estimated
unset_case_analysis $held_inputs
estimate_parasitics -placement -spef_file $scratch/estimated.spef
set capacitance(estimated) [wire_capacitance]
set resistance(estimated)  [spef_resistance $scratch/estimated.spef]
set_case_analysis 0 $held_inputs
set slack(estimated) [endpoint_slack]
foreach {pin value} $worst {
    dict set paths(estimated) $pin [path_record $pin]
}

# Extracted wire capacitance put on one class at a time
set substituted {}
foreach class {none {full-adder pin} {other, 0-5 um} {length 5-20 um} {length 20-50 um} {length over 50 um} clock} {
    set ratios {}
    dict for {name classes} $net_class {
        if {$class ni $classes} continue
        set estimated [dict get $capacitance(estimated) $name]
        if {$estimated > 0} {
            dict set ratios $name [expr {[dict get $capacitance(extracted) $name] / $estimated}]
        }
    }
    scale_spef $scratch/estimated.spef $scratch/substituted.spef $ratios
    unset_case_analysis $held_inputs
    read_spef $scratch/substituted.spef
    set_case_analysis 0 $held_inputs
    dict set substituted $class [list [dict size $ratios] [mean_difference [endpoint_slack] $worst]]
}
file delete $scratch/substituted.spef

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
proc line {args} { lappend ::lines [format {*}$args] }
proc percent {estimated extracted} {
    if {$extracted <= 0} { return - }
    format %+.1f [expr {100.0 * ($estimated - $extracted) / $extracted}]
}

line "%s" "$level, [file tail $::env(CHECK_DB)], placement estimate against [file tail $spef]"
line ""

# Nets by class
line "%-18s %6s %9s %9s %9s %7s %9s %9s %7s" class nets "um" "est fF" "ext fF" "C %" \
    "est ohm" "ext ohm" "R %"
foreach class $class_order {
    set count 0
    foreach key {length est_c ext_c est_r ext_r} { set sum($key) 0.0 }
    dict for {name classes} $net_class {
        if {$class ni $classes} continue
        incr count
        set sum(length) [expr {$sum(length) + [dict get $nets $name length]}]
        foreach source {estimated extracted} key {est ext} {
            if {[dict exists $capacitance($source) $name]} {
                set sum(${key}_c) [expr {$sum(${key}_c) + [dict get $capacitance($source) $name]}]
            }
            if {[dict exists $resistance($source) $name]} {
                set sum(${key}_r) [expr {$sum(${key}_r) + [dict get $resistance($source) $name]}]
            }
        }
    }
    if {!$count} continue
    line "%-18s %6d %9.0f %9.1f %9.1f %7s %9.0f %9.0f %7s" $class $count $sum(length) \
        $sum(est_c) $sum(ext_c) [percent $sum(est_c) $sum(ext_c)] \
        $sum(est_r) $sum(ext_r) [percent $sum(est_r) $sum(ext_r)]
}
line ""

# Estimated over extracted capacitance by the masters on the net, for signal
# nets up to 20 um. Each net's difference is shared among its pins.
set excess {}
set pins {}
dict for {name record} $nets {
    if {[dict get $record clock] || [dict get $record length] > 20.0} continue
    set masters [dict get $record masters]
    if {![llength $masters]} continue
    set net_excess [expr {[dict get $capacitance(estimated) $name] - [dict get $capacitance(extracted) $name]}]
    foreach master $masters {
        set base [regsub {_ASAP7_75t_S?L$} $master ""]
        dict incr pins $base
        set portion [expr {$net_excess / [llength $masters]}]
        if {[dict exists $excess $base]} { set portion [expr {[dict get $excess $base] + $portion}] }
        dict set excess $base $portion
    }
}
line "%-18s %6s %11s %11s" "master, <= 20 um" pins "excess fF" "aF per pin"
set ranked [lsort -real -decreasing -stride 2 -index 1 $excess]
foreach {base value} [lrange $ranked 0 11] {
    line "%-18s %6d %11.1f %11.1f" $base [dict get $pins $base] $value [expr {1000.0 * $value / [dict get $pins $base]}]
}
line ""

# Routed layers of signal nets, and the signal wire that they give
foreach {label limit} {"signal over 20 um" 20.0 "every signal net" 0.0} {
    set total 0.0
    array unset share
    array unset cut_count
    dict for {name record} $nets {
        if {[dict get $record clock] || [dict get $record length] <= $limit} continue
        set total [expr {$total + [dict get $record length]}]
        dict for {layer value} [dict get $record layers] {
            set share($layer) [expr {([info exists share($layer)] ? $share($layer) : 0.0) + $value}]
        }
        dict for {cut value} [dict get $record cuts] {
            set cut_count($cut) [expr {([info exists cut_count($cut)] ? $cut_count($cut) : 0) + $value}]
        }
    }
    line "%-18s %8s %8s %10s %10s %6s %9s" $label share "cut/um" "c fF/um" "r ohm/um" cut "ohm/cut"
    set mean_c 0.0
    set mean_r 0.0
    set via_r 0.0
    foreach layer [lsort -dictionary [array names layer_c]] {
        set cut V[string range $layer 1 end]
        if {![info exists share($layer)] && ![info exists cut_count($cut)]} continue
        set fraction [expr {[info exists share($layer)] ? $share($layer) / $total : 0.0}]
        set density [expr {[info exists cut_count($cut)] ? $cut_count($cut) / $total : 0.0}]
        set mean_c [expr {$mean_c + $fraction * $layer_c($layer)}]
        set mean_r [expr {$mean_r + $fraction * $layer_r($layer)}]
        set via_r  [expr {$via_r + $density * $cut_r($cut)}]
        line "%-18s %8.3f %8.3f %10.4f %10.2f %6s %9.1f" $layer $fraction $density \
            $layer_c($layer) $layer_r($layer) $cut $cut_r($cut)
    }
    line "%-18s %8s %8s %10.4f %10.2f %6s %9.2f" "mean" "" "" $mean_c [expr {$mean_r + $via_r}] "vias" $via_r
    line ""
}

# Slack of the worst endpoints, estimated less extracted, by part of the path
set parts_order {"launch clock" "clock to output" "data cells" "data wires" "capture clock" CRPR setup slack}
foreach part $parts_order { set difference($part) 0.0 }
set same 0
dict for {pin record} $paths(extracted) {
    set extracted_parts [path_parts $record]
    set estimated_parts [path_parts [dict get $paths(estimated) $pin]]
    foreach part $parts_order {
        set difference($part) [expr {$difference($part) + [dict get $estimated_parts $part] - [dict get $extracted_parts $part]}]
    }
}
line "%-18s %10s" "$worst_count worst" "est-ext ps"
foreach part $parts_order {
    line "%-18s %+10.2f" $part [expr {$difference($part) / $worst_count}]
}
line ""

# Data cell delay by class of the driven net, on endpoints whose path keeps
# its pins under both parasitics
foreach class $class_order { set stages($class) 0; set delay($class) 0.0 }
dict for {pin record} $paths(extracted) {
    set extracted_points [dict get $record points]
    set estimated_points [dict get $paths(estimated) $pin points]
    if {[lmap point $extracted_points {lindex $point 0}] ne [lmap point $estimated_points {lindex $point 0}]} continue
    incr same
    foreach previous [lrange $extracted_points 0 end-1] point [lrange $extracted_points 1 end] \
            estimated_previous [lrange $estimated_points 0 end-1] estimated_point [lrange $estimated_points 1 end] {
        if {![lindex $point 2] || ![dict exists $pin_net [lindex $point 0]]} continue
        set net [dict get $pin_net [lindex $point 0]]
        if {![dict exists $net_class $net]} continue
        set change [expr {([lindex $estimated_point 1] - [lindex $estimated_previous 1])
                          - ([lindex $point 1] - [lindex $previous 1])}]
        foreach class [dict get $net_class $net] {
            incr stages($class)
            set delay($class) [expr {$delay($class) + $change}]
        }
    }
}
line "%-18s %10s %10s" "cells driving" "stages" "est-ext ps"
foreach class $class_order {
    if {!$stages($class)} continue
    line "%-18s %10.2f %+10.2f" $class [expr {double($stages($class)) / $same}] [expr {$delay($class) / $same}]
}
line "%s" "per endpoint, over $same endpoints whose path keeps its pins"
line ""

# Mean slack difference with extracted wire capacitance on one class
line "%-18s %6s %10s" "extracted C on" nets "est-ext ps"
dict for {class result} $substituted {
    line "%-18s %6d %+10.2f" $class {*}$result
}

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
