# ============================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ============================================================================

set top     $::env(LEVEL)
set out     $::env(LEVEL_DIR)
set reports $out/reports
file mkdir $reports

source $::env(TECH_DIR)/tech.tcl

# ----------------------------------------------------------------------------
# Libraries and wires
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the macros come last.
read_liberty {*}$libs(SS)
foreach lib [concat $macro_libs $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs {*}$::env(BLOCK_LEFS)
source $::env(TECH_DIR)/rc.tcl

set_dont_use [split [string trim [read [open $::env(TECH_DIR)/synth_dont_use.txt]]] "\n"]
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and are never joined, so the RTL check and the
# equivalence check pair them one to one. Stored values keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach block $::env(BLACK_BOXES) {
    read_rtl -blackbox $block
}
if {[info exists ::env(RTL_INCLUDE)]} {
    foreach folder $::env(RTL_INCLUDE) {
        read_rtl -include $folder
    }
}
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Clock gates stay even where an enable is constant.
set_dont_touch [get_cells -quiet *u_icg]

# The tile's metal revision keeps its eight tie cells and their nets, so that
# no constant is shared with or folded into other logic.
set revision [get_cells -quiet u_revision]
if {[llength $revision]} {
    set_dont_touch $revision
}

# The estimate leaves out the 5 % derate of the constraints unless told, and
# then stops short of the margin.
set_layout_estimate -figures {derate 0.05}

# Aim past the clock by the stage margin that placement will spend: the
# synthesis share of STAGE_SHARES (Makefile) times the constraints' period.
source [file join [file dirname [info script]] synth_margin.tcl]
set margin [synthesis_margin]
set_clock_uncertainty -setup [expr {30 + $margin}] [get_clocks clk]

synthesize -stages $out/1_synth_stages
write_hints $out/1_synth_hints

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [get_clocks clk]
report_results              > $reports/1_synth_results.rpt
report_checks -path_count 20 > $reports/1_synth_paths.rpt
report_cell_usage -flat     > $reports/1_synth_cells.rpt
report_design_area          > $reports/1_synth_area.rpt
report_estimate -path_count 4 > $reports/1_synth_estimate.rpt

# ----------------------------------------------------------------------------
# Nets left to layout
# ----------------------------------------------------------------------------

# Synthesis times its widest data nets as if layout had buffered them. Each
# such net is listed with its sinks, the delay counted from the driver's input
# to them and the slack through it, so that placement can be held against it.
set wide_nets {}
foreach net [get_nets *] {
    if {[get_property $net fanout] >= 16} { lappend wide_nets $net }
}
report_net $wide_nets > $reports/1_synth_wide_nets.rpt
set handle [open $reports/1_synth_wide_nets.rpt]
set written_load {}
foreach {match name load} [regexp -all -inline -line {^Net (\S+): fanout \d+, load ([0-9.]+)} [read $handle]] {
    dict set written_load $name $load
}
close $handle

# A net is left to layout where synthesis prices it well under its load as
# it stands. Clock nets are the clock tree's.
set left {}
foreach net $wide_nets {
    set name [get_full_name $net]
    set counted [get_property $net capacitance]
    set written [dict get $written_load $name]
    if {$counted >= 0.9 * $written} continue

    set driver ""
    set sinks {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_driver]} { set driver $pin } else { lappend sinks [get_full_name $pin] }
    }
    $iterator finish
    if {$driver eq "" || [get_property $driver is_clock]} continue

    set slack [get_property $driver slack_max]
    set slack [expr {abs($slack) < 1e20 ? [format %.1f $slack] : "-"}]
    dict set left $name [list [get_full_name $driver] $counted $written - $slack $sinks]
}

# The path through each such driver gives the delay that synthesis counts for
# the net and its buffers. The run may not write a file that it has read, so
# all paths go to one file, which is read once.
set through $reports/1_synth_through.rpt
close [open $through w]
dict for {name entry} $left {
    set handle [open $through a]
    puts $handle "through $name"
    close $handle
    report_checks -through [get_pins [lindex $entry 0]] >> $through
}
set handle [open $through]
set name ""
foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "through"} {
        set name [lindex $line 1]
    } elseif {$name ne "" && [lindex $line end] eq $name && [string match *->* $line]} {
        dict set left $name [lreplace [dict get $left $name] 3 3 [format %.1f [lindex $line 0]]]
        set name ""
    }
}
close $handle

set handle [open $reports/1_synth_layout_nets.rpt w]
puts $handle [format "%-24s %d" nets [dict size $left]]
dict for {name entry} $left {
    lassign $entry driver counted written delay slack sinks
    puts $handle [format "net %s %s %d %.1f %.1f %s %s" $name $driver [llength $sinks] $counted $written $delay $slack]
    foreach sink $sinks {
        puts $handle "sink $name $sink"
    }
}
close $handle

write_netlist $out/1_synth.v
write_reference -findings $out/1_synth_ref.found $out/1_synth_ref.v
