# ============================================================================
# common.sdc : clock, derates and mode shared by every level
# ============================================================================
# The mode file sets period, scan_value and macro_masters first. ASAP7 units
# are ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so their arcs take 10 %. Their setup
# and hold checks grow by 10 % both ways, because a smaller check would help.
foreach master $macro_masters {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$master]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */$master]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift and capture are told apart by scan_en alone: 0 times the functional
# paths, 1 times the chains.
set_case_analysis $scan_value [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
