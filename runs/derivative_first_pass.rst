..
   ============================================================================
   derivative_first_pass.rst : outline and first pass of the derivative
   ============================================================================

================================================
Derivative with 256 rows: outline and first pass
================================================

1 Outline
=========

The derivative's partition holds four accumulator macros, and two of them
stacked do not fit in the base's 62.64 um core. Both forms of
*Kampar-MXU specification*, section 13.1, were built on the derivative's
synthesized netlist (26,420 cells) and taken to detailed routing with 8
threads. The wider form ran on an early copy of the netlist whose cells and
nets were the same and whose accumulator macros had other instance names.
Its tile was floorplanned on views written from the partition's placed
checkpoint. The figures are listed below.

.. table::

   ====================================  =====================  =====================
   Figure                                Wider, staggered       Taller, stacked
   ====================================  =====================  =====================
   partition die                         187.81 x 66.05 um      170.37 x 72.38 um
   utilization at the floorplan          53.2 %                 53.2 %
   setup at SS, placement                156.5 ps               148.4 ps
   setup at SS, global route             119.7 ps               92.8 ps
   global route, tracks over at first    4,766                  2,004
   global route, usage                   21.6 %                 20.9 %
   detailed route, markers left          761                    0
   partition drop, VDD and VSS           0.383 %, 0.377 %       0.325 %, 0.318 %
   tile die                              391.66 x 182.52 um     356.78 x 195.48 um
   tile drop, VDD and VSS                1.278 %, 1.021 %       0.880 %, 0.791 %
   ====================================  =====================  =====================

Every marker of the wider form lay on M4 (or the vias and M5 just above) at
the pin edges of the two inner macros, x = 60.16 and 85.52 um, where the
accumulate logic crowds up to the halo::

   Violations left: 335 Metal Spacing on M4, 207 Lef58SpacingEndOfLine on M4,
   105 Corner Spacing on M4, 100 Lef58EolKeepOut on M4, 8 Lef58EolKeepOut on M5,
   2 Cut Spacing on V4, 2 Lef58SpacingEndOfLine on M5, 2 Short on M5.

The two outer macros, whose pin edges face emptier rows, routed clean in
the same run. In the taller form the outer column's pins face the inner
column's back across 17 um, and its wires leave over the inner column on
M5 and M6. Global route put its tightest spot at the B banks, not at the
accumulator macros::

   [INFO GRT-9011] Tightest area (118.6, 29.6) (120.8, 31.9) um: 101% of what
   detailed routing can fill; 0.0% of the die is above 100%.

The taller form was kept. ``flow/settings/mxu_partition_r256.tcl`` sets its
256 rows and ``accumulator_stack`` 2. The base keeps 1, and its floorplan,
grid, scan, global placement and placement DEFs of both levels are the same
line for line as the main build of release 1.5, as is the partition's
routed and final DEF.

2 Drop on the floorplan's grid
==============================

``flow/checks/grid_drop.tcl`` now also serves a partition: it feeds the
level at the middle of each M6 supply pin shape and spreads the logic's
11.04 mW over the placed cells by area, so the partition's figure is read on
``3_2_place``, whose grid is the floorplan's. The tile ran on ``2_2_pdn``
with each partition at 58.72 mW (``make kampar_mxu_r256-grid-drop``)::

   drop VDD   0.880 % (6.2 mV) at u_egress.u_fifo.g_half\[1\].u_regfile.u_macro (280.2, 179.4), 2986 pins, limit 2.0 %: pass
   drop VSS   0.791 % (5.5 mV) at u_a_staging.g_bank\[0\].u_bank.u_macro (10.5, 22.9), 2986 pins, limit 2.0 %: pass

The partition read 0.325 % on VDD and 0.318 % on VSS at accumulator 3,
against the base's 0.383 % and 0.378 % on the same check. The taller die
has four rows of bumps on each rail (28), where the base has three (21), so
the tile's drop is lower than the base's 1.295 %. No grid was made denser.

3 First pass
============

Both levels ran from synthesis to GDS with ``make mxu_partition_r256-gds
mxu_partition_r256-views`` and ``make kampar_mxu_r256-gds``. The stage
figures are listed below, setup at SS and hold at FF. Placement is timed on
ideal clocks, and hold is repaired from the clock tree on. The bars are 100
ps after placement, 50 ps after the clock tree and 0 after routing.

.. table::

   ======================  ==========  ==========  ==========  ==========
   Stage                   Partition   Partition   Tile        Tile
                           setup (ps)  hold (ps)   setup (ps)  hold (ps)
   ======================  ==========  ==========  ==========  ==========
   placement               148.4       --          169.7       --
   clock tree              81.6        6.9         20.6        6.3
   global route            92.8        8.0         35.1        8.6
   final, extracted        86.9        8.8         62.1        8.4
   ======================  ==========  ==========  ==========  ==========

Setup at FF was 286.9 ps at the partition and 251.0 ps at the tile after
routing, and hold at SS 28.1 and 22.7 ps. TNS was 0 at every stage. The
other figures of the final databases are listed below.

.. table::

   ==============================  ==============  ==============
   Figure                          Partition       Tile
   ==============================  ==============  ==============
   cells, placed                   27,346          7,258
   cells, routed                   28,871          8,304
   cell area, routed               3,785.9 um2     1,203.3 um2
   utilization, routed             54.8 %          77.9 %
   SLVT share                      3.7 %           1.4 %
   global route overflow           0               0
   router markers                  0               0
   slew and capacitance misses     0               0
   ==============================  ==============  ==============

Global route ended without overflow at both levels. Its first routes ran
2,004 tracks over at the partition (1,851 in the base) and 19,896 at the
tile (20,220 in the base), and the tile's tightest spot stays at the FIFO
halves, 12.6 um further north with the taller die. The floorplan checks of
both levels pass, with 4 scan chains of 4,389 flops in the partition and
1,942 flops at the tile's own level.

The tile misses the clock tree stage's bar by 29.4 ps. Its worst path runs
from ``rst_n`` to the output stage's clock gates in the north-east pocket::

   449.5  899.5 v input external delay
    82.8  985.4 v hold1129/Y (HB4xp67_ASAP7_75t_L)
   ...
                20.6   slack (MET)

The derivative partition's views carry a longer clock path (170.6 ps at the
earliest sink against 117.5 ps in the base, 220.1 against 202.8 ps at the
latest), so the top's tree clocks its own registers later, and the mean
arrival against which the ports are timed moved from 381.3 to 449.5 ps.
``rst_q0`` then lacked hold on its port path, and hold repair put an 82.8 ps
delay cell at the ``rst_n`` port, ahead of the fork to the clock gates. The
path recovers to 62.1 ps after routing. The partition loses 66.8 ps from
placement to the clock tree, against 23.5 ps in the base, on paths of the
accumulate stage whose capture register its tree clocks 27 to 42 ps before
the launch. Neither is mended in this pass.

The pair-select path keeps 193.2 ps on the outer pair and 196.0 ps on the
inner pair after routing (*Kampar-MXU specification*, section 13.4).

The pictures are ``reports/2_2_pdn.png``, ``reports/3_2_place.png`` and
``reports/final.png`` of each level's build folder.

4 Clock tree stage
==================

4.1 Reading
-----------

The tile's worst path at the clock tree stage starts at ``rst_n``, whose
input delay counts from the register nearest the mean arrival, and ends at
the output stage's skid clock gate, whose clock arrives 132.5 ps before
that register's. In the base the same path keeps 117.3 ps, with the gate
109.9 ps before the reference. The clock arrivals at SS of both runs of
the derivative are listed below beside the base's, each midway between the
early and the late arrival.

.. table::

   ==========================================  =============  =============  =============
   Arrival at SS (ps)                          Base           First pass     Second pass
   ==========================================  =============  =============  =============
   top's registers, mean                       357.3          421.1          382.6
   top's registers, earliest to latest         302.4, 368.4   351.1, 451.6   329.6, 395.6
   partition clock pins, mean of four          140.3          171.8          149.6
   top's mean less the partition pins          217.0          249.3          233.0
   view, earliest and latest sink (rise)       117.5, 202.8   170.6, 220.1   171.3, 221.1
   ``rst_q0``                                  358.9          416.4          378.4
   output stage's skid clock gate, early       271.4          317.0          296.9
   ==========================================  =============  =============  =============

The top's tree aims each partition's clock pin at the latest sink of the
partition's view, which the derivative's views put 17 to 19 ps later than
the base's. At the pins' slew of about 26 ps, rise and fall averaged, that
sink lies 233 ps after the pin in the derivative and 215 ps in the base. In
the first pass the tree clocked the top's registers 249.3 ps after the
partition pins and spread them over 100 ps, and both moved the mean to
421.1 ps and the reference register to 449.5 ps late. With the second
pass's views, which moved by 1 ps, the tree meets the view's aim and the
mean is 382.6 ps. A later mean moves a port's data and its registers
together, so it costs only where a port feeds a clock gate, which the tree
clocks ahead of its registers.

``rst_q0`` is clocked at the mean at both corners (248.9 ps against 253.0
ps at FF). Its hold check still sets the reference register's early arrival
against its own late one, 235.6 against 263.9 ps at FF, and with 8 ps of
uncertainty and 4.8 ps of hold the 19.5 ps of wire and port buffer lacked
21.6 ps. The base's ``rst_q0`` lacks hold in the same way. What differs is
where hold repair put the delay. In the base, ``hold1085`` stands after the
port buffer ``input132``, on ``rst_q0``'s branch alone. In the first pass,
``hold1129`` stood between the port and ``input132``, which also drives the
NAND gate ahead of the output stage's three clock gate enables. Hold repair
ran with a setup bound of 0, so it could take the stage from 107.6 ps,
where setup repair had left it, to 20.6 ps, under the bar of 50 ps::

   449.5  899.5 v input external delay
    82.8  985.4 v hold1129/Y (HB4xp67_ASAP7_75t_L)
    26.4 1011.7 v input132/Y (BUFx6f_ASAP7_75t_SL)
   ...
   317.0 1317.0   clock network delay (propagated)
                20.6   slack (MET)

The partition's worst path at its clock tree stage runs from
``total_t1[27]`` (T1) to ``base_exponent_a1[5]`` (A1) of column 3. Its
capture register is clocked 27.2 ps before the launch (208.5 against 235.7
ps), but most of the loss lay in ``hold1592``, an HB1xp67 that hold repair
put on the launch register's output. There it mended the scan link to
``tree_sum_x1[1][1]`` (1.7 ps short) and ``tree_negative_a1`` (0.9 ps to
spare), and took the stage from 144.7 ps, where setup repair had left it,
to 81.6 ps on the A1 paths that share the output::

   235.7  235.7   clock network delay (propagated)
    51.1  286.8 ^ g_column[3].u_column.total_t1[27]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
    71.9  358.7 ^ hold1592/Y (HB1xp67_ASAP7_75t_L)
   ...
   208.5 1208.5   clock network delay (propagated)
                81.6   slack (MET)

4.2 Fix
-------

Hold repair after the clock tree takes a setup bound from the level's
settings, ``hold_setup_margin``, either a figure in ps or a stage whose
margin it keeps. Both derivative levels keep the placement margin of
100 ps. A level without the setting keeps the bound of 0, so the base's
repair is unchanged. A trial with the clock tree stage's own margin of
50 ps gave the tile 107.3 ps and left the partition's delay cell in place
(81.6 ps meets 50), so the placement margin was taken.

With the bound, the tile's repair puts one HB4xp67 (38.1 ps at FF) on
``rst_q0``'s branch after ``input132``, and the partition's puts a BUFx2
of 39.3 ps at SS on ``total_t1[27]``'s output in place of the HB1::

   407.9  857.9 ^ input external delay
    19.3  882.1 ^ input132/Y (BUFx6f_ASAP7_75t_SL)
   ...
   296.9 1296.9   clock network delay (propagated)
               104.2   slack (MET)

A control run of the tile on the second pass's partition views without the
bound reached 78.4 ps. There the repair had changed ``out_ready``'s input
buffer to an HB1xp67 of 84.8 ps at SS, on the path to the same clock gate.
The bound is therefore what keeps the port paths clear, and the rest of the
first pass's loss came from that run's tree.

The stage figures of both passes are listed below, setup at SS and hold at
FF. Placement is timed on ideal clocks.

.. table::

   ================  ===========  ===========  ===========  ===========
   Stage             Partition    Partition    Tile         Tile
                     first pass   second pass  first pass   second pass
   ================  ===========  ===========  ===========  ===========
   placement setup   148.4        148.4        169.7        166.8
   clock tree setup  81.6         125.8        20.6         104.2
   clock tree hold   6.9          6.9          6.3          7.6
   global route      92.8         121.3        35.1         91.1
   setup
   global route      8.0          8.6          8.6          9.8
   hold
   final setup       86.9         115.6        62.1         111.3
   final hold        8.8          8.5          8.4          9.1
   ================  ===========  ===========  ===========  ===========

The partition now loses 22.6 ps from placement to the clock tree, against
23.5 ps in the base. The other figures of the final databases are listed
below. Hold buffers are counted by instance name in the final DEF (the
base's are 728 and 649).

.. table::

   ===============================  ===========  ===========  ===========  ===========
   Figure                           Partition    Partition    Tile         Tile
                                    first pass   second pass  first pass   second pass
   ===============================  ===========  ===========  ===========  ===========
   setup at FF (ps)                 286.9        286.7        251.0        265.7
   hold at SS (ps)                  28.1         22.0         22.7         25.3
   cells, placed                    27,346       27,346       7,258        7,284
   cells, routed                    28,871       28,870       8,304        8,049
   hold buffers                     1,318        1,317        856          569
   cell area, routed (um2)          3,785.9      3,787.0      1,203.3      1,182.5
   utilization, routed              54.8 %       54.8 %       77.9 %       77.9 %
   SLVT share                       3.7 %        4.5 %        1.4 %        1.4 %
   global route overflow            0            0            0            0
   router markers                   0            0            0            0
   slew and capacitance misses      0            0            0            0
   ===============================  ===========  ===========  ===========  ===========

Global route stops with an error on any overflow that it leaves, so both
levels ended without overflow. ``make timing-flat
TILE=kampar_mxu_r256 CHECK_PARASITICS=flow`` passes on the flow's
extraction, with 8.5 ps of hold at FF and 58.6 ps at the partitions'
boundary, and ``make targets-check`` with the same settings passes every
stage margin of both levels.

4.3 Base
--------

The base's levels were built again from the floorplan with the changed
scripts. Their DEFs at every stage from ``2_1_floorplan`` to ``final`` equal
the release build's line for line, ``flow/checks/layout_compare.py`` finds
the partition's final GDS equal but for the header times, and the
partition's views and both final netlists are the same byte for byte.

5 Sign-off
==========

Each derivative level ran through ``signoff run`` in both modes, first on
the first pass's databases (runs 63 and 64 of *Kampar-MXU layout runs*) and
then on the second pass's (runs 65 and 66). The failing items of each run
are listed below by class.

.. table::

   ===  ==================  ===============================  ================================================
   Run  Level               Verdict                          Failing items, by class
   ===  ==================  ===============================  ================================================
   63   mxu_partition_r256  FAIL, 26 passed                  electrical: slew of one hold buffer's output,
                                                             ``hold1220/Y`` 0.3229 ns against 0.32 ns, in
                                                             both modes at SS; record: no row for the level
                                                             in ``runs/signoff.csv`` yet
   64   kampar_mxu_r256     FAIL, 29 passed                  levels: run 63 says FAIL
   65   mxu_partition_r256  SIGNOFF PASS, 27 passed          none
   66   kampar_mxu_r256     SIGNOFF PASS, 30 passed          none
   ===  ==================  ===============================  ================================================

The slew miss of run 63 came from a small hold buffer that drove its load
alone. The bounded repair of section 4 rebuilt that net, and run 65 has no
slew or capacitance miss. Runs 65 and 66 wrote the levels' figures to
``runs/signoff.csv`` with ``--record``. No failing item called for an RTL
change. The summary lines::

   SIGNOFF PASS mxu_partition_r256: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kampar_mxu_r256: 30 passed; not applicable: frozen, antenna, rebuilt, record

The derivative has no energy goal, so its ``logic_energy_nj`` is reported
without a bound, and its outline goals join the locked limits only at the
freeze (section 7). Excerpts of both reports are in
``runs/derivative_signoff.txt``.

The project's own checks then ran on the second pass with sign-off's
extraction (``make scan-check reset-check timing-flat targets-check
revision-check hold-buffers access-check TILE=kampar_mxu_r256``), and every
one passed:

* scan shift through 4 chains of the partition (4,389 flops) and 20 of the
  tile (19,498 flops), each with no mismatch;
* the four-state reset on the RTL, the synthesized and the final netlists;
* flat timing: setup +122.6 ps at SS and hold +8.5 ps at FF over the whole
  tile, +122.6 and +56.9 ps on the paths between the top and the
  partitions, and the same runs on the partitions' views;
* the targets of both levels with the four stage margins;
* the revision field at revision 1 on the routed tile;
* every one of the 16 accumulator macros read and written over the 12
  bench runs.

The targets check passes the tile's RC correlation on sign-off's
extraction, -1.9 % on capacitance and -5.4 ps on slack. The -6.7 % of
section 4 was read on the flow's own extraction.

6 The derivative beside the base
================================

The figures of both products are listed below. The base's come from the
release 1.5 run (runs 55 and 56), which the base of this commit repeats
(section 8), and the derivative's from runs 65 and 66 and their own checks.
Slack is at SS for setup and FF for hold on sign-off's extraction. The
stage margins are those of the targets check. Logic energy is sign-off's
``power_mw`` less ``macro_power_mw`` times ``workload_ns`` at TT, each
product on its own workload (*Kampar-MXU interface*, sections 8 and 11.4).

.. table::

   ===================================  ======================  ======================
   Figure                               Base                    Derivative
   ===================================  ======================  ======================
   partition cells, synthesized         26,005                  26,414
   partition cells, routed              27,735                  28,870
   top's own cells, synthesized         6,087                   6,181
   top's own cells, routed              7,969                   8,049
   macros, partition and tile           4, 20                   6, 28
   partition die                        170.96 x 66.05 um,      170.37 x 72.38 um,
                                        11,292 um2              12,332 um2
   partition utilization, floorplan     52.8 %, 54.1 %          53.2 %, 54.8 %
   and routed
   tile die                             357.97 x 182.52 um,     356.78 x 195.48 um,
                                        65,336 um2, 1.96        69,743 um2, 1.83
   tile utilization, routed             76.6 %                  77.9 %
   bumps on each rail                   21                      28
   drop, partition, VDD and VSS         0.508 %, 0.488 %        0.529 %, 0.509 %
   drop, tile, VDD and VSS              1.263 %, 1.046 %        0.987 %, 0.775 %
   partition stage margins (ps)         153.6, 143.0, 119.5,    150.4, 148.4, 125.8,
                                        107.1                   115.6
   tile stage margins (ps)              152.4, 170.0, 117.3,    152.5, 166.8, 104.2,
                                        157.7                   111.3
   partition setup, hold                +118.4, +9.2 ps         +125.0, +8.5 ps
   tile setup, hold                     +172.4, +7.8 ps         +122.9, +9.0 ps
   flat, whole tile, setup and hold     +167.7, +7.8 ps         +122.6, +8.5 ps
   flat, boundary, setup and hold       +167.7, +53.6 ps        +122.6, +56.9 ps
   hold buffers, partition and top      728, 649                1,317, 569
   SLVT share, partition and tile       3.4 %, 1.5 %            4.5 %, 1.4 %
   power at TT, partition and tile      41.72, 197.26 mW        58.39, 264.09 mW
   logic energy, partition              121.70 nJ               128.86 nJ
   logic energy, top's own              29.72 nJ                34.05 nJ
   workload                             M = 64, Kc = 4          M = 128, Kc = 2
   RC, partition: capacitance, slack    0.0 %, -4.4 ps          +0.1 %, -6.6 ps
   RC, tile: capacitance, slack         +0.1 %, -7.5 ps         -1.9 %, -5.4 ps
   ===================================  ======================  ======================

The partition's hold buffers rose from 728 to 1,317. Of the derivative's,
601 sit on the inputs of the six memories, which need about 50 ps of hold
at every corner (*Kampar-MXU specification*, section 4), 289 on paths to
the partition's pins and 392 inside the logic, where the accumulator
macros, whose inputs make most of the first group, doubled. The top's fell
from 649 to 569 with its rebuilt tree (section 4). The tile's power is
higher mostly in its eight added accumulator macros, whose Liberty charges
every clock edge. The derivative's
workload runs 12,054 ns against the base's 10,958 ns, so its energies
include about 10 % more cycles, and its logic power on that workload is
10.69 mW in a partition and 2.82 mW in the top.

7 RTL freeze
============

No failing item of runs 63 to 66 called for an RTL change, and the coverage
of the derivative's runs passed (sign-off's ``coverage``, 3 of 3 items, in
run 66, with every accumulator macro of every partition read and written in
``access-check``). The derivative's RTL is frozen at commit b29ba40, the last
commit that changed ``rtl/`` or ``designs/``. Its outline, partition
170.37 x 72.38 um (12,332 um2, aspect ratio 2.35, utilization 53.2 % at
the floorplan and 54.8 % routed) and tile 356.78 x 195.48 um (69,743 um2,
aspect ratio 1.83, 77.9 % routed), is fixed from then on and becomes its
outline goals for the locked limits (*Kampar-MXU specification*, section
13.6).

8 The base at this commit
=========================

The base was built and signed off from the same source at commit 9bca41e
(runs 67 and 68). Its synthesized netlists, final DEF and GDS of both
levels were held to a rebuild of release 1.5 from commit 6640056, made
from an empty folder in 6 minutes::

   equivalence mxu_partition: EQUIVALENT, exit 0
   module mxu_partition: 26009 instances against 26009, 22 ports against 22
   equivalence kampar_mxu: EQUIVALENT, exit 0
   module kampar_mxu: 6095 instances against 6095, 13 ports against 13
   def: 732001 lines, equal
   gds: 4580972 records, equal but for the times in 183 of 183 library and structure headers
   def: 684103 lines, equal
   gds: 8549804 records, equal but for the times in 218 of 218 library and structure headers

Sign-off gave release 1.5's verdicts, and its ``record`` check found every
recorded figure equal to release 1.5's, the bench's among them::

   SIGNOFF OPEN mxu_partition (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN kampar_mxu (not signed off): 30 passed; open: levels; not applicable: frozen, antenna, rebuilt

Each run was compared with the figures that release 1.5 wrote to
``runs/signoff.csv`` (20 of 20 items at the partition, 22 of 22 at the
tile). A dry run of ``make signoff-tile`` for the derivative, whose recipe
calls ``make``, started a second sign-off of ``mxu_partition_r256`` beside
run 67. It gave that level's verdict of run 65 again, and its tile run
was stopped before it ended, so run 66's report is the one recorded.

9 Not run
=========

No ``make signoff`` from a clean checkout was run for this commit. The
sign-off runs above ran one at a time on the main build folder, whose
stages were rebuilt by ``make`` wherever an input had changed. The
derivative's levels carry no ``[frozen]`` table and no outline goal yet,
so sign-off did not judge their outline. The ECO method's trial, the
probes of the own checks and the hold trace were run on the base only.
