# ============================================================================
# power_stage.tcl : workload power of a checkpoint at TT
# ============================================================================

source [file join [file dirname [file dirname [info script]]] scripts common.tcl]

set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]
read_kit $corner
read_db $::env(CHECK_DB)
read_constraints
set block [ord::get_db_block]

# Routed checkpoints take their own extraction, earlier ones the estimate.
# Stages before the tree have ideal clocks, so their clock network is left
# out of the comparison.
if {$::env(CHECK_SPEF) ne "none"} {
    set ::clock_tree_built 1
    read_sdc $::flow_dir/constraints/$::level.func.sdc
    read_spef $::env(CHECK_SPEF)
    set parasitics extracted
} else {
    if {[string match {[45]_*} [file rootname [file tail $::env(CHECK_DB)]]]} {
        set ::clock_tree_built 1
        read_sdc $::flow_dir/constraints/$::level.func.sdc
    }
    estimate_parasitics -placement
    set parasitics estimated
}

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# Pin activity of the workload, as a sign-off run simulated it on its own
# layout. Pins that it does not name (cells added since) take propagated
# activity.
# The file gives transitions a second; the session takes them a clock cycle.
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
namespace eval ::so {}
proc sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -activity [expr {$density * $::period}] -duty $duty
}
proc sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -activity [expr {$density * $::period}] -duty $duty
}
source $::env(POWER_ACTIVITY)
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
}

# ----------------------------------------------------------------------------
# Power by class and by cell kind
# ----------------------------------------------------------------------------

proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return memories }
    if {[string match ICG* $name]} { return clock_gates }
    if {[string match SDF* $name] || [string match DFF* $name]} { return flops }
    if {[string match hold* [$inst getName]]} { return hold_cells }
    if {[regexp {^(BUF|INV)} $name] && [sta::is_clock [sta::find_pin [$inst getName]/Y]]} {
        return clock_buffers
    }
    if {[string match TAP* $name] || [string match FILL* $name] || [string match DECAP* $name]} { return fill }
    return other_logic
}

foreach kind {memories clock_gates flops hold_cells clock_buffers other_logic fill} {
    set total($kind) 0.0
    set count($kind) 0
}
foreach inst [$block getInsts] {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} continue
    set power [sta::instance_power $sta_inst [sta::cmd_scene]]
    set kind [kind $inst]
    set total($kind) [expr {$total($kind) + [lindex $power 3]}]
    incr count($kind)
}

set report [open $::env(POWER_REPORT) w]
puts $report [format "%-24s %s at %s" checkpoint [file tail $::env(CHECK_DB)] $corner]
puts $report [format "%-24s %s" parasitics $parasitics]
puts $report [format "%-24s %d of %d" pins_annotated $annotated $pins]
set logic 0.0
foreach kind {clock_buffers clock_gates flops hold_cells other_logic memories} {
    puts $report [format "%-24s %8.3f mW  %6d cells" $kind $total($kind) $count($kind)]
    if {$kind ne "memories"} { set logic [expr {$logic + $total($kind)}] }
}
puts $report [format "%-24s %8.3f mW" logic $logic]
close $report
report_power
