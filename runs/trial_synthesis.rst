..
   ============================================================================
   trial_synthesis.rst : first synthesis of both levels and COLUMNS
   ============================================================================

======================================
Trial synthesis and the COLUMNS choice
======================================

1 Cell counts
=============

Both levels were synthesized at full size, at SS with the scan-ready flop
set, every register kept, clock gates kept and the 167 ps synthesis margin
added to the setup uncertainty. The partition was synthesized with
``COLUMNS`` = 4. The counts are listed below.

.. table::

   ===============================  ============  ==========  =================
   Netlist                          Cells         Registers   Source
   ===============================  ============  ==========  =================
   one column alone                 6,319         1,101       commit 1666f90
   partition, first synthesis       25,655        4,745       commit 7b668c3
   partition, registers trimmed     25,667        4,537       commit 04d6362
   top, own logic, first synthesis  6,363         1,799       commit 43b0308
   ===============================  ============  ==========  =================

The later partition count includes the column's trimmed control registers
and the pin-register clock gates.

2 Choice of COLUMNS
===================

A column is about 6,300 cells and the rest of the partition about 400, so
the partition would hold about 19,400 cells with 3 columns and about 32,000
with 5 (plus a third accumulator macro). These two figures are derived from
the column count, not from separate syntheses. Four columns give 25,667
cells, 1.3 % under the planned 26,000, so ``COLUMNS`` stays at 4 and the
outline of the plan is kept.

The partition's outline was derived from the synthesized cell area at the
floorplan. It is listed below.

.. table::

   ================================  ===========
   Figure                            Value
   ================================  ===========
   cell area, scan flops swapped     3,576.4 um2
   macro area (4 macros)             1,966.3 um2
   taps (1,523)                      44.4 um2
   core                              168.80 x 62.64 um
   die                               170.96 x 66.05 um
   utilization at the floorplan      52.8 %
   ================================  ===========

The top's own logic came out at less than half of the plan's estimate of
14,000 cells, because the job queue holds two entries and the egress keeps
its data in the FIFO macros. Nothing was added to reach the estimate. The
top's die was derived from the partition outline, 11.7 um channels and
44.1 um pockets, at 357.97 x 193.32 um (aspect ratio 1.85).

3 Long paths fixed in the RTL
=============================

The worst paths found at synthesis, before and after the fix in the RTL or
in the synthesis set-up, are listed below. Slack is at SS with 5 % derates and
30 ps uncertainty, and the target after synthesis is +167 ps.

.. table::

   ==============================================  ===========  ===========  =========
   Path                                            Before (ps)  After (ps)   Fix
   ==============================================  ===========  ===========  =========
   worst column stage (column alone)               +123         +172         bc55de4
   ``out_ready`` to FIFO fill count (egress)       +52          +223         fdfa41e
   ==============================================  ===========  ===========  =========

The column's path was not a logic fault. Synthesis stopped optimizing once
its own estimate, which left out the 5 % derate, met the clock, so the
estimate now carries the derate. The egress fill count used ``out_ready``
and a 512-bit slot select in one stage, and both now come from registers.
The tightest path left in the top's control runs from the issue decision
through the job queue refill, which keeps short jobs back to back. It met
the target by 10 ps at synthesis.

4 Not checked here
==================

Timing of the scan netlist as written, without the synthesis estimate's
buffering, is reported beside each figure but not judged, because the
unbuffered high-fanout nets (up to 100 loads) dominate it. Placement with
repair met its margin at both levels, as the run table shows.
