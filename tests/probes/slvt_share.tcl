# ============================================================================
# slvt_share.tcl : LVT cells swapped to SLVT until 40 % of cells
# ============================================================================

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow scripts common.tcl]

read_db $::env(PROBE_IN)

# Each cell keeps its footprint, so the placement stays legal.
set instances [logic_instances]
set wanted [expr {int(ceil(0.40 * [llength $instances]))}]
set slvt [expr {round([slvt_share] * [llength $instances])}]
foreach inst $instances {
    if {$slvt >= $wanted} break
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slvt
}

puts [format "SLVT share %.1f %% of %d cells" [expr {100 * [slvt_share]}] [llength $instances]]
write_db $::env(PROBE_OUT)
