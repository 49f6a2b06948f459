..
   ============================================================================
   power_recovery.rst : logic power of both levels for release 1.2
   ============================================================================

=====================================
Power recovery for release 1.2
=====================================

1 Baseline
==========

The baseline is release 1.1 folded into the RTL (commits 8ef8473 to 5cb4e31)
and built again with no power change: runs 21 (partition) and 22 (tile) in
the run table. Its partition netlist is that of release 1.1 bit for bit, and
the tile's top differs only by the refused LAUNCH, now synthesized instead of
patched. The power below is sign-off's power check on the locked workload at
TT, mode ``func``, 1.111 ns, with no power setting in the configurations.

.. table::

   ============================  =============  ===========  ===========  ===========
   Figure (mW, TT, workload)     mxu_partition  release 1.1  kampar_mxu   release 1.1
   ============================  =============  ===========  ===========  ===========
   ``power_mw``                  39.219         39.219       186.318      186.313
   ``macro_power_mw``            29.056         29.056       182.937      182.937
   logic (the difference)        10.164         10.164       3.381        3.376
   clock                         1.649          1.649        0.631        0.624
   sequential                    5.346          5.346        1.418        1.414
   combinational                 3.168          3.168        1.332        1.337
   internal                      20.740         20.740       16.421       16.428
   switching                     3.936          3.936        1.486        1.474
   leakage                       0.544          0.544        0.534        0.534
   ``workload_ns``               12,265.36      12,265.36    12,265.36    12,265.36
   ``workload_energy_nj``        481.04         481.04       2,285.26     2,285.19
   ============================  =============  ===========  ===========  ===========

Both totals lie within 0.01 % of release 1.1's. ``macro_power_mw`` covers all
that the memories draw: their Liberty power (15.06 mW a level, nearly all of
it the 1.345 pJ charged on each edge of each of six clock pins) and the
specification's fixed figure (14.0 mW a partition, 11.0 mW in the top). At
the tile it also holds the four partitions, which are macros there, so the
tile's logic is the top's own cells. The class figures (clock, sequential,
combinational) are the logic's; internal, switching and leakage include the
memories.

Sign-off's per-instance power (``power/instances.tsv``), summed by
``flow/checks/power_split.py`` by cell kind, gives the logic's split.

.. table::

   ===============  ======  ========  ======  ========
   Cell kind        Partition          Tile's top
   ---------------  ----------------  ----------------
   \                cells   mW        cells   mW
   ===============  ======  ========  ======  ========
   clock buffers    201     1.492     81      0.616
   clock gates      52      0.157     7       0.014
   flops            4,537   5.346     1,791   1.418
   hold cells       1,038   0.124     518     0.029
   other logic      21,315  3.044     8,633   1.303
   ===============  ======  ========  ======  ========

By unit, the four columns draw 9.62 mW of the partition's logic (2.29 to
2.67 mW each, column 0 the most because its tree's leaves are longest),
and the rest 0.54 mW. In the top, the issue unit draws 1.01 mW, the ingress
0.71, the broadcast into the partitions 0.68, the decoder 0.32 and the
egress 0.48.

The duty of each clock gate's enable on the workload shows where the flops'
power lies. In the partition, 41 gates with 3,682 flops are enabled 79 % of
the cycles (the stage valids of the pipeline), 12 with 777 flops from 1 % to
5 %, and 78 flops run on the free clock. In the top, 734 of 1,791 flops run
on the free clock and draw 1.02 mW; the 512-flop result collector is enabled
12 % of the time.

.. table::

   ===============================  ===================  ===================
   Figure                           mxu_partition        kampar_mxu
   ===============================  ===================  ===================
   setup after synthesis            169.8 ps             170.2 ps
   setup after placement            170.0 ps             211.8 ps
   setup after the tree             153.2 ps             201.5 ps
   setup after routing              173.8 ps             112.0 ps
   setup at SS, func / shift        +185.9 / +5,739.6    +127.5 / +5,511.2
   hold at FF, func / shift         +9.0 / +9.0          +9.7 / +9.7
   cell area                        3,715.4 um2          1,462.7 um2
   hold buffers                     884                  466
   leakage at SS 100 C (logic)      0.347 mW             0.211 mW
   leakage at SS 100 C (memories)   0.516 mW             0.516 mW
   ===============================  ===================  ===================

Leakage at SS is from ``make LEVEL-leakage`` (``flow/checks/leakage.py``),
each cell's state-averaged Liberty value; at TT the same sums give 0.038 and
0.024 mW of logic, so leakage is under 1 % of the logic's power at TT.

Run 22 ends SIGNOFF FAIL on one item, ``levels``: the partition's RTL of the
next change was written into the working tree during the tile's run, so the
partition's report no longer matched its sources. Every other item of both
runs passed, and the partition's run 21 gave SIGNOFF PASS. Run 21's bench
had the second random seed in place of the refused run, which was corrected
in the design descriptions (commit 5cb4e31) before run 22.

2 Changes taken
===============

2.1 Top: gates on free-running registers
----------------------------------------

Cause: 734 of the top's flops on the free clock, 1.02 mW, most of them wide
registers that load only on a handshake or a queue write. Nine gates now
clock 456 of them, each enabled by exactly its registers' load condition
(commit 266cd05), and a tenth stops the status code line while no status
token is in it (commit a4c6d05).

.. table::

   ===========================================  =======  ======  =========
   Gate                                         Flops    Duty    Saved (uW)
   ===========================================  =======  ======  =========
   ingress beat register (``main_free``)        129      0.500   68
   ingress skid register (``ready_q``)          129      0.559   59
   decoder head entry                           52       0.005   61
   decoder wait entry                           52       0.006   59
   decoder job registers (``config_accept``)    47       0.025   55
   decoder packet framing                       20       0.33    15
   issue B preload fields                       9        0.013   11
   broadcast B preload copies, two              18       0.013   24
   status code line                             56       --      --
   ===========================================  =======  ======  =========

With the first nine gates, on the release 1.0 partition, sign-off's power
check read the top's logic at 2.841 mW (clock 0.516, sequential 1.055,
combinational 1.270). The margins were 170.7, 211.8, 121.0 and 101.0 ps and
hold +8.6 ps; the mutants stayed at 28 of 30 and 17 of 20.

2.2 Partition: the product added up before M1
---------------------------------------------

Cause: 5.35 of the partition's 10.16 mW lie in its flops, and each column's
M1 stage held the lane products as sum and carry (104 flops) that M2 only
added. M1 now registers the 16-bit product (64 flops), and M2 passes it on
(commit e96e2b5). Sign-off's power check: logic 10.164 to 9.959 mW,
sequential 5.346 to 5.152, clock 1.649 to 1.610. Margins 167.0, 180.4, 165.9
and 153.5 ps; utilization at the floorplan 52.4 %. Mutants 30 of 30 and 16 of
20, as before.

3 Tried and not taken
=====================

.. table::

   ==================================  ==========================================  ===============================
   Attempt                             Result                                      Why not taken
   ==================================  ==========================================  ===============================
   leaf clusters of 16 in the          estimate at the tree: tree 1.21 to 0.64 mW  the estimate took the buffers'
   partition's tree (commit b662efb,   on the workload; sign-off, routed with the  activity by name from another
   undone in e279afc)                  M1 change: clock buffers 1.459 mW against   tree; the tree grew by 113
                                       1.492, latency 240 ps (204), hold cells     buffers for 0.03 mW
                                       1,154 (1,038)
   the tree's sum and carry resolved   about 516 fewer flops, synthesis margin     51.1 % at the floorplan, below
   before X1                           170.8 ps                                    the 53 +- 1 % band (P5)
   sizing down after routing on        setup +183.5 to +46.5 ps, other logic       0.04 mW for 137 ps
   extracted parasitics, 40 ps kept    3.114 to 3.090 mW, 86 more hold cells
   leaf clusters of 16 in the top's    estimate: clock buffers 0.136 to 0.099 mW,  hold cells 526 to 1,267 at the
   tree                                logic 2.077 to 2.032 mW                     boundary, setup 113.5 to 104.1
   ==================================  ==========================================  ===============================

The stage estimate (``make LEVEL-power``) annotates every pin by name from a
sign-off run's activity. That holds for registers, clock gates and memories,
whose names come from the RTL, but a clock buffer's name can stand in
another branch in another layout, so clock tree estimates are only
comparable on one tree. Leaving buffers unannotated gave them no clock
activity at all in the layout tool, so tree changes are judged by sign-off's
power check.

4 Release runs
==============

The first whole sign-off of the candidate (runs 27 and 28) found the tile's
``out_valid`` port meeting logic with no buffer, since synthesis now drove
it from an AND gate whose output the egress reads back. ``place.tcl`` now
puts a buffer before each output whose net logic inside also reads (commit
358c364). The next clean run (runs 30 and 31) passed every sign-off check
but the open goal, and the targets check then failed the tile's synthesis
margin at 158.2 ps, on ``rst_q1`` through a NOR2 and an AND2 to
``out_valid`` and ``in_ready``. The ports' open flag now comes from a
register of its own, which equals ``rst_q0 && rst_q1`` in every cycle
(commit 72351de): the synthesis estimate reads 169.9 ps, and the top's
logic 2.808 mW.

5 Result
========

Release 1.2 is commit 72351de, signed off in runs 33 and 34. The figures
below are sign-off's, on the workload at TT, except leakage, which is
``make LEVEL-leakage``'s.

.. table::

   ==========================  ===================  ==============  =============  ========
   Figure (mW unless named)    Partition, baseline  Partition, 1.2  Top, baseline  Top, 1.2
   ==========================  ===================  ==============  =============  ========
   memories                    29.056               29.058          26.060         26.061
   logic                       10.164               9.959           3.381          2.808
   logic against the baseline  --                   -2.0 %          --             -16.9 %
   goal (85 %)                 8.639                open            2.874          met
   clock                       1.649                1.610           0.631          0.561
   sequential                  5.346                5.152           1.418          0.991
   combinational               3.168                3.197           1.332          1.256
   ``workload_energy_nj``      481.04               478.55          2,285.26       2,268.30
   setup at SS, func (ps)      +185.9               +171.6          +127.5         +151.3
   hold at FF, func (ps)       +9.0                 +8.1            +9.7           +8.8
   cell area (um2)             3,715.4              3,678.3         1,462.7        1,442.9
   hold buffers                884                  927             466            750
   leakage at SS 100 C         0.347                0.342           0.211          0.212
   ==========================  ===================  ==============  =============  ========

At the tile, ``macro_power_mw`` holds the partitions too, so its memories
row is the top's own memories (the tile's ``macro_power_mw`` less four
partitions' ``power_mw``). ``workload_ns`` is 12,265.36 ns in every run.

The partition's goal stays open in ``tb/pending``. Half of its logic's
power is the clock pins of its 4,377 scan flops, whose stage enables are on
79 % of the workload's cycles, and the rest is datapath logic that already
uses the smallest cells. The attempts that fell short are in section 3: the
structural one that would have saved most (the tree's carry-save pair at X1)
is barred by the utilization band, and the tree and sizing changes gave
0.03 and 0.04 mW. A further saving would need the stages' registers to load
less often than every valid row, which the design's pipeline does not allow
without a change of architecture.
