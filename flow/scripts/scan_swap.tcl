# ============================================================================
# scan_swap.tcl : flops replaced by their scan twins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

open_stage 2_2_pdn

set swapped [swap_scan_flops]
global_connect
puts "scan: $swapped flops swapped to scan twins"

# A flop without a twin would stay out of every chain.
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { lappend plain [$inst getName] }
}
if {[llength $plain]} { error "scan: flops without a scan twin: [lrange $plain 0 9]" }

save_stage 2_3_scan
