# ============================================================================
# grid_drop.tcl : the tile's static drop on a stage's power grid, from the
# bumps of its outline
# ============================================================================

# For judging an outline and its grid before routing. Each partition draws
# the power of its own sign-off run and each memory the requirements'
# figure, all at the typical corner; the top's own cells are left out unless
# GRID_DROP_CELLS is 1, when they draw their computed power. The feed points
# are those of bump_sources.tcl, on this stage's M9 straps.
#
# Inputs: CHECK_DB, GRID_DROP_REPORT, GRID_DROP_CELLS (0 or 1), and the
# tile's settings: grid_drop_block_mw, grid_drop_macro_mw, grid_drop_limit.

source [file join [file dirname [info script]] .. scripts common.tcl]
source [file join [file dirname [info script]] .. scripts bumps.tcl]

read_kit TT
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells [expr {[info exists ::env(GRID_DROP_CELLS)] && $::env(GRID_DROP_CELLS)}]
set report $::env(GRID_DROP_REPORT)
set work [file rootname $report]

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

set charged [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set mw ""
    if {[dict exists $grid_drop_block_mw $master]} {
        set mw [dict get $grid_drop_block_mw $master]
    } elseif {[dict exists $grid_drop_macro_mw $master]} {
        set mw [dict get $grid_drop_macro_mw $master]
    } elseif {!$cells} {
        set mw 0.0
    }
    if {$mw eq ""} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw / 1000.0}]
    if {$mw > 0} {
        dict incr charged $master
        dict set power $master $mw
    }
}

# ----------------------------------------------------------------------------
# Feed points and analysis
# ----------------------------------------------------------------------------

bump_feed
set supply $grid_drop_volts
set handle [open $report w]
puts $handle [format "%-26s %s" stage [file rootname [file tail $::env(CHECK_DB)]]]
puts $handle [format "%-26s %.2f x %.2f um" die [expr {[[$block getDieArea] xMax] / double($dbu)}] \
    [expr {[[$block getDieArea] yMax] / double($dbu)}]]
dict for {master count} $charged {
    puts $handle [format "%-26s %d x %.3f mW" "load $master" $count [dict get $power $master]]
}
puts $handle [format "%-26s %s" "load own cells" [expr {$cells ? "computed at TT" : "left out"}]]

set failed 0
foreach net {VDD VSS} volts [list $supply 0.0] {
    puts $handle [format "%-26s %d bumps, %d feed points" "bumps $net" $bumps($net) [llength $bump_points($net)]]
    set row {}
    foreach centre $bump_centres($net) {
        lappend row [format "(%.2f, %.2f)" {*}$centre]
    }
    puts $handle "  centres: [join $row {, }]"

    set sources $work.$net.vsrc
    set file [open $sources w]
    foreach point $bump_points($net) {
        puts $file [format "%.3f,%.3f,0.5,%.3f" {*}$point $volts]
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $sources -voltage_file $work.$net.voltage.csv

    # Worst pin of the net, from the voltage of every instance pin on it
    set worst 0.0
    set where ""
    set file [open $work.$net.voltage.csv]
    set header [gets $file]
    set columns [split [string map {" " ""} $header] ","]
    set xi [lsearch -exact $columns Xlocation]
    set yi [lsearch -exact $columns Ylocation]
    set vi [lsearch -exact $columns Voltage]
    set ii [lsearch -exact $columns Instance]
    if {$xi < 0 || $yi < 0 || $vi < 0 || $ii < 0} { error "grid_drop: unread header of $work.$net.voltage.csv: $header" }
    set lines 0
    while {[gets $file line] >= 0} {
        set fields [split $line ","]
        set v [lindex $fields $vi]
        if {![string is double -strict $v]} { error "grid_drop: unread line of $work.$net.voltage.csv: $line" }
        set drop [expr {abs($volts - $v)}]
        incr lines
        if {$drop > $worst} {
            set worst $drop
            set where [format "%s (%.1f, %.1f)" [lindex $fields $ii] [lindex $fields $xi] [lindex $fields $yi]]
        }
    }
    close $file
    if {$lines == 0} { error "grid_drop: no pins in $work.$net.voltage.csv" }
    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct <= $grid_drop_limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { set failed 1 }
    puts $handle [format "%-26s %.3f %% (%.1f mV) at %s, %d pins, limit %.1f %%: %s" "drop $net" $pct [expr {1000 * $worst}] \
        $where $lines $grid_drop_limit $verdict]
}
puts $handle [format "grid-drop: %s" [expr {$failed ? "FAIL" : "PASS"}]]
close $handle
if {$failed} { error "grid_drop: drop over $grid_drop_limit %, see $report" }
