..
   ============================================================================
   power_grid.rst : static drop of both levels from the bumps
   ============================================================================

==========================================
Power grid: static drop of both levels
==========================================

1 Runs
======

The drop was judged by sign-off's power and IR checks on the routed levels.
The partition's own run could not build its testbench, so its drop was taken
from a copy of its configuration with the 64 x 64 FIFO memory added, and the
tile's from a copy that reads the bump feed points and charges each
partition with the 39.5 mW that the partition's run gave. The partition is
fed over its M6 pins, the tile at points along the M9 straps under 16 um
bumps, 50 um apart on each rail (28 for each rail).

2 Memories
==========

The first whole run of the tile, fed over whole M9 straps and with the
partitions drawing nothing, read 2.19 % on VDD and 2.16 % on VSS. The worst
points were the memories::

   fail drop/VDD: 2.1861 % (at most 2), 15.3 mV at u_egress.u_fifo.g_half[1]...

Each memory took its current through the two 0.12 um M5 straps of the core
grid that crossed it. A FIFO memory had 36 V4 vias and 10 V5 vias on each
net. The memory grids of both levels now lay their own M5 straps every
1.08 um over each memory, joined to the M6 straps above.

3 Upper straps
==============

Fed from the bumps with the partitions drawing their power, the tile read
7.58 % on VDD and 8.75 % on VSS::

   fail drop/VDD: 7.5836 % (at most 2), 53.1 mV at u_part0 (87.642, 156.789)
   fail drop/VSS: 8.7497 % (at most 2), 61.2 mV at u_part3 (270.324, 34.677)

The currents of that run show three causes. M9 and M8 straps of 1.6 um every
25 um carried up to 21.6 mA and 14.5 mA a strap. Between M8 straps, the
0.544 um M7 straps carried their current for up to 12.5 um. Sign-off draws a
block's current at the middle of each supply pin shape, and each of the
partition's pin shapes was a whole 171 um M6 strap, so 3.9 mA ran along
3.7 um of 0.288 um M6 to the nearest via.

M8 and M9 now carry straps of 1.92 um every 6 um, under the deck's 2 um width
limit with its 1 um spacing. M7 carries a strap of each rail every 5.4 um.
The partition gives its supply pins as 5.4 um segments of its M6 straps, so
that its current enters near the top's vias along each strap, as the cells
below draw it.

4 Results
=========

The drop of each level, as a share of the 0.7 V supply, is listed below.

.. table::

   ==================================  ==========  ==========  ========
   Level and feed                      Before      After       Share
   ==================================  ==========  ==========  ========
   partition, over its M6 pins         not run     0.47 %      1 %
   tile, whole M9 straps, no blocks    2.19 %      --          2 %
   tile, bumps, blocks at 39.5 mW      8.75 %      0.97 %      2 %
   ==================================  ==========  ==========  ========

The two levels together drop 1.44 % of the supply from the bumps to a cell
inside a partition, against 3 %. The memories' power is the 4.0, 3.0 and
1.5 mW of the specification, added to what their typical Liberty states, so
these figures are estimates.
