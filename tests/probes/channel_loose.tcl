# ============================================================================
# channel_loose.tcl : the narrow channels' grid check on the tile's power
# grid stage, as it is or with loose pieces added in memory
# ============================================================================

# PROBE_DB is read, and with PROBE_LOOSE=1 two pieces are added to VDD in
# the first narrow channel: an M5 strap stub and an M8 strap piece that ends
# inside it. The check fails when it finds a loose piece.

source flow/scripts/common.tcl
source flow/scripts/channel_grid.tcl
read_kit
read_db $::env(PROBE_DB)

set block [ord::get_db_block]
if {[info exists ::env(PROBE_LOOSE)] && $::env(PROBE_LOOSE)} {
    set channels [narrow_channels $partition_master $macro_halo $row_height]
    if {![llength $channels]} { error "channel_loose: no narrow channel" }
    lassign [lindex $channels 0] name x0 y0 x1 y1
    set net   [$block findNet VDD]
    set swire [odb::dbSWire_create $net ROUTED]
    set tech  [ord::get_db_tech]
    set mid   [expr {($x0 + $x1) / 2}]
    odb::dbSBox_create $swire [$tech findLayer M5] $mid $y0 [expr {$mid + 120}] $y1 STRIPE
    odb::dbSBox_create $swire [$tech findLayer M8] [expr {$mid + 2000}] $y0 [expr {$mid + 12000}] [expr {$y0 + 1000}] STRIPE
    puts "channel_loose: M5 and M8 pieces added to VDD in channel $name"
}

lassign [check_channel_grid $::env(PROBE_REPORT) $partition_master $macro_halo $row_height] channels loose
puts "channel_loose: $channels narrow channels, $loose loose pieces"
if {$channels == 0 || $loose > 0} {
    error "channel_loose: FAIL"
}
puts "channel_loose: pass"
