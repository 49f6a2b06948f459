# ============================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ============================================================================

set top     $::env(LEVEL)
set out     $::env(LEVEL_DIR)
set reports $out/reports
file mkdir $reports

source $::env(TECH_DIR)/tech.tcl

# ----------------------------------------------------------------------------
# Libraries and wires
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the macros come last.
read_liberty {*}$libs(SS)
foreach lib [concat $macro_libs $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs {*}$::env(BLOCK_LEFS)
source $::env(TECH_DIR)/rc.tcl

set_dont_use [split [string trim [read [open $::env(TECH_DIR)/synth_dont_use.txt]]] "\n"]
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and are never joined, so the RTL check and the
# equivalence check pair them one to one. Stored values keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach block $::env(BLACK_BOXES) {
    read_rtl -blackbox $block
}
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Clock gates stay even where an enable is constant.
set_dont_touch [get_cells -quiet *u_icg]

# The estimate leaves out the 5 % derate of the constraints unless told, and
# then stops short of the margin.
set_layout_estimate -figures {derate 0.05}

# Aim past the clock by the stage margin that placement will spend.
set margin $::env(SYNTH_MARGIN)
set_clock_uncertainty -setup [expr {30 + $margin}] [get_clocks clk]

synthesize -stages $out/1_synth_stages
write_hints $out/1_synth_hints

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [get_clocks clk]
report_results              > $reports/1_synth_results.rpt
report_checks -path_count 20 > $reports/1_synth_paths.rpt
report_cell_usage -flat     > $reports/1_synth_cells.rpt
report_design_area          > $reports/1_synth_area.rpt
report_estimate -path_count 4 > $reports/1_synth_estimate.rpt

write_netlist $out/1_synth.v
write_reference -findings $out/1_synth_ref.found $out/1_synth_ref.v
