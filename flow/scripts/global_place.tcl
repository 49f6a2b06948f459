# ============================================================================
# global_place.tcl : global placement with scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

open_stage 2_3_scan
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# ----------------------------------------------------------------------------
# First placement and chains
# ----------------------------------------------------------------------------

# Chains are stitched by where their flops landed, then the placement is
# taken up again with the new links and with timing.
global_placement -density $place_density -skip_io

set lengths [stitch_scan_chains $scan_chains $scan_first_port $scan_strip]
puts "scan: chains of [join $lengths {, }] flops"
if {[tcl::mathfunc::max {*}$lengths] > $max_chain_length} {
    error "scan: a chain is longer than $max_chain_length flops"
}
report_scan_chains $report_dir/3_1_scan_chains.rpt $scan_first_port $scan_chains

global_placement -incremental -timing_driven -density $place_density -skip_io

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The clusters take legal sites on their grid among the fixed cells alone,
# and the detailed placement of the next stage fits the rest around them.
place_spare_cells

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_1_gpl
save_stage 3_1_gpl
