# ============================================================================
# eco2_load.tcl : ECO 2's spliced DEF into the ECO's database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_kit
read_def $::env(ECO_DEF)
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

set block [ord::get_db_block]

# Every signal net with pins on two cells or more must have wires.
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} {
    error "eco2: [llength $open] nets without wires, first [lrange $open 0 4]"
}

check_placement -verbose -report_file_name $report_dir/6_1_eco.placement.rpt
save_stage 6_1_eco
