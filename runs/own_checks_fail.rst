..
   ============================================================================
   own_checks_fail.rst : each own check failing on a damaged input
   ============================================================================

==========================================
Own checks on damaged inputs
==========================================

1 Runs
======

The project's own checks were run on a complete build of both levels,
through the final database and GDS, in their default mode, which reads the
netlist and parasitics that sign-off extracts. Sign-off's parasitics check
was run alone on each level to provide them. Every check passed on this
build, with the figures of the signed-off run: 4 chains of 4,537 flops in
the partition and 20 of 19,939 in the tile, every control output known after
reset, flat setup of +113.9 ps at SS and hold of +6.3 ps at FF, and every
target met, with RC differences of -2.8 % and +1.1 ps at the tile.

Each probe then ran one check three times: on the good input, on a copy of
that input with one fault put in, and on the good input again. A damaged
file is written in place, in the build folder, after a copy of it is taken,
and is put back with its date, so that make rebuilds nothing afterwards. The
stage checks of a level are run with their reports removed first, so that
make runs them again rather than keeping those of the last good run.

2 Results
=========

The fault put into each input and the lines of the log that show it are
listed below. Every check passed on the good input, failed on the damaged
one and passed again once the input was restored.

.. table::

   ==  ==========================  =============================================  ===================  ==============================================================
   #   Check                       Bad input                                      Good / bad / again   Log line of the damaged run
   ==  ==========================  =============================================  ===================  ==============================================================
   1   Floorplan check, tile       FIFO memory u_egress.u_fifo.g_half[0] moved    pass / FAIL / pass   ``keep_out  FAIL  1  u_egress.u_fifo.g_half\[0\].u_regfile.u_macro inside``
                                   30.3 um east, into x 332.9-341.3 um,
                                   y 163.2-191.2 um
   2   Floorplan check, partition  Pin iss_valid moved from the east edge to      pass / FAIL / pass   ``pin_sides  FAIL  1  iss_valid on the west edge``
                                   the west edge, same layer and height
   3   Floorplan check, partition  Chain 0 restitched through the first 867       pass / FAIL / pass   ``scan_chains  FAIL  1  chain 0 has 2001 flops (4 chains, 4537 flops)``
                                   flops of chain 1, which keeps 267
   4   Targets check               Tile placement report with setup_wns_ps        pass / FAIL / pass   ``setup_placement_ps  95.0  >= 111  FAIL  3_2_place.rpt``
                                   95.0 instead of 236.3
   5   Targets check               Partition final database with LVT cells        pass / FAIL / pass   ``slvt_percent  40.0  <= 35  FAIL  final, 28120 cells``
                                   swapped to their SLVT twins up to 40 %
   6   Flat timing                 Copy of the tile's functional constraints      pass / FAIL / pass   ``func_SS  setup_wns_ps  -97.1  >= 0  FAIL``
                                   with a period of 900 ps instead of 1,111
   7   Scan shift simulation       Partition netlist with the SI pin of           pass / FAIL / pass   ``chain  0  no data after 2256 edges``, and at the tile the
                                   g_column[0].u_column.negative_m2[6] open                            same for chains 0, 4, 8 and 12
   8   Four-state reset            Tile netlist with both reset inputs (A1, B1)   pass / FAIL / pass   ``edges 1 to 100 from the one that samples rst_n low, unknown
       simulation                  of the AO32 gate in front of                                        control outputs at 98``
                                   u_ingress.ready_q tied to 1'bx
   9   Flat timing on the          Copy of the tile's functional constraints      pass / FAIL          ``func_SS_views  boundary_setup_ps  -179.1  >= 0  FAIL``
       partitions' timing models   with a period of 800 ps, on the closure run
   10  ECO 1 stage                 The release 1.0 tile's final database          pass / FAIL / pass   ``eco1: the span check feeds AO211x2_ASAP7_75t_L``
                                   replaced by the ECO tile's, which already
                                   holds the change
   11  Control unit bench          The bench of release 1.2 on release 1.0's      pass / FAIL          every seed stopped after 300 s, waiting for a REFUSED token
                                   decoder, which drops a failing LAUNCH
   12  Power split                 Sign-off's power table with one line cut       pass / FAIL          ``power_split: unparsed line in .../instances.tsv``
                                   short of its last field
   13  Leakage sum                 The tile's netlist with its partitions not     pass / FAIL          ``leakage: cells without Liberty: mxu_partition``
                                   skipped, so a cell has no Liberty
   14  Checkpoint power            A missing activity file                        pass / FAIL          ``no workload activity: /nonexistent``
   15  Grade check                 The tile's design description with             pass / FAIL / pass   ``kampar_mxu: FAIL, designs/kampar_mxu.json target_ns gives
                                   ``target_ns`` 1.111 instead of 1.000                                1.111 ns against 1.000 ns in the SDC``
   16  Grade check                 The tile's planted faults naming the bench     FAIL / pass          ``fault tests/faults/rows_reset.patch names
                                   runs without their period, as at commit                             bench:run/test=errors,seed=1, which is no bench run``
                                   7c648e5; pass once renamed (d0abffb)
   17  Targets check at 1.000 ns   Tile placement report with setup_wns_ps        pass / FAIL / pass   ``setup_placement_ps  95.0  >= 100.0  FAIL  3_2_place.rpt``
                                   95.0 instead of 170.7
   18  Targets check at 1.000 ns   No damage: release 1.2's RTL and flow built    FAIL                 ``setup_synthesis_ps  145.0  >= 150.0  FAIL  estimate, placed
                                   at 1.000 ns (commit efb28bd)                                        buffering pass on 5 nets, as written -49.0``
   19  Output stage bench          Two-register stage fetching below two held     FAIL (``steady``)    256 beats in 383 cycles
                                   beats, written for the probe
   20  Output stage bench          Two-register stage that assumes                FAIL (``toggle``)    beats lost after stalls
                                   ``out_ready`` stays high
   21  Output stage bench          Stage whose fetch follows the same cycle's     FAIL (``fetch``)     ``fetch follows out_ready within the cycle``
                                   ``out_ready``
   22  Output stage bench          Stage that keeps held beats through reset      FAIL (``reset``)     held beats left after a reset
   23  Spare count                 A spare flop moved two sites in the clock      FAIL                 ``spares: 4_1_cts fails the spare count, faults 1, first:
                                   tree checkpoint                                                     spare_03_flop_0 moved to 65.718 12.960 R0``
   24  Floorplan utilization band  A spare reach of 6 um in the partition         FAIL                 ``floorplan: utilization 54.2 % with spare cells, outside 53
                                                                                                       +- 1 %``
   25  Revision nets and swap      Bit 0's load moved to another TIELO (the M1    FAIL, FAIL           ``FAIL bit 0: nets u_revision.high[0] and u_revision.low[0],
                                   fault)                                                              neither has loads``; ``FAIL copy 0: bit 12 unchanged in 8 of
                                                                                                       8 status and REFUSED beats``
   26  Revision nets               A flop's D input moved onto bit 2's net        FAIL                 ``load u_decoder.launch_code_q[2]$_DFF_P_/D is not
                                                                                                       combinational logic``
   27  Revision nets               Pair 1's two cells on one net                  FAIL                 ``u_revision.u_high_1 and u_revision.u_low_1 drive one net``
   28  Revision nets               ``u_revision.u_low_3`` removed                 FAIL                 ``FAIL bit 3: no cell u_revision.u_low_3``
   29  Revision swap               Copy 0 swapped on pair 1                       FAIL                 ``FAIL copy 0: bit 12 unchanged in 8 of 8``, other bits
                                                                                                       changed in bit 13
   30  Base-layers XOR             One LVT cell of the tile moved by a site       FAIL                 ``15 of 18 layers differ``
   31  Base-layers XOR             One LVT cell swapped to its SLVT twin          FAIL                 ``2 of 18 layers differ: 97/0 98/0``
   32  ECO route stage             A listed net that keeps its wires              FAIL                 ``listed net _05742_ still has wires``
   33  DEF splice                  The routed DEF without one listed net          FAIL                 a count of 12,563 nets against 12,562
   34  ECO read-back               One via of a listed net cut                    FAIL                 ``nets_open 1``
   35  Clock arrivals              The decoder's clock leaf routed anew beside    FAIL                 ``24 sink arrivals changed by more than 1.0 ps``
                                   the listed nets
   36  Reserved test               Release 1.4's decoder and package, ECO 2's     FAIL                 ``revision 0 in a status beat, expected 1`` in nine of nine
                                   ``rtl/`` hunks taken back; its decoder alone                        phases; the decoder alone fails five, one of them with
                                   at revision 1                                                       ``status code 0, expected 13``
   37  Control bench, LAUNCH       Decoder without the LAUNCH header's wait       FAIL                 ``A bank 0 written while an earlier job uses it``: a LAUNCH
       behind CONFIG               after a CONFIG                                                      checked on the old value runs
   38  Control bench, LAUNCH       Decoder that waits after a dropped CONFIG too  FAIL                 ``in_ready 1110111, expected in_ready 1111111``
       behind CONFIG
   39  Base-layers XOR             One LVT cell of the tile placed a second time  FAIL                 ``15 of 18 layers differ``, each ``COUNT`` with an empty XOR
                                   on itself
   40  Narrow channel grid         An M5 stub and an M8 piece added to VDD in     FAIL                 ``channel_loose: 2 narrow channels, 2 loose pieces``
                                   the west column's channel of the tile's
                                   power grid stage, in memory
   41  Partition against release   One filler of the partition's final DEF        FAIL                 ``def: line 593 differs``, ``layout-compare: FAIL``
       1.4                         moved one site east (FILLER_0_1001, x 55134
                                   to 55188)
   42  Clock arrivals              The route trial's spliced DEF with the         FAIL                 ``24 sink arrivals changed by more than 1.0 ps``
                                   decoder's leaf clock buffer sized down
   43  Static drop on the power    The tile's power grid stage with the           FAIL                 ``drop VDD 3.922 % (27.5 mV) at u_egress.u_fifo.g_half\[0\]``
       grid stage                  memories' M4-M5 vias thinned to one in                              ``... limit 2.0 %: FAIL``, and VSS at 3.662 %
                                   sixteen (3,600 of 3,840 on VDD and 3,731 of
                                   3,980 on VSS removed)
   44  Accumulator macro access,   The derivative's ``refused`` run, phase        pass / FAIL / pass   ``FAIL kampar_mxu_tb.dut.u_part0.u_accumulators.g_macro[2]...:
       derivative tile             ``cut_load`` alone, whose jobs use rows 0                           0 reads, 0 writes``, the same for macro 3 of every partition,
                                   to 15, in place of the 12 runs                                      ``access-check: FAIL``
   45  Base netlists against       One AND gate of the tile's synthesized         pass / FAIL / pass   ``suspect cell _07336_ (OR2x2_ASAP7_75t_L)``, ``instance:
       release 1.5                 netlist made an OR                                                  _07336_: cell AND2x2_ASAP7_75t_L against OR2x2_ASAP7_75t_L``
   46  Partition against release   One filler of the partition's final DEF        pass / FAIL / pass   ``COMPONENTS FILLER_0_1001 differs``, x 55134 against 55188
       1.5                         moved one site
   47  Tile against release 1.5,   One filler of the tile's final DEF moved one   pass / FAIL / pass   ``COMPONENTS FILLER_0_1001 differs``, x 56214 against 56268
       DEF                         site
   48  Tile against release 1.5,   One partition cell moved one site in the       pass / FAIL / pass   ``mxu_partition: only in candidate ... SREF INVx1_ASAP7_75t_L
       GDS                         tile's GDS                                                          at (47.790 33.480)``
   49  Column bench, lowest        The rounder's underflow bound without a        pass / FAIL / pass   ``write of row 29 (smallest normal from the tree) is 00000000,
       normal binade               carry moved from 0 to 1                                             expected 00800000``, 26 to 28 failures a seed
                                   (``tests/faults/rounder_underflow.patch``)
   50  Column bench, numerics      The same fault, with the five directed cases   pass / FAIL / pass   ``write of row 61 (numerics case at line 50) is 00000000,
       cases                       of the binade removed                                               expected 00820000``, 8 cases a seed
   ==  ==========================  =============================================  ===================  ==============================================================

Further lines of the damaged runs are given below.

- Row 1: the stage checks of the same target failed too, since the moved
  memory's supply pins no longer meet the grid (``grid_VDD FAIL 1 PSM-0069``,
  likewise for VSS). The channel and spacing rules still passed.
- Row 3: no other rule failed, because each chain still runs from its own
  scan input to its own scan output and every scan flop stays on one chain.
- Row 6: func_FF setup fell from +310.0 ps to +99.0 ps, by the same 211 ps,
  and both shift runs passed.
- Row 8: ``after reset, edge 11: in_ready x out_valid 0 out_last 0 res_valid
  0000``. The RTL and synthesized netlist runs of the same check passed.
- Row 9: the runs that time the tile on the partitions' timing models were
  added to the flat timing at the closure, and were run once by hand with
  the damaged copy on the build of runs 13 and 14. Setup and total negative
  slack failed with the boundary row (``setup_wns_ps -179.1``), and hold
  passed. The check passed on the good constraints of the same build.
- Row 10: the ECO script stops when the structure that it changes is not
  the released one. Given a tile that already holds ECO 1, the span check's
  one load is the added AO211 rather than the push gate, and the stage
  failed there, changing nothing. Run with ``tests/probes/probe.sh
  eco_twice`` on the build of run 20's commit; the restored run gave the
  same DEF as before, byte for byte. The row is kept as history. The probe
  was added after release 1.1's commit (39d344f), in commit 0af50bb, and was
  retired with the ECO level when ECO 1 was folded into the RTL on main. The
  last commit that holds it is 3fc30b1.

3 Notes
=======

The flat timing check names its constraint files in its recipe, so it could
not be pointed at a damaged copy through a make variable. The damaged run is
the recipe as ``make -n timing-flat`` prints it, with the constraint path
replaced by the copy. The good runs are the make target itself.

With ``CHECK_PARASITICS=flow`` the targets check fails on the good tile.
It then compares the estimate with the flow's own extraction, and reads
-7.4 % on net capacitance and +11.1 ps on slack, against -2.8 % and +1.1 ps
with sign-off's extraction. The partition passes in either mode (-3.4 % and
+0.9 ps with the flow's extraction). The targets were set against extracted
parasitics, and these runs use sign-off's.

The floorplan check reads the globally placed database only. A memory or pin
moved in a later stage is not seen by it. It checks the edge of each pin,
not the pin order along that edge.

The first run of probe 5 damaged the partition's final database in place
while make was free to rebuild from it. Make took the database as new,
rebuilt the partition's views and then every stage of the tile, and the
targets check failed at the tile too. The probe driver now passes the
damaged file to make with ``-o``, so that nothing is rebuilt from it. The
views and the tile were then rebuilt from the restored database. The tile's
final DEF, read and written again as sign-off does, equals sign-off's copy
of the earlier one, and the stage runner found the inputs of both GDS files
unchanged.

The probe driver was seen to fail once on its own. With the placement figure
set to 150.0 ps, above the 111 ps margin, the targets check passed on the
damaged input, and the driver reported ``damaged pass`` and exited with 1.

4 Commands
==========

The build had been made with ``THREADS=8``, which the stage runner counts
among the inputs of every stage. With 4 threads make would have run every
stage again, so the dates of the stages below the checks were first brought
forward by a run with 8 threads, which kept every output::

   make mxu_partition-gpl mxu_partition-final mxu_partition-views kampar_mxu-gpl kampar_mxu-final THREADS=8

The parasitics were extracted on each level as follows::

   signoff run signoff/mxu_partition.toml --only parasitics -j 4 --out build/signoff/mxu_partition
   signoff run signoff/kampar_mxu.toml --only parasitics -j 4 --out build/signoff/kampar_mxu

The good runs were::

   make -k mxu_partition-checks kampar_mxu-checks THREADS=4
   make scan-check reset-check timing-flat targets-check THREADS=4

Each row of section 2 is repeated by one run of the probe driver, in table
order::

   tests/probes/probe.sh keep_out
   tests/probes/probe.sh pin_edge
   tests/probes/probe.sh long_chain
   tests/probes/probe.sh stage_margin
   tests/probes/probe.sh slvt_share
   tests/probes/probe.sh flat_period
   tests/probes/probe.sh scan_cut
   tests/probes/probe.sh reset_unknown

Rows 15 and 17 of release 1.3 were run on the candidate build of commit
bd2c556 with ``tests/probes/probe.sh grade`` and ``THREADS=8
tests/probes/probe.sh stage_margin``, row 16 by ``python3
tests/check_grade.py`` before and after commit d0abffb, and row 18 is the
baseline of *Speed grade 1.0 GHz for release 1.3*, section 1. Rows 19 to 22
are ``tests/probes/output_stage.sh``, which runs the output stage's bench on
a behavioural stage that must pass it and on four faulty ones, each of which
must fail the named test. The faulty stages are
``tests/faults/output_stage_*.sv``.

The driver exits with 0 only when the check passes, fails and passes again,
and keeps the three logs of each probe in build/probes/. PROBE_PIN,
PROBE_SLACK and PROBE_PERIOD change the damage of probes 2, 4 and 6.

Rows 23 to 36 came with release 1.4. Rows 23 and 24 are ``THREADS=8
tests/probes/probe.sh spare_moved`` and ``spare_band`` on the partition.
Rows 25 to 29 are the probes ``revision_shared_tie``,
``revision_second_load``, ``revision_shared_net``, ``revision_missing_cell``
and ``revision_wrong_bit``, run on the tile's synthesized netlist with
``CHECK_PARASITICS=flow CHECK_STAGE=1_synth``; their damaged netlists come
from ``tests/probes/revision_damage.py``. Rows 30 and 31 are
``base_xor_move`` and ``base_xor_swap`` on release 1.3's tile GDS, whose
ECO under test is the base with one M3 wire and one V2 via added, which
passes. Rows 32 to 35 are ``eco_wired``, ``eco_splice``, ``eco_open`` and
``clock_reroute`` on the route trial of ``make eco-route-trial``, 25 nets
beside the decoder of the routed tile (*ECO route trial on the routed
tile*); row 35 was run again on the base tile of release 1.4 once the
check's bound became 1 ps, and its good run moved no sink by more than
0.115 ps. Row 36 is
``tests/probes/reserved_on_base.sh`` as rewritten for release 1.5. It runs
the ``reserved`` test on ``rtl/``, where it passes, and each of its nine
phases alone on a copy of ``rtl/`` with ECO 2's ``rtl/`` hunks taken back,
where each fails, and on a copy with the decoder's hunk alone taken back,
where the five phases that set a reserved bit with legal fields fail and
the other four pass (*ECO 2 folded into the RTL*, section 4).

Rows 37 and 38 are ``tests/probes/launch_wait.sh``, which runs the control
unit's bench (``tests/top_control_tb.sv``) on the decoder and on two copies
of it, each with one fault put in by an edit, and passes only when the
decoder passes the test of a LAUNCH right behind a CONFIG and both copies
fail it (*Kampar-MXU interface*, section 8). Row 39 is ``THREADS=8
tests/probes/probe.sh base_xor_double`` on the release 1.4 base, run once
the check compared flat counts as well as the XOR. The probes of rows 30
and 31 were run again on that base with the changed check, and each failed
its damaged input as before.

Rows 40 to 43 came with release 1.5. Rows 40, 41 and 43 were run as
``THREADS=4 tests/probes/probe.sh NAME`` on a build of the release commit,
and row 42 by ``make eco-method`` in the release run. Row 40 is
``channel_loose`` on the tile's power grid stage; the pieces are added in
memory by ``tests/probes/channel_loose.tcl``, and the check is the one the
power grid stage runs after ``pdngen``. Row 41 is ``partition_compare``,
whose good runs compare the partition with the rebuild of release 1.4
under ``build/release_1.4``. Row 42 is ``clock_resize``, one of the probes
of ``make eco-method``, which sizes the decoder's leaf clock buffer down
with ``tests/probes/resize_clock_buffer.py``. Row 43 is ``grid_drop_thin``
on ``make kampar_mxu-grid-drop``, whose damaged grid comes from
``tests/probes/thin_memory_vias.tcl``.

Row 44 came with the derivative's bench. It is ``make access-check`` on
``kampar_mxu_r256`` with ``ACCESS_RUNS="+test=refused +phase=cut_load +seed=1
+period_ns=1.000"``, between two runs of the level's 12 runs, in which each
of the 16 macros was read and written (6,547 reads and 11,334 writes in each
macro of the second pair). In the damaged run the second pair of every
partition had no read and no write at all, which also shows that the enables
reach only the addressed pair.

Rows 45 to 48 came with the proof that the base is unchanged. They are
``tests/probes/probe.sh`` with ``base_equiv_gate``, ``partition_compare``,
``tile_compare`` and ``tile_compare_gds``, each run on the good input, the
damaged copy and the good input again, before and after the rows parameter
entered the RTL (*The base tile against release 1.5*). ``partition_compare`` now
compares with the rebuild of release 1.5 under ``build/release_1.5``, so row
41 describes that probe as it ran for release 1.5.

The probe of row 35, ``clock_reroute``, does not fail on the release 1.5
base: the router lays the decoder's clock leaf back almost on its old
tracks beside the trial's nets, and no sink moves by more than 0.6 ps
against the bound of 1 ps. Its damaged run passes, so it is listed as a
miss of the probe, not of the check, and runs outside ``make eco-method``;
row 42 shows the comparison failing on that base.
