# ============================================================================
# eco_route_readback.tcl : spliced ECO DEF read back, checked and extracted
# ============================================================================

source [file join [file dirname [file dirname [info script]]] flow scripts common.tcl]

set ::clock_tree_built 1
read_kit
read_def $::env(READBACK_DEF)
read_constraints
set block [ord::get_db_block]
set report $::env(READBACK_REPORT)
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Listed nets
# ----------------------------------------------------------------------------

set listed {}
set handle [open $::env(ECO_NETS)]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { lappend listed [string trim $line] }
}
close $handle

set unrouted {}
set open {}
set antennas 0
foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route_readback: no net $name in $::env(READBACK_DEF)" }
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
        continue
    }
    if {[pin_groups $net] > 1} { lappend open $name }
    incr antennas [check_antennas -net $name]
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

drt::check_drc -output_file [file rootname $report].drc.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]

set handle [open $report w]
puts $handle [format "%-24s %s" def $::env(READBACK_DEF)]
puts $handle [format "%-24s %d" nets_listed [llength $listed]]
puts $handle [format "%-24s %d" nets_unrouted [llength $unrouted]]
puts $handle [format "%-24s %d" nets_open [llength $open]]
puts $handle [format "%-24s %d" antenna_violations $antennas]
puts $handle [format "%-24s %d" drc_markers $markers]
foreach name [concat $unrouted $open] {
    puts $handle "open $name"
}
close $handle

set handle [open $report]
puts [read $handle]
close $handle
if {[llength $unrouted] + [llength $open] + $antennas + $markers > 0} {
    error "eco_route_readback: $::env(READBACK_DEF) fails, see $report"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(READBACK_SPEF)
