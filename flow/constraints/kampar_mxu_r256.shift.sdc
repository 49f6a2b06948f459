# ============================================================================
# kampar_mxu_r256.shift.sdc : derivative tile constraints, scan shift mode
# ============================================================================

set period        10000
set scan_value    1
set macro_masters {fakeram_256x64 fakeregfile_64x64}
source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Ingress, egress, reset and scan ports
# ----------------------------------------------------------------------------

# The tester drives and samples every port 4 ns from the shift edge.
set input_budget  4000
set output_budget 4000

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $input_budget  [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0              [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0              [all_outputs]
