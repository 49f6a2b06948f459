..
   ============================================================================
   specification.rst : Kampar-MXU design, floorplan and budgets
   ============================================================================

==========================
Kampar-MXU specification
==========================

1 Design
========

Kampar-MXU is a dot-product matrix tile for a training accelerator that
carries 8,192 such tiles. It computes C += A x B on BF16 or FP8 (E4M3, E5M2)
operands into FP32 accumulators, and is built on ASAP7 for a 900 MHz core
clock at the SS corner (0.63 V, 100 C).

The tile is a top level, ``kampar_mxu``, around four identical hardened
partitions, ``mxu_partition``, each with ``COLUMNS`` output columns. In every
cycle one 64-bit A word is broadcast to all ``4 * COLUMNS`` columns. The word
is one row of one k-chunk and holds four BF16 or eight FP8 elements. Each
column multiplies it element by element with its own stationary 64-bit B
word, sums the products and adds the sum to one FP32 accumulator with a
single rounding.

The ports, packets, job registers and ordering seen at the tile's boundary
are defined in *Kampar-MXU interface*, and the arithmetic of a column is
defined bit for bit in *Kampar-MXU numerics*. Neither is repeated here.

1.1 Sizing parameter
--------------------

``COLUMNS``, in the RTL package, is the one sizing parameter. It is planned at
4, and trial synthesis may set it from 3 to 5, whichever brings the partition
nearest 26,000 cells. The quantities that follow from it are listed below.

.. table::

   ======================================  ====================  ==============
   Quantity                                Value                 COLUMNS = 4
   ======================================  ====================  ==============
   output columns of the tile              ``4 * COLUMNS``       16
   result bits of a partition              ``32 * COLUMNS``      128
   accumulator macros in a partition       ``ceil(COLUMNS/2)``   2
   B words per pass in each partition      ``COLUMNS``           4
   egress beats per drained row            ``COLUMNS``           4
   peak BF16 multiply-adds per cycle       ``16 * COLUMNS``      64
   peak FP8 multiply-adds per cycle        ``32 * COLUMNS``      128
   ======================================  ====================  ==============

The value is set at trial synthesis and recorded in the run records, together
with the cell count that it gave and the outline derived from it. Until then
the figures in this document are for ``COLUMNS`` = 4.

2 Operation
===========

2.1 Jobs and passes
-------------------

The host writes A words into one of two A banks in the top and B words into
one of two B banks in each partition, sets the job registers with CONFIG
packets and starts a job with LAUNCH. LAUNCH copies the job registers into a
job queue of two entries, one running and one waiting.

A job runs Kc passes, and each pass issues rows 0 to M-1 of one k-chunk, one
row per cycle. For every row the issue stage reads one A word and broadcasts
it with the row's control: the first-row mark, the clear and drain marks, the
two formats and the accumulator row. In the first pass of a job with the
clear flag the columns add to +0 instead of the stored accumulator. In the
last pass of a job with the drain flag the rounded results are sent to the
egress as well as written back. The words that each row and column use are
given in *Kampar-MXU interface*, section 2.3.

2.2 Shadow preload and first-row hold
-------------------------------------

Each column holds an active B word, which its multipliers use, and a shadow B
word. On the first row of every pass the active word takes the shadow word,
on the edge at which that row enters the column, so the row and the rest of
the pass use the new word.

The shadows are loaded during each pass with the B words of the next pass in
issue order. After the last pass of a job, that is the first pass of the next
job in the queue. Together with the first row of a pass, the issue stage sends
the bank and base of the next pass to the partitions (``iss_bload``). Each
partition's B read sequencer then reads words ``base + c`` for c = 0 to
``COLUMNS`` - 1 on consecutive cycles and writes word c into column c's
shadow. The first row of a pass must follow the preload of its B words by
at least ``B_LOAD_CYCLES`` (8) cycles, which covers ``COLUMNS`` reads and the
read latency. A pass of M >= 8 rows therefore always covers the preload for the
pass after it.

When no preload was sent with the previous pass, because the tile was idle or
the next job reached the queue after the last pass had started, the issue
stage sends the preload on its own once no pass is running. It then holds the
job's first row until ``B_LOAD_CYCLES`` cycles have passed.

2.3 Ordering
------------

The order in which packets enter is the order of their effect. The outcome of
each case in which two requests meet on one address or resource is listed in
*Kampar-MXU interface*, section 6. The design keeps that order with these
rules:

* A load into a bank that a running or queued job uses holds ``in_ready`` low
  until no such job is left. A B bank that is busy is busy in every
  partition.
* LAUNCH and STATUS hold ``in_ready`` low while the job queue is full.
* The issue stage holds a row whose accumulator row was issued by an earlier
  job in any of the previous ``ACC_LOOP`` (6) cycles, because that row's
  write is not yet done. Within one job the hold never applies, because
  M >= 8 exceeds the loop.
* Jobs are never reordered, and results leave in job order, row by row.

A bank is thus never read by a job and written by a load in the same cycle.

2.4 Drain and STATUS
--------------------

The egress writes every result beat and status beat into a FIFO of 64
entries of 128 bits, and sends them from a registered output stage. The issue
stage counts the free FIFO entries as credits, 64 after reset. It issues a
drain row only when ``COLUMNS`` credits are free and a STATUS only when one
is free, and takes them at issue. Each FIFO read returns one credit, so the
FIFO cannot overflow. In a drain pass one row is issued every ``COLUMNS``
cycles, which matches the egress rate of one beat a cycle.

A STATUS enters the job queue like a LAUNCH and passes through the issue
stage as a row of its own. Its beat therefore leaves after the results of
every job launched before it and before those of any job launched after it.

A token with each issued row's drain, last-row and status marks travels
through a delay line in the top. The line is as long as the top's broadcast
stages plus ``PARTITION_LATENCY``, so the token reaches the egress in the
cycle in which the partitions present that row's results.

2.5 Errors
----------

CONFIG checks the range of its own field, LAUNCH checks the limits that span
fields, and a load checks its address range. A failing packet is dropped and
sets a sticky error code, which the next STATUS returns and clears. After
reset or an error the decoder discards beats up to the next header
(``in_first`` high). The limits and codes are listed in *Kampar-MXU
interface*, sections 3 and 4.

2.6 Reset
---------

``rst_n`` is one synchronous, active-low reset for the single clock domain.
In the top it passes through two flops, ``rst_q0`` and ``rst_q1``. The top's
own registers reset on ``rst_q1``, and each partition registers ``rst_q0``
once more at its pins. Every register of the tile therefore enters and leaves
reset on the same edge, and one cycle of low time is a full reset.
``in_ready`` and ``out_valid`` are gated with ``rst_q0``, so they drop at the
first edge at which ``rst_n`` is sampled low. Their release is given in
*Kampar-MXU interface*, section 7.

Reset returns the decoder, issue stage, loaders and egress to idle. It
empties the job queue, the ingress buffer, every pipeline and the egress
FIFO, sets the credits to 64 and clears the error code. Every clock gate is
forced open while reset is applied, to avoid a register behind a closed gate
keeping a stale valid bit. Datapath registers have no reset. SRAM contents
are kept through reset and are undefined after power-up.

3 Units and pipeline
====================

3.1 Top
-------

The top contains the units listed below.

.. table::

   ===========  ==============================================================
   Unit         Function
   ===========  ==============================================================
   ingress      skid buffer on ``in_*``
   decoder      packet decoder, job registers, job queue, error code
   A staging    two A banks, 128-to-64-bit write gearbox, bank busy flags
   B loader     128-to-64-bit write gearbox to the addressed partition
   issue        pass and row sequencer, shadow preload and first-row hold,
                row interlock, drain and STATUS credits, broadcast registers
   delay line   row tokens from issue to egress
   egress       result collector, FIFO, ``out_*`` output stage
   ===========  ==============================================================

3.2 Partition
-------------

The partition contains the units listed below. Its columns run in lockstep,
so column 0's accumulator addresses and enables drive every accumulator
macro.

.. table::

   ===========================  ================================================
   Unit                         Function
   ===========================  ================================================
   B banks                      two 256 x 64 banks and their read sequencer
   stationary B                 active and shadow B word of each column
   multiplier array             four BF16 or eight FP8 exact products
   exponent compare and align   exponent maximum, shifts, truncation
   tree and normalize           8:2 carry-save tree, carry-propagate add
   accumulator read-add-write   FP32 add with one rounding, accumulator macros
   ===========================  ================================================

Accumulator macro m holds column 2m in bits [31:0] and column 2m+1 in bits
[63:32].

3.3 Stages
----------

The stages of one row are listed below. The RTL may merge or split stages
where timing shows the need, but the accumulator loop is fixed.

.. table::

   =========  ===========  ======================================================
   Stage      Level        Work
   =========  ===========  ======================================================
   I0         top          A bank read, row control formed
   I1         top          broadcast register, one copy for each pair of
                           partitions
   P0         partition    input register at the pins
   P1         column       column register, local fan-out, B swap
   M1         column       operand decode, exponent sums, partial products and
                           compression
   M2         column       product carry-propagate add, eight-way exponent
                           maximum
   X1         column       shift amounts, eight aligners, truncation
   T1         column       8:2 carry-save tree, carry-propagate add,
                           accumulator read issued
   A1 to A5   column       exponent compare and swap, align, add, normalize,
                           round
   W          column       accumulator write
   R0         partition    result register
   R1         top          result collector
   =========  ===========  ======================================================

The accumulator macro samples a row's read on edge E and the column's write
of that row on edge E + ``ACC_LOOP``, exactly. A read and a write of one row
on the same edge return the old data. A row at a partition's ``iss_*`` pins in
cycle t gives its result at ``res_*`` in cycle t + ``PARTITION_LATENCY``.
``PARTITION_LATENCY`` is ``COLUMN_LATENCY`` + 2, and both are in the RTL
package.

4 Memories
==========

All macros are the kit's fakeram views, used through wrappers with
behavioural models of the project's own. They are listed below with their
outlines from the kit's LEF.

.. table::

   ====================  ==========  ======  ===============  ==========  ===========  ===========================
   Macro                 Words x     Ports   Size (um)        Level       Count        Use
                         bits
   ====================  ==========  ======  ===============  ==========  ===========  ===========================
   fakeram_256x64        256 x 64    1RW     16.72 x 42.00    top         2            A banks 0 and 1
   fakeregfile_64x64     64 x 64     1R1W    8.36 x 28.00     top         2            egress FIFO, 64 entries of
                                                                                       128 bits side by side
   fakeram_256x64        256 x 64    1RW     16.72 x 42.00    partition   2            B banks 0 and 1
   fakeregfile_128x64    128 x 64    1R1W    8.36 x 33.60     partition   2            accumulators, 128 rows of
                                                                                       ``COLUMNS`` FP32 values
   ====================  ==========  ======  ===============  ==========  ===========  ===========================

The wrappers are ``mxu_sram_256x64``, ``mxu_regfile_64x64`` and
``mxu_regfile_128x64``. Read data is valid in the cycle after an enabled
read. The count of accumulator macros follows ``COLUMNS`` (section 1.1), so
the tile holds 20 macros at ``COLUMNS`` = 4 and 24 at 5.

Only typical timing exists for these views. Sign-off therefore derates them
by 10 percent, so their clock-to-output of 218 ps is taken as 240 ps at the
slow corner, and every figure that rests on them is an estimate. They need
about 50 ps of hold time on every input at every corner.

5 Clocks, modes and test
========================

5.1 Clock and modes
-------------------

The tile has one clock and two modes, listed below.

.. table::

   =========  ======================================  ===============================
   Name       Kind                                    Value
   =========  ======================================  ===============================
   ``clk``    the clock port and SDC clock name       1.111 ns in ``func``, 10 ns in
                                                      ``shift``
   ``func``   functional mode                         ``scan_en`` = 0
   ``shift``  scan shift mode                         ``scan_en`` = 1
   =========  ======================================  ===============================

Both modes are timed at SS (0.63 V, 100 C) with maximum RC and at FF
(0.77 V, 0 C) with minimum RC, with 5 percent derates for on-chip variation.
The setup uncertainty is 30 ps and the hold uncertainty 8 ps.

5.2 Scan
--------

Every flop is a scan flop. ASAP7's scan flop has only an inverted output and
no reset, so the chains invert at each flop and every reset is synchronous.
Each partition has four chains and the top four of its own, and all 20 are
brought to the top's ports, none longer than 2,000 flops. The chains are
stitched in layout by placement, so ``scan_out`` is 0 in the RTL.

``scan_en`` is never registered. It reaches every scan enable and every clock
gate test enable through buffers alone. A flop on ``scan_en`` would itself sit
on a chain, so the first shift edge would capture instead of shifting.

5.3 Clock gates
---------------

Every clock gate is an ICG cell inside the wrapper ``mxu_clock_gate``, with
its test enable on ``scan_en``. Clock gates are placed on the stationary B
shadow registers, on the column pipelines when idle, and on the top's A and
result paths when idle. Each enable is forced on while reset is applied.

6 Levels and interfaces
=======================

6.1 Levels
----------

The design is hardened in two levels, listed below with their sign-off
configurations.

.. table::

   ==========  =================  =====================  =============================
   Level       Module             Instances              Configuration
   ==========  =================  =====================  =============================
   top         ``kampar_mxu``     one                    ``signoff/kampar_mxu.toml``
   partition   ``mxu_partition``  ``u_part0`` to         ``signoff/mxu_partition.toml``
                                  ``u_part3``
   ==========  =================  =====================  =============================

The partitions are instantiated with no parameter override.

6.2 Top
-------

The top's port groups and the die edges that they lie on are listed below.
Every port is defined in *Kampar-MXU interface*, section 1.

.. table::

   ===============  ====================================================  ======
   Interface        Ports                                                 Edge
   ===============  ====================================================  ======
   ingress          ``in_valid``, ``in_ready``, ``in_first``,             south
                    ``in_data[127:0]``
   egress           ``out_valid``, ``out_ready``, ``out_last``,           north
                    ``out_data[127:0]``
   clock and reset  ``clk``, ``rst_n``                                    south
   test             ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``    south
   ===============  ====================================================  ======

Bits [4p+3:4p] of ``scan_in`` and ``scan_out`` belong to ``u_part<p>``
(p = 0 to 3), and bits [19:16] to the top's own chains.

6.3 Partition
-------------

The partition's ports are listed below.

.. table::

   =================  ===  ===============  ================================================
   Port               Dir  Width            Function
   =================  ===  ===============  ================================================
   ``clk``            in   1                core clock
   ``rst_n``          in   1                reset from ``rst_q0`` of the top
   ``scan_en``        in   1                scan shift enable
   ``scan_in``        in   4                chain inputs
   ``scan_out``       out  4                chain outputs
   ``iss_valid``      in   1                a row is issued
   ``iss_a``          in   64               A word of the row
   ``iss_swap``       in   1                first row of a pass, takes the shadow B word
   ``iss_clear``      in   1                the row adds to +0
   ``iss_drain``      in   1                the row's results go to ``res_*``
   ``iss_a_format``   in   2                A format
   ``iss_b_format``   in   2                B format
   ``iss_acc_row``    in   7                accumulator row
   ``iss_bload``      in   1                start a shadow preload
   ``iss_bbank``      in   1                B bank of the preload
   ``iss_baddr``      in   8                first B word of the preload
   ``bwr_valid``      in   1                write one B word
   ``bwr_bank``       in   1                B bank of the write
   ``bwr_addr``       in   8                B word address
   ``bwr_data``       in   64               B word
   ``res_valid``      out  1                a drained row's results
   ``res_data``       out  ``32*COLUMNS``   column c at bits [32c+31:32c]
   =================  ===  ===============  ================================================

Every input but ``clk`` and ``scan_en`` is registered at the pins (P0), and
the partition's internal reset is ``rst_n`` registered there. Every output
comes from a flop. ``iss_bload`` comes either with a row that has
``iss_swap`` set, or alone while no pass runs. ``res_valid`` is high only for
drain rows. The budget at the partition's boundary is derived in
section 8.1.

7 Floorplan
===========

7.1 Die and partitions
----------------------

The die is a rectangle with an aspect ratio of 2:1 (1.8 to 2.2). The
partitions lie in a west and an east column, with their pin edges facing
each other across a central channel. The east column sits about 44 um lower
than the west column, which frees a pocket at the south-west and one at the
north-east for the top's own logic. The placement is listed below.

.. table::

   ==========  ============  ===========
   Instance    Position      Orientation
   ==========  ============  ===========
   u_part0     north-west    R0
   u_part1     north-east    MY
   u_part2     south-west    R0
   u_part3     south-east    MY
   ==========  ============  ===========

7.2 Pockets and channels
------------------------

The pockets hold the top's units as listed below.

.. table::

   ===========  ==============  ===================================================
   Pocket       Place           Contents
   ===========  ==============  ===================================================
   south-west   below u_part2   ingress, decoder, B loader, issue stage, and the
                                two A banks flush with the south core edge
   north-east   above u_part1   egress collector, FIFO macros and output stage,
                                west of the keep-out
   ===========  ==============  ===================================================

Every gap between two partitions, between a partition and a pocket, and
between a partition and the die edge is a channel of at most 12 um. The
central channel carries the broadcast from the south-west pocket to the four
pin groups and the results to the north-east pocket. The second copy of the
broadcast register is placed in it. The top's vertical routes may also cross
the partitions on M7.

A 30 x 30 um keep-out in the north-east corner holds the tile's process
monitor and thermal sensor. It carries a hard placement blockage and routing
blockages on M1 to M4, and no pin lies on its edges.

7.3 Pins
--------

The ingress pins lie on the south edge below the south-west pocket and the
central channel, and the egress pins on the north edge above the central
channel and the north-east pocket, each group in an order that the pin
placement script sets. Clock, reset and test pins lie on the south edge.

7.4 Partition
-------------

The partition is about 170 x 64 um, with its pins on one short edge. Its two
B banks are each 42 um tall and cannot both stand along that edge, so they
are staggered. One is flush with the pin edge and the south core edge. The
other is set back by its width and a gap and is flush with the north core
edge. Pins use M4 where the edge is free and M6 over the outer bank. The
columns run as lanes away from the pin edge, and the accumulator macros sit
at the far end beside the accumulate stages. Two accumulator macros stacked
measure 67.2 um, more than the partition's height, so they are staggered in
the same way.

Every macro obeys these rules:

* Its pins (left edge, M4) face the logic.
* It is flush with a core edge, or 60 um or more from any other macro.
* It keeps room for about five hold buffers on each input, for the hold time
  given in section 4.

At ``COLUMNS`` = 5 the partition holds three accumulator macros. The outline
and the macro count are derived again for the value chosen at trial
synthesis.

7.5 Layers and power
--------------------

The use of the metal layers is listed below.

.. table::

   ==========  =========  ====================================================
   Level       Signals    Power
   ==========  =========  ====================================================
   partition   M1 to M6   a grid ending in M6 straps, which are its supply
                          pins
   top         M1 to M7   M8 and M9 carry power only, and reach the
                          partitions' M6 straps through M7
   ==========  =========  ====================================================

The tile is fed from bumps of each rail on a 50 um pitch. Sign-off is given
the feed points as points on the M9 straps under each bump, never as whole
straps. The static drop budget is derived in section 8.3.

8 Budgets
=========

8.1 Timing
----------

The setup slack required at the slow corner after each stage of the flow is a
share of the 1.111 ns period, as listed below. The final run meets every one
of them.

.. table::

   ==============  =======  ==========================
   After           Share    Setup slack at least
   ==============  =======  ==========================
   synthesis       15 %     0.15 x 1,111 = 167 ps
   placement       10 %     0.10 x 1,111 = 111 ps
   clock tree      5 %      0.05 x 1,111 = 56 ps
   routing         0        0
   ==============  =======  ==========================

A stage is sized against the synthesis margin. With an LVT scan flop at the
slow corner (71 ps clock-to-output, 25 ps setup), 30 ps of uncertainty and a
5 percent derate on the launch and logic delay, the logic L of one stage must
satisfy::

   1,111 - 30 - 25 - 1.05 x (71 + L) >= 167
   L <= 889 / 1.05 - 71 = 775 ps

Stages are sized to at most 770 ps of logic, which leaves 173 ps of slack
after synthesis.

Between the top and a partition, 45 percent of the period (500 ps) belongs to
the partition and 55 percent (611 ps) to the top, in each direction. The
partition is therefore constrained with 611 ps of input delay and 611 ps of
output delay at its pins. Because the partition registers every input and
drives every output from a flop, its own share holds only the pin wires and
buffers.

The tile's ports carry 450 ps of input delay and 500 ps of output delay in
``func``, against the mean clock arrival at the port registers, and 4 ns each
way in ``shift``. In ``func`` this leaves inside the tile:

* From an input pin to the first register, 1,111 - 450 - 30 - 25 = 606 ps
  before derates.
* From the clock edge to an output pin, 1,111 - 500 - 30 = 581 ps, which
  holds the clock-to-output and the path to the pin.

Hold is checked with 8 ps of uncertainty at both corners.

8.2 Area
--------

The area is estimated from the cell counts, with about a fifth of the cells
being scan flops of 0.36 um2 on average and the rest at 0.09 um2 on average.
The macro outlines give the macro areas listed below.

.. table::

   ====================  ===============  ==========  =========  ===========
   Macro                 Size (um)        Area (um2)  Partition  Top, own
   ====================  ===============  ==========  =========  ===========
   fakeram_256x64        16.72 x 42.00    702.2       2          2
   fakeregfile_128x64    8.36 x 33.60     280.9       2
   fakeregfile_64x64     8.36 x 28.00     234.1                  2
   total                                              1,966      1,873
   ====================  ===============  ==========  =========  ===========

The cell and core areas follow below. Utilization is the synthesized cells,
taps and macros over the core area at the floorplan, and the final routed
figure is reported beside it.

.. table::

   ==========  ======  ===================================  ==========  ===================
   Level       Cells   Cell area (um2)                      Macros      Core at 53 %
   ==========  ======  ===================================  ==========  ===================
   partition   26,000  5,200 x 0.36 + 20,800 x 0.09         1,966       (3,800 + 1,966) /
                       = 3,744, rounded up to 3,800                     0.53 = 10,880 um2
   top, own    14,000  2,800 x 0.36 + 11,200 x 0.09         1,873       (2,016 + 1,873) /
                       = 2,016                                          0.53 = 7,340 um2
   ==========  ======  ===================================  ==========  ===================

A partition core of 170 x 64 um is 10,880 um2. With four such partitions,
12 um channels and the 44 um offset of the east column, the die is:

* 2 x 170 + 12 + 2 x 4 = 360 um wide, with the central channel and a 4 um
  channel at the west and east edges.
* 2 x 64 + 12 + 44 = 184 um tall, with the channel between the two
  partitions of a column and the pocket below or above them.

That is about 360 x 184 um, an aspect ratio of 1.96. The two pockets are each
about 174 x 44 um. Less the keep-out they give 2 x 7,656 - 900 = 14,412 um2,
against the 7,340 um2 that the top's own cells and macros need.

At ``COLUMNS`` = 5 the third accumulator macro raises the partition's macro
area to 2,247 um2 and its core to about 11,400 um2. The outline is derived
again from the cell count at trial synthesis and is fixed at RTL freeze,
which is not yet declared.

8.3 Power and static drop
-------------------------

The static drop is analysed with the macro power listed below.

.. table::

   ====================  =========  ===========  ==========  ==========
   Macro                 Each       Partition    Top, own    Tile
   ====================  =========  ===========  ==========  ==========
   fakeram_256x64        4.0 mW     8.0 mW       8.0 mW      40.0 mW
   fakeregfile_128x64    3.0 mW     6.0 mW                   24.0 mW
   fakeregfile_64x64     1.5 mW                  3.0 mW      3.0 mW
   total                            14.0 mW      11.0 mW     67.0 mW
   ====================  =========  ===========  ==========  ==========

The drop from a bump to a cell inside a partition is the top's drop to the
partition's M6 supply pins plus the partition's own drop, so the two add. The
limit of 3 percent of the supply on each rail is shared as 1 percent in the
partition and 2 percent in the top, which is 7 mV and 14 mV of the typical
0.7 V supply.

8.4 Flow targets
----------------

The other targets that the flow is held to are listed below.

.. table::

   ====================  ==================================================  ============
   Target                Condition                                           Limit
   ====================  ==================================================  ============
   SLVT cells            share of all cells                                  at most 35 %
   LVT cells             share of all cells                                  any
   utilization           partition, at the floorplan                         53 %
   channels              width at the top                                    at most 12 um
   net capacitance       mean over nets longer than 20 um, estimated         within 5 %
                         against extracted
   setup slack           mean over the 500 worst endpoints, estimated        within 10 ps
                         against extracted
   ====================  ==================================================  ============

9 Throughput
============

The tile issues one row per cycle while rows issue back to back, which gives
``16 * COLUMNS`` BF16 or ``32 * COLUMNS`` FP8 multiply-adds per cycle, 64 or
128 at ``COLUMNS`` = 4. The sustained figure must equal this peak.

It is measured on a workload of at least 16 back-to-back jobs, none of them
draining, whose loads run while earlier jobs run. The multiply-adds of the
jobs are divided by the cycles from the first row issued to the last. Drains
run at the egress rate and lie outside this window.

The jobs go in pairs. The two jobs of a pair share one A bank and one B bank,
using the same A words, accumulator rows 0 to 63 and 64 to 127, and two
B bases. Successive pairs alternate banks, and all loads of a pair enter
before the pair's first LAUNCH. With M = 64 and Kc = 4 a pair issues
2 x 64 x 4 = 512 rows in 512 cycles, while the next pair's packets take the
ingress cycles listed below. A load beat takes two cycles to write.

.. table::

   =============  ==================================================  ===================
   Packets        Content                                             Ingress cycles
   =============  ==================================================  ===================
   LOAD_A, one    256 A words (n = 128)                               1 + 2 x 128 = 257
   LOAD_B, four   32 B words into each partition (n = 16)             4 x (1 + 2 x 16)
                                                                      = 132
   CONFIG, five   A_SOURCE, B_SOURCE and ACC_BASE for the first job,  5
                  B_SOURCE and ACC_BASE for the second
   LAUNCH, two    one for each job                                    2
   total                                                              396 of 512
   =============  ==================================================  ===================

The loads of a pair go to the banks of the pair before last, which finished
before the current pair started, so no load waits on a busy bank. The next
LAUNCH enters after 396 cycles, before the last pass of the running pair
starts at cycle 448, so its B words are preloaded and no first row is held.

10 Known risks
==============

The known risks and the plan for each are listed below.

.. table::

   ====================  ====================================  =============================================
   Risk                  Case                                  Plan
   ====================  ====================================  =============================================
   exponent compare      the eight-way FP8 compare fans out    exponent sums in M1 and the maximum in M2,
                         to eight aligners in every column     beside the product add, so that the aligners
                         under the SLVT cap                    in X1 get a registered maximum with its own
                                                               buffer tree
   A broadcast           one A word reaches 16 columns in      one register copy for each pair of
                         four partitions every cycle           partitions, the second in the central
                                                               channel, then one register at each
                                                               partition's pins and one in each column
   accumulator loop      at most 6 cycles from read to         read issued in T1, five stages of add,
                         write, with M as small as 8 and       write at the sixth edge, and a row
                         short jobs issued back to back        interlock for jobs that overlap
   ====================  ====================================  =============================================
