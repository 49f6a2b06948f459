# ============================================================================
# place.tcl : electrical repair, setup repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_1_gpl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every input gets a buffer of its own, since sign-off wants one at each
# port that switches and some inputs meet gates ahead of their registers.
buffer_ports -inputs

# An output gets a buffer before the port, for the same reason, where logic
# inside also reads its net (out_valid of release 1.2, which the egress
# handshake read back), where a gate other than a buffer, an inverter or
# a register drives it (out_valid of the baseline at 1.000 ns, from a NOR2),
# or where a hardened block's pin drives it (the partitions' scan outputs,
# which hold buffers happened to cover up to release 1.4).
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set loads 0
    set drivers_logic 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && ([$master isBlock] || ![$master isSequential] && ![regexp {^(BUF|INV|HB)} [$master getName]])} {
            incr drivers_logic
        }
    }
    if {$loads == 0 && $drivers_logic == 0} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer
    puts "ports: [$bterm getName] buffered"
}

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin [repair_margin $place_margin placement]

# Repair takes SLVT freely; the cap is restored from the cells with most slack.
estimate_parasitics -placement
set swapped [hold_slvt_cap]
puts "slvt: $swapped cells back to LVT, share [format %.1f [expr {100 * [slvt_share]}]] %"

detailed_placement
check_placement -verbose -report_file_name $report_dir/3_2_place.placement.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_2_place
save_stage 3_2_place
