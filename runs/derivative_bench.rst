..
   ============================================================================
   derivative_bench.rst : testbench of both products, base against 1.5
   ============================================================================

==========================================
Testbench of the 256-row derivative
==========================================

1 Change
========

The tile bench, its model and the partition bench take the accumulator rows
from the package of the level under test. ``MXU_R256``, which the design
descriptions of ``mxu_partition_r256`` and ``kampar_mxu_r256`` define for
their bench, selects ``kampar_mxu_r256`` or ``mxu_partition_r256`` as
``dut`` and 256 rows. The model then reads ROWS as [8:0], never sets
ACC_BASE, checks acc_base + M against 256 and expects 1 in bits [7:4] of
every status and REFUSED beat (*Kampar-MXU interface*, section 11). The
base's tests, seeds, random streams and checks are those of release 1.5.
The limits that the tests probe follow the level's rows, and every case of
the derivative's own runs only when the rows exceed 128, inside the 12
existing runs. The cases are listed below.

.. table::

   ============  ==============================================================
   Run           Derivative's cases
   ============  ==============================================================
   errors        M = 256 and 257, accumulator base 128 and 255 legal, base + M
                 = 256 and 257 in both orders of writes, ROWS 0x110 dropped,
                 every span broken from base 255
   overlap       two 8-row jobs at every offset around rows 127 and 128, FP8
                 chains across them, a 256-row job and a second chunk by
                 another LAUNCH, and rows 124 to 131 behind rows 248 to 255,
                 which must start as early as rows 16 to 23 do
   order         a drained 256-row job, one drain pass of 1,024 beats, and a
                 job on rows 128 to 135 behind it that starts only after its
                 last row
   back_to_back  rows 128 to 255 cleared before the random drained jobs
   refused       ROWS 0x110 in place of an ACC_BASE above 127, which the
                 derivative does not drop
   reserved      M = 257 and ROWS 0xFFFF_0110 in the field checks, bits [15:9]
                 of ROWS as its unnamed bits
   workload      pairs of jobs with M = 128 and Kc = 2 on rows 0 to 127 and
                 128 to 255
   ============  ==============================================================

The partition bench runs its three jobs on rows 124 to 131 in the
derivative, across both macro pairs.

2 Base against release 1.5
==========================

The bench of release 1.5 (the tree of tag v1.5) was run by ``signoff run
--only design,bench`` at both base levels on the RTL of release 1.5, and the
new bench at the tile on that RTL and at both levels on the merged RTL
branch (b29ba40). Every line that the runs print, but the simulator's
wall-time lines, is the same in all of them: cycle, beat, job, error and
lane counts, the drain pacing, stall and reset lines, and the figures below,
which are also those of the run table.

.. table::

   ==========================  =============  =============
   Figure                      Release 1.5    New bench
   ==========================  =============  =============
   bf16_macs_per_cycle         64             64
   fp8_macs_per_cycle          128            128
   workload_start_ns           8              8
   workload_end_ns             10966          10966
   columns                     4              4
   runs passed, each level     12 of 12       12 of 12
   ==========================  =============  =============

3 Function sign-off
===================

The derivative's levels were run through ``signoff run --only
design,bench,coverage,mutants`` on configurations kept in the build folder,
which carry the base's macro models and scan holds. The design check failed
at both levels only on the functional constraints, which did not exist yet.
The base's levels were run on the merged RTL with their own configurations.
The results are listed below.

.. table::

   ===================  ============  ============  ============  ============
   Figure               Partition     Partition     Tile          Tile
                        base          derivative    base          derivative
   ===================  ============  ============  ============  ============
   bench runs           12 of 12      12 of 12      12 of 12      12 of 12
   simulation (s)       4.1           4.6           4.1           4.6
   coverage             PASS          PASS          PASS          PASS
   mutants, all         30 of 30      30 of 30      28 of 30      28 of 30
   mutants, control     16 of 20      16 of 20      17 of 20      17 of 20
   bf16, fp8 per cycle  64, 128       64, 128       64, 128       64, 128
   ===================  ============  ============  ============  ============

The survivors are the tile's 10, 15, 91, 92 and 101 in both products, the
base partition's 95, 102, 106 and 108 and the derivative partition's 95,
104, 108 and 110. Each is a valid bit of columns 1 to 3, which drives only
its own clock gate, or one of the tile's three of *Surviving mutants and
clock gating*, section 6, so no port shows them.

The design's bench defines reach only the design's own bench. The first
run of the derivative partition compiled the partition bench without
``MXU_R256``, so it drove 7-bit rows into the 8-bit port, and mutant 97 (the
R0 result gate's enable stuck at 1) survived. With ``defines =
["MXU_R256"]`` in the configuration's ``[[extra_bench]]`` the partition
bench caught it.

4 Faults in copies of the RTL
=============================

Faults of the derivative's own logic were put into copies of the merged
RTL and the 12 runs were made on each in the simulator. The runs that
failed are listed below.

.. table::

   ==========================================  =========================================
   Fault                                       Runs that failed
   ==========================================  =========================================
   row interlock compares row bits [6:0]       overlap (rows 124 to 131 waited 3 cycles)
   read pair select from the unregistered row  8 of 12
   read pair select stuck at the first pair    10 of 12
   write enable to both pairs                  7 of 12
   ROWS field [7:0], 8 to 128                  errors, reserved, refused
   ACC_BASE above 127 dropped                  11 of 12
   accumulator span against 128                12 of 12
   status bits [7:4] at 0                      9 of 12
   read enable to both pairs                   none
   ==========================================  =========================================

A read of the idle pair changes no port. The counts of ``make access-check``
show it: in the run of row 44 of *Own checks on damaged inputs*, on rows 0
to 15, the second pair has no read on the merged RTL and 16 reads in every
partition on the copy with this fault.

5 Not run
=========

Gate-level runs, the planted faults and a mutant draw of another seed were
not run at the derivative's levels.
