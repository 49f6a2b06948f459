# ============================================================================
# mxu_partition_r256.tcl : derivative partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Four accumulator macros stand in two columns of two at the far edge, each
# column a south and a north macro at the same x. Two stacked need 67.2 um,
# so the core is 256 rows (69.12 um), the first height over that on the M4
# pitch, and the width, derived from the synthesized area at the
# utilization below, is fixed at RTL freeze. Staggering all four in the
# base's 64 um instead left the two inner macros' pin edges among the
# accumulate logic, where detailed routing could not close.
set core_height        69.2
set utilization        0.53
set utilization_band   0.01
set core_margin        1.08

# Core width in sites, fixed at the derivative's RTL freeze (die 170.37 x
# 72.38 um). Empty derives it from the utilization.
set core_sites         3115

# Macro origins stand on the M4 pitch, on which the macros' pins lie. The
# partition's height is a multiple of both the M4 and the M6 pitch, since its
# pins use both and it is placed on that grid at the top.
set macro_grid         0.048
set partition_grid     0.192
set macro_gap          17.0
set min_row_width      14.0
set tap_distance       25.0
set macro_halo         1.0

# Macro masters by their place in the floorplan
set bank_master        fakeram_256x64
set accumulator_master fakeregfile_128x64

# Accumulator macros in each column at the far end: pairs stacked
set accumulator_stack  2

# Macros face their pins (left edge, M4) towards the logic: the B banks at
# the east end stay R0 and the accumulator macros at the west end are MY.
set macro_orient       [dict create $bank_master R0 $accumulator_master MY]

# Pins on the east edge, from north to south. The free part of the edge, above
# the outer B bank, takes M4, and the part over that bank takes M6.
set pin_layer_free     M4
set pin_layer_over     M6
set pin_pitch_free     0.096
set pin_pitch_over     0.128
set pins_free_edge {
    iss_valid iss_swap iss_clear iss_drain iss_a_format* iss_b_format*
    iss_acc_row* iss_bload iss_bbank iss_baddr* iss_a*
    clk rst_n scan_en scan_in* scan_out*
}
set pins_over_bank {
    bwr_valid bwr_bank bwr_addr* bwr_data*
    res_valid res_data*
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The M6 straps are the supply pins that the top joins from above.
set strap_layers       {M5 M6}
set strap_width        {M5 0.12  M6 0.288}
set strap_spacing      {M5 0.072 M6 0.096}
set strap_pitch        {M5 5.4   M6 5.4}
set strap_offset       {M5 0.300 M6 0.513}
set supply_pin_layer   M6

# Via arrays spread by lower layer, none at this level
set cut_pitch          {}

# M5 straps over the memories, denser than the core's
set macro_strap_pitch  1.08

# Length of the supply pin segments along each M6 strap
set pin_segment        5.4

# Static drop on a placed stage's grid, fed at the supply pins: each memory
# at the requirements' figure added to its Liberty power on the workload
# (6.84 and 8.5 mW), the logic at what remains of the base partition's
# 41.72 mW sign-off figure (11.04 mW), the limit the partition's share
set grid_drop_block_mw {}
set grid_drop_macro_mw {fakeram_256x64 6.84 fakeregfile_128x64 8.50}
set grid_drop_logic_mw 11.04
set grid_drop_volts    0.7
set grid_drop_limit    1.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set min_signal_layer   M2
set max_signal_layer   M6
set min_clock_layer    M4
set max_clock_layer    M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        4
set scan_first_port    0
set max_chain_length   2000

# Height in um of the strips through which the flops are snaked into chains
set scan_strip         5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.62
# Setup slack that repair aims at: "bar" is the stage's margin, a share of
# the period (common.tcl, stage_bar); a figure in ps overrides it.
set place_margin       bar

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The base's reach of 14.5 um, for the same share of the cells in reach of
# a cluster. The core of 168.21 x 69.12 um then takes 28 clusters, about
# 1.1 % of the cell area.
set spare_reach        14.5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Skew and slew bounds in ps at SS. A 60 ps slew at SS keeps the clock pins
# well under sign-off's 60 ps at TT.
set cts_max_skew       40
set cts_max_slew       60
set cts_margin         bar

# Time by which a memory is clocked ahead of the earliest register that
# feeds it, in ps at SS, bought from the setup slack of its inputs
set memory_clock_lead  30

# Hold inside the partition reads a few ps worse in flat timing of the tile
# than in the partition alone, so the partition keeps 6 ps in hand.
set hold_margin        6
set hold_keep_output_drivers 1

# Hold repair after the tree keeps the placement bar of setup slack. Left
# free, it put a delay cell on a T1 register's output, which a scan link
# shares with the A1 stage's setup paths, and cost those paths 82 ps at SS.
set hold_setup_margin  placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's global routing capacity held back for the detailed
# router, and the setup slack kept on route estimates.
set route_adjustment   {M2-M3 0.3 M4-M6 0.2}
set route_margin       20
