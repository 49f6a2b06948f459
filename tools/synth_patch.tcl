# ============================================================================
# synth_patch.tcl : gatesyn mapping of an ECO onto spare cell kinds
# ============================================================================

source $::env(TECH_DIR)/tech.tcl
read_liberty {*}$libs(SS)

# Only the kinds that the spare clusters hold may be used.
set handle [open $::env(SPARE_CELLS)]
set kinds [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $kinds] == 0} { error "synth_patch: no spare cell kinds in $::env(SPARE_CELLS)" }
set barred {}
foreach cell [get_lib_cells */*] {
    if {[get_name $cell] ni $kinds} { lappend barred [get_name $cell] }
}
set_dont_use $barred

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)
synthesize -goal area
write_netlist $::env(PATCH_OUT)
