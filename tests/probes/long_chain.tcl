# ============================================================================
# long_chain.tcl : partition chain 0 restitched to 2,001 flops
# ============================================================================

read_db $::env(PROBE_IN)
set block [ord::get_db_block]

proc chain_flops {port} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$port\]"] getNet]
    set flops {}
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

proc scan_out_buffer {net port} {
    set out_net [[[ord::get_db_block] findBTerm "scan_out\[$port\]"] getNet]
    foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm Y]
        if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [$output getNet] eq $out_net} {
            return $iterm
        }
    }
    error "no buffer from chain $port to scan_out\[$port\]"
}

set first  [chain_flops 0]
set second [chain_flops 1]
set moved  [expr {2001 - [llength $first]}]
if {$moved < 1 || $moved >= [llength $second]} {
    error "chains of [llength $first] and [llength $second] flops give no 2,001-flop chain"
}

# Nets at the three joints
set first_tail  [[[lindex $first end] findITerm QN] getNet]
set second_head [[$block findBTerm "scan_in\[1\]"] getNet]
set moved_tail  [[[lindex $second [expr {$moved - 1}]] findITerm QN] getNet]
set out_buffer  [scan_out_buffer $first_tail 0]

# Chain 0 takes the first flops of chain 1, which starts again behind them
set head_si [[lindex $second 0] findITerm SI]
$head_si disconnect
$head_si connect $first_tail

$out_buffer disconnect
$out_buffer connect $moved_tail

set cut_si [[lindex $second $moved] findITerm SI]
$cut_si disconnect
$cut_si connect $second_head

puts "chain 0: [llength [chain_flops 0]] flops, chain 1: [llength [chain_flops 1]] flops"
write_db $::env(PROBE_OUT)
