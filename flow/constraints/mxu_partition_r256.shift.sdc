# ============================================================================
# mxu_partition_r256.shift.sdc : derivative partition constraints, scan shift mode
# ============================================================================

set period        10000
set scan_value    1
set macro_masters {fakeram_256x64 fakeregfile_128x64}
source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set boundary_delay 4000

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $boundary_delay [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0               [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary_delay [all_outputs]
set_output_delay {*}$outside -min 0               [all_outputs]
