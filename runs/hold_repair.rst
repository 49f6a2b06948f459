..
   ============================================================================
   hold_repair.rst : hold buffers by cause, before and after the closure
   ============================================================================

==========================================
Hold repair at its cause
==========================================

1 Count
=======

The signed-off layouts of runs 9 and 10 held 1,807 hold buffers in the
partition (149.7 um2, 3.9 % of its cell area) and 1,349 in the tile. Each
buffer is now counted by the worst hold path through it at FF
(``make hold-buffers``, ``flow/checks/hold_buffers.tcl``), first in
``func`` and then in ``shift`` for the paths that only shift times. The
classes are paths into a memory, paths into a scan input, paths from or to
a port, paths into a hardened block's pin, paths out of a memory, and the
rest. The counts of the signed-off layouts are listed below.

.. table::

   ================  =============  ===========
   Class             mxu_partition  kampar_mxu
   ================  =============  ===========
   memory inputs     566            654
   scan inputs       625            97
   pin paths         532            541
   other             84             57
   total             1,807          1,349
   ================  =============  ===========

Three causes stand out. The memories were clocked at the depth of a leaf,
from the net above the register leaf nearest to them, and that leaf was
often later than the registers that feed them::

   write_data[52]$_DFF_P_/CLK                       136.3   (behind u_write_gate)
   g_bank[0].u_sram.u_macro/clk                     164.3   (memory_clock_buffer_0)
   library hold time                                 55.0
   slack (VIOLATED)                                 -25.6

The scan chains were stitched by location through every clock gate's
branch, so almost every link crossed from one gated branch to another. And
the pin paths meet a minimum input delay of 0 against the mean clock
arrival, while the registers at the pins sit behind clock gates and are
clocked after that mean, late-derated by 5 %.

2 Memory clocks
===============

Each memory is now clocked ahead of the registers that feed it. The clock
tree stage finds, for each memory, the earliest register clock pin in the
fan-in of its inputs, and drives the memory's own clock buffer from the
tree net, between the net above the nearest leaf and the root buffer's
output, whose arrival at the memory comes nearest to 30 ps ahead of that
register at SS (``memory_clock_lead``). The memories' inputs have hundreds
of picoseconds of setup slack, so the lead costs no setup margin. A first
version aimed 60 ps ahead of the mean register arrival. It served the
partition but not the tile, whose registers lie about 130 ps apart, and
whose FIFO memories then stood after the collector slots that feed them
(552 buffers into memories).

3 Scan chains
=============

The flops are now grouped by the net on their clock pin, which is a clock
gate's output or the free clock before the tree is built. Each group is
snaked on its own through 5 um strips, the groups follow each other in the
snake order of their centres, and the whole order is cut into the same
equal chains. A link now crosses branches only between groups. Scan-input
buffers fell from 625 to 24 in the partition on the next layout. The chain
lengths are unchanged, and the scan shift simulation passes on the closure
run.

4 Delay cells
=============

The set-up lists ASAP7's delay cells (HB1xp67 to HB4xp67) as hold cells and
bars them everywhere else, but no stage lifted the bar, so hold repair built
its delays from BUFx2 chains. Hold repair now lifts the bar for its own
run. On one layout this took the partition from 1,285 buffers (106.2 um2)
to 1,075 (70.5 um2), and the tile from 754 (61.9 um2) to 496 (34.9 um2).

5 Pin paths
===========

The registers at the partition's input pins sit behind the P0 row and B
write gates. A trial drove those two gates from the tree net that clocks
their registers 30 ps ahead of the mean arrival. The pin paths fell from 532
to 396, but the memory inputs and the paths from P0 into the columns rose by
the same count, and the total stayed at 1,108. It was not kept. The pin
paths are left to the port budget, whose minimum delay of 0 makes every
pin register carry about 20 ps of delay on its input at FF. A minimum
delay that the top guarantees would move them into the top's budget, and
is a change of the plan, so it was not made.

6 Results
=========

The hold buffers of the signed-off layouts and of the closure run (runs 13
and 14 of *Kampar-MXU layout runs*) are listed below with the timing of both
modes, the cell area and the power on the workload. Slack, area and power
are sign-off's figures. The intermediate layouts along the way are listed
in section 7.

.. table::

   ===========================  ===========  ===========  ===========  ===========
   Figure                       Partition,   Partition,   Tile,        Tile,
                                runs 9, 11   run 13       runs 10, 12  run 14
   ===========================  ===========  ===========  ===========  ===========
   memory inputs                566          237          654          77
   scan inputs                  625          28           97           24
   pin paths                    532          307          541          529
   other                        84           312          57           46
   hold buffers                 1,807        884          1,349        676
   hold buffer area (um2)       149.7        58.6         109.5        46.3
   setup WNS, SS, func (ps)     +175.6       +185.9       +138.2       +131.2
   hold WNS, FF, func (ps)      +6.2         +9.0         +7.5         +7.8
   setup WNS, SS, shift (ps)    +5,732       +5,740       +5,477       +5,470
   hold WNS, FF, shift (ps)     +6           +9           +8           +8
   cell area (um2)              3,823        3,715        1,550        1,479
   power on the workload (mW)   39.5         39.2         187.7        186.3
   ===========================  ===========  ===========  ===========  ===========

The memory and scan classes fell at their causes, and the hold buffers
halved at both levels. The partition's other class rose from 84 to 312.
These are direct links between a column's stage registers on two gate
branches (M1 to M2, X1 to T1, the shadow to the active B word), which the
tree leaves 10 to 20 ps apart at FF, and a tighter skew bound did not move
them (section 7). The tile's pin paths stay at 529, from ``in_data`` into
the ingress registers and from the output registers to ``out_data``, under
the port budget of section 5.

7 Layouts along the way
=======================

Each change was judged on a whole layout of both levels. The counts by class
move by a third from one layout to the next even where only the wire values
changed, so only large moves were taken as a result. The layouts are listed
below, with the flow's own extraction.

.. table::

   ========================================  =============  =============  =====================
   Layout                                    Partition      Tile           Partition; tile
                                             buffers (um2)  buffers (um2)  setup / hold (ps)
   ========================================  =============  =============  =====================
   signed-off, runs 9 and 10                 1,807 (149.7)  1,349 (109.5)  164.2 / 6.6;
                                                                           125.6 / 7.6
   memories 60 ps ahead of the mean,         1,110 (100.4)  469 (37.6)     167.9 / 8.5;
   chains within gate branches                                             140.0 / 9.3
   the same, partition pin gates 30 ps       1,108 (93.0)   --             175.3 / 8.7
   ahead (not kept)
   a signal wire value per level             1,285 (106.2)  754 (61.9)     170.7 / 9.1;
                                                                           127.8 / 8.5
   delay cells in hold repair                1,075 (70.5)   496 (34.9)     168.4 / 9.3;
                                                                           125.6 / 8.4
   the same, partition skew bound 20 ps      1,095 (70.0)   --             194.2 / 9.4
   (not kept)
   partition core fixed at 3,126 sites       677 (45.6)     1,307 (88.4)   164.0 / 8.8;
                                                                           97.3 / 5.9
   memories 30 ps ahead of their earliest    884 (58.6)     676 (46.3)     173.8 / 8.8;
   feeding register (closure)                                              128.8 / 7.9
   ========================================  =============  =============  =====================
