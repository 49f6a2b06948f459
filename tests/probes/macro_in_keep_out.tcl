# ============================================================================
# macro_in_keep_out.tcl : tile memory moved into the north-east keep-out
# ============================================================================

read_db $::env(PROBE_IN)
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# Memory nearest the corner
set chosen ""
set best 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "mxu_partition"} continue
    set box [$inst getBBox]
    set distance [expr {([$die xMax] - [$box xMax]) + ([$die yMax] - [$box yMax])}]
    if {$chosen eq "" || $distance < $best} {
        set chosen $inst
        set best $distance
    }
}
if {$chosen eq ""} { error "no memory in [$block getName]" }

# West edge 5 um inside the 30 um square, on the 0.048 um grid
set box    [$chosen getBBox]
set target [expr {[$die xMax] - 25 * $dbu}]
set shift  [expr {(($target - [$box xMin]) / 48) * 48}]
lassign [$chosen getLocation] x y
set status [$chosen getPlacementStatus]
$chosen setPlacementStatus PLACED
$chosen setLocation [expr {$x + $shift}] $y
$chosen setPlacementStatus $status

set box [$chosen getBBox]
puts [format "moved %s to x %.3f-%.3f, y %.3f-%.3f um" [$chosen getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
write_db $::env(PROBE_OUT)
