# ============================================================================
# mxu_partition_r256.func.sdc : derivative partition constraints, functional mode
# ============================================================================

set period        1000
set scan_value    0
set macro_masters {fakeram_256x64 fakeregfile_128x64}
source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

# Inputs are registered at the pins and outputs leave flops, so the top
# takes 55 % of the period on each side and the partition 45 %.
set boundary_delay [expr {round(0.55 * $period)}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $boundary_delay [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0               [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary_delay [all_outputs]
set_output_delay {*}$outside -min 0               [all_outputs]
