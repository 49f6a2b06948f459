..
   ============================================================================
   synthesis_margin.rst : synthesis margin as estimated and as written
   ============================================================================

=======================================
Synthesis margin, estimate and netlist
=======================================

1 Cause
=======

The synthesis stage margin (167 ps at SS) is met on the synthesis estimate,
at +170.8 ps for the partition and +169.8 ps for the tile. The scan netlist
as written reads +82.4 ps and +74.3 ps. The estimate counts the widest data
nets as buffered, which the written netlist is not, so the difference was
first put down to those buffers.

The difference was taken apart by timing each level's netlist in three ways.
The results are listed below, in ps, with 30 ps uncertainty and the 5 %
derate of the constraints.

.. table::

   ============  ========  ===============================  ===================
   Level         Estimate  Synthesized netlist, as written  Scan netlist, as
                                                            written
   ============  ========  ===============================  ===================
   partition     170.8     100.9                            82.4
   tile          169.8     86.1                             74.3
   ============  ========  ===============================  ===================

The synthesized netlist reads the same in the synthesis reports, which count
the widest nets as buffered, and timed as written, which does not. The nets
left to layout are therefore on no path near the worst, and their buffers
account for none of the difference. The scan swap costs 18.5 ps and 11.8 ps
through the setup and clock-to-output of the scan flops, which the estimate
does not see. The remaining 70 ps and 84 ps come from the wire model. The
timing as written prices each net's wire from its fan-out and the area of
the level, while the estimate prices it from a rough placement.

On the partition's worst path the written netlist is timed with more wire
than the placed design has. The path's three widest nets are listed below
with their load in fF. The pins column is the load of the sink pins alone.

.. table::

   ===========  =====  =====  ==========  ========  ================
   Net          Sinks  Pins   As written  Estimate  Global placement
   ===========  =====  =====  ==========  ========  ================
   ``_10718_``  30     14.1   23.0        17.9      15.6
   ``_10665_``  15     9.2    13.7        11.6      11.2
   ``_10666_``  12     5.8    9.3         7.7       7.3
   ===========  =====  =====  ==========  ========  ================

Between the same two registers (``total_t1[27]`` to
``tree_significand_a1[25]`` in column 3) the scan netlist as written arrives
at 975.4 ps with 82.4 ps slack. After global placement, before any repair,
the path arrives at 801.4 ps with 255.9 ps slack. The worst path of the
placed partition before repair lies elsewhere, at 75.7 ps on a chain of
full adders, and repair takes the partition to 182.5 ps.

2 Trials in synthesis
=====================

Synthesis was asked to build the wide nets itself, within the cell lists of
the set-up, and to price wires more heavily. A register tree setting has
synthesis build the tree of every signal that reaches a given number of
register and macro data pins, and the wire factor scales the wire load of
the estimate.
The settings that were tried on the partition alone are listed below, in ps.

.. table::

   ===========================================  ==========  ========  ======
   Setting                                      As written  Estimate  Cells
   ===========================================  ==========  ========  ======
   flow as committed                            82.4        170.8     25,667
   no buffers handed over to placement          82.4        170.8     25,667
   register trees from 4 sinks                  85.3        167.5     25,497
   fan-out limit 12                             105.7       170.4     26,254
   fan-out limit 16                             97.7        169.7     25,994
   fan-out limit 20                             112.6       170.4     25,731
   transition limit 150 ps                      110.6       170.1     25,622
   ===========================================  ==========  ========  ======

The settings that were carried through placement are listed below. Setup is
in ps, and cell area is that of the standard cells in um2.

.. table::

   ===========================  =======  ========  ======  =======  =========  ======  ========
   Setting                      As       Estimate  Cells   Area     Placement  Placed  Placed
                                written                                        cells   area
   ===========================  =======  ========  ======  =======  =========  ======  ========
   flow as committed            82.4     170.8     25,667  3,245.7  182.5      26,093  3,627.7
   fan-out 20, trees from 2     123.8    172.2     25,798  3,248.6  167.4      26,177  3,626.3
   wire factor 1.3, fan-out 20  160.2    169.9     25,863  3,246.0  165.7      26,109  3,617.2
   wire factor 1.5              167.3    166.5     25,911  3,245.1  165.0      26,342  3,627.7
   wire factor 1.5, fan-out 20  181.2    166.6     26,156  3,261.1  204.9      26,532  3,639.3
   wire factor 1.6              196.7    165.3     25,749  3,241.0  169.6      26,221  3,614.0
   wire factor 1.7              195.2    165.3     25,805  3,244.2  198.8      26,259  3,613.3
   wire factor 1.8              198.8    165.9     25,703  3,242.5  177.2      26,138  3,626.5
   wire factor 2.0              229.1    163.5     25,804  3,244.6  190.5      26,269  3,614.4
   ===========================  =======  ========  ======  =======  =========  ======  ========

Buffering alone lifted the partition to 124 ps at most. A wire factor of 1.5
or more met the margin as written with no more cell area. The worst paths
as written then ran through wide nets driven by INVx5 and INVx6 cells, where
those of the committed netlist run through wide nets driven by OAI22xp5,
INVx2 and INVxp67 cells. Placement
repairs every one of these netlists to well past its 111 ps target, and its
result moves by 40 ps between netlists that differ little, so the placement
column ranks nothing. In the committed flow placement kept 3,487 of the
4,734 inverters of synthesis, resized 1,026, swapped the threshold of 192
and removed 29. It added 360 buffers, 168 of them at the inputs.

The same settings were tried on the tile, with the committed partition's
views. They are listed below, in ps.

.. table::

   ===========================================  ==========  ========  ======  =====
   Setting                                      As written  Estimate  Cells   Area
   ===========================================  ==========  ========  ======  =====
   flow as committed                            74.3        169.8     6,279   846.0
   wire factor 1.5                              74.5        154.2     6,277   846.0
   wire factor 1.8                              146.1       131.5     6,278   846.6
   wire factor 2.5                              150.6       143.0     6,280   847.0
   transition limit 80 ps                       28.4        169.8     6,347   852.2
   wire factor 1.8, transition limit 100 ps     102.8       145.1     6,350   854.0
   wire factor 1.8, capacitance limit 6 fF      128.1       145.1     7,160   887.4
   ===========================================  ==========  ========  ======  =====

No setting met the margin as written on the tile. The tile's worst path as
written runs from the ``out_ready`` input (450 ps input delay) into the
egress FIFO pointers, and a heavier wire factor makes the estimate miss on
the reset and handshake outputs, whose wires cross the die. These trials were
not placed. A wire factor of 1.6 to 1.8 would hold the partition to its
netlist as written, but not the tile, and it prices the partition's wires
heavier than placement found them. The synthesis script was therefore left
as it was.

3 Placed comparison
===================

The margin is therefore judged on the estimate, and the nets that synthesis
counts as buffered are now checked on the placed design. Synthesis lists
each such net with its sinks, the delay it counts from the driver's input to
them and the slack through it. The check follows each net in the placed
design through the buffers that placement inserted and measures the same
delay. A net passes where placement buffered it, reached every sink that
still exists, and either added no more delay than the difference of the two
stage margins (167 − 111 = 56 ps) or kept 167 ps of slack through it after
adding its delay. The tile's result is listed below, in ps.

.. table::

   ===========  ======  =======  =========  ======  =====  =====  ======
   Net          Sinks   Buffers  Synthesis  Placed  Slack  Kept   Result
   ===========  ======  =======  =========  ======  =====  =====  ======
   ``_03385_``  145     15       86.4       406.2   523.5  203.7  pass
   ``_03673_``  388     8        72.5       229.0   587.8  431.3  pass
   ``_03674_``  271     7        63.8       141.3   778.3  700.8  pass
   ``_03686_``  240     5        64.2       172.0   820.0  712.2  pass
   ``_04934_``  216     5        96.3       101.6   376.5  371.2  pass
   ``_06947_``  128     127      --         --      --     --     pass
   ===========  ======  =======  =========  ======  =====  =====  ======

Placement buffered every net that synthesis counts as buffered, but its
delays are not comparable. The reset fan-out ``_03385_`` became a chain of
eight buffers across the die, 320 ps slower than synthesis counted. Only
``_04934_`` is within 56 ps. Every path through these nets keeps over 200 ps
of slack once the added delay is counted. One sink of ``_03674_`` was
rebuilt away by repair.

The constant nets (``_06947_`` on the tile and ``_27771_``, the partition's
only entry) were split among 127 tie cells. The report of the partition
reads::

   net            fanout  buffers   sinks  synthesis   placed    slack     kept  result
   _27771_           128      127 128/128          -        -        -        -  pass
   nets           1
   allowance_ps   56
   result         pass

The estimate's own paths also mark two cells of the partition as left to
layout. The one that was traced is a size, not a buffer. The estimate takes
an INVx6 where the netlist has INVx5 (``_33024_``) driving 40 sinks, and
placement made it INVx8. Such cells are not part of the check.

4 Result
========

The targets check judges ``setup_synthesis_ps`` on the estimate, and passes
it only where the placed comparison passes, with the figure as written shown
beside it. Its rows on the placed stage read::

   setup_synthesis_ps            170.8       >= 167  pass  estimate, placed buffering pass on 1 nets, as written 82.4
   setup_synthesis_ps            169.8       >= 167  pass  estimate, placed buffering pass on 6 nets, as written 74.3

The row failed as expected on a synthesis timing report with an estimate of
150.2 ps, on a comparison report whose result was FAIL and without the
comparison report. The comparison failed on a list that gave ``_03385_``
200 ps of slack, on a net that placement did not buffer, on a missing list
and on a list whose count did not match. The synthesis timing now fails when
the estimate holds no slack. The figures before and after are listed below.
Synthesis did not change, so the netlists, placement and area are those of
the committed flow.

.. table::

   =============================  =============  =============
   Figure                         Partition      Tile
   =============================  =============  =============
   setup as written (ps)          82.4           74.3
   setup, estimate (ps)           170.8          169.8
   setup, placement (ps)          182.5          236.3
   cells, synthesis               25,667         6,279
   cell area, synthesis (um2)     3,245.7        846.0
   cells, placement               26,093         7,768
   cell area, placement (um2)     3,627.7        1,210.2
   placed comparison, before      not run        not run
   placed comparison, after       pass, 1 net    pass, 6 nets
   =============================  =============  =============

The comparison ran on both levels at placement only. The clock tree, routing
and sign-off stages were not run again, because no netlist changed. The tile
trials were synthesized against the committed partition's views and were not
placed.
