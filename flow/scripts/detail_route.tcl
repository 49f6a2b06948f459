# ============================================================================
# detail_route.tcl : detailed route on the global route guides
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 5_1_grt {SS FF}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -global_routing

detailed_route -output_drc $report_dir/5_2_route.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer

save_stage 5_2_route
