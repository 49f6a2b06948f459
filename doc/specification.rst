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
operands into FP32 accumulators, and is built on ASAP7 for a 1.0 GHz core
clock at the SS corner (0.63 V, 100 C). A tile that meets this grade also
meets every target of the 900 MHz grade, because the design has one clock and
no check that depends on the period other than through it.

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

``COLUMNS``, in the RTL package, is the one sizing parameter. The plan set it
at 4 and allowed 3 to 5 after trial synthesis, whichever brought the
partition nearest 26,000 cells. Trial synthesis kept it at 4. One column
came to 6,319 cells (commit 1666f90) and the partition to 25,667 cells
(commit 04d6362), 1.3 percent under the plan. Three columns would give about
19,400 cells and five about 32,000 and a third accumulator macro, both
figures derived from the column's count (*Trial synthesis and the COLUMNS
choice*, section 2). The quantities that follow from ``COLUMNS`` are listed
below.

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

1.2 Status
----------

The RTL is frozen at the commit named in the README (section 11). Both
levels have been taken to GDS on the frozen outline and signed off in two
releases: release 1.0 (commit 5ca4402, tag ``v1.0``), and release 1.1
(commit 39d344f, tag ``v1.1``), which is release 1.0 with ECO 1 (section
2.5). The README gives their runs. Each release rebuilds from its own
commit, for example with ``git checkout v1.1 && make signoff``.

ECO 1 is folded into the RTL, the testbench model and the testbenches, and
``make`` builds two levels, ``mxu_partition`` and ``kampar_mxu``, from that
RTL. Release 1.2 (commit 72351de) is a power recovery on those levels
(section 8.3), with the partition's power goal open. Figures in this
document that come from a run name it, and those that rest on the memories'
typical-only timing views are marked as estimates.

Release 1.3 is a faster grade of the same design, at 1.0 GHz (1.000 ns) in
place of 900 MHz (1.111 ns), and ``make`` builds only this grade. Releases
1.0 to 1.2 rebuild from their own commits with every sign-off check as
released except ``lock``, which compares the commit with the current locked
limits (1.000 ns) and therefore fails on an older release. For this grade
the egress output stage and the reset distribution changed (sections 2.4
and 2.6), as did the order of the scan chains (section 5.2) and the budgets
of section 8. Release 1.3 is commit 2c6c9af, with the partition's energy
goal open. Figures from runs before release 1.3 were measured at 1.111 ns.

Release 1.4 rebuilds both levels of release 1.3 with spare cells and a metal
revision field (revision 0, the base), and makes ECO 2 on the routed base
tile in the metal and via layers alone (revision 1). Section 12 gives the
spare cells and the revision field, and *Kampar-MXU interface*, section 10,
gives what ECO 2 changes at the ports. Function, ports, outlines, clocks,
modes and the stage margins are those of release 1.3. Release 1.4 is commit
68183db, with the partition's energy goal open.

Release 1.5 folds ECO 2 into the RTL, so its base is revision 1, and takes
back the channels between the partitions of each column: the die shrinks
from 357.97 x 193.32 um to 357.97 x 182.52 um (section 7). The partition is
reused as it is, and ports, pin edges and pin order, clocks, modes and the
stage margins are unchanged.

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

A job that was not yet waiting when the first row of the running job's last
pass issued gets its preload on its own. It is sent in the first cycle after
that row, or at once when the head of the queue is a STATUS. A job that
reaches an empty queue is preloaded on its own before its first row. In each
case the issue stage holds the job's first row until ``B_LOAD_CYCLES`` cycles
have passed since the preload.

In the partition the preload is registered at the pins, the B words are read
on the edges that end cycles 2 to ``COLUMNS`` + 1 and each is registered once
more, so the last shadow is written on the edge that ends cycle
``COLUMNS`` + 3. Cycles here count from the cycle in which ``iss_bload`` is at
the pins. A swap row that follows the preload by ``B_LOAD_CYCLES`` cycles
swaps on the edge that ends cycle ``B_LOAD_CYCLES`` + 1. At ``COLUMNS`` = 4
that is cycle 9, two edges after the last shadow write.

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
is free, and takes them at issue. Each FIFO read returns one credit a cycle
after the read. The return is the FIFO's read-valid flag, which is high in
the cycle after the read edge, and the count takes it on the edge that ends
that cycle. A late return can only delay an issue, so the FIFO cannot
overflow. In a drain pass one row is issued every ``COLUMNS`` cycles, which
matches the egress rate of one beat a cycle. The spacing counter is one for
the issue stage and is not cleared at the end of a pass or job, so the first
drained row of the next job and any STATUS also wait until the last drained
row's ``COLUMNS`` cycles have passed. Without that, a row or status beat
arriving while the egress still shifts out the previous row would overwrite
its last beats.

The output stage holds up to three beats in three registers of 129 bits
(data and last): the output register, which drives ``out_*``, and two behind
it. It fetches a beat from the FIFO in every cycle in which the FIFO is not
empty and its occupancy is below three. The occupancy counts the beats held
and the one in flight, since a FIFO read lands in the cycle after its fetch,
and it is taken from registers alone. ``out_ready`` is therefore registered
in the stage before it reaches the FIFO pointers, and acts directly only on
the stage's own valid bits and clock gates beside the pins. With
``out_ready`` held high the stage sends one beat a cycle. Two registers would
not keep that rate, because fetching below two held beats sends two beats in
three cycles. The stage's registers lie outside the FIFO, so the credits
count FIFO entries alone.

A STATUS enters the job queue like a LAUNCH and passes through the issue
stage as a row of its own. Its beat therefore leaves after the results of
every job launched before it and before those of any job launched after it.

A token with each issued row's drain, last-row and status marks travels
through a delay line in the top. The line has 2 + ``PARTITION_LATENCY`` (14)
stages, as many as the top's two issue stages and the partition's latency,
so the token reaches the egress in the cycle in which the partitions present
that row's results.

2.5 Errors
----------

CONFIG checks the range of its own field, LAUNCH checks the limits that span
fields, and a load checks its address range. A failing CONFIG or load is
dropped, and a failing LAUNCH is refused (below). The failure sets a sticky
error code, which the next STATUS returns and clears. The job registers
reset to legal values (M = 8, Kc = 1) and a dropped CONFIG leaves its
register unchanged, so a queued job always has 8 to 128 rows and 1 to 255
passes and always ends. After reset or an error the decoder discards beats
up to the next header (``in_first`` high). The limits and codes are listed
in *Kampar-MXU interface*, sections 3 and 4.

A LAUNCH is refused while an error code is held, when its header cuts a load
short, or when its span check fails. The decoder then writes a status entry
into the job queue in place of the job, with code 12 (REFUSED) in place of
the error code, so the refusal returns one beat in queue order and a host
that waits for a drained job does not hang. *Kampar-MXU interface*, section
4.1, gives the outcome.

The refusal is ECO 1. Release 1.0 queued such a LAUNCH, or dropped it
without a beat when its span check failed. Release 1.1 added the refusal as
a patch of the RTL, model and bench and a change on release 1.0's routed
tile, with no register, queue field or other unit added. The patch is now
folded into the RTL, the testbench model and the testbenches.

2.6 Reset
---------

``rst_n`` is one synchronous, active-low reset for the single clock domain.
In the top it is registered in ``rst_q0``, which feeds one copy of ``rst_q1``
for each pocket of the floorplan (section 7.2). ``rst_q1_south`` resets the
ingress, decoder, A staging, B loader and issue stage with its delay line,
and ``rst_q1_north`` resets the egress. Each partition registers ``rst_q0``
once more at its pins. Every register of the tile therefore leaves reset on
the same edge, one cycle of low time is a full reset, and no reset net with
a wide fan-out crosses the die.

``in_ready`` and ``out_valid`` come straight from registers beside their
pins. Both registers are cleared at every edge at which ``rst_n`` or
``rst_q0`` is low, so the ports close at the first edge at which ``rst_n`` is
sampled low and stay closed for the edge after a one-cycle reset, at which
the rest of the tile has not yet been reset. ``in_ready`` is the ingress
register ``ready_q``, which is cleared alone. ``out_valid`` is the output
stage's valid bit, and the whole output stage is reset at those edges as
well, so it enters reset two edges ahead of the rest of the egress and
leaves it on the same edge as every other register. The release of the
ports is given in *Kampar-MXU interface*, section 7.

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

A row passes through the register stages listed below. The cycle is the one
in which the stage's registers hold the row, counted from the cycle in which
the row is at a partition's ``iss_*`` pins. The work is done by the logic
ahead of those registers.

.. table::

   =====  ===========  =====  ====================================================
   Stage  Level        Cycle  Work
   =====  ===========  =====  ====================================================
   I0     top          -1     issue decision and A bank read (cycle -2), row
                              control and result token registered
   I1     top          0      broadcast registers, one copy for each pair of
                              partitions, driving ``iss_*``
   P0     partition    1      pin registers and the local reset
   P1     column       2      column register, formats decoded ahead of it, B
                              swap on the edge that loads it
   M1     column       3      operand decode, partial products, compression and
                              the product's carry-propagate add, exponent sums,
                              maximum within each lane
   M2     column       4      four-way exponent maximum, eight shift distances
   X1     column       5      eight aligners with truncation, first carry-save
                              level, accumulator read request
   T1     column       6      rest of the carry-save tree, carry-propagate add
   A1     column       7      tree normalize, accumulator decode, exponent
                              compare
   A2     column       8      swap and align
   A3     column       9      add
   A4     column       10     normalize
   A5     column       11     round, registers that drive the accumulator
                              write and the column result
   R0     partition    12     result register driving ``res_*``
   =====  ===========  =====  ====================================================

The column thus has ten register stages from P1 to A5 (``COLUMN_LATENCY`` =
10), and a row at a partition's ``iss_*`` pins in cycle t gives its result
at ``res_*`` in cycle t + ``PARTITION_LATENCY`` (12). Both values are in the
RTL package. A5 has no separate write stage after it, because its registers
drive the macro's write port directly.

The accumulator macro samples a row's read on the edge that ends cycle 5,
which is the edge that loads T1, and the read data is used in cycle 6. It
samples the write of that row on the edge that ends cycle 11, ``ACC_LOOP``
(6) edges later, exactly. A read and a write of one row on the same edge
return the old data, so a row may be issued again at the earliest
``ACC_LOOP`` + 1 cycles after it, and the interlock of section 2.3 holds it
until then.

The top decides to issue a row two cycles before it reaches the pins, and
the row's token meets its results in cycle 12. The collector's slot registers
load ``res_data`` straight from the partitions on the edge that ends cycle
12, so the top has no result register of its own ahead of them. The slots
write one beat a cycle into the FIFO on the edges that end cycles 13 to
12 + ``COLUMNS``.
With the FIFO empty and ``out_ready`` high, the first beat of a drained row
is read on the edge that ends cycle 14 and offered at ``out_*`` in cycle 16,
18 cycles after the issue decision.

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
the tile holds 20 macros.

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
   ``clk``    the clock port and SDC clock name       1.000 ns in ``func``, 10 ns in
                                                      ``shift``
   ``func``   functional mode                         ``scan_en`` = 0
   ``shift``  scan shift mode                         ``scan_en`` = 1
   =========  ======================================  ===============================

Both modes are timed at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C), with
5 percent derates for on-chip variation. The kit has one set of extraction
rules, and the flow's parasitics from it serve both corners. The setup
uncertainty is 30 ps and the hold uncertainty 8 ps.

The clock tree is built with a skew bound of 40 ps and a slew bound of 60 ps
at SS. The memories are taken off the tree while it is built and then hung
on it, each on a buffer of its own beside its clock pins. The memories need
55 ps of hold on every input (10 percent more under their derate), while
their inputs have hundreds of picoseconds of setup slack. Each memory is
therefore clocked 30 ps at SS ahead of the earliest register that feeds its
inputs. Its buffer is driven from the tree net, between the net above the
nearest register leaf and the root buffer's output, whose arrival at the
memory comes nearest to that aim. A memory is never behind a clock gate.
The top's tree balances the partitions by the insertion delay in their
Liberty views against its own registers. In the routed run at commit 15e8edd
the partition's tree has 211 buffers for 4,537 sinks and the top's has 69
for 1,795, each with four memory buffers beside them.

5.2 Scan
--------

Every flop is a scan flop. ASAP7's scan flop has only an inverted output and
no reset, so the chains invert at each flop and every reset is synchronous.
Each partition has four chains and the top four of its own, and all 20 are
brought to the top's ports, none longer than 2,000 flops. The chains are
stitched in layout, so ``scan_out`` is 0 in the RTL.

The flops are replaced by their scan twins after the power grid and stitched
after global placement. At each level the placed flops are grouped by the
clock gate that clocks them (or the free clock), and each group runs back
and forth through strips 5 um tall, so that its links stay short. The groups
follow each other in the same order of their centres, and the whole order
is cut into equal chains. A link thus crosses from one gated branch of the
tree to another only between groups, since every such crossing needs hold
buffers in shift. Each chain then starts at its flop nearest its
``scan_in`` pin and ends at its flop nearest its ``scan_out`` pin. In
``func`` the ``scan_out`` ports are timed like any other output, and an end
flop deep in the partition made them the tile's worst paths across the die.

The chain lengths of the routed run at commit 15e8edd are listed below. A
chain of odd length leaves its data inverted.

.. table::

   ===========  =======================  ==========================  =====
   Level        Ports                    Flops per chain             Total
   ===========  =======================  ==========================  =====
   partition    ``scan_in[3:0]``         1,134, 1,134, 1,134, 1,135  4,537
   top, own     ``scan_in[19:16]``       447, 448, 448, 448          1,791
   ===========  =======================  ==========================  =====

The scan shift simulation (``make scan-check``) shifts a pattern through
every chain of both levels, measures each chain's length and polarity at
``scan_out``, and fails on a broken chain or a scan flop left off the chains.
It passed on an earlier routed run and has not yet been repeated on the
netlists of commit 15e8edd.

``scan_en`` is never registered. It reaches every scan enable and every clock
gate test enable through buffers alone. A flop on ``scan_en`` would itself sit
on a chain, so the first shift edge would capture instead of shifting. The
clock tree stage checks that the tree from ``scan_en`` holds only buffers and
inverter pairs, and that none of its nets drives more than 128 loads, twice a
clock leaf's. The trees of the routed run at commit 15e8edd are listed below.
The top's enables include the four partitions' ``scan_en`` pins.

.. table::

   ===========  ==========  ==========  =======
   Level        Enables     Cells       Depth
   ===========  ==========  ==========  =======
   partition    4,589       118         6
   top, own     1,802       62          9
   ===========  ==========  ==========  =======

5.3 Clock gates
---------------

Every clock gate is an ICG cell inside the wrapper ``mxu_clock_gate``, with
its test enable on ``scan_en``. Valid bits stay on the free clock, and the
gated registers are the wide data registers behind them. Each enable is
forced on while reset is applied. The gates are listed below.

.. table::

   ==============  =====  ====================================  ==============================
   Level           Count  Registers gated                       Enabled by
   ==============  =====  ====================================  ==============================
   column          10     stage registers P1 to A5, one gate    the valid bit of the row that
                          a stage                               enters the stage
   column          1      active B word                         a swap row at the column's
                                                                inputs
   column          1      shadow B word                         the column's shadow write
   partition       1      P0 row operands (A word, formats,     ``iss_valid``
                          accumulator row)
   partition       1      P0 B write address and data           ``bwr_valid``
   partition       1      B read data on its way to the         a B word read in the previous
                          shadows                               cycle
   partition       1      R0 result data                        a drained row's result
   top             2      I1 row payload, one gate a copy       a row in I0
   top             1      B loader word registers               a B load beat
   top             1      collector slots                       a result row, a status beat or
                                                                beats left to shift
   top             1      FIFO last flags                       a FIFO write
   top             3      output, skid and spill registers      a beat loaded into each
   ==============  =====  ====================================  ==============================

A partition thus holds 4 x 12 + 4 = 52 gates and the top 8 of its own, 216 in
the tile. The routed run at commit 15e8edd, with two output registers,
reported 215.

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
comes from a flop. ``iss_bload`` comes with a row that has ``iss_swap`` set,
or on its own (section 2.2), in a cycle with no row or with a later row of a
job's last pass. ``res_valid`` is high only for drain rows. The budget at the partition's boundary is derived in
section 8.1.

7 Floorplan
===========

7.1 Die and partitions
----------------------

The die is a rectangle of about 2:1 (1.8 to 2.2). In release 1.5 it is
357.97 x 182.52 um (65,336 um2), an aspect ratio of 1.96, derived in section
8.2. Release 1.4's die was 357.97 x 193.32 um (69,203 um2). The partitions
lie in a west and an east column, with their pin edges facing each other
across a central channel. The east column sits 43.97 um lower than the west
column, which frees a pocket at the south-west and one at the north-east for
the top's own logic. The south edge of each partition stands on a grid of
0.192 um, the common grid of the M4 and M6 pitches, so that its pins meet
the top's tracks. The floorplan places the partitions as listed below, with
the lower-left corner of each and the broadcast copy that feeds it.

.. table::

   ==========  ============  ===========  ====================  ==============
   Instance    Position      Orientation  Corner (um)           Broadcast copy
   ==========  ============  ===========  ====================  ==============
   u_part0     north-west    R0           2.160, 114.240        0
   u_part1     north-east    MY           184.842, 70.272       0
   u_part2     south-west    R0           2.160, 46.272         1
   u_part3     south-east    MY           184.842, 2.304        1
   ==========  ============  ===========  ====================  ==============

Every gap between two partitions and between a partition and the die edge
is a channel of at most 12 um. The gaps as built are listed below.

.. table::

   ==============================================  ==========
   Gap                                             Width (um)
   ==============================================  ==========
   between the two partitions of a column          1.92
   central channel, between the pin edges          11.72
   west and east die edges                         2.16
   south die edge, below u_part3                   2.30
   north die edge, above u_part0                   2.23
   ==============================================  ==========

The central channel carries the broadcast from the south-west pocket to the
four pin groups and the results to the north-east pocket. The top's vertical
routes may also cross the partitions on M7.

Every pin of a partition faces the central channel, and no signal runs
between the two partitions of a column. Release 1.0 set the column channels
at 11.71 um, and they held only spare cells and a few wires. In release 1.5
both are 1.92 um, ten steps of the partition grid. The top's 1 um halo
around each partition leaves no row in such a gap, so a column channel is a
routing gap without rows, taps or spare cells, and no M5 or M6 strap of the
top's grid falls in it. Only the M7 to M9 straps that cross it lie there,
with the vias where they cross one another. The power grid stage fails on
any other supply shape in the gap, and on a strap piece that lies inside it
from end to end (*Kampar-MXU flow guide*, section 12).

The west channel sets the die's height. The east channel and the north-east
pocket share what the west stack leaves, and the east channel is 1.92 um as
well, with the pocket at 44.04 um. That keeps the pocket at release 1.4's
height, so the FIFO banks, the keep-out and the output stage keep their room
beside the egress pins, and the output stage's rows stay joined to the
central channel's. A wider east channel, up to 11.90 um, would move about
10 um of the pocket into rows between the two east partitions, away from
both the FIFO banks and the pins, and leave the pocket about 6 um of rows
beside the 28 um banks.

7.2 Pockets and keep-out
------------------------

The south-west pocket lies below ``u_part2`` and the south end of the central
channel and is 44.11 um tall. The north-east pocket lies above ``u_part1``
and is 44.04 um tall up to the north core edge. The macros of the top are
placed in the pockets as listed below, with their positions in release
1.5's floorplan.

.. table::

   ===============  ==================  ===========  ===================  =====================================
   Macro            Pocket              Orientation  Corner (um)          Placement
   ===============  ==================  ===========  ===================  =====================================
   A bank 0         south-west          MY           2.160, 2.160         flush with the south and west core
                                                                          edges
   A bank 1         south-west          MY           35.880, 2.160        flush with the south core edge, 17 um
                                                                          east of bank 0
   FIFO half 1      north-east          MX           277.246, 152.360     flush with the north core edge, 17 um
                                                                          west of half 0
   FIFO half 0      north-east          MX           302.606, 152.360     flush with the north core edge, 17 um
                                                                          west of the keep-out
   ===============  ==================  ===========  ===================  =====================================

The A banks are mirrored so that their pins face the pocket's logic to the
east, and the FIFO macros keep theirs facing the collector to the west. The
A banks stay upright. A quarter turn would lay a bank's poly and fins across
those of the rows, which the FinFET process does not allow, and would turn
its M4 pins, which are reached along M4 from the side, across the M4
direction. A
FIFO macro is 28 um tall, which is no multiple of the 0.048 um M4 pitch. Flush
with a core edge on that grid in R0, its pins would miss the M4 tracks. It is
therefore mirrored north to south, and the north core edge is raised by whole
rows until it lies half an M4 pitch off the grid, where the mirrored pins meet
the tracks (*Tile back end: clock tree to GDS*, section 2).

The top's own logic is placed freely. In the routed runs the ingress,
decoder, A staging and B loader land in the south-west pocket, the FIFO
control and output stage in the north-east pocket, and both broadcast
copies and most of the collector's slot registers in the central channel.

A 30 x 30 um keep-out in the north-east corner of the die holds the tile's
process monitor and thermal sensor. It carries a hard placement blockage and
routing blockages on M1 to M4, the rows that reach into it end at its west
edge, and no pin lies on its edges.

7.3 Pins
--------

The top's pins are on M5, spread evenly at a pitch of at least 0.48 um, and
buses run in ascending bit order from west to east. The ingress, clock, reset
and scan pins lie on the south edge below the south-west pocket and the
central channel, between x = 2.16 um and 184.84 um. The scan pins come last,
at the channel end nearest the partitions' pin edges. The egress pins lie on
the north edge (y = 182.52 um in release 1.5, 193.32 um in release 1.4)
above the central channel and the north-east pocket, between x = 173.12 um
and 326.97 um, which ends 1 um west of the keep-out. Each pin keeps its order
and x from release 1.4, and the egress pins moved south with the north
edge.

The partition's pins are on its east edge in R0, placed from north to
south. The row and preload inputs, clock, reset and scan pins use M4 at a
pitch of 0.096 um on the part of the edge above B bank 0. The B write inputs
and the results use M6 at a pitch of 0.128 um over that bank, skipping slots
that fall on the M6 supply straps.

7.4 Partition
-------------

The partition's die is 170.96 x 66.05 um around a core of 168.80 x 62.64 um,
derived in section 8.2, with its pins on the east edge. Its two B banks are
each 42 um tall and cannot both stand along that edge, so they are staggered.
The columns run as lanes away from the pin edge, and the accumulator macros
sit at the far end beside the accumulate stages. Two accumulator macros
stacked measure 67.2 um, more than the core's height, so they are staggered
in the same way. The macros of the routed run at commit 15e8edd are listed
below, with the core from 1.08, 2.16 um to 169.88, 64.80 um.

.. table::

   ===============  ===========  ===================  ============================================
   Macro            Orientation  Corner (um)          Placement
   ===============  ===========  ===================  ============================================
   B bank 0         R0           153.164, 2.160       flush with the east (pin) and south core
                                                      edges
   B bank 1         R0           119.444, 22.800      flush with the north core edge, 17 um west
                                                      of bank 0
   accumulator 0    MY           1.080, 2.160         flush with the west and south core edges
   accumulator 1    MY           26.440, 31.200       flush with the north core edge, 17 um east
                                                      of accumulator 0
   ===============  ===========  ===================  ============================================

Every macro obeys these rules:

* Its pins (left edge in R0, M4) face the logic, so the B banks stay in R0
  and the accumulator macros are mirrored.
* It is flush with a core edge, or 60 um or more from any other macro.
* Its south edge lies on the 0.048 um M4 pitch, on which its pins lie, so
  the south core edge is the first row boundary on that grid (2.16 um) and
  the core height a multiple of it.
* It keeps room for about five hold buffers on each input, for the hold time
  given in section 4, within the 17 um between staggered macros and a halo of
  1 um.

7.5 Layers and power
--------------------

The use of the metal layers is listed below.

.. table::

   ==========  ========  ========  ==========================================================
   Level       Signals   Clock     Power
   ==========  ========  ========  ==========================================================
   partition   M2 to M6  M4 to M6  M1 and M2 rails, M5 and M6 straps at a pitch of 5.4 um,
                                   the M6 straps being its supply pins, and M5 straps at
                                   1.08 um over the memories
   top         M2 to M7  M4 to M7  M1 and M2 rails, M5 and M6 straps at 5.4 um over its own
                                   rows, M7 straps at 5.4 um that join the partitions' M6
                                   pins, M8 and M9 straps 1.92 um wide at 6 um, and M5 and
                                   M6 straps at 1.08 um over the memories
   ==========  ========  ========  ==========================================================

M8 and M9 carry power only. A memory draws its current through its M4 rails,
and the dense M5 straps over it spread that current over many vias (*Tile
back end: clock tree to GDS*, section 4). At the top, M6 straps as dense
join them to every M7 strap that crosses the memory, because the pockets'
memories lie up to 50 um from the nearest bump row of the release 1.5 die
(section 8.3).

The tile is fed from bumps of each rail on a 50 um pitch, the VSS lattice
offset by half a pitch both ways from the VDD one, and both lattices are
centred on the die. A fourth row of each rail fits only in a die at least
191 um tall, so the release 1.5 die has 21 bumps on each rail, where release
1.4's had 28. Their centres are listed below.

.. table::

   ====  ==========================  ============================
   Rail  x (um)                      y (um)
   ====  ==========================  ============================
   VDD   16.48 to 316.48, every 50   28.76, 78.76, 128.76
   VSS   41.48 to 341.48, every 50   53.76, 103.76, 153.76
   ====  ==========================  ============================

The north edge lies 53.8 um beyond the last VDD row, with the FIFO banks in
between. Sign-off is given the feed points as points every 4 um along the M9
strap under each 16 um bump, never as whole straps. ``make
kampar_mxu-sources`` writes them from the routed M9 straps and lists the
bump centres in the file's banner. The static drop budget is derived in
section 8.3.

8 Budgets
=========

8.1 Timing
----------

The setup slack required at the slow corner after each stage of the flow is a
share of the 1.000 ns period, as listed below. The final run meets every one
of them.

.. table::

   ==============  =======  ==========================
   After           Share    Setup slack at least
   ==============  =======  ==========================
   synthesis       15 %     0.15 x 1,000 = 150 ps
   placement       10 %     0.10 x 1,000 = 100 ps
   clock tree      5 %      0.05 x 1,000 = 50 ps
   routing         0        0
   ==============  =======  ==========================

A stage is sized against the synthesis margin. With an LVT scan flop at the
slow corner (71 ps clock-to-output, 25 ps setup), 30 ps of uncertainty and a
5 percent derate on the launch and logic delay, the logic L of one stage must
satisfy::

   1,000 - 30 - 25 - 1.05 x (71 + L) >= 150
   L <= 795 / 1.05 - 71 = 686 ps

The stages keep the depth of release 1.2, which sized them to at most 770 ps
of LVT logic for the 1.111 ns period. Built from LVT cells alone, such a stage
would keep about 62 ps after synthesis. Synthesis meets the margin by giving
SLVT cells to the late cones and by sizing, not with shallower stages, and
the pipeline of section 3.3 is unchanged. ASAP7's SLVT cells are 15 to 19
percent faster than their LVT twins at SS, and their share is held under the
cap of section 8.4 after every stage.

Between the top and a partition, 45 percent of the period (450 ps) belongs to
the partition and 55 percent (550 ps) to the top, in each direction. The
partition is therefore constrained with 550 ps of input delay and 550 ps of
output delay at its pins, and its sign-off configuration gives the same
budgets as shares of the period. Because the partition registers every input
and drives every output from a flop, its own share holds only the pin wires
and buffers.

The tile's ports carry 450 ps of input delay and 500 ps of output delay in
``func``, against the mean clock arrival at the port registers, and 4 ns each
way in ``shift``. These delays belong to the abutting router, whose timing
does not follow the tile's grade, so they are those of the 900 MHz grade. In
``func`` this leaves inside the tile:

* From an input pin to the first register, 1,000 - 450 - 30 - 25 = 495 ps
  before derates.
* From the clock edge to an output pin, 1,000 - 500 - 30 = 470 ps, which
  holds the clock-to-output and the path to the pin.

Hold is checked with 8 ps of uncertainty at both corners.

8.2 Area
--------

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

The partition's outline is derived from its synthesized netlist at the
floorplan, with flops counted at the area of the scan twins that replace
them two stages later. Utilization is the synthesized cells, taps and macros
over the core area at the floorplan, and the final routed figure is reported
beside it. The figures are listed below, from trial synthesis (commit
04d6362) and from the routed run at commit 15e8edd.

.. table::

   ===================================  ===================
   Figure                               Value
   ===================================  ===================
   cells at synthesis                   25,667
   cell area, scan flops swapped        3,576.4 um2
   macro area                           1,966.3 um2
   taps placed                          1,523, 44.4 um2
   core                                 168.80 x 62.64 um
   die                                  170.96 x 66.05 um
   utilization at the floorplan         52.8 %
   utilization after routing            55.2 %
   ===================================  ===================

The outline follows from these figures:

* Core height. The 64 um of the pin edge hold 237 rows of 0.27 um. The
  height is cut to 232 rows (62.64 um), the most rows whose height is also a
  multiple of the 0.048 um M4 pitch, to which the macros are flush.
* Core width. (3,576.4 + 1,966.3 + 60.9) / (0.53 x 62.64) = 168.79 um, where
  60.9 um2 is the area of 2,088 taps estimated at nine in each of the 232
  rows. It is rounded up to 3,126 sites of 0.054 um, which is 168.80 um.
* Die. The core is kept 1.08 um from the west and east die edges, its south
  edge moves up to 2.16 um, and the height of 2.16 + 62.64 + 1.08 = 65.88 um
  is rounded up to 66.05 um, a multiple of 0.192 um.

Fewer taps are placed than estimated, because a row piece under 14 um beside
a macro gets none, so the utilization at the floorplan is 52.8 percent.

The top's own logic came to 6,363 cells at trial synthesis (commit 43b0308),
less than half of the plan's estimate of 14,000, because the job queue holds
two entries and the egress keeps its data in the FIFO macros. Nothing was
added to reach the estimate. Its routed cell area is 1,523.5 um2 (routed run
at commit 15e8edd), so with its macros it needs (1,523.5 + 1,873) / 0.53 =
6,410 um2 at 53 percent. The top's outline follows from the partition's:

* Width. 2.16 + 170.96 + 11.72 + 170.96 + 2.16 = 357.97 um. The core width of
  2 x 170.96 + 11.71 um is rounded up to whole sites, which widens the
  central channel to 11.72 um.
* Height. The west stack sets it: 2.16 + 44.11 + 66.05 + C + 66.05 um for a
  west channel of C, rounded up to whole rows of 0.27 um, and raised by
  whole rows until the north core edge lies half an M4 pitch off the
  0.048 um grid, for the FIFO macros' pins (section 7.2), with 2.16 um above
  the core. The pocket holds the 42 um A banks and 2 um of margin, rounded
  up to the 0.192 um partition grid. The channel is a multiple of that grid.

The two grids move the die's height in steps of 2.16 um, eight rows, as
listed below.

.. table::

   ===========================  ==============  ============  ==========
   West channel C               Die height      Die area      Aspect
   ===========================  ==============  ============  ==========
   1.92 um (10 steps)           182.52 um       65,336 um2    1.96
   2.112 to 4.15 um             184.68 um       66,110 um2    1.94
   11.71 um (release 1.4)       193.32 um       69,203 um2    1.85
   ===========================  ==============  ============  ==========

The goal of at most 66,200 um2 leaves one step for what the floorplan
finds, so the west channel is 1.92 um and the die 357.97 x 182.52 um,
5.6 percent smaller than release 1.4's: 2.16 + 44.11 + 66.05 + 1.92 + 66.05
= 180.29 um, rounded up to the row at 180.36 um, which already meets the
FIFO pins' grid, plus 2.16 um. The floorplan reports the die area, each
channel and pocket and the aspect ratio, and ``make targets-check`` holds
each channel to 12 um. The pockets and the central channel give about
14,500 um2 of core outside the macros and the keep-out, against the
6,410 um2 that the top's own cells and macros need, so the narrow channels
take no room that the logic uses.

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

The top's drop follows the distance over which its upper straps carry the
current sideways, and the release 1.5 die loses a row of bumps on each rail
(section 7.5). Its static drop is therefore judged on the floorplan's grid
before routing (``make kampar_mxu-grid-drop``): the feed points of the
outline's bumps on the grid stage's M9 straps, each partition at the
41.72 mW of its release 1.4 sign-off run, and each memory at the figure above
added to its Liberty power on the workload as release 1.4's tile sign-off
read it (2.84 mW for an A bank, 5.51 mW for a FIFO half). The top's own
cells, about 1.5 percent of the tile's power, are left out. On release 1.4's
grid this estimate gives 1.06 percent on VDD at the FIFO half that sign-off
named, where sign-off read 1.05 percent. The runs are listed below.

.. table::

   ==========================================  ==========  ==========
   Grid                                        VDD         VSS
   ==========================================  ==========  ==========
   release 1.4, 28 bumps a rail                1.06 %      0.99 %
   release 1.5 outline, release 1.4's grid     1.46 %      1.29 %
   release 1.5, M6 at 1.08 um over memories    1.16 %      1.23 %
   ==========================================  ==========  ==========

At 1.46 percent the FIFO halves, 40 to 52 um beyond the last VDD row, came
near the 2 percent limit, so the top's memory grid gained M6 straps every
1.08 um, joined to each M7 strap that crosses the memory. That brought the
drop back to about release 1.4's.

The logic's power on the workload is sign-off's ``power_mw`` less
``macro_power_mw`` at TT in mode ``func``. The memories' power is not part of
it and does not change, because every memory clock stays on the free clock
(section 5.1). Dynamic power follows the clock, so the logic is held to an
energy on the workload, with ``workload_ns`` the workload's length at the
bench's period::

   logic_energy_nj = (power_mw - macro_power_mw) x workload_ns / 1000

The goals are those of release 1.2, which held the logic's power to 85 % of
the folded baseline's at 1.111 ns, taken over that release's workload of
12,265.36 ns. The testbench rounds each half period to whole picoseconds, so
its clock ran at 1.112 ns in those runs, and the workload was 11,030 cycles
long, as it is at 1.000 ns. The goals are listed below.

.. table::

   ===============  =============  ===================  ===========
   Level            Baseline       Release 1.2 goal     Goal
   ===============  =============  ===================  ===========
   mxu_partition    10.164 mW      8.639 mW             105.96 nJ
   kampar_mxu, top  3.381 mW       2.874 mW             35.25 nJ
   ===============  =============  ===================  ===========

The partition's goal has not yet been met and is listed as open.

8.4 Flow targets
----------------

The other targets that the flow is held to are listed below.

.. table::

   ====================  ==================================================  ============
   Target                Condition                                           Limit
   ====================  ==================================================  ============
   SLVT cells            share of all cells, after every stage               at most 35 %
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

   =============  ==================================================  =========================
   Packets        Content                                             Ingress cycles, at most
   =============  ==================================================  =========================
   LOAD_A, one    256 A words (n = 128)                               1 + 2 x 128 = 257
   LOAD_B, four   32 B words into each partition (n = 16)             4 x (1 + 2 x 16)
                                                                      = 132
   CONFIG, five   A_SOURCE, B_SOURCE and ACC_BASE for the first job,  5
                  B_SOURCE and ACC_BASE for the second
   LAUNCH, two    one for each job                                    2
   total                                                              396 of 512
   =============  ==================================================  =========================

The loads of a pair go to the banks of the pair before last, which finished
before the current pair started, so no load waits on a busy bank. The next
LAUNCH enters within 396 cycles, before the last pass of the running pair
starts at cycle 448, so its B words are preloaded and no first row is held.
In the tile's first whole sign-off run the workload reached the peak, a
fraction of 1.0 in both BF16 and FP8 (*Tile back end: clock tree to GDS*,
section 5).

10 Known risks
==============

The known risks and how the design meets each are listed below.

.. table::

   ====================  ====================================  =============================================
   Risk                  Case                                  As built
   ====================  ====================================  =============================================
   exponent compare      the eight-way FP8 compare fans out    exponent sums and the maximum within each
                         to eight aligners in every column     lane in M1, the four-way maximum and the
                         under the SLVT cap                    eight shift distances in M2, so that the
                                                               aligners in X1 start from registered
                                                               distances. SLVT cells are 0.8 % of the
                                                               routed partition (commit 15e8edd).
   A broadcast           one A word reaches 16 columns in      one I1 register copy for each pair of
                         four partitions every cycle           partitions, both placed in the central
                                                               channel, then P0 at each partition's pins
                                                               and P1 in each column
   accumulator loop      at most 6 cycles from read to         read sampled on the edge that loads T1,
                         write, with M as small as 8 and       write six edges later from the A5 registers,
                         short jobs issued back to back        and a row interlock over the last six issue
                                                               cycles for jobs that overlap
   ====================  ====================================  =============================================

11 RTL freeze
=============

The RTL is frozen at the commit named in the README. From that commit on, the
outline of section 7 is fixed, with the partition's die at 170.96 x 66.05 um
and the top's at 357.97 x 182.52 um, together with the macro places, the
partition places and the pin edges given there. A later change to the RTL
needs a reason from a report, a review or a failing test, and its commit
message names that reason. A change that moves the outline is a change to
the architecture and is reviewed as such. Release 1.5's area recovery is
such a change: the top's outline moved from 357.97 x 193.32 um, while the
partition's die, its layout and the pin edges stayed.

The derivative's RTL is frozen at commit b29ba40, with its outline of
section 13.6 fixed from then on under the same rules.

12 Spare cells and metal revisions
==================================

12.1 Spare cells
----------------

Both levels carry spare cells, so that a change found after the base layers
are made can be made in the metal and via layers alone. They stand in
clusters of one fixed mix, listed below. Every cell is LVT at the smallest
drive that the flow allows. The kit has no multiplexer, so an AOI22 with an
inverter serves as one.

.. table::

   ======  =============================  ===============================
   Cells   Kind                           Use
   ======  =============================  ===============================
   2       inverter                       logic
   1       buffer                         logic, or a repeater on a long
                                          ECO net
   2       NAND2                          logic
   2       NOR2                           logic
   1       NAND3                          logic
   1       NOR3                           logic
   1       AOI22                          logic, or a multiplexer with
                                          an inverter
   1       OAI22                          logic
   1       XOR2                           logic
   1       D flip-flop without scan       a register
   1       tie-high                       holds inputs of the cluster
   1       tie-low                        holds inputs of the cluster
   ======  =============================  ===============================

Every input of a cluster is held by one of the cluster's two tie cells, so
both tie nets exist and are routed, and every output is open. A change in
metal takes the inputs that it uses off their tie net, and may move an
unused input to the other tie net of its cluster.

The clusters stand on a regular grid over each level's standard-cell area:
the top's two pockets and its channels, and the partition's rows between
its memories. Their area is about 2 percent of the top's own cell area
(about 30 um2 of 1,550, about 21 clusters) and 1 percent of the partition's
(about 37 um2 of 3,676, about 26 clusters), which puts every standard-cell
site of the top within about 25 um of a cluster. The partition's utilization
at the floorplan, spare cells counted, stays within 53 +- 1 percent. The
top's pockets are 43 um tall and its channels 10 um wide, so 21 clusters
would leave sites 31 um from the nearest one, and the 25 um distance sets
the top's count instead: 27 clusters, 39.4 um2 or 2.5 percent of its cells.
The partition has 25 clusters, 36.4 um2. This was settled when the grid was
built, before ECO 2 was mapped. The mix and the grid are not tuned to ECO
2. In release 1.5 the column channels hold no rows (section 7.1), and the
grid laid again on the top's new sites with the same 25 um reach has 19
clusters, 285 cells and 27.7 um2, 2.4 percent of its cells.

The logic cells of a cluster are placed after global placement, legalised
before detailed placement and held by ``dont_touch``, which alone keeps
hand-placed cells from the repair steps. The flip-flops are placed after
the clock tree, on the same grid, because a ``dont_touch`` flop stops the
tree builder. Their clock and data inputs are tied, and they stay out of
the scan chains and the clock trees. A change that uses a spare flop adds a
clock sink, and its sign-off then lists the sink with its reason and states
the flop's scan coverage.

After every stage the flow counts the spare cells by kind and place and
fails the stage on any loss or move. Spare cells count as cells wherever
cells are counted: cell figures, SLVT share, leakage, energy and drop. Each
level reports them by kind and place, and its layout picture marks them.

12.2 Metal revision field
-------------------------

The top holds four revision bits. Each bit has a tie-high and a tie-low cell
of its own, and the bit's net is on one of the two. The bits leave in bits
[15:12] of every status and REFUSED beat (*Kampar-MXU interface*, section
10.1). Release 1.4's base is revision 0, with every bit on its tie-low
cell, and ECO 2 made it revision 1 in metal. Release 1.5's base is
revision 1, with bit 0 on its tie-high cell and the others on their tie-low
cells. A metal change steps the revision by moving a bit's net to the other
cell of its pair.

The eight cells and four nets are ``dont_touch`` in synthesis and in every
layout step, so that no step merges the ties by place, folds a constant
into the beat logic or joins another constant input to a revision net. A
revision bit that read correctly at 0 but could not be moved would show only
at the first metal change. The base is therefore checked on its final
netlist: each revision net is driven by its own tie cell and loaded only by
the logic of its beat bit, and a gate-level run of a copy with each pair
swapped changes only bit 12 + i of the STATUS and REFUSED beats.

12.3 Metal-only changes
-----------------------

A change in metal maps its logic onto spare cells near the logic that it
changes and routes only the nets that it touches, with every other wire of
the base, clock wires included, held as it is. No cell is added, removed,
moved or resized, and the fill stays, so every layer other than M1 to M9
and V1 to V9 is identical to the base's. ECO 2 (revision 1) was the first
such change, on release 1.4's base, and release 1.5 folds it into the RTL.
*Kampar-MXU flow guide* gives how a change is made and checked, and its
general parts run on release 1.5's base with their probes.

13 Derivative with 256 accumulator rows
=======================================

13.1 Partition outline
----------------------

``mxu_partition_r256`` holds four ``fakeregfile_128x64`` macros, rows 0 to
127 in the first pair and 128 to 255 in the second, with the base's pin
edge, lanes and staggered B banks. Its core at 53 percent is about
1,050 um2 larger than the base's. Two accumulator macros stacked measure
67.2 um, more than the base's core height of 62.64 um, so the outline was
derived twice on the derivative's synthesized netlist and taken through
detailed routing in both forms:

* Wider. The base's core height, with the four macros staggered at the far
  end as the base staggers two, 17 um apart and alternately flush with the
  south and north core edges.
* Taller. A core of 256 rows (69.12 um), the lowest height over 67.2 um on
  the M4 pitch, with the macros in two columns of two at the far end. Each
  column holds a south and a north macro of one pair, and the second
  column stands 17 um east of the first.

Both forms were sized by the same derivation as the base's (section 8.2),
from 3,566.0 um2 of cells with the scan flops swapped in and 2,528.1 um2 of
macros. The figures of the two forms are listed below.

.. table::

   ====================================  =====================  =====================
   Figure                                Wider, staggered       Taller, stacked
   ====================================  =====================  =====================
   core                                  185.65 x 62.64 um      168.21 x 69.12 um
   die                                   187.81 x 66.05 um      170.37 x 72.38 um
   utilization at the floorplan          53.2 %                 53.2 %
   setup slack after placement           156.5 ps               148.4 ps
   first global route, tracks over       4,766                  2,004
   detailed route, markers left          761                    0
   partition drop, VDD                   0.383 %                0.325 %
   tile die                              391.66 x 182.52 um     356.78 x 195.48 um
   tile area and aspect ratio            71,486 um2, 2.15       69,743 um2, 1.83
   bumps on each rail                    24                     28
   tile drop on the floorplan's grid     1.28 % VDD, 1.02 %     0.88 % VDD, 0.79 %
                                         VSS                    VSS
   ====================================  =====================  =====================

The taller form is chosen, for these reasons:

* Data flow. The accumulate stages and the read multiplexers settle beside
  the inner column, and the outer pair's read data reach them over about
  27 um. That wire costs the pair-select path about 3 ps (section 13.4).
  In the wider form the inner macros stand 50 and 76 um into the lanes.
* Pin access. In the wider form the pin edges of the two inner macros face
  the accumulate logic, and every marker left by detailed routing lies on
  M4 at those two pin edges. In the taller form the outer column's pins
  face the inner column's back across 17 um, which holds their hold
  buffers, and their wires cross the inner column on M5 and M6, which the
  macros leave free.
* Drop at the far end. Both forms put 12 mW of macro power at the
  requirements' figures into the far end, and both keep well inside the
  partition's 1 percent.
* Tile. A taller partition adds twice its growth to the tile's height, a
  wider one twice to its width. The partition is about 2.6 times as long as
  it is tall, so its added area costs the tile less as height: the taller
  form's tile is 1,743 um2 smaller, keeps the aspect ratio within 1.8 to
  2.2 and is tall enough for a fourth row of bumps on each rail.

The macros of the chosen outline are listed below, with the core from 1.08,
2.16 um to 169.29, 71.28 um.

.. table::

   ===============  ===========  ===================  ============================================
   Macro            Orientation  Corner (um)          Placement
   ===============  ===========  ===================  ============================================
   B bank 0         R0           152.570, 2.160       flush with the east (pin) and south core
                                                      edges
   B bank 1         R0           118.850, 29.280      flush with the north core edge, 17 um west
                                                      of bank 0
   accumulator 0    MY           1.080, 2.160         first pair, flush with the west and south
                                                      core edges
   accumulator 1    MY           1.080, 37.680        first pair, flush with the west and north
                                                      core edges
   accumulator 2    MY           26.440, 2.160        second pair, flush with the south core edge,
                                                      17 um east of the first
   accumulator 3    MY           26.440, 37.680       second pair, flush with the north core edge
   ===============  ===========  ===================  ============================================

The two macros of a column are 1.92 um apart, which holds no row. The pins
keep the base's edge, layers and order, and ``iss_acc_row`` has eight bits.
The outline's figures are listed below. The core width, derived at the
floorplan from the synthesized area, is fixed at 3,115 sites from the
derivative's RTL freeze on, and the floorplan stops on a netlist that needs
more.

.. table::

   ===================================  ===================
   Figure                               Value
   ===================================  ===================
   cells at synthesis                   26,420
   cell area, scan flops swapped        3,566.0 um2
   macro area                           2,528.1 um2
   taps placed                          1,831, 53.4 um2
   spare clusters                       28, 40.8 um2
   core                                 168.21 x 69.12 um
   die                                  170.37 x 72.38 um (12,332 um2)
   utilization at the floorplan         53.2 %
   utilization after routing            54.8 %
   ===================================  ===================

13.2 Tile outline
-----------------

``kampar_mxu_r256`` follows the rules of section 7 around the taller
partition: the stagger, both pockets, column channels of 1.92 um, the
central channel, the keep-out, the pin edges and order, and the spare grid
with its 25 um reach (19 clusters). The south-west pocket keeps its 44.11
um, and the north-east pocket comes to 44.33 um. The die is 356.78 x
195.48 um (69,743 um2), an aspect ratio of 1.83: 2.16 + 44.11 + 72.38 +
1.92 + 72.38 = 192.96 um, rounded up to whole rows at 193.32 um, where the
north core edge already meets the FIFO pins' grid, plus 2.16 um. The
partitions are placed as listed below.

.. table::

   ==========  ============  ===========  ====================
   Instance    Position      Orientation  Corner (um)
   ==========  ============  ===========  ====================
   u_part0     north-west    R0           2.160, 120.576
   u_part1     north-east    MY           184.248, 76.608
   u_part2     south-west    R0           2.160, 46.272
   u_part3     south-east    MY           184.248, 2.304
   ==========  ============  ===========  ====================

The gaps as built are 1.92 um between the two partitions of each column,
11.72 um in the central channel, 2.16 um at the west and east die edges,
2.30 um below ``u_part3`` and 2.52 um above ``u_part0``. The A banks stand
at 2.160, 2.160 and 35.880, 2.160 um and the FIFO halves at 301.418,
165.320 and 276.058, 165.320 um, as in the base relative to their edges.

The die is taller than 191 um, so each rail has four rows of bumps on the
50 um lattice centred on the die, 28 bumps a rail. Their centres are
listed below.

.. table::

   ====  ==========================  ====================================
   Rail  x (um)                      y (um)
   ====  ==========================  ====================================
   VDD   15.89 to 315.89, every 50   10.24, 60.24, 110.24, 160.24
   VSS   40.89 to 340.89, every 50   35.24, 85.24, 135.24, 185.24
   ====  ==========================  ====================================

13.3 Static drop
----------------

The drop of both levels was run on the floorplan's grid before the outline
was fixed. The partition is fed at the middle of each of its M6 supply pin
shapes, with each B bank at 6.84 mW, each accumulator macro at 8.5 mW and
the logic's 11.04 mW spread over the placed cells by area, so its figure is
read on the placed checkpoint, whose grid is the floorplan's. The tile is
fed from its bumps as in section 8.3, with each partition at 58.72 mW:
the base partition's 41.72 mW and two more accumulator macros at 8.5 mW
each. The idle pair counts in full, because the memory clocks are never
gated. The results are listed below, with the base on the same checks.

.. table::

   ======================================  ==========  ==========  ========
   Level                                   VDD         VSS         Limit
   ======================================  ==========  ==========  ========
   mxu_partition (base)                    0.383 %     0.378 %     1 %
   mxu_partition_r256                      0.325 %     0.318 %     1 %
   kampar_mxu (base), 21 bumps a rail      1.295 %     1.249 %     2 %
   kampar_mxu_r256, 28 bumps a rail        0.880 %     0.791 %     2 %
   ======================================  ==========  ==========  ========

The partition's worst point is accumulator 3 and the tile's the FIFO half
1 on VDD and A bank 0 on VSS. Neither level comes near its limit, so the
grids are the base's. The tile's drop was run again with each partition at
its routed sign-off power on the derivative's workload at TT, 58.39 mW
(run 65), and read 0.880 % on VDD and 0.790 % on VSS at the same points,
since the worst points lie at the top's memories and not at the
partitions.

13.4 Pair select
----------------

The read data of both pairs meet in a 2:1 multiplexer on each column's 32
bits ahead of the accumulate stage, selected by row bit 7 registered beside
the read. The path from a macro's clock pin holds its clock-to-output
(240 ps derated at SS), the wire to the multiplexer, the multiplexer and
the accumulate stage's first logic. Placement puts the multiplexers beside
the second pair, so the first pair's read data run about 27 um (at most
28.3 um, pin to load) and the second pair's about 2 um. The slack of each
pair's worst path at SS is listed below.

.. table::

   ==========================  =============  ============
   Start                       After          After
                               placement      routing,
                                              first pass
   ==========================  =============  ============
   first pair, accumulator 0   210.3 ps       193.2 ps
   first pair, accumulator 1   186.4 ps       182.6 ps
   second pair, accumulator 2  212.3 ps       196.0 ps
   second pair, accumulator 3  189.1 ps       185.6 ps
   pair select register        202.5 ps       177.5 ps
   ==========================  =============  ============

The far pair's wire costs 2 to 3 ps against the near pair, and the path
keeps more than the placement margin of 100 ps at every stage.

13.5 Trial synthesis and budgets
--------------------------------

The derivative's trial synthesis gave the cell counts below, beside the
base's and the plan's estimate. The counts are sign-off's ``synth_cells``
of runs 55, 56, 65 and 66.

.. table::

   ==================  ============  ============  ==================
   Level               Base          Derivative    Estimate
   ==================  ============  ============  ==================
   partition           26,005        26,414        about 26,250
   top's own cells     6,087         6,181         as in the base
   ==================  ============  ============  ==================

The partition's 409 added cells, 12 of them registers, serve the second
pair's enables, the registered pair select, the 2:1 multiplexers on each
column's read data and the wider row. The top's 94, 17 of them registers,
serve the wider ROWS register, span check, row counters, queue fields and
interlock. Every budget of section 8.1 holds for the
derivative as for the base: the boundary budgets of 45 and 55 percent, the
ports' delays and the stage margins of 150, 100, 50 and 0 ps. The pair
select was budgeted at the trial synthesis with its wire to the far pair,
and it keeps more than 160 ps at synthesis and every later stage (section
13.4). The drop limits are shared as in the base, 1 percent in the
partition and 2 percent at the top. Hold repair after the clock tree keeps
the placement margin of 100 ps at both derivative levels, so that no delay
cell takes a path that setup repair has closed (*Derivative with 256 rows:
outline and first pass*, section 4).

13.6 RTL freeze and outline
---------------------------

The derivative's RTL is frozen at commit b29ba40, after its first full pass
through routing and sign-off (runs 65 and 66), which called for no RTL
change. Its outline, fixed from then on, is listed below. The locked limits
hold its die areas as outline goals: at most 12,332.1 um2 for
``mxu_partition_r256`` and at most 69,743 um2 for ``kampar_mxu_r256``.

.. table::

   ===================  ==========================  ==========================
   Figure               ``mxu_partition_r256``      ``kampar_mxu_r256``
   ===================  ==========================  ==========================
   die                  170.37 x 72.38 um           356.78 x 195.48 um
   die area             12,332 um2                  69,743 um2
   aspect ratio         2.35                        1.83
   utilization          53.2 % at the floorplan,    77.9 % routed, the
                        54.8 % routed               partitions counted
   ===================  ==========================  ==========================

Runs 72 and 73 of *Kampar-MXU layout runs* built both levels from a clean
checkout to this outline and met both goals in sign-off.

