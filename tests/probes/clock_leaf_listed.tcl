# ============================================================================
# clock_leaf_listed.tcl : the decoder's clock leaf added to an ECO
# ============================================================================

source [file join [file dirname [file dirname [file dirname [info script]]]] flow scripts common.tcl]

read_kit
read_def $::env(PROBE_IN)
set block [ord::get_db_block]

# The leaf that clocks the first decoder register loses its wire and joins
# the listed nets, as an ECO that routed a clock net anew would have it.
set leaf ""
foreach inst [$block getInsts] {
    if {[string match u_decoder.launch_code_q* [$inst getName]]} {
        set leaf [[$inst findITerm CLK] getNet]
        break
    }
}
if {$leaf eq "" || [$leaf getSigType] ne "CLOCK"} { error "clock_leaf_listed: no clock leaf at the decoder" }
odb::dbWire_destroy [$leaf getWire]
write_def $::env(PROBE_OUT)

file copy -force $::env(PROBE_NETS_IN) $::env(PROBE_NETS_OUT)
set handle [open $::env(PROBE_NETS_OUT) a]
puts $handle [$leaf getName]
close $handle
puts "clock_leaf_listed: [$leaf getName] without its wire, [llength [$leaf getITerms]] pins"
