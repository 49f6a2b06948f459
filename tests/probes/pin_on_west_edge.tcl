# ============================================================================
# pin_on_west_edge.tcl : one partition pin moved off its east edge
# ============================================================================

read_db $::env(PROBE_IN)
set block [ord::get_db_block]
set die   [$block getDieArea]
set name  $::env(PROBE_PIN)

set bterm [$block findBTerm $name]
if {$bterm eq "NULL"} { error "no pin $name" }

# Same layer and height, flush with the west edge
foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer [$die xMin] $y0 [expr {[$die xMin] + $width}] $y1
    }
}

set box [[lindex [$bterm getBPins] 0] getBBox]
puts "moved $name to x [$box xMin]-[$box xMax], y [$box yMin]-[$box yMax] dbu"
write_db $::env(PROBE_OUT)
