..
   ============================================================================
   runs.rst : table of the layout runs
   ============================================================================

==========================================
Kampar-MXU layout runs
==========================================

1 Back end
==========

The runs of the back end that decided something are listed below, oldest
first. Timing figures are the flow's own on extracted parasitics (setup at SS,
hold at FF), overflow counts the gcell edges of the last global route over
their capacity, DRC counts the router's markers, and area is the standard
cell area without fillers and taps. The record of each run gives its cause and fix.

.. table::

   ===  ==================  ==================  ======  =====  ======  ========  ===  =========  ====================================
   Run  Level               Stage reached       WNS     TNS    Hold    Overflow  DRC  Area       Record
                                                (ps)    (ps)   (ps)                   (um2)
   ===  ==================  ==================  ======  =====  ======  ========  ===  =========  ====================================
   1    mxu_partition       detailed route,     --      --     --      0         --   --         *Partition back end*, sections 2
                            stopped (DRT-0073)                                                   and 3
   2    mxu_partition       GDS                 172.2   0      7.0     0         0    3,821      *Partition back end*, section 3
   3    mxu_partition       sign-off, layout    161.2   0      5.3     0         0    3,844      *Partition back end*, section 5
                            checks pass
   4    kampar_mxu          detailed route,     --      --     --      0         --   --         *Tile back end*, section 2
                            stopped (DRT-0073)
   5    kampar_mxu          sign-off, DRC, LVS  96.2    0      8.6     0         0    1,545      *Tile back end*, sections 3 and 4
                            and IR fail
   6    kampar_mxu          sign-off, IR from   --      --     --      --        --   --         *Power grid*, section 3
                            bumps 8.75 %
   7    mxu_partition       sign-off, all but   164.2   0      6.6     0         0    3,823      this table, section 2
                            record pass
   8    kampar_mxu          sign-off, all but   128.6   0      7.6     0         0    1,550      this table, section 2
                            levels and record
                            pass
   9    mxu_partition       SIGNOFF PASS at     164.2   0      6.6     0         0    3,823      this table, section 3
                            RTL freeze
   10   kampar_mxu          SIGNOFF PASS at     128.6   0      7.6     0         0    1,550      this table, section 3
                            RTL freeze
   11   mxu_partition       SIGNOFF PASS with   164.2   0      6.6     0         0    3,823      this table, section 4
                            the second
                            review's testbench
   12   kampar_mxu          SIGNOFF PASS with   128.6   0      7.6     0         0    1,550      this table, section 4
                            the second
                            review's testbench
   13   mxu_partition       SIGNOFF PASS,       173.8   0      8.8     0         0    3,715      this table, section 5
                            closure
   14   kampar_mxu          SIGNOFF PASS,       126.3   0      7.9     0         0    1,479      this table, section 5
                            closure
   15   mxu_partition       SIGNOFF PASS,       173.8   0      8.8     0         0    3,715      this table, section 6
                            release 1.0
   16   kampar_mxu          SIGNOFF PASS,       126.3   0      7.9     0         0    1,479      this table, section 6
                            release 1.0
   17   kampar_mxu          ECO 1 trial, all    126.3   0      7.9     0         0    1,480      *ECO 1*, section 4
        _eco1               layout checks but
                            frozen pass
   18   mxu_partition       SIGNOFF PASS,       173.8   0      8.8     0         0    3,715      this table, section 7
                            release 1.1
   19   kampar_mxu          SIGNOFF PASS,       126.3   0      7.9     0         0    1,479      this table, section 7
                            release 1.1 run
   20   kampar_mxu          SIGNOFF PASS,       126.3   0      7.9     0         0    1,480      this table, section 7;
        _eco1               release 1.1                                                          *ECO 1*, section 5
   21   mxu_partition       SIGNOFF PASS,       173.8   0      8.8     0         0    3,715      *Power recovery*, section 1
                            folded baseline
   22   kampar_mxu          sign-off, all but   112.0   0      9.6     0         0    1,463      *Power recovery*, section 1
                            levels pass,
                            folded baseline
   23   mxu_partition       power only, leaf    146.2   0      10.0    0         0    --         *Power recovery*, section 3
                            clusters of 16
                            and M1 product
   24   kampar_mxu          power only, nine    101.0   0      8.6     0         0    1,451      *Power recovery*, section 2.1
                            clock gates
   25   mxu_partition       power and goals,    153.5   0      8.2     0         0    3,678      *Power recovery*, section 2.2
                            M1 product
   26   kampar_mxu          power only, ten     132.4   0      9.6     0         0    --         *Power recovery*, section 2.1
                            gates on the M1
                            partition
   27   mxu_partition       SIGNOFF OPEN,       153.5   0      8.2     0         0    3,678      this table, section 8
                            first candidate
   28   kampar_mxu          sign-off, stopped,  --      --     --      0         0    --         this table, section 8
                            electrical fails
                            on out_valid
   29   kampar_mxu          electrical, slack,  149.2   0      8.4     0         0    1,433      this table, section 8
                            clocks pass with
                            the port buffer
   30   mxu_partition       SIGNOFF OPEN,       153.5   0      8.2     0         0    3,678      this table, section 8
                            clean run
   31   kampar_mxu          SIGNOFF OPEN,       149.2   0      8.4     0         0    1,433      this table, section 8
                            clean run, targets
                            check fails
   32   kampar_mxu          function, faults,   119.7   0      9.7     0         0    1,433      this table, section 8
                            electrical, slack,
                            clocks and power
                            pass, ports' flag
                            registered
   33   mxu_partition       SIGNOFF OPEN,       153.5   0      8.2     0         0    3,678      this table, section 8
                            release 1.2
   34   kampar_mxu          SIGNOFF OPEN,       119.7   0      9.7     0         0    1,443      this table, section 8
                            release 1.2
   35   mxu_partition       timing checks pass  128.1   0      8.1     0         0    3,672      *Speed grade*, section 1
                            at 1.000 ns,
                            baseline
   36   kampar_mxu          timing checks at    85.6    0      5.7     0         0    1,451      *Speed grade*, section 1
                            1.000 ns,
                            electrical fails,
                            baseline
   37   mxu_partition       timing checks pass  107.6   0      9.3     0         0    3,676      *Speed grade*, section 2.4
                            with chain ends
   38   mxu_partition       sign-off, gatesim   107.6   0      9.3     0         0    3,676      this table, section 9
                            fails on a check's
                            arming, candidate
   39   kampar_mxu          sign-off, all but   129.6   0      8.4     0         0    1,550      this table, section 9
                            levels, faults and
                            record pass,
                            candidate
   40   mxu_partition       SIGNOFF OPEN,       107.6   0      9.3     0         0    3,676      this table, section 9
                            first clean run
   41   kampar_mxu          sign-off, faults    129.6   0      8.4     0         0    1,550      this table, section 9
                            not run (disk
                            full), first
                            clean run
   42   mxu_partition       SIGNOFF OPEN,       107.6   0      9.3     0         0    3,676      this table, section 9
                            release 1.3
   43   kampar_mxu          SIGNOFF OPEN,       129.6   0      8.4     0         0    1,550      this table, section 9
                            release 1.3
   44   mxu_partition       sign-off, bench     107.1   0      9.4     0         0    3,709      this table, section 10
                            fails on the
                            revision cells
   45   kampar_mxu          sign-off, all but   99.6    0      7.7     0         0    1,558      this table, section 10
                            levels and record
                            pass
   46   kampar_mxu          sign-off, all but   99.6    0      7.7     0         0    1,558      this table, section 10;
        _eco2               levels and record                                                    *Spare cells and ECO 2 in
                            pass                                                                 metal for release 1.4*
   47   mxu_partition       SIGNOFF OPEN,       107.1   0      9.4     0         0    3,709      this table, section 10
                            release 1.4
   48   kampar_mxu          SIGNOFF OPEN,       99.6    0      7.7     0         0    1,558      this table, section 10
                            release 1.4,
                            revision 0
   49   kampar_mxu          SIGNOFF OPEN,       99.6    0      7.7     0         0    1,558      this table, section 10;
        _eco2               release 1.4,                                                         *Spare cells and ECO 2 in
                            ECO 2, revision 1                                                    metal for release 1.4*
   50   mxu_partition       SIGNOFF OPEN,       107.1   0      9.4     0         0    3,709      this table, section 10
                            release 1.4 again
   51   kampar_mxu          SIGNOFF OPEN,       99.6    0      7.7     0         0    1,558      this table, section 10
                            release 1.4 again
   52   kampar_mxu          SIGNOFF OPEN,       99.6    0      7.7     0         0    1,558      this table, section 10
        _eco2               release 1.4 again
   53   mxu_partition       sign-off, bench     107.1   0      9.4     0         0    3,709      this table, section 11
                            and design fail
                            (13 bench runs)
   54   kampar_mxu          sign-off, design,   131.4   0      9.7     0         0    1,169      this table, section 11;
                            DRC, electrical                                                      *Area recovery for release
                            and record fail                                                      1.5*, section 2
   55   mxu_partition       SIGNOFF OPEN,       107.1   0      9.4     0         0    3,709      this table, section 11
                            release 1.5
   56   kampar_mxu          SIGNOFF OPEN,       157.7   0      8.4     0         0    1,174      this table, section 11;
                            release 1.5                                                          *Area recovery for release
                                                                                                 1.5*
   57   kampar_mxu          release 1.4         99.6    0      7.7     0         0    1,558      this table, section 11
                            rebuilt: power
                            and drop alone
   58   mxu_partition_r256  detailed route,     --      --     --      0         761  --         *Derivative with 256 rows: outline
                            staggered outline                                                    and first pass*, section 1
   59   mxu_partition_r256  GDS, stacked        86.9    0      8.8     0         0    3,786      *Derivative with 256 rows: outline
                            outline                                                              and first pass*, sections 1 and 3
   60   kampar_mxu_r256     GDS                 62.1    0      8.4     0         0    1,203      *Derivative with 256 rows: outline
                                                                                                 and first pass*, section 3
   61   mxu_partition_r256  GDS, hold repair    115.6   0      8.5     0         0    3,787      *Derivative with 256 rows: outline
                            bounded                                                              and first pass*, section 4
   62   kampar_mxu_r256     GDS, hold repair    111.3   0      9.1     0         0    1,183      *Derivative with 256 rows: outline
                            bounded                                                              and first pass*, section 4
   63   mxu_partition_r256  sign-off, slew and  86.9    0      8.8     0         0    3,786      *Derivative with 256 rows: outline
                            record fail                                                          and first pass*, section 5
   64   kampar_mxu_r256     sign-off, levels    62.1    0      8.4     0         0    1,203      *Derivative with 256 rows: outline
                            fails                                                                and first pass*, section 5
   65   mxu_partition_r256  SIGNOFF PASS        115.6   0      8.5     0         0    3,787      *Derivative with 256 rows: outline
                                                                                                 and first pass*, section 5
   66   kampar_mxu_r256     SIGNOFF PASS        111.3   0      9.1     0         0    1,183      *Derivative with 256 rows: outline
                                                                                                 and first pass*, section 5
   67   mxu_partition       SIGNOFF OPEN, base  107.1   0      9.4     0         0    3,709      this table, section 12
                            from the shared
                            source
   68   kampar_mxu          SIGNOFF OPEN, base  157.7   0      8.4     0         0    1,174      this table, section 12
                            from the shared
                            source
   69   mxu_partition_r256  floorplan stopped,  --      --     --      --        --   --         this table, section 13
                            core one site
                            short
   70   mxu_partition_r256  SIGNOFF PASS,       115.6   0      8.5     0         0    3,787      this table, section 13
                            clean build, lock
                            not applicable
   71   kampar_mxu_r256     SIGNOFF PASS,       111.3   0      9.1     0         0    1,183      this table, section 13
                            clean build, lock
                            not applicable
   72   mxu_partition_r256  SIGNOFF PASS,       115.6   0      8.5     0         0    3,787      this table, section 13
                            clean build,
                            outline goal
   73   kampar_mxu_r256     SIGNOFF PASS,       111.3   0      9.1     0         0    1,183      this table, section 13
                            clean build,
                            outline goal
   ===  ==================  ==================  ======  =====  ======  ========  ===  =========  ====================================

2 Clean build
=============

Runs 7 and 8 come from one ``make signoff`` on emptied level folders, with
8 threads. It took 34 minutes, of which the layout of both levels took about
two. The figures of sign-off itself for both levels are listed below.

.. table::

   ==========================  =============  ===========
   Figure                      mxu_partition  kampar_mxu
   ==========================  =============  ===========
   setup slack, SS (ns)        0.176          0.138
   hold slack, FF (ns)         0.006          0.008
   die area (um2)              11,292         69,202
   core utilization            55.2 %         72.8 %
   cell area (um2)             3,823          1,550
   wire length (um)            143,600        143,720
   power on the workload (mW)  39.5           187.7
   static drop                 0.47 %         0.97 %
   ==========================  =============  ===========

The utilization counts cells, taps and macros (the partitions, at the top)
over the core. The wall time of each stage is listed below, in seconds. The
views are the partition's three corners, each in a session of its own.

.. table::

   ==============  =============  ===========
   Stage           mxu_partition  kampar_mxu
   ==============  =============  ===========
   synthesis       8              2
   floorplan       1              1
   power grid      1              1
   scan swap       0              1
   global place    2              2
   placement       4              3
   clock tree      8              5
   global route    6              7
   detailed route  8              6
   fill            1              1
   ECO             3              3
   final           4              7
   GDS merge       4              13
   picture         3              5
   views           3              --
   ==============  =============  ===========

The partition failed only its ``record`` check, since ``runs/signoff.csv``
held no row yet. The tile failed ``record`` for the same reason and
``levels``, which follows the partition's verdict. The project's reset check
failed on an assertion of ``mxu_column`` in RTL simulation, which lies
outside the back end.

Both levels were then run again on the same build with ``--record``. The
partition gave SIGNOFF PASS with all 27 checks. The tile passed 28 checks and
failed ``levels`` alone, because RTL files had changed since the partition's
run (``rtl/mxu_column.sv`` and others, in changes to their assertions), so the
partition's verdict no longer covered them. Its figures equal those of run 8.

3 Signed-off build
==================

Runs 9 and 10 come from one ``make signoff`` at the frozen RTL (commit
56fc34a), on the layouts of runs 7 and 8, which the RTL change left
unchanged (every stage kept its inputs' content). Both levels gave
``SIGNOFF PASS``::

   SIGNOFF PASS mxu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS kampar_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks of the same build are listed below. The
targets check first failed because the signoff target had not built the
synthesis timing and floorplan check reports that it reads. The target now
builds them, and the check passed on the same layouts.

.. table::

   ===================================  =============  ===========
   Check                                mxu_partition  kampar_mxu
   ===================================  =============  ===========
   scan shift, chains and flops         4, 4,537       20, 19,939
   four-state reset, RTL and netlists   pass           pass
   flat timing, setup SS / hold FF      --             +113.9 / +6.3 ps
   setup after synthesis (estimate)     +170.8 ps      +169.8 ps
   setup after placement                +182.5 ps      +236.3 ps
   setup after clock tree               +184.1 ps      +181.3 ps
   setup after route                    +164.2 ps      +128.6 ps
   SLVT share                           0.8 %          3.3 %
   RC, net capacitance                  +0.4 %         -2.8 %
   RC, slack of 500 worst endpoints     -9.2 ps        +1.1 ps
   ===================================  =============  ===========

The RC figures compare the flow's estimate with sign-off's extraction, with
the scan enable tree priced (case analysis freed while the wires are
compared).

4 Second review
===============

The second review of the plan added directed sections to three testbench
runs (``test=errors``, ``test=order`` and ``test=formats``) and changed no
RTL and no layout script. Runs 11 and 12 come from one ``make signoff`` at
commit 388efb9 with ``--record``. Every stage of the layout kept its inputs'
content, so the databases are those of runs 9 and 10, and sign-off reran the
testbench, coverage, mutants and gate-level simulation on the new runs::

   SIGNOFF PASS mxu_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kampar_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``record`` check is not applicable here because the figures equal the
recorded ones, so ``runs/signoff.csv`` is unchanged. The project's own
checks passed with the figures of section 3. The testbench figures of runs
11 and 12 are listed below.

.. table::

   ==================================  =============  ===========
   Figure                              mxu_partition  kampar_mxu
   ==================================  =============  ===========
   line coverage                       100 %          99.87 %
   mutants caught                      100 %          93.3 %
   control mutants caught              75 %           85 %
   BF16 / FP8 multiply-adds per cycle  64 / 128       64 / 128
   ==================================  =============  ===========

The planted-fault check (``tests/run_planted_faults.sh``) passed on the same
commit: the three runs pass on the design, and each of the six faults makes
its run fail.

5 Closure
=========

Runs 13 and 14 come from one ``make signoff`` with ``--record``, 8 threads,
at commit 4b166d1, on emptied level folders. The closure changed the
layout scripts and settings, not the RTL, which stays frozen at 56fc34a.
Every stage ran again, from synthesis. The run took 35 minutes: 3 for the
layout of both levels, 12 for sign-off of the partition and 20 for the
tile. Both levels gave ``SIGNOFF PASS`` in both modes, with the outline
goals of the locked limits met::

   SIGNOFF PASS mxu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kampar_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, record

The changes of the closure and their records are listed below.

.. table::

   ====================================  =============================================
   Change                                Record
   ====================================  =============================================
   outline goals on ``die_area_um2``,    ``signoff/*.limits.toml``; partition core
   partition core fixed at 3,126 sites   in ``flow/settings/mxu_partition.tcl``
   memories clocked 30 ps ahead of       *Hold repair at its cause*
   their earliest feeding register,
   chains within clock-gate groups,
   delay cells in hold repair
   worst paths on record                 *Worst paths of the closure run*
   synthesis margin on the estimate      *Synthesis margin, estimate and netlist*
   with a placed-buffering check
   a signal wire value per level         *RC correlation of the partition and the tile*
   bench checks of the output and        *Surviving mutants and clock gating*
   accumulator gating, a partition
   bench
   own checks seen to fail               *Own checks on damaged inputs*
   planted faults in sign-off            ``signoff/kampar_mxu.toml``, ``tests/faults/``
   ====================================  =============================================

The project's own checks passed in the same run except the flat timing,
whose two new runs on the partitions' timing models stopped at once: the
script did not read the partition's abstract, so the tile's netlist did not
link. The script was mended (commit 15dabdb) and ``make timing-flat`` ran
again on the same build, and passed. Its boundary rows were then taken
between the top's registers and the partitions' registers in both
directions (commit 01a51b4), since a path through the partitions' pins also
matched the paths inside them. The figures of sign-off and of the own checks
are listed below.

.. table::

   ===================================  =============  ===========
   Figure                               mxu_partition  kampar_mxu
   ===================================  =============  ===========
   setup slack, SS, func (ns)           0.186          0.131
   hold slack, FF, func (ns)            0.009          0.008
   setup / hold slack, shift (ns)       5.740 / 0.009  5.470 / 0.008
   die area (um2)                       11,292         69,202
   cell area (um2)                      3,715          1,479
   wire length (um)                     144,546        142,385
   power on the workload (mW)           39.2           186.3
   static drop, VDD / VSS               0.46 / 0.44 %  0.97 / 0.83 %
   hold buffers                         884            676
   control mutants caught               80 %           90 %
   scan shift, chains and flops         4, 4,537       20, 19,939
   four-state reset                     pass           pass
   flat timing, setup SS / hold FF      --             +131.4 / +7.8 ps
   setup after synthesis (estimate)     +169.8 ps      +170.5 ps
   setup after placement                +170.0 ps      +211.8 ps
   setup after clock tree               +153.2 ps      +183.2 ps
   setup after route                    +173.8 ps      +126.3 ps
   SLVT share                           1.8 %          3.3 %
   RC, net capacitance                  +1.1 %         -1.9 %
   RC, slack of 500 worst endpoints     -7.1 ps        -5.2 ps
   ===================================  =============  ===========

Global routing of the tile left two gcell edges one track over the
capacity that it keeps back for the detailed router, and none over the
real capacity. Detailed routing ended with no violation at both levels.

6 Release 1.0
=============

Runs 15 and 16 come from one ``make signoff`` in a fresh clone of main at
commit 5ca4402, with an empty build folder and 8 threads, without
``--record``. The run took 38 minutes: 3 for the layout and hand-off views
of both levels, 14 for sign-off of the partition, 21 for the tile and one
for the own checks. Both levels gave ``SIGNOFF PASS``, now with the
``record`` check passing against the figures of runs 13 and 14::

   SIGNOFF PASS mxu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kampar_mxu: 31 passed; not applicable: frozen, antenna, rebuilt

Every own check passed (``scan-check``, ``reset-check``, ``timing-flat`` with
its runs on the partitions' timing models, and ``targets-check``), and the
target ended with exit status 0. The hand-off views of both levels were
built under ``build/handoff/``. Every stage gave the same result as in the
closure run: the tile's final DEF and the targets report are identical, and
the sign-off figures, hold buffers and flat timing equal those of section 5.
The only difference is the tile's abstract, which now leaves the keep-out
open on M1 to M4 (commit bae52dd). Continuous integration ran on a clean
clone of the same commit with an empty home folder, beside this run, and
passed 10 of 10 steps in 20 minutes.

7 Release 1.1
=============

Run 17 was the first sign-off of the ECO tile, its layout, logic and timing
checks alone, on the ECO stage's output in the main build. It passed all
of them but the frozen check, whose exception for fill cells matched no
change and was dropped (*ECO 1: a LAUNCH refused while an error is held*,
section 4).

Runs 18 to 20 come from one ``make signoff`` in a fresh clone of main at
commit 39d344f, with an empty build folder, 8 threads and ``--record``. The
run took 72 minutes: 5 for the layout of both levels, ECO 1 and the
hand-off views of both releases, 15 for sign-off of the partition, 24 for
the tile, 25 for the ECO tile and 2 for the own checks. All three gave
``SIGNOFF PASS``::

   SIGNOFF PASS mxu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kampar_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS kampar_mxu_eco1: 31 passed; not applicable: antenna, rebuilt, record

Every own check passed (``scan-check``, ``reset-check``, ``timing-flat`` and
``targets-check``), each on the partition, the tile and the ECO tile, and
the target ended with exit status 0. ``--record`` added the ECO tile's
figures to ``runs/signoff.csv``; the rows of both release 1.0 levels came
out unchanged.

Release 1.0 was rebuilt in that run from its committed RTL and scripts.
Its final DEF, netlist and SPEF and the LEF and Liberty views of both
levels are byte for byte those of the release 1.0 build, and the GDS files,
which carry the time they were written, match it as layouts. The figures of
runs 18 and 19 equal those of runs 15 and 16, and the hold buffers are
still 884 and 676. Continuous integration ran on a clean clone of the same
commit with an empty home folder, beside this run, and passed 11 of 11
steps in 23 minutes, of which the patched bench of release 1.1 took 84 s.
Run alone on a clean clone of commit 8804739, which differs from 39d344f
only in documents, records and a probe script, it passed 11 of 11 in 21
minutes.

8 Release 1.2
=============

Runs 21 and 22 are the folded baseline, built from the RTL with ECO 1 and no
power change. Runs 23 to 26 measured the changes of the power recovery with
sign-off's power check alone, and run 29 the tile's port checks after the
fix below (*Power recovery for release 1.2*).

Runs 27 and 28 were the first whole sign-off of the candidate at commit
0b45eb4, in a fresh clone. The partition gave ``SIGNOFF OPEN``, open only on
its power goal. The tile failed the electrical check on ``out_valid``
(``port_buffers``: the port met logic with no buffer between), since
synthesis now drove it from an AND gate whose output the egress reads back.
The run was stopped, and an output whose net logic inside also reads now
gets a buffer before the port (commit 358c364).

Runs 30 and 31 come from one ``make signoff`` in a fresh clone of commit
358c364. Both levels gave ``SIGNOFF OPEN``, the tile open only on its
``levels`` check, which reports the partition's open row. Scan, reset and
flat timing passed, but the targets check failed the tile's synthesis
margin, 158.2 ps against 167, on ``rst_q1`` through two gates to
``out_valid`` and ``in_ready`` in the synthesis estimate. The ports' open
flag now comes from a register of its own (commit 72351de), and run 32
checked that change on its layout: the locked bench, coverage, mutants (28
of 30, 17 of 20) and the six planted faults passed, as did the electrical,
slack, clocks and power checks, with the synthesis estimate at 169.9 ps.

Runs 33 and 34 come from one ``make signoff`` in a fresh clone of commit
72351de, with an empty build folder, 8 threads and ``--record``::

   SIGNOFF OPEN mxu_partition (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kampar_mxu (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record

The partition's one open item is its power goal (``logic_power_mw`` 9.959
against at most 8.639), listed in ``tb/pending``, and the tile's is its
``levels`` check, which reports that row of the partition. The tile's goals
passed, its logic power at 2.808 mW against at most 2.874. Every own check
passed (``scan-check`` through all 20 chains, ``reset-check``,
``timing-flat`` with +117.3 ps of boundary setup at SS and +64.5 ps of
boundary hold at FF, and ``targets-check``), and the target ended with exit
status 0. The run took 48 minutes on 8 threads. Hold buffers stand at 927 in
the partition and 750 in the tile. ``--record`` replaced both levels' rows
of ``runs/signoff.csv``; the rows of the retired ECO level are release
1.1's.

Continuous integration ran on a clean clone of commit 0b45eb4 with an empty
home folder, beside run 27, and passed 10 of 10 steps in 23 minutes. On a
clean clone of commit 5e64750, which adds only records to 72351de, it passed
10 of 10 in 16 minutes, alone on the machine.

9 Release 1.3
=============

Runs 35 and 36 are the baseline of the 1.0 GHz grade: release 1.2's RTL and
flow at 1.000 ns (commit efb28bd), checked by sign-off's timing checks alone
and by the project's flat timing and targets checks on the flow's
extraction. Every stage bar was met but the tile's synthesis estimate (145.0
ps against 150), and sign-off failed the tile's electrical check on
``out_valid``, which synthesis now drove from a NOR2. Run 37 checked the
partition with its chains ending beside their pins (*Speed grade 1.0 GHz
for release 1.3*).

Runs 38 and 39 are one ``make signoff`` of the candidate at commit bd2c556.
The partition failed ``gatesim``: from its second random start, the tile's
check of partition results against drain tokens fired 2 ns into the run,
since a random low ``rst_q1_south`` had armed it before the partitions were
reset. The check now arms on ``rst_q0`` (commit 7c648e5), and the same
gate-level runs passed 24 of 24. The tile failed ``faults``, because each
planted fault named its bench run without the period that every run now
carries, and the faults passed 6 of 6 once renamed (commit d0abffb); the
grade check now fails on a fault that names no bench run. Both levels
failed ``record``, whose figures were release 1.2's, as expected before a
recorded run. Every own check passed.

Runs 40 and 41 were the first ``make signoff`` in a fresh clone of commit
2c6c9af, with an empty build folder. The partition gave ``SIGNOFF OPEN``,
open only on its energy goal, and every own check passed. The tile's
``faults`` check could not run: the machine's disk filled while sign-off
copied the project for each planted fault (``No space left on device``),
so the tile gave ``SIGNOFF FAIL`` with every other item passed or open as
expected. Earlier builds were removed to free the disk, and the run was
made again from a fresh clone.

Runs 42 and 43 come from one ``make signoff`` in a fresh clone of commit
2c6c9af, with an empty build folder, 8 threads and ``--record``::

   SIGNOFF OPEN mxu_partition (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kampar_mxu (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record

The partition's one open item is its energy goal (``logic_energy_nj``
121.57 against at most 105.96), listed in ``tb/pending``, and the tile's is
its ``levels`` check, which reports that row of the partition. The tile's
goals passed, its logic energy at 34.49 nJ against at most 35.25. Setup at
SS is +121.2 ps (partition) and +137.5 ps (tile), and hold at FF +9.2 and
+7.9 ps. Every own check passed (``scan-check`` through all 20 chains,
``reset-check``, ``timing-flat`` with +126.3 ps of boundary setup at SS and
+58.9 ps of boundary hold at FF, and ``targets-check`` with the bars of 150,
100, 50 and 0 ps), and the target ended with exit status 0. The run took 41
minutes on 8 threads. Hold buffers stand at 780 in the partition and 1,432
in the tile. Every figure equals that of runs 38 to 41. ``--record``
replaced both levels' rows of ``runs/signoff.csv``.

Continuous integration ran on a clean clone of commit 2c6c9af with an empty
home folder, beside runs 40 and 41, and passed 11 of 11 steps in 28
minutes. On a clean clone of commit 0db22e9, which adds records and report
scripts to the release, it passed 11 of 11 in 17 minutes, alone on the
machine.


10 Release 1.4
==============

Runs 44 to 46 are one ``make signoff`` of commit 7d15494 on a copy of the
build of both base levels and the ECO 2 tile, before the release. The
partition failed its bench, coverage, mutants, gate-level runs, power and
drop: its bench runs in the tile, and its file list lacked the revision
module, so sign-off gave the revision's tie cells no model. The module was
added to the list (commit 4553514). The tile and the ECO tile passed every
item but ``levels``, which reported the failed partition, and ``record``,
which had no rows for them yet. Every own check passed, the base-layers XOR
among them (*Spare cells and ECO 2 in metal for release 1.4*).

Runs 47 to 49 come from one ``make signoff`` in a fresh clone of commit
68183db (tag ``v1.4``), with an empty build folder, 8 threads and
``--record``::

   SIGNOFF OPEN mxu_partition (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kampar_mxu (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF OPEN kampar_mxu_eco2 (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, record

The partition's one open item is its energy goal (``logic_energy_nj`` 121.7
nJ, spare cells counted, against at most 105.96), listed in ``tb/pending``,
and both tiles' is their ``levels`` check, which reports that row. Setup at
SS is +118.4 ps (partition), +110.9 ps (tile) and +110.8 ps (ECO tile), and
hold at FF +9.2, +7.8 and +7.8 ps. The ECO tile's ``[frozen]`` table kept
ports, pins, pin order, outline, clock tree and base layers, its goals gave
no cell added, removed, moved or resized and 62 nets routed again, and its
planted faults, built on the patched copy, each failed their bench run.
Every own check passed: ``scan-check`` through all 20 chains of both tiles,
``reset-check`` on the RTL, synthesis and routed netlists of both tiles,
``timing-flat`` with +105.1 ps of boundary setup at SS and +50.1 ps of
boundary hold at FF at both tiles, ``targets-check`` with the bars of 150,
100, 50 and 0 ps at every level, ``revision-check`` on the base's netlist
and the base-layers XOR, and the target ended with exit status 0. The run
took 99 minutes on 8 threads. Hold buffers stand at 728 in the partition and
1,087 in the tile. The base tile's DEF equals that of runs 44 to 46.
``--record`` wrote the rows of all three levels to ``runs/signoff.csv``.

Continuous integration ran on a clean clone of commit 68183db with an empty
home folder, beside the release run, and passed 13 of 13 steps in 35
minutes. The two new steps, the ECO 2 patch and its bench and mutants on
the patched decoder, took 2 and 458 seconds of it.

Run alone on a clean clone of commit 3066a43 (release and records) with an
empty home folder, on a new machine, continuous integration passed 13 of 13
steps in 988 seconds (16.5 minutes). The ECO 2 bench and mutants took 238
seconds, and the tile's bench and mutants 293. On commit fb4ea58, with the
control unit's new test of a LAUNCH behind a CONFIG, it passed 13 of 13
steps in 1,053 seconds (17.6 minutes).

Runs 50 to 52 repeat the release on a new machine: one ``make signoff`` in
a fresh clone of commit cb646d8 (the release, its records and a sentence of
the interface), with an empty build folder, 8 threads and ``--record``. The
verdicts are those of runs 47 to 49, and ``--record`` wrote every figure of
the three levels into ``runs/signoff.csv`` without changing one. The clone
lay outside the project's folder, so sign-off's ``lock`` check had no
locked copy to compare and reads not applicable (26, 28 and 29 passed, one
fewer than the release run each). Every own check passed with the release
run's figures, the target ended with exit status 0, and the run took 44
minutes. A build of release 1.3 (tag ``v1.3``) to its final database beside
it served to trace the tile's lower setup after the clock tree (*Spare
cells and ECO 2 in metal for release 1.4*, section 2).


11 Release 1.5
==============

Runs 53 and 54 are one ``make signoff`` in a fresh clone of the candidate
commit 58a0bf8, with an empty build folder. Both levels failed ``design``:
with the ``reserved`` run added, each configuration listed 13 bench runs,
and sign-off takes at most 12. The ``reserved`` run now takes the place of
the second seed of ``reset``. The tile also failed three checks:

* ``drc``: six markers of rule M6.AUX.3 where the M6 memory grid's vias
  met A bank 1's north edge. The memory grid became M5 straps every 0.54
  um (*Area recovery for release 1.5*, section 2).
* ``electrical``: ``port_buffers``, on the partitions' ``scan_out`` 12, 14
  and 15, which reached their ports with no buffer. Hold buffers had
  covered them up to release 1.4. Placement now buffers every output port
  that a hardened block drives.
* ``record``: the new outline's figures differ from the recorded row.

The candidate's sign-off drop was 1.22 % on VDD. Every own check passed
but ``eco-method``: the probe ``clock_reroute`` no longer failed its
damaged input on this base, and ``clock_resize`` took its place. The
candidate's build was lost with its machine. The table's figures for runs
53 and 54 come from a rebuild of that commit on this machine, up to the
final database.

Runs 55 and 56 come from one ``make signoff`` in a fresh clone of commit
6640056 (tag ``v1.5``), with an empty build folder, 8 threads and
``--record``::

   SIGNOFF OPEN mxu_partition (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kampar_mxu (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record

The partition's one open item is its energy goal (``logic_energy_nj``
121.7 nJ against at most 105.96), listed in ``tb/pending``. The tile's is
its ``levels`` check, which reports that row. The tile's goals passed:
``die_area_um2`` 65,336 against at most 66,200, and ``logic_energy_nj``
29.72 against at most 35.25. Setup at SS is +118.4 ps (partition) and
+172.4 ps (tile), and hold at FF +9.2 and +7.8 ps. The tile's static drop is
1.263 % on VDD at FIFO half 1 and 1.046 % on VSS at A bank 0, against 2 %.
Sign-off's DRC ran its deck on 137 of the tile's 684 windows.

Every own check passed:

* ``scan-check`` through 4 chains of 4,377 flops in the partition and 20
  of 19,433 in the tile;
* ``reset-check`` on the RTL, synthesis and routed netlists;
* ``timing-flat``, with +167.7 ps of boundary setup at SS and +53.6 ps of
  boundary hold at FF;
* ``targets-check``, with the stage margins of 153.6, 143.0, 119.5 and
  107.1 ps (partition) and 152.4, 170.0, 117.3 and 157.7 ps (tile) against
  150, 100, 50 and 0;
* ``revision-check`` at revision 1;
* ``eco-method``, with its seven probes;
* ``partition-compare``, the DEF equal and the GDS equal but for its
  header times.

The spare count passed at every stage of both levels. ``make hold-buffers``
counted 728 buffers in the partition and 649 in the tile, against the
goal of at most 750. The target ended with exit status 0 after 71
minutes, with other work on the machine. ``--record`` wrote the tile's new
figures to ``runs/signoff.csv`` and left the partition's unchanged.
Excerpts of the sign-off reports are in ``runs/release_1.5_signoff.txt``.

Run 57 rebuilt release 1.4 (commit 68183db) to its final database on this
machine, for the figures that its release run did not keep:

* sign-off of the rebuilt partition, whose power the tile's drop needs;
* the tile's parasitics, power and static drop alone, each with its own
  output folder;
* the hold trace with the release 1.5 script.

Its DEF holds release 1.4's 1,087 hold buffers. The partition's sign-off
gave release 1.4's figures (setup +118.4 ps, hold +9.2 ps, 41.72 mW). It
failed only ``lock``, as an older commit does against the current locked
limits (design review S5), and was open on its energy goal. The tile's drop
was 1.0549 % on VDD at FIFO half 1, equal to the release run's, and
0.870 % on VSS at A bank 0.

A build of the release commit also ran four probes of the new checks:
``channel_loose``, ``partition_compare``, ``grid_drop_thin`` and, in the
release run, ``clock_resize``. Each failed its damaged input (*Own checks
on damaged inputs*, rows 40 to 43).


Continuous integration ran alone on a clean clone of commit 652ae2f (the
release, its records and the grid-drop probe) with an empty home folder,
and passed 11 of 11 steps in 1,191 seconds (19.9 minutes). The tile's
function sign-off with mutants and planted faults took 380 seconds of it,
and its synthesis 210. Earlier, the release commit 6640056 passed 11 of 11
on the previous machine.

12 Two products
===============

Runs 58 to 68 come from the derivative with 256 accumulator rows, built
from the base's source beside it. Runs 58 to 62 chose the derivative
partition's outline and took both derivative levels to GDS twice, the
second time with hold repair bound to the placement margin. Runs 63 and 64
signed off the first pass: the partition failed on one hold buffer's
output slew and on its missing row in ``runs/signoff.csv``, and the tile
on ``levels``. Runs 65 and 66 signed off the second pass, ``SIGNOFF PASS``
at both levels with ``--record``, and every own check of the derivative
passed on it (*Derivative with 256 rows: outline and first pass*, sections
4 to 7).

Runs 67 and 68 signed off the base at commit 9bca41e, where the rows had
become one RTL parameter and the base's bodies moved into files that both
products include. They gave release 1.5's verdicts, ``SIGNOFF OPEN`` on the
partition's energy row and on the tile's ``levels``, and their ``record``
checks found every figure equal to release 1.5's. The base's netlists, DEF
and GDS of both levels equal a rebuild of release 1.5 (*The base tile
against release 1.5*).

Continuous integration ran alone on a clean clone of commit bd82593 with an
empty home folder and passed 20 of 20 steps in 1,100 seconds (18.3
minutes), with both products' steps in lanes side by side. The lanes took
880 and 874 seconds for the two products' function sign-off with mutants
and coverage, 1,050 and 1,075 seconds for their layout steps and planted
faults, and 392 seconds for the unit benches (*Continuous integration of
two products*, run 4).

13 Outline fixed at the freeze
==============================

The derivative partition's floorplan settings fix its core at 3,115 sites
from commit 8a56589 on, the width at which its first full pass was frozen
(170.37 x 72.38 um). Before that commit the width was derived from the
synthesized area on every build, and no check compared a rebuilt
derivative with the frozen outline.

Run 69 took the derivative partition's netlist of commit 8a56589 to the
floorplan in a scratch clone whose settings fixed the core one site short,
at 3,114 sites. The stage stopped with the line below, and a core of 3,000
sites stopped with the same need. The frozen 3,115 sites gave the frozen
outline, 170.37 x 72.38 um at 53.2 % utilization.

::

   Error: floorplan_partition.tcl, 65 floorplan: 3115 sites needed at 53.0 %, the fixed core has 3114

The netlist needs exactly the frozen width, so a netlist whose area grows
by one site stops the floorplan, as the base's does at its 3,126 sites.

Runs 70 and 71 built both derivative levels from a clean clone of commit
8a56589 with an empty build folder, 8 threads and ``make signoff-tile
TILE=kampar_mxu_r256 SIGNOFF_FLAGS=--record``. Both gave ``SIGNOFF PASS``,
and the outline goals were judged and met: ``die_area_um2`` 12,332 against
at most 12,332.1 um2, and 69,743 against at most 69,743 um2. That clone
stood where no locked limits lie beside it, so sign-off's ``lock`` check was
not applicable, and ``--record`` wrote figures equal to those of runs 65
and 66, leaving ``runs/signoff.csv`` unchanged.

Runs 72 and 73 repeated the build from a clean clone of commit 578f22c
beside the locked limits, with an empty build folder, 8 threads and no
``--record``, in 35 minutes: ``SIGNOFF PASS mxu_partition_r256`` with 29
checks passed and ``SIGNOFF PASS kampar_mxu_r256`` with 31, the ``lock``
check 3 of 3 at both levels, both outline goals met as above, and the
``record`` check finding every figure equal to runs 65 and 66 (20 of 20 and
22 of 22). Every own check of the derivative passed: scan shift, four-state
reset, flat timing, the targets with the four stage margins, the revision
field and the access of all 16 accumulator macros. The hold buffers stay
1,317 and 569. The DEF and GDS of both levels equal those of runs 70 and 71
but for the GDS header times (``flow/checks/layout_compare.py``: 765,742
and 695,873 DEF lines). ``runs/outline_fixed_signoff.txt`` holds excerpts
of runs 72 and 73. The base's levels were not rebuilt: none of their inputs
changed.

Continuous integration ran alone on a clean clone of commit 51284e5 with an
empty home folder and passed 20 of 20 steps in 896 seconds (14.9 minutes);
the lanes took 767 and 797 seconds for the two products' function steps,
848 and 878 seconds for their layout steps and planted faults, and 320
seconds for the unit benches.
