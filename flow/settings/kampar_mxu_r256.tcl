# ============================================================================
# kampar_mxu_r256.tcl : derivative tile settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The base's outline rules around the taller derivative partition: two
# columns of two partitions, the east column one pocket lower, parted by the
# central channel, and column channels of 10 steps of the partition grid
# without rows, taps or spare cells. Each partition adds 6.34 um to the
# west stack, so the die is 12.96 um taller than the base's and deep enough
# for a fourth row of bumps on each rail.
set west_channel       1.92
set east_channel       1.92
set central_channel    11.712
set edge_gap           2.16
set pocket_margin      2.0
set keep_out           30.0
set keep_out_layers    {M1 M2 M3 M4}
set macro_gap          17.0
set macro_halo         1.0
set min_row_width      5.0
set tap_distance       25.0

# Metal revision field: four pairs of tie cells, held by dont_touch from the
# floorplan on
set revision_ties      {u_revision.u_high_* u_revision.u_low_*}
set revision_tie_count 8

# Memory origins stand on the M4 pitch, on which their pins lie, and
# partition origins on a multiple of the M4 and M6 pitches, which their pins
# use. The channel is a multiple of the partition grid too.
set macro_grid         0.048
set partition_grid     0.192

# Partitions by instance index: corner and orientation. The east column is
# mirrored so that every pin edge faces the central channel.
set partition_places {
    0 {north west R0}
    1 {north east MY}
    2 {south west R0}
    3 {south east MY}
}

# Macro masters: the hardened partition, the A banks and the result FIFOs
set partition_master   mxu_partition_r256
set bank_master        fakeram_256x64
set fifo_master        fakeregfile_64x64

# A banks face the south-west pocket's logic to the east; the FIFO macros
# face the collector to the west, mirrored north to south so that their pins
# meet the M4 tracks.
set macro_orient       [dict create $bank_master MY $fifo_master MX $partition_master {R0 MY}]

# Ingress, clock, reset and scan on the south edge below the south-west pocket
# and the channel; egress on the north edge above the channel and the
# north-east pocket, clear of the keep-out. Both lists run west to east. The
# scan ports sit at the channel end, nearest the partitions' pin edges.
set pin_layer          M5
set pin_pitch          0.48
set pins_south {
    in_valid in_ready in_first in_data*
    rst_n clk scan_en scan_in* scan_out*
}
set pins_north {
    out_valid out_ready out_last out_data*
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M5 and M6 feed the top's own rows, M7 joins the partitions' M6 pins, and
# M8 and M9 carry power alone. The partitions draw about 40 mW each, so M8
# and M9 take straps near the deck's 2 um width limit every 6 um, and M7 a
# strap of each rail every 5.4 um, one pin segment of the partitions.
set strap_layers       {M5 M6 M7 M8 M9}
set strap_width        {M5 0.12  M6 0.288 M7 0.544 M8 1.92 M9 1.92}
set strap_spacing      {M5 0.072 M6 0.096 M7 0.256 M8 1.08 M9 1.08}
set strap_pitch        {M5 5.4   M6 5.4   M7 5.4   M8 6.0  M9 6.0}
set strap_offset       {M5 0.300 M6 0.513 M7 2.0   M8 1.0  M9 1.0}
set supply_pin_layer   M9

# M5 straps over the memories, denser than the core's. At 0.54 um they bring
# the static drop on the floorplan's grid from 1.46 to 1.30 % on VDD (make
# kampar_mxu-grid-drop). M6 straps as dense gave 1.16 %, but their vias
# bent M6 at a memory's edge (deck rule M6.AUX.3).
set macro_strap_pitch  0.54

# The deck wants 45 nm between V6 cuts and pdngen's arrays stand 34 nm apart;
# M8 to M9 arrays likewise break the GDS rules unless spread.
set cut_pitch          {M6 0.078 M8 0.114}

# The partitions' M6 supply pins meet the M7 straps.
set partition_connect  {M6 M7}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set min_signal_layer   M2
set max_signal_layer   M7
set min_clock_layer    M4
set max_clock_layer    M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's own four chains follow the sixteen of the partitions.
set scan_chains        4
set scan_first_port    16
set max_chain_length   2000
set scan_strip         5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.55
# Setup slack that repair aims at: "bar" is the stage's margin, a share of
# the period (common.tcl, stage_bar); a figure in ps overrides it.
set place_margin       bar

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The base's 25 um reach, laid on the derivative's pockets and channels:
# 19 clusters
set spare_reach        25.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_max_skew       40
set cts_max_slew       60
set cts_margin         bar

# Time by which a memory is clocked ahead of the earliest register that
# feeds it, in ps at SS, bought from the setup slack of its inputs
set memory_clock_lead  30

set hold_margin        2
set hold_keep_output_drivers 0

# Hold repair after the tree keeps the placement bar of setup slack. Left
# free, it put an 82.8 ps delay cell at SS ahead of the rst_n input buffer,
# which the output stage's clock gate enables share.
set hold_setup_margin  placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment   {M2-M3 0.3 M4-M7 0.2}
set route_margin       20

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Each rail's bumps stand 50 um apart, the VSS lattice offset by half a
# pitch both ways from the VDD one. Sign-off is fed at points 4 um apart
# along each of the rail's M9 straps under a 16 um pad.
set bump_pitch         50.0
set bump_pad           16.0
set bump_point_step    4.0

# Static drop on a stage's grid before routing: each partition at its
# routed sign-off power on the derivative's workload at TT, 58.39 mW. The
# outline was judged first on an estimate of 58.72 mW, the base partition's
# 41.72 mW and two more accumulator macros at 8.5 mW each, with the idle pair
# in full because memory clocks are never gated. Each memory is at the
# requirements' figure added to its Liberty power on the workload, as for
# the base.
set grid_drop_block_mw {mxu_partition_r256 58.39}
set grid_drop_macro_mw {fakeram_256x64 6.84 fakeregfile_64x64 7.01}
set grid_drop_volts    0.7
set grid_drop_limit    2.0

# Name of this level in the banner of the feed point file
set level_title        tile
