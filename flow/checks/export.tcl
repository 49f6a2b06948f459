# ============================================================================
# export.tcl : netlist, scan flops and parasitics of a checkpoint
# ============================================================================

source [file join [file dirname [file dirname [info script]]] scripts common.tcl]
source [file join [file dirname [file dirname [info script]]] scripts scan.tcl]

set out_dir $::env(CHECK_DIR)
file mkdir $out_dir

read_kit
read_db $::env(CHECK_DB)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out_dir/netlist.v

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# A block's flops count once for each instance, from the block's own export.
set flops [llength [scan_flops]]
foreach {master file} $::env(BLOCK_FLOPS) {
    set handle [open $file]
    set count [lindex [read $handle] 1]
    close $handle
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { incr flops $count }
    }
}
set handle [open $out_dir/flops.rpt w]
puts $handle [format "%-14s %8d" scan_flops $flops]
close $handle

# ----------------------------------------------------------------------------
# Estimated parasitics
# ----------------------------------------------------------------------------

source $::env(TECH_DIR)/rc.tcl
estimate_parasitics -placement -spef_file $out_dir/estimated.spef
