# ============================================================================
# hold_buffers.tcl : hold buffers of a checkpoint by the endpoints they serve
# ============================================================================

source [file join [file dirname [file dirname [info script]]] scripts common.tcl]

read_kit {SS FF}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
    string match hold* [$inst getName]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Each buffer is classed by the worst hold path through it at FF, in the
# functional mode first and in shift for those that only shift times:
# paths into a memory, into a scan input, from or to a port, into a
# hardened block's pin, out of a memory, and the rest.
set ::clock_tree_built 1
foreach corner {SS FF} {
    read_spef -corner $corner $::env(CHECK_SPEF)
}
set classes {memory_inputs scan_inputs pin_paths block_pins memory_outputs other}
foreach class $classes { set count($class) 0 }

proc macro_pin {pin} {
    if {[get_property $pin is_port]} { return "" }
    set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
    if {![$master isBlock]} { return "" }
    expr {[$master getName] in $::env(BLOCK_NAMES) ? "block" : "memory"}
}

proc hold_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set end_macro [macro_pin $end]
    if {$end_macro eq "memory"} { return memory_inputs }
    if {![get_property $end is_port] && [get_property [get_property $end liberty_port] name] eq "SI"} {
        return scan_inputs
    }
    if {[get_property $start is_port] || [get_property $end is_port]} { return pin_paths }
    if {$end_macro eq "block"} { return block_pins }
    if {[macro_pin $start] eq "memory"} { return memory_outputs }
    return other
}

set buffers {}
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend buffers [$inst getName]
}
set left $buffers
foreach mode {func shift} {
    read_constraints $mode
    set unclassed {}
    foreach name $left {
        set path [lindex [find_timing_paths -path_delay min -corner FF -through [get_pins $name/A]] 0]
        if {$path eq ""} {
            lappend unclassed $name
            continue
        }
        incr count([hold_class $path])
    }
    set left $unclassed
}
set count(unclassed) [llength $left]
lappend classes unclassed

set handle [open $::env(HOLD_REPORT) w]
puts $handle [format "%-24s %s" stage $::env(CHECK_STAGE)]
set total 0
foreach class $classes {
    puts $handle [format "%-24s %d" $class $count($class)]
    incr total $count($class)
}
puts $handle [format "%-24s %d" hold_buffers $total]
puts $handle [format "%-24s %.1f" hold_area_um2 $area]

# ----------------------------------------------------------------------------
# Timing by mode
# ----------------------------------------------------------------------------

# Setup at SS and hold at FF in each mode, on the checkpoint's extracted
# parasitics, with the clock tree propagated.
foreach mode {func shift} {
    read_constraints $mode
    puts $handle [format "%-24s %.1f" setup_wns_${mode}_ps [worst_slack -corner SS -max]]
    puts $handle [format "%-24s %.1f" hold_wns_${mode}_ps [worst_slack -corner FF -min]]
}
close $handle
