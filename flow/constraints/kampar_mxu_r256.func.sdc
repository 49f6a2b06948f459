# ============================================================================
# kampar_mxu_r256.func.sdc : derivative tile constraints, functional mode
# ============================================================================

set period        1000
set scan_value    0
set macro_masters {fakeram_256x64 fakeregfile_64x64}
source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Ingress, egress, reset and scan ports
# ----------------------------------------------------------------------------

# Both valid/ready ports face a NoC router by abutment.
set input_budget  450
set output_budget 500

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $input_budget  [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0              [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0              [all_outputs]
