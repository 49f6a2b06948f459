# ============================================================================
# fill.tcl : filler cells in every free site of the rows
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $level_dir/5_2_route.odb

# The kit's decap cells carry M1 inside, which the routed wires do not
# avoid, so only the plain fillers go in after routing. Gaps beside SLVT
# cells take the SLVT fillers, whose implant matches.
set fillers {}
foreach cell [lsearch -all -inline $fill_cells FILLER*] {
    lappend fillers $cell [regsub {_L$} $cell _SL]
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $report_dir/5_3_fill.placement.rpt

save_stage 5_3_fill
