..
   ============================================================================
   top_back_end.rst : first runs of the tile past placement
   ============================================================================

==========================================
Tile back end: clock tree to GDS
==========================================

1 Runs
======

The tile was built on the routed partition's abstract and its timing views
for SS, TT and FF, each written in a session of its own from constraints
without port drivers. Its clock tree balances the partitions by the insertion
delay in those views (222 to 260 ps at SS) against the tile's own registers,
and the tile's four memories hang on its register tree as in the partition.
Three faults were found on the way to a whole sign-off run.

2 FIFO pins off the tracks
==========================

Detailed routing stopped on the two FIFO memories::

   [ERROR DRT-0073] No access point for u_egress.u_fifo.g_half\[0\]...
   416 pins of blocks lie on no track of their layer

The 64 x 64 memory is 28 um tall, which is no multiple of the 0.048 um M4
pitch, and the core's north edge, to which it is flush, is always a whole
number of rows from the die's origin. No row count puts its pins on the
tracks in orientation R0. Mirrored north to south (MX), the pins meet the
tracks where the north core edge lies half an M4 pitch off the grid, so the
core is raised by whole rows until it does (1.08 um here). The pins still
face the collector to the west. The partitions stand on the 0.192 um grid
and the channel between the two of a column is 11.712 um, a multiple of it.

3 Mirrored partitions in the GDS
================================

The first whole sign-off run failed LVS and DRC::

   fail gds/cells: 4 cells differ between the GDS and the database:
        u_part1 (mxu_partition) is not at its place in the GDS, ...
   fail rule/ACTIVE.FIN.EX.1: 59893 of 'Min. vertical extension of ACTIVE ...

The merge script gave the partition's abstract to the DEF reader by a
relative path, which the reader takes from the DEF's own folder. It did not
find the file, warned only, and placed a dummy cell of no size, so both
mirrored partitions were placed 170.96 um west of their places, over the west
column. Every LEF is now given by its full path.

4 IR drop
=========

The same run read 2.19 % of drop on VDD and 2.16 % on VSS against the top's
2 % share, fed over the whole M9 straps::

   fail drop/VDD: 2.1861 % (at most 2), 15.3 mV at u_egress.u_fifo.g_half[1]...

The drop among the cells was at most 6.6 mV (0.94 %). The memories were the
worst points, because each took its current through the two 0.12 um M5
straps of the core grid that crossed it (36 V4 and 10 V5 vias on each net
of a FIFO memory). The memory grids at both levels now carry their own M5
straps at 1.08 um, joined to the M6 straps above. The partitions drew no
current in this run, since the partition's own power run did not build its
testbench. The drop from the bumps, with the partitions drawing their power,
is recorded in *Power grid: static drop of both levels*.

5 Figures
=========

The figures of the first whole run are listed below.

.. table::

   ================================  ============
   Figure                            Value
   ================================  ============
   setup slack, SS (ns)              0.126
   hold slack, FF (ns)               0.008
   router violations                 0
   die area (um2)                    69,202
   cell area, own (um2)              1,545
   wire length (um)                  143,020
   power on the workload (mW)        29.5
   BF16 and FP8 peak fraction        1.0 and 1.0
   ================================  ============

Timing at this level takes the partitions from their Liberty views, so it
leaves out the paths inside them. The checks of gate-level simulation failed
on an assertion of ``mxu_column`` in the synthesized netlist, which lies
outside the back end.
