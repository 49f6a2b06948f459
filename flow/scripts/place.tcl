# ============================================================================
# place.tcl : electrical repair, setup repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_1_gpl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every input gets a buffer of its own, since sign-off wants one at each
# port that switches and some inputs meet gates ahead of their registers.
buffer_ports -inputs

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_margin

# Repair takes SLVT freely; the cap is restored from the cells with most slack.
estimate_parasitics -placement
set swapped [hold_slvt_cap]
puts "slvt: $swapped cells back to LVT, share [format %.1f [expr {100 * [slvt_share]}]] %"

detailed_placement
check_placement -verbose -report_file_name $report_dir/3_2_place.placement.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_2_place
save_stage 3_2_place
