# ============================================================================
# timing_flat.tcl : tile timed flat through its partitions
# ============================================================================

source $::env(TECH_DIR)/tech.tcl

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set run    ${mode}_$corner
set report $::env(FLAT_REPORT)

# ----------------------------------------------------------------------------
# Kit and netlists
# ----------------------------------------------------------------------------

# The partitions are read as netlists, so neither their abstract nor their
# timing model is loaded. With FLAT_BLOCK_VIEWS the tile is timed on the
# partitions' timing models instead, as sign-off of the top does, to compare
# the two on the paths across the boundary.
set block_views [expr {[info exists ::env(FLAT_BLOCK_VIEWS)] ? $::env(FLAT_BLOCK_VIEWS) : ""}]
if {$block_views ne ""} { append run _views }
set block_lefs [expr {[info exists ::env(FLAT_BLOCK_LEFS)] ? $::env(FLAT_BLOCK_LEFS) : ""}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
foreach lib [concat $libs($corner) $macro_libs $block_views] {
    read_liberty $lib
}

foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Linking gives each copy of a block a module of its own, named after the
# instance, so copies are found by either name. A warning while a file is
# read means that it does not match its netlist.
proc read_parasitics {} {
    utl::redirectStringBegin
    read_spef $::env(FLAT_TOP_SPEF)
    foreach {master spef} $::env(FLAT_BLOCK_SPEFS) {
        foreach cell [get_cells -filter "is_hierarchical == 1" *] {
            set name [get_full_name $cell]
            if {[get_property $cell ref_name] in [list $master ${master}_$name]} {
                read_spef -path $name $spef
            }
        }
    }
    set text [utl::redirectStringEnd]
    set ::spef_warnings [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error}]
}

# The constraints take the mean clock arrival from the parasitics, and their
# port loads are timed right only once the parasitics are read again.
read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The tile's constraints derate its own macros only. The macros inside the
# partitions have the same typical-only views, so every macro master of the
# kit set-up gets the same margins here.
foreach lef $macro_lefs {
    set master [file rootname [file tail $lef]]
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$master]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */$master]
}

# The tile's port budgets count from the mean clock arrival at its own
# registers, as in the top's sign-off, where the partitions are macros. Read
# flat, the constraints would take the partitions' registers into that mean,
# so the port delays are set again from the top register nearest to it.
if {$::clock_tree_built} {
    set arrivals {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[string match */* [get_full_name [$pin instance]]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e20} { lappend arrivals [list $pin $arrival] }
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
    set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals {
        list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0]
    }]] 0 1]
    set outside [list -clock clk -reference_pin $nearest]
    set_input_delay  {*}$outside -max $::input_budget  [all_inputs -no_clocks]
    set_input_delay  {*}$outside -min 0                [all_inputs -no_clocks]
    set_output_delay {*}$outside -max $::output_budget [all_outputs]
    set_output_delay {*}$outside -min 0                [all_outputs]
    puts [format "ports: mean clock arrival of the top's registers %.1f ps, from %s" $mean [get_full_name $nearest]]
}

read_parasitics

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver without parasitics counts only where it has a load and is not a
# tie cell, since constants and open outputs are not timed.
set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
    set name [lindex $line 0]
    if {[llength $line] != 1 || ![string match */* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL" || [get_property [$pin instance] ref_name] in $ties} continue
    set loads 0
    foreach other [get_pins -of_objects [$pin net]] {
        if {[$other is_load]} { incr loads }
    }
    if {$loads} { lappend unannotated $name }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set paths $::env(FLAT_PATHS)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths

# Paths between the top's registers and the partitions', both ways. On the
# timing models a partition is one sequential cell.
set block_side {}
set top_side {}
foreach cell [all_registers -cells] {
    if {[string match $::env(FLAT_BLOCK_CELLS) [get_full_name $cell]]} {
        lappend block_side $cell
    } else {
        lappend top_side $cell
    }
}
proc boundary_slack {kind} {
    set worst 1e30
    foreach {from to} [list $::top_side $::block_side $::block_side [concat $::top_side [all_outputs]]] {
        set path [lindex [find_timing_paths -path_delay $kind -from $from -to $to] 0]
        if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}
set boundary_setup [boundary_slack max]
set boundary_hold [boundary_slack min]
foreach kind {max min} {
    foreach {from to} [list $top_side $block_side $block_side [concat $top_side [all_outputs]]] {
        report_checks -path_delay $kind -from $from -to $to -fields {slew cap fanout} -digits 1 >> $paths
    }
}

set rows [list \
    setup_wns_ps     [worst_slack -max] \
    setup_tns_ps     [total_negative_slack -max] \
    hold_wns_ps      [worst_slack -min] \
    hold_tns_ps      [total_negative_slack -min] \
    boundary_setup_ps $boundary_setup \
    boundary_hold_ps $boundary_hold \
    unannotated_nets [llength $unannotated] \
    spef_warnings    [llength $spef_warnings]]

set failed 0
set handle [open $report w]
foreach {name value} $rows {
    set timed [string match *_ps $name]
    set bad [expr {$timed ? $value < 0 : $value > 0}]
    set limit [expr {$timed ? ">= 0" : "0"}]
    set shown [expr {$timed ? [format %.1f $value] : $value}]
    puts $handle [format "%-8s %-18s %10s %8s  %s" $run $name $shown $limit [expr {$bad ? "FAIL" : "pass"}]]
    incr failed $bad
}
close $handle

foreach name [lrange $unannotated 0 9] {
    puts "unannotated: $name"
}
foreach line [lrange $spef_warnings 0 9] {
    puts $line
}
if {$failed} {
    error "timing_flat: $run fails, see $report and $paths"
}
