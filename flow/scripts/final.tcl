# ============================================================================
# final.tcl : hand-off database, DEF, netlist, SPEF and figures
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 6_1_eco {SS FF}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules for every corner. The file is read
# for each corner on its own, since one read serves only the first.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $level_dir/final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/final.setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.electrical.rpt
report_clock_skew -digits 1 > $report_dir/final.skew.rpt
drt::check_drc -output_file $report_dir/final.drc.rpt

set markers [[$block findMarkerCategory DRC] getMarkerCount]

# Cell area without fillers and taps, and utilization with taps and macros.
set cell_area 0.0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set used [expr {$used + $area}]
    if {![$master isBlock] && [$master getName] ne $tap_cell} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set handle [open $report_dir/final.rpt w]
puts $handle [format "%-24s %.1f" setup_wns_ps [worst_slack -max]]
puts $handle [format "%-24s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $handle [format "%-24s %.1f" hold_wns_ps [worst_slack -min]]
puts $handle [format "%-24s %.1f" hold_tns_ps [total_negative_slack -min]]
puts $handle [format "%-24s %d" slew_violations [sta::max_slew_violation_count]]
puts $handle [format "%-24s %d" cap_violations [sta::max_capacitance_violation_count]]
puts $handle [format "%-24s %d" drc_markers $markers]
puts $handle [format "%-24s %d" cells [llength [logic_instances]]]
puts $handle [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $handle [format "%-24s %.1f" core_area_um2 $core_area]
puts $handle [format "%-24s %.1f" utilization_percent [expr {100.0 * $used / $core_area}]]
puts $handle [format "%-24s %.1f" slvt_percent [expr {100.0 * [slvt_share]}]]
close $handle

report_spares $report_dir/spares.rpt

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells [lmap cell $fill_cells { regsub {_L$} $cell _SL }]] \
    $level_dir/final.v
write_sdc $level_dir/final.sdc
