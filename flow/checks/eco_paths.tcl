# ============================================================================
# eco_paths.tcl : slack of the paths through an ECO's spare cells
# ============================================================================

source [file join [file dirname [file dirname [info script]]] scripts common.tcl]

read_kit {SS FF}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
foreach corner {SS FF} {
    read_spef -corner $corner $::env(CHECK_SPEF)
}

# Spare cells that the ECO uses, from its mapping report
set spares {}
set handle [open $::env(ECO_MAPPING)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\S+\s+\S+_ASAP7_75t_\S+\s+(spare_\S+)\s} $line match inst]} {
        lappend spares $inst
    }
}
close $handle
if {[llength $spares] == 0} { error "eco_paths: no spare cells in $::env(ECO_MAPPING)" }

# Worst setup path at SS and worst hold path at FF through each cell's output
proc slack_through {pin kind corner} {
    set path [lindex [find_timing_paths -through $pin -path_delay $kind -corner $corner -group_path_count 1] 0]
    if {$path eq ""} { return [list - - -] }
    list [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set report [open $::env(ECO_PATHS) w]
puts $report [format "%-22s %10s %10s  %s" spare setup_SS hold_FF "setup path (start -> end)"]
set worst_setup 1e9
set worst_hold 1e9
foreach name $spares {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco_paths: no cell $name" }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [get_pins $name/[[$iterm getMTerm] getName]] }
    }
    lassign [slack_through $output max SS] setup start end
    lassign [slack_through $output min FF] hold
    if {$setup eq "-" || $hold eq "-"} { error "eco_paths: no timed path through $name" }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts $report [format "%-22s %10s %10s  %s -> %s" $name $setup $hold $start $end]
}
puts $report ""
puts $report [format "%-24s %.1f" worst_setup_SS_ps $worst_setup]
puts $report [format "%-24s %.1f" worst_hold_FF_ps $worst_hold]
puts $report [format "%-24s %.1f" tile_setup_SS_ps [worst_slack -max -corner SS]]
puts $report [format "%-24s %.1f" tile_hold_FF_ps [worst_slack -min -corner FF]]
close $report
