# ============================================================================
# netlist.tcl : logic netlist of a checkpoint without the scan outputs
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(NETLIST_STAGE)
read_kit
read_db $level_dir/$stage.odb

# The scan outputs are compared nowhere: the reference has none, since the
# chains exist only in layout.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

set physical {}
foreach master [concat [list $tap_cell] $fill_cells] {
    lappend physical $master
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
