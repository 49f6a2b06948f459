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

4 Not run
=========

Sign-off was not run on either level, so there is no extracted power of the
derivative partition, and its drop at both levels rests on the 58.72 mW
estimate and the requirements' macro figures. The partition's drop was read
on the placed checkpoint, since its logic needs placed cells to draw power.
The own checks beyond the floorplan and constraint checks (scan, reset,
flat timing, targets, hold buffers) were not run on the derivative.
