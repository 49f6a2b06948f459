# ============================================================================
# grid_drop.tcl : a level's static drop on a stage's power grid
# ============================================================================

# For judging an outline and its grid before routing. Each partition draws
# the power of its own sign-off run and each memory the requirements'
# figure, all at the typical corner; the top's own cells are left out unless
# GRID_DROP_CELLS is 1, when they draw their computed power. The feed points
# are those of bump_sources.tcl, on this stage's M9 straps.
#
# A partition has no bumps. It is fed at the middle of each of its supply
# pin shapes, where a top meets it, and its logic draws grid_drop_logic_mw
# spread over the placed cells by area, so its stage must be placed.
#
# Inputs: CHECK_DB, GRID_DROP_REPORT, GRID_DROP_CELLS (0 or 1), and the
# level's settings: grid_drop_block_mw, grid_drop_macro_mw, grid_drop_limit,
# and grid_drop_logic_mw at a partition.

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

set bumped [info exists bump_pitch]
set logic [dict create]
if {!$bumped} {
    foreach inst [logic_instances] {
        if {[$inst isPlaced]} { dict set logic $inst [master_area [$inst getMaster]] }
    }
    if {![dict size $logic]} { error "grid_drop: no placed cells in $::env(CHECK_DB) to draw the logic's power" }
    set logic_area [tcl::mathop::+ 0.0 {*}[dict values $logic]]
}

set charged [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set mw ""
    if {[dict exists $grid_drop_block_mw $master]} {
        set mw [dict get $grid_drop_block_mw $master]
    } elseif {[dict exists $grid_drop_macro_mw $master]} {
        set mw [dict get $grid_drop_macro_mw $master]
    } elseif {[dict exists $logic $inst]} {
        set_pdnsim_inst_power -inst [$inst getName] \
            -power [expr {$grid_drop_logic_mw * [dict get $logic $inst] / $logic_area / 1000.0}]
        continue
    } elseif {!$cells || !$bumped} {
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

# Supply pin shapes of a partition, by net: middle points in um
proc pin_feed {} {
    global bumps bump_centres bump_points
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach net {VDD VSS} {
        set bump_points($net) {}
        set bump_centres($net) {}
        foreach pin [[$block findBTerm $net] getBPins] {
            foreach box [$pin getBoxes] {
                lappend bump_points($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
        set bumps($net) 0
        if {![llength $bump_points($net)]} { error "grid_drop: no supply pins on $net" }
    }
}

if {$bumped} {
    bump_feed
} else {
    pin_feed
}
set supply $grid_drop_volts
set handle [open $report w]
puts $handle [format "%-26s %s" stage [file rootname [file tail $::env(CHECK_DB)]]]
puts $handle [format "%-26s %.2f x %.2f um" die [expr {[[$block getDieArea] xMax] / double($dbu)}] \
    [expr {[[$block getDieArea] yMax] / double($dbu)}]]
dict for {master count} $charged {
    puts $handle [format "%-26s %d x %.3f mW" "load $master" $count [dict get $power $master]]
}
if {$bumped} {
    puts $handle [format "%-26s %s" "load own cells" [expr {$cells ? "computed at TT" : "left out"}]]
} else {
    puts $handle [format "%-26s %d cells, %.3f mW by area" "load logic" [dict size $logic] $grid_drop_logic_mw]
}

set failed 0
foreach net {VDD VSS} volts [list $supply 0.0] {
    if {$bumped} {
        puts $handle [format "%-26s %d bumps, %d feed points" "bumps $net" $bumps($net) [llength $bump_points($net)]]
        set row {}
        foreach centre $bump_centres($net) {
            lappend row [format "(%.2f, %.2f)" {*}$centre]
        }
        puts $handle "  centres: [join $row {, }]"
    } else {
        puts $handle [format "%-26s %d pin shapes on %s" "feed $net" [llength $bump_points($net)] $supply_pin_layer]
    }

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
