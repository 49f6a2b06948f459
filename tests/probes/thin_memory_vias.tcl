# ============================================================================
# thin_memory_vias.tcl : the tile's power grid with the memories' rail vias
# thinned out
# ============================================================================

# Every special via from M4 to M5 that lies over one of the tile's memories
# is removed, but for one in PROBE_KEEP (default 16) of each net, so that
# each memory's M4 rails reach the grid through a few vias only. The grid
# of releases 1.0 to 1.4 had about one in eight of today's vias there.

read_db $::env(PROBE_IN)
set block [ord::get_db_block]
set keep  [expr {[info exists ::env(PROBE_KEEP)] ? $::env(PROBE_KEEP) : 16}]

set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "mxu_partition"} continue
    lappend memories [$inst getBBox]
}
if {![llength $memories]} { error "thin_memory_vias: no memory in [$block getName]" }

proc over_memory {box memories} {
    foreach m $memories {
        if {[$box xMin] >= [$m xMin] && [$box xMax] <= [$m xMax] &&
            [$box yMin] >= [$m yMin] && [$box yMax] <= [$m yMax]} { return 1 }
    }
    return 0
}

foreach net {VDD VSS} {
    set found 0
    set removed 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {$via eq "NULL" || ![string match -nocase "via45*" [$via getName]]} continue
            if {![over_memory $box $memories]} continue
            if {$found % $keep != 0} {
                odb::dbSBox_destroy $box
                incr removed
            }
            incr found
        }
    }
    if {$removed == 0} { error "thin_memory_vias: no M4-M5 via of $net over a memory" }
    puts "thin_memory_vias: $net $removed of $found M4-M5 vias over [llength $memories] memories removed"
}
write_db $::env(PROBE_OUT)
