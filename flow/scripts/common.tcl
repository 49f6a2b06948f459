# ============================================================================
# common.tcl : kit, checkpoints and reports shared by every stage
# ============================================================================

set level       $::env(LEVEL)
set level_dir   $::env(LEVEL_DIR)
set report_dir  $level_dir/reports
set flow_dir    [file dirname [file dirname [file normalize [info script]]]]
file mkdir $report_dir

source $::env(TECH_DIR)/tech.tcl
source $flow_dir/settings/$level.tcl
source $flow_dir/scripts/spares.tcl

# ----------------------------------------------------------------------------
# Kit and checkpoints
# ----------------------------------------------------------------------------

# One corner is read plainly. Several are defined as corners of one session,
# each with the blocks' own view of that corner.
proc read_kit {{corners SS}} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs $::env(BLOCK_LEFS)] {
        read_lef $lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set views [lmap lib $::env(BLOCK_LIBS) { string map [list _SS.lib _$corner.lib] $lib }]
        foreach lib [concat $::libs($corner) $::macro_libs $views] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc read_constraints {{mode func}} {
    read_sdc $::flow_dir/constraints/$::level.$mode.sdc
    source $::env(TECH_DIR)/rc.tcl
    set_dont_use $::dont_use
}

# ----------------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------------

# Shares of the period kept after each stage (Makefile, STAGE_SHARES); the
# period is that of the functional constraints, which are read for it in a
# session that has another mode loaded.
proc stage_share {stage} {
    foreach item $::env(STAGE_SHARES) {
        lassign [split $item =] name share
        if {$name eq $stage} { return $share }
    }
    error "stage_share: no share for $stage in STAGE_SHARES"
}

proc functional_period {} {
    set handle [open $::flow_dir/constraints/$::level.func.sdc]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set period\s+([0-9.]+)\s*$} $text -> period]} {
        error "functional_period: no 'set period' line in $::level.func.sdc"
    }
    return $period
}

# The bar of a stage in ps, rounded to 0.1 ps.
proc stage_bar {stage} {
    expr {round(10.0 * [stage_share $stage] * [functional_period]) / 10.0}
}

# Repair aims at a stage's bar unless the settings name a figure in ps or
# another stage, whose bar it then keeps.
proc repair_margin {setting stage} {
    if {$setting eq "bar"} { return [stage_bar $stage] }
    if {![string is double -strict $setting]} { return [stage_bar $setting] }
    return $setting
}

proc open_stage {stage {corners SS}} {
    read_kit $corners
    read_db $::level_dir/$stage.odb
    read_constraints
}

# The spare cells and revision ties are counted before a checkpoint is
# written, so a stage that lost or moved one leaves no checkpoint.
proc save_stage {stage} {
    check_spares $stage
    write_db $::level_dir/$stage.odb
    write_def $::level_dir/$stage.def
}

# ----------------------------------------------------------------------------
# Floorplan queries
# ----------------------------------------------------------------------------

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Ports matching each pattern in turn, bits in rising order.
proc ordered_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {$name in $found} continue
            set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
            lappend bits [list $index $name]
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend found [lindex $bit 1]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Cell counts and threshold share
# ----------------------------------------------------------------------------

proc logic_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        if {[$master isFiller]} continue
        lappend found $inst
    }
    return $found
}

# The set-up bars the delay cells everywhere but in hold repair, where one
# of them stands for several small buffers. The repair may spend setup slack
# down to setup_margin.
proc repair_hold {margin {setup_margin 0}} {
    set delay_cells [lsearch -all -inline $::hold_cells HB*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    set_dont_use $delay_cells
}

proc slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [logic_instances] {
        incr total
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
    }
    expr {$total ? double($slvt) / $total : 0.0}
}

# Swap SLVT cells back to their LVT twins, those with most slack first, until
# the share is under the cap. Repair may pick SLVT freely between counts.
proc hold_slvt_cap {} {
    set instances [logic_instances]
    set total [llength $instances]
    set ranked {}
    foreach inst $instances {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} continue
        set twin [string range $name 0 end-2]L
        if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
        set slack 1e9
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            }
        }
        lappend ranked [list $slack $inst $twin]
    }
    set excess [expr {[llength $ranked] - int(floor($::slvt_cap * $total))}]
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        if {$swapped >= $excess} break
        lassign $entry slack inst twin
        [lindex $entry 1] swapMaster [[ord::get_db] findMaster $twin]
        incr swapped
    }
    return $swapped
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

proc report_stage {stage} {
    set file $::report_dir/$stage.rpt
    set counts {}
    foreach inst [logic_instances] {
        dict incr counts [[$inst getMaster] getName]
    }
    set flops 0
    set gates 0
    foreach {master count} $counts {
        if {[string match SDF* $master] || [string match DFF* $master]} { incr flops $count }
        if {[string match ICG* $master]} { incr gates $count }
    }
    set cells [llength [logic_instances]]
    set slack [worst_slack -max]
    set handle [open $file w]
    puts $handle [format "%-24s %s" stage $stage]
    puts $handle [format "%-24s %d" cells $cells]
    puts $handle [format "%-24s %d" flops $flops]
    puts $handle [format "%-24s %d" clock_gates $gates]
    puts $handle [format "%-24s %.1f" slvt_percent [expr {100.0 * [slvt_share]}]]
    puts $handle [format "%-24s %.1f" setup_wns_ps $slack]
    puts $handle [format "%-24s %.1f" setup_tns_ps [total_negative_slack -max]]
    puts $handle [format "%-24s %.1f" hold_wns_ps [worst_slack -min]]
    close $handle
    report_checks -path_delay max -group_path_count 20 -format end > $::report_dir/$stage.endpoints.rpt
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::report_dir/$stage.path.rpt
    set handle [open $file]
    puts [read $handle]
    close $handle
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

# Pins of a net joined by its wire: shapes on one layer that touch are joined,
# as are the layers of a via and the shapes of a pin. The count of groups
# that hold a pin is 1 for a connected net.
proc pin_groups {net} {
    set shapes {}
    set pins {}
    foreach iterm [$net getITerms] {
        set owner [list pin [$iterm getInst] [$iterm getMTerm]]
        lappend pins $owner
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner]
        }
    }
    foreach bterm [$net getBTerms] {
        set owner [list port $bterm]
        lappend pins $owner
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner]
            }
        }
    }
    set count 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        set owner [list wire [incr count]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner]
        }
    }

    set parent [dict create]
    foreach pin $pins {
        dict set parent $pin $pin
    }
    foreach entry $shapes {
        dict set parent [lindex $entry 5] [lindex $entry 5]
    }
    set total [llength $shapes]
    for {set i 0} {$i < $total} {incr i} {
        lassign [lindex $shapes $i] layer ax0 ay0 ax1 ay1 a
        for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
            lassign [lindex $shapes $j] other bx0 by0 bx1 by1 b
            if {$other ne $layer || $bx0 > $ax1 || $bx1 < $ax0 || $by0 > $ay1 || $by1 < $ay0} continue
            while {[dict get $parent $a] ne $a} { set a [dict get $parent $a] }
            while {[dict get $parent $b] ne $b} { set b [dict get $parent $b] }
            if {$a ne $b} { dict set parent $a $b }
            set a [lindex $shapes $i 5]
        }
    }
    set roots {}
    foreach pin $pins {
        while {[dict get $parent $pin] ne $pin} { set pin [dict get $parent $pin] }
        dict set roots $pin 1
    }
    dict size $roots
}
