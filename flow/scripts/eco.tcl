# ============================================================================
# eco.tcl : last repairs on extracted parasitics of the routed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 5_3_fill {SS FF}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]

proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::level_dir/6_1_eco.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $::level_dir/6_1_eco.spef
    }
}

proc violations {} {
    dict create \
        setup       [expr {[worst_slack -max] < 0}] \
        hold        [expr {[worst_slack -min] < 0}] \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]
}

# ----------------------------------------------------------------------------
# Violations on extracted parasitics
# ----------------------------------------------------------------------------

extract
set before [violations]
set report [open $report_dir/6_1_eco.rpt w]
puts $report [format "%-24s %.1f" setup_wns_before_ps [worst_slack -max]]
puts $report [format "%-24s %.1f" hold_wns_before_ps [worst_slack -min]]
puts $report [format "%-24s %d" slew_before [dict get $before slew]]
puts $report [format "%-24s %d" capacitance_before [dict get $before capacitance]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells are recorded first, so that every net whose pins were resized, moved
# or added loses its wires and is routed again.
if {[tcl::mathop::+ {*}[dict values $before]] == 0} {
    puts "eco: nothing to repair"
    puts $report [format "%-24s %s" repaired none]
} else {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_hold $hold_margin
    detailed_placement

    set touched [dict create]
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells [$inst getName]] && [dict get $cells [$inst getName]] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental

    detailed_route -output_drc $report_dir/6_1_eco.drc.rpt \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer

    set fillers {}
    foreach cell [lsearch -all -inline $fill_cells FILLER*] {
        lappend fillers $cell [regsub {_L$} $cell _SL]
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose -report_file_name $report_dir/6_1_eco.placement.rpt

    extract
    set after [violations]
    puts $report [format "%-24s %d" nets_routed_again [dict size $touched]]
    puts $report [format "%-24s %.1f" setup_wns_after_ps [worst_slack -max]]
    puts $report [format "%-24s %.1f" hold_wns_after_ps [worst_slack -min]]
    puts $report [format "%-24s %d" slew_after [dict get $after slew]]
    puts $report [format "%-24s %d" capacitance_after [dict get $after capacitance]]
}
close $report

save_stage 6_1_eco
