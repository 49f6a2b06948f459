# ============================================================================
# views.tcl : abstract and timing model of a placed level
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner   $::env(VIEW_CORNER)
set stage    $::env(VIEW_STAGE)
set view_dir $level_dir/views
file mkdir $view_dir

# One corner a session: with several loaded, every model would take the slow
# clock-to-output and hide hold at the top.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
}
set block_views [lmap lib $::env(BLOCK_LIBS) { string map [list _SS.lib _$corner.lib] $lib }]
foreach lib [concat $libs($corner) $macro_libs $block_views] {
    read_liberty $lib
}
read_db $level_dir/$stage.odb

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The model would count the driving cell of the clock port into every arc, so
# the functional SDC is read from a copy without set_driving_cell.
proc without_drivers {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set kept {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
            lappend kept [without_drivers [file join [file dirname $file] $name]]
        } elseif {![regexp {^\s*set_driving_cell} $line]} {
            lappend kept $line
        }
    }
    join $kept "\n"
}

set copy $view_dir/$level.func.without_drivers.sdc
set handle [open $copy w]
puts $handle [without_drivers $flow_dir/constraints/$level.func.sdc]
close $handle

# A routed stage comes with its extracted parasitics and a built clock tree,
# whose mean arrival the port delays then count from.
set spef $level_dir/$stage.spef
if {[file exists $spef]} {
    set ::clock_tree_built 1
}
read_sdc $copy
source $::env(TECH_DIR)/rc.tcl
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}

# The abstract blocks every occupied layer over the whole outline. A level
# with a keep-out corner leaves it open on the keep-out's layers, where the
# integrator places and wires what it is kept for.
if {$corner eq "SS" && [info exists keep_out]} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set open_x [expr {$width - $keep_out}]
    set open_y [expr {$height - $keep_out}]
    set handle [open $view_dir/$level.lef]
    set text [read $handle]
    close $handle
    set layer ""
    set opened 0
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend lines $line
            continue
        }
        if {$layer in $keep_out_layers && [regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> indent x y]} {
            lappend lines [format "%sRECT  0 0 %s %.3f ;" $indent $x $open_y]
            lappend lines [format "%sRECT  0 %.3f %.3f %s ;" $indent $open_y $open_x $y]
            incr opened
            continue
        }
        lappend lines $line
    }
    if {$opened != [llength $keep_out_layers]} {
        error "views: the keep-out was opened on $opened of [llength $keep_out_layers] layers"
    }
    set handle [open $view_dir/$level.lef w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
}
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
