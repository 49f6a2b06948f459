# ============================================================================
# handoff_sdc.tcl : constraints of one mode as written for integration
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Each mode in a session of its own, on the routed database with its tree
# built, so that the port delays stand at the mean arrival in numbers.
set mode $::env(HANDOFF_MODE)
read_kit
read_db $level_dir/final.odb
set ::clock_tree_built 1
read_constraints $mode
write_sdc -digits 3 $::env(HANDOFF_SDC)
