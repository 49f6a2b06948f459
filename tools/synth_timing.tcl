# ============================================================================
# synth_timing.tcl : gatesyn timing of the scan netlist at SS
# ============================================================================

set top     $::env(LEVEL)
set out     $::env(LEVEL_DIR)
set reports $out/reports

source $::env(TECH_DIR)/tech.tcl

read_liberty {*}$libs(SS)
foreach lib [concat $macro_libs $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs {*}$::env(BLOCK_LEFS)
source $::env(TECH_DIR)/rc.tcl

# Timed as written, with wires by fanout, ideal clocks and the constraints
# of the functional mode.
read_rtl -top $top $out/1_synth_scan.v
link_design -as_written $top
read_sdc -read_dir /opt/signoff $::env(SDC)

report_checks -path_count 20 > $reports/1_synth_scan_paths.rpt
set slack [worst_slack -max]
if {$slack >= 1e20} {
    error "synth_timing: no timed path in $top"
}

# The synthesis estimate prices wires by a rough placement and counts the
# widest nets as buffered. The netlist as written is timed with wires by
# fan-out from its area, and with the scan flops' setup, so it reads lower.
# The estimate was made with the stage margin in the uncertainty, which is
# given back here.
set handle [open $reports/1_synth_estimate.rpt]
set estimate 1e30
foreach {match value} [regexp -all -inline {slack (-?[0-9.]+)} [read $handle]] {
    set estimate [expr {min($estimate, $value)}]
}
close $handle
if {$estimate >= 1e20} {
    error "synth_timing: no slack in $reports/1_synth_estimate.rpt"
}
source [file join [file dirname [info script]] synth_margin.tcl]
set estimate [expr {$estimate + [synthesis_margin]}]

# SLVT share of the logic cells, counted as the layout stages count it:
# taps, fillers and macros aside.
set logic 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master -> flavour] || [string match TAPCELL* $master]} continue
    incr logic
    if {$flavour eq "SL"} { incr slvt }
}

set handle [open $reports/1_synth_timing.rpt w]
puts $handle [format "%-24s %s" stage 1_synth]
puts $handle [format "%-24s %.1f" slvt_percent [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]]
puts $handle [format "%-24s %.1f" setup_wns_ps $slack]
puts $handle [format "%-24s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $handle [format "%-24s %.1f" estimate_wns_ps $estimate]
close $handle
report_cell_usage -flat > $reports/1_synth_scan_cells.rpt
