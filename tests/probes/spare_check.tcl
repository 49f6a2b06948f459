# ============================================================================
# spare_check.tcl : spare count of a checkpoint, one spare moved on request
# ============================================================================

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow scripts common.tcl]

read_db $::env(PROBE_DB)

# The copy in memory takes the move, the checkpoint on disk stays as it is.
if {[info exists ::env(PROBE_MOVE)]} {
    set inst [[ord::get_db_block] findInst $::env(PROBE_MOVE)]
    if {$inst eq "NULL"} { error "no instance $::env(PROBE_MOVE)" }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 2 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]}] $y
    $inst setPlacementStatus $status
    puts [format "moved %s from x %.3f to %.3f um" [$inst getName] [um $x] [um [lindex [$inst getLocation] 0]]]
}

check_spares $::env(PROBE_STAGE)
