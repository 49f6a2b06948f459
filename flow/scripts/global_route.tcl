# ============================================================================
# global_route.tcl : global route, antennas and repair on route estimates
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 4_1_cts {SS FF}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $report_dir/5_1_grt.congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit has no diode cell, so violations are mended with bridges on upper
# metal.
set antennas [check_antennas -report_file $report_dir/5_1_grt.antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    check_antennas -report_file $report_dir/5_1_grt.antenna.rpt
}

# ----------------------------------------------------------------------------
# Repair on route estimates
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_margin

# A partition's output drivers keep their cells through hold repair. A delay
# cell there slows the output arc of the partition's timing views, which the
# top's synthesis and sign-off read, even where the port had hold to spare.
set kept_drivers {}
if {$hold_keep_output_drivers} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && ![[$inst getMaster] isSequential]} {
                lappend kept_drivers [$inst getName]
            }
        }
    }
    set_dont_touch [get_cells $kept_drivers]
}
repair_hold $hold_margin
if {[llength $kept_drivers]} {
    unset_dont_touch [get_cells $kept_drivers]
}

set swapped [hold_slvt_cap]
puts "slvt: $swapped cells back to LVT, share [format %.1f [expr {100 * [slvt_share]}]] %"
detailed_placement
check_placement -verbose -report_file_name $report_dir/5_1_grt.placement.rpt
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt.congestion.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay min -corner FF -fields {slew cap} -digits 1 > $report_dir/5_1_grt.hold.rpt
report_stage 5_1_grt
save_stage 5_1_grt
