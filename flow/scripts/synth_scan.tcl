# ============================================================================
# synth_scan.tcl : synthesized netlist with scan flops, for timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_kit
read_verilog $level_dir/1_synth.v
link_design $level

set swapped [swap_scan_flops]
puts "scan: $swapped flops swapped to scan twins"
write_verilog $level_dir/1_synth_scan.v
