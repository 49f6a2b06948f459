# ============================================================================
# targets.tcl : flow targets that sign-off does not measure
# ============================================================================

source [file join [file dirname [file dirname [info script]]] scripts common.tcl]

set stage  $::env(CHECK_STAGE)
set report $::env(TARGETS_REPORT)
set rows   {}

# An ECO keeps the stages of the layout that it starts from: their reports
# are read from that layout's folder, and only the final one from this.
if {[info exists ::env(STAGE_REPORTS)] && $::env(STAGE_REPORTS) ne ""} {
    set stage_dir $::env(STAGE_REPORTS)
} else {
    set stage_dir $report_dir
}

proc row {name value limit verdict {note ""}} {
    lappend ::rows [format "%-24s %10s %12s  %-5s %s" $name $value $limit $verdict $note]
}

proc judged {name value limit ok {note ""}} {
    row $name $value $limit [expr {$ok ? "pass" : "FAIL"}] $note
}

# Figures of a flow report, one name and value a line.
proc figures {file} {
    set found {}
    if {![file exists $file]} { return $found }
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 2} { dict set found {*}$line }
    }
    close $handle
    return $found
}

# The last stage report of a step, such as 4_2_repair.rpt for step 4.
proc last_stage_report {step} {
    set found {}
    foreach file [glob -nocomplain -directory $::stage_dir ${step}_*.rpt] {
        if {[regexp "^${step}_\\d+_\\w+\\.rpt\$" [file tail $file]]} { lappend found $file }
    }
    lindex [lsort $found] end
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

read_kit
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------

set share [expr {100.0 * [slvt_share]}]
judged slvt_percent [format %.1f $share] [format "<= %.0f" [expr {100 * $slvt_limit}]] \
    [expr {$share <= 100 * $slvt_limit}] "$stage, [llength [logic_instances]] cells"

# The flow holds its working cap after every stage up to global route.
set shares {}
set over 0
foreach file [list $stage_dir/1_synth_timing.rpt [last_stage_report 3] [last_stage_report 4] [last_stage_report 5]] {
    set figures [figures $file]
    if {$file eq "" || ![dict exists $figures slvt_percent]} {
        lappend shares "[file tail $file] -"
        set over 1
        continue
    }
    set value [dict get $figures slvt_percent]
    lappend shares "[file rootname [file tail $file]] $value"
    if {$value > 100 * $slvt_cap} { set over 1 }
}
set highest [lmap {name value} [join $shares] { expr {[string is double -strict $value] ? $value : 1e9} }]
set highest [tcl::mathfunc::max {*}$highest]
judged slvt_stages_percent [expr {$highest < 1e9 ? [format %.1f $highest] : "-"}] \
    [format "<= %.0f" [expr {100 * $slvt_cap}]] [expr {!$over}] [join $shares ", "]

# ----------------------------------------------------------------------------
# Utilization and channels
# ----------------------------------------------------------------------------

set floorplan [figures $stage_dir/2_1_floorplan.rpt]

# The floorplan check judges the placed design; its verdicts are taken over.
set checked {}
if {[file exists $stage_dir/check_floorplan.rpt]} {
    set handle [open $stage_dir/check_floorplan.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] >= 2} { dict set checked [lindex $line 0] [lindex $line 1] }
    }
    close $handle
}

if {$level in {mxu_partition mxu_partition_r256}} {
    if {[dict exists $floorplan utilization_percent]} {
        set planned [dict get $floorplan utilization_percent]
        judged utilization_percent $planned "53 +- 1" \
            [expr {abs($planned - 53.0) <= 1.0 && [dict exists $checked utilization]
                   && [dict get $checked utilization] eq "pass"}] "at the floorplan"
    } else {
        row utilization_percent - "53 +- 1" FAIL "no utilization_percent in 2_1_floorplan.rpt"
    }

    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getName] in $fill_cells} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    row utilization_final_percent [format %.1f [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]] - info $stage
}

if {$level in {kampar_mxu kampar_mxu_r256}} {
    if {[dict exists $floorplan channel_um]} {
        set channel [dict get $floorplan channel_um]
        judged channel_um $channel "<= 12" \
            [expr {$channel <= 12.0 && [dict exists $checked channels] && [dict get $checked channels] eq "pass"}] \
            "every gap, per check_floorplan.rpt"
    } else {
        row channel_um - "<= 12" FAIL "no channel_um in 2_1_floorplan.rpt"
    }
}

# ----------------------------------------------------------------------------
# Stage margins at SS
# ----------------------------------------------------------------------------

# The bars are shares of the functional period (common.tcl, stage_bar).
row period_ps [functional_period] - info "bars [join [lmap s {synthesis placement clock_tree route} {stage_bar $s}] {, }] ps"

# The synthesis figure is its own estimate, which counts the widest nets as
# buffered. It stands only where the placed design buffered those nets and
# kept the margin through them (check_synth_buffers.rpt). The netlist as
# written, timed with wires by fan-out, is shown beside it.
set synthesis [figures $stage_dir/1_synth_timing.rpt]
set buffering [figures $stage_dir/check_synth_buffers.rpt]
set bar ">= [stage_bar synthesis]"
if {![dict exists $synthesis estimate_wns_ps] || ![string is double -strict [dict get $synthesis estimate_wns_ps]]} {
    row setup_synthesis_ps - $bar FAIL "no estimate_wns_ps in 1_synth_timing.rpt"
} elseif {![dict exists $buffering result] || ![dict exists $buffering nets]} {
    row setup_synthesis_ps [dict get $synthesis estimate_wns_ps] $bar FAIL "no result in check_synth_buffers.rpt"
} else {
    set slack [dict get $synthesis estimate_wns_ps]
    set written [expr {[dict exists $synthesis setup_wns_ps] ? [dict get $synthesis setup_wns_ps] : "-"}]
    judged setup_synthesis_ps $slack $bar [expr {$slack >= [stage_bar synthesis] && [dict get $buffering result] eq "pass"}] \
        "estimate, placed buffering [dict get $buffering result] on [dict get $buffering nets] nets, as written $written"
}

# Routing is judged on the final report, which is timed with extracted
# parasitics.
foreach {name file margin} [list \
        setup_placement_ps  [last_stage_report 3]  [stage_bar placement] \
        setup_clock_tree_ps [last_stage_report 4]  [stage_bar clock_tree] \
        setup_route_ps      $report_dir/final.rpt  [stage_bar route]] {
    set stage_figures [figures $file]
    if {[dict exists $stage_figures setup_wns_ps]} {
        set slack [dict get $stage_figures setup_wns_ps]
        judged $name $slack ">= $margin" [expr {$slack >= $margin}] [file tail $file]
    } else {
        row $name - ">= $margin" FAIL "no setup_wns_ps in [expr {$file eq "" ? "a stage report" : [file tail $file]}]"
    }
}

# ----------------------------------------------------------------------------
# Estimated against extracted parasitics
# ----------------------------------------------------------------------------

set spef $::env(CHECK_SPEF)
set long_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [um [$wire getLength]] > 20.0} { lappend long_nets $net }
}

if {![llength $long_nets]} {
    row rc_capacitance_percent - "+- 5" FAIL "$stage has no routed net over 20 um"
    row rc_slack_ps - "+- 10" FAIL "$stage is not routed"
} elseif {![file exists $spef]} {
    row rc_capacitance_percent - "+- 5" FAIL "no extracted parasitics $spef"
    row rc_slack_ps - "+- 10" FAIL "no extracted parasitics $spef"
} else {
    set ::clock_tree_built 1
    read_constraints func
    set_propagated_clock [all_clocks]
    set scene [sta::cmd_scene]

    # The estimate prices no net that case analysis holds constant, so the
    # scan enable is freed while wires are priced and held again for slack.
    set held_inputs [get_ports -quiet scan_en]
    unset_case_analysis $held_inputs

    # Wire capacitance of each long net and slack of every endpoint, first
    # with the extracted parasitics, then with the flow's estimate. In this
    # order a net that the extraction lacks shows as one without wire.
    foreach source {extracted estimated} {
        if {$source eq "extracted"} {
            read_spef $spef
        } else {
            estimate_parasitics -placement
        }
        set capacitance($source) {}
        foreach net $long_nets {
            lappend capacitance($source) [[sta::db_net_to_sta $net] wire_capacitance $scene max]
        }
        set_case_analysis 0 $held_inputs
        set endpoint_slack($source) {}
        foreach pin [sta::endpoints] {
            set value [get_property $pin slack_max]
            if {$value ne "" && abs($value) < 1e20} { dict set endpoint_slack($source) [get_full_name $pin] $value }
        }
        unset_case_analysis $held_inputs
    }

    set estimated [tcl::mathop::+ {*}$capacitance(estimated)]
    set extracted [tcl::mathop::+ {*}$capacitance(extracted)]
    set missing [llength [lsearch -all -exact -real $capacitance(extracted) 0.0]]
    set error [expr {$extracted > 0 ? 100.0 * ($estimated - $extracted) / $extracted : 1e9}]
    judged rc_capacitance_percent [format %+.1f $error] "+- 5" [expr {abs($error) <= 5.0 && !$missing}] \
        [format "%d nets over 20 um, mean %.2f fF extracted, %d without extracted wire" \
            [llength $long_nets] [expr {1e15 * $extracted / [llength $long_nets]}] $missing]

    # The worst endpoints are chosen by their extracted slack.
    set worst [lrange [lsort -real -stride 2 -index 1 $endpoint_slack(extracted)] 0 999]
    set difference 0.0
    set count 0
    foreach {pin value} $worst {
        if {![dict exists $endpoint_slack(estimated) $pin]} continue
        set difference [expr {$difference + [dict get $endpoint_slack(estimated) $pin] - $value}]
        incr count
    }
    set mean [expr {$count ? $difference / $count : 1e9}]
    judged rc_slack_ps [format %+.1f $mean] "+- 10" [expr {abs($mean) <= 10.0 && $count == 500}] \
        [format "mean over %d worst endpoints, worst %.1f ps extracted" $count [lindex $worst 1]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $report w]
puts $handle [format "%-24s %10s %12s  %-5s %s" "[file tail $level_dir] target" value limit result note]
puts $handle [join $rows "\n"]
close $handle
if {[lsearch -regexp $rows {\sFAIL\s}] >= 0} {
    error "targets: [file tail $level_dir] misses a target, see $report"
}
