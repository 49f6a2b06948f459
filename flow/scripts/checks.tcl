# ============================================================================
# checks.tcl : constraint, macro and supply checks of a placed level
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode    $::env(CHECK_MODE)
set stage   $::env(CHECK_STAGE)
set results {}

proc result {name failures detail} {
    lappend ::results [format "%-24s %-5s %6d  %s" $name [expr {$failures ? "FAIL" : "pass"}] $failures $detail]
}

read_kit
read_db $level_dir/$stage.odb
source $::env(TECH_DIR)/rc.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any warning while the SDC is read (a name that matches nothing, above all)
# counts as a fault.
utl::redirectStringBegin
read_sdc $flow_dir/constraints/$level.$mode.sdc
set text [utl::redirectStringEnd]
set warnings [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error}]
result sdc_read [llength $warnings] [lindex $warnings 0]

# Every endpoint constrained, every register clocked, no loop.
set file $report_dir/checks_$mode.setup.rpt
set clean [check_setup -verbose > $file]
set handle [open $file]
set lines [llength [lsearch -all -regexp [split [read $handle] "\n"] {\S}]]
close $handle
result constrained [expr {$clean ? 0 : max($lines, 1)}] [file tail $file]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set bad {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend bad "$name not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "$name outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad "$name off the manufacturing grid" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend bad "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}
result macros [llength $bad] [lindex $bad 0]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [llength $open] [lindex $open 0]

# Cells are not yet on rows at global placement, so the grid is checked as
# shapes alone and the cells by their supply pins above.
foreach net {VDD VSS} {
    set file $report_dir/checks_$mode.grid_$net.rpt
    file delete $file
    set failed [catch {check_power_grid -net $net -floorplanning -error_file $file} message]
    result grid_$net $failed [expr {$failed ? $message : ""}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set handle [open $report_dir/checks_$mode.rpt w]
puts $handle [join $results "\n"]
close $handle
puts [join $results "\n"]
if {[lsearch -regexp $results {^\S+\s+FAIL}] >= 0} {
    error "checks: $level $mode fails, see $report_dir/checks_$mode.rpt"
}
