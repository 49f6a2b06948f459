# ============================================================================
# spare_kinds.tcl : logic kinds of a routed level's spare cells
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $::env(ECO_START)

set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^spare_\d+_} [$inst getName]]} continue
    if {[$master isSequential] || [string match TIE* [$master getName]]} continue
    dict set kinds [$master getName] 1
}
if {[dict size $kinds] == 0} { error "spare_kinds: no spare logic cells in $::env(ECO_START)" }

set handle [open $::env(SPARE_CELLS) w]
puts $handle [join [lsort [dict keys $kinds]] "\n"]
close $handle
