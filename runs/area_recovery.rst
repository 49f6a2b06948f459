..
   ============================================================================
   area_recovery.rst : outline, drop and hold buffers of release 1.5
   ============================================================================

================================
Area recovery for release 1.5
================================

1 Outline
=========

Release 1.4's picture showed the channels between the partitions of each
column holding only spare clusters and a few wires: 1.3 % and 0.5 % of
their area in cells at placement, and under 0.3 % of their tracks. Every
partition pin faces the central channel. Both column channels are now
1.92 um, ten steps of the 0.192 um partition grid, and the floorplan
reports the outline below beside release 1.4's.

.. table::

   ==========================  =====================  =====================
   Figure                      Release 1.4            Release 1.5
   ==========================  =====================  =====================
   die                         357.97 x 193.32 um     357.97 x 182.52 um
   die area                    69,202 um2             65,336 um2
   core area                   66,839 um2             59,854 um2
   aspect ratio                1.85                   1.96
   west column channel         11.71 um               1.92 um
   east column channel         11.71 um               1.92 um
   central channel             11.72 um               11.72 um
   south-west pocket           44.11 um               44.11 um
   north-east pocket           45.05 um               44.04 um
   spare clusters at the top   27                     19
   ==========================  =====================  =====================

The west channel sets the height. The east channel was kept at 1.92 um as
well, so the north-east pocket keeps release 1.4's room for the FIFO banks,
the keep-out and the output stage beside the egress pins (*Kampar-MXU
specification*, section 7.1). The north core edge at 180.36 um already
meets the FIFO pins' grid, so no row was added. The goal of 66,200 um2 is
met with 864 um2 to spare.

The picture of the release run is ``runs/kampar_mxu.png``.

2 Drop and bumps
================

At 182.52 um each rail has 21 bumps, against 28 in release 1.4. The tile's
static drop was run on the power grid stage of the new outline before the
channel was fixed (``make kampar_mxu-grid-drop``), with each partition at
the 41.72 mW of its release 1.4 sign-off run and each memory at the
requirements' figure added to its Liberty power on the workload (6.84 mW
for an A bank, 7.01 mW for a FIFO half). The same check on release 1.4's
grid gave 1.055 % on VDD at the FIFO half where that release's sign-off read
1.0549 %. The runs are listed below.

.. table::

   ==============================================  ==========  ==========  =================================
   Grid                                            VDD         VSS         Worst at
   ==============================================  ==========  ==========  =================================
   release 1.4, 28 bumps a rail                    1.055 %     0.985 %     FIFO half 1, FIFO half 0
   release 1.5 outline, release 1.4's grid         1.462 %     1.294 %     FIFO half 0, A bank 0
   M6 straps every 1.08 um over the memories       1.161 %     1.231 %     FIFO half 0, A bank 0
   M5 straps every 0.54 um over the memories       1.295 %     1.249 %     FIFO half 0, A bank 0
   M7 straps in the memories' own grid             2.185 %     2.374 %     FIFO half 1, A bank 0
   ==============================================  ==========  ==========  =================================

The FIFO halves lie 40 to 52 um beyond the last VDD row, and the drop rose
by 0.41 % there. The M6 straps were taken first, but in the candidate run
sign-off's DRC found six markers of rule M6.AUX.3 (M6 may not bend) along
A bank 1's north edge, where the vias from the memory grid's M5 straps meet
its topmost M6 strap::

   fail rule/M6.AUX.3: 6 of 'M6 may not bend' at (50.36, 43.95) in kampar_mxu, (50.46, 43.95) in kampar_mxu, (51.44, 43.95) in kampar_mxu and 3 more

That run read 1.22 % on VDD at sign-off. The release uses M5 straps every
0.54 um over the memories, the memory grid of releases 1.0 to 1.4 at half
its pitch. M7 straps in the memories' own grid cut the core's M7 straps
there and were not taken.

3 Placement and global route
============================

The top's own logic lands where it did in release 1.4. Its cell density
and track use by region (``make kampar_mxu-regions``, cells over the area
outside macros, and signal wire over the length of each layer's tracks)
are listed below.

.. table::

   ===============  ============  ============  ==================  ==================
   Region           Cells at      Cells at      Tracks M3 / M5 /    Tracks M3 / M5 /
                    placement,    placement,    M7, routed, 1.4     M7, routed, 1.5
                    1.4           1.5
   ===============  ============  ============  ==================  ==================
   south-west       8.8 %         7.6 %         3.6 / 1.8 / 0.1 %   2.9 / 2.3 / 0.6 %
   pocket
   central channel  19.9 %        18.0 %        34.1 / 41.3 /       31.9 / 41.8 /
                                                30.8 %              31.0 %
   north-east       5.2 %         4.8 %         2.0 / 1.3 / 0.2 %   1.8 / 1.2 / 0.6 %
   pocket
   west channel     1.3 %         none          0.2 / 0.1 / 0.0 %   0.0 / 0.0 / 0.1 %
   east channel     0.5 %         none          0.0 / 0.1 / 0.0 %   0.0 / 0.0 / 0.0 %
   ===============  ============  ============  ==================  ==================

Global route left an overflow of 303 before its passes around the
congestion, and then 5 gcell edges over their adjusted capacity by 5 tracks
in all, each with free tracks on another layer, all in the central channel
at the top of the south-east partition (x 173 to 177 um, y 70 to 93 um).
Release 1.4 ended with 5 edges over by 6 tracks in the same place. The
pockets had none. The stage figures of the flow (setup at SS) are listed in
section 8.

4 Narrow channels
=================

After ``pdngen`` the power grid stage judged both column channels
(``reports/2_2_pdn.channels.rpt``)::

   narrow_channels              2
   channel u_part2-u_part0      2.160 112.320 173.124 114.240 um, 122 crossing straps, 60 vias, 0 loose
   channel u_part3-u_part1      184.842 68.352 355.806 70.272 um, 121 crossing straps, 60 vias, 0 loose
   loose_pieces                 0

The crossing straps are the M7 and M9 straps and one M8 strap of each
channel, with the vias where they cross. The probe ``channel_loose`` adds
an M5 stub and an M8 piece to VDD in the west channel of the same
checkpoint, in memory, and the check fails::

   loose: VDD M5 shape in the channel (87.642 112.320) (87.762 114.240)
   loose: VDD M8 strap piece that lies inside the channel (89.642 112.320) (99.642 113.320)

5 The top's hold buffers
========================

5.1 Trace of the first routed run
---------------------------------

The first routed run of the new outline, at commit 58a0bf8, held 600 hold
buffers against release 1.4's 1,087. ``make hold-trace`` follows each
buffer's worst hold path at FF and groups it by launch and capture unit.
The groups of both releases are listed below. The FF figures of the first
run are in ps: the early arrival of the launching clock, the late arrival
of the capturing clock, the shortest data path with the hold buffers taken
out, the hold that it lacked and its slack now. A port's data starts from
the input delay at the mean arrival, 213.8 to 217.1 ps in this run. The
figures come from a rebuild of that commit on this machine, with
sign-off's parasitics (run 54); its counts are those of the first run. The
release 1.4 counts come from the rebuild of run 57 (section 8).

.. table::

   ==================================  ======  ======  ==============  ==============  ============  ============  ============
   Group, launch to capture            1.4     First   Launch clock    Capture clock   Shortest      Lacked        Slack
                                               run
   ==================================  ======  ======  ==============  ==============  ============  ============  ============
   ``in_data`` to ingress              149     508     port            250.6..255.2    12.7..61.2    -10.2..42.2   29.1..61.3
   output stage to ``out_data``        356     0       --              --              --            --            --
   output stage to output stage        328     0       --              --              --            --            --
   ingress to B loader, A staging      116     0       --              --              --            --            --
   FIFO control to FIFO memories       28      23      203.0..204.3    213.9..214.0    15.9..29.0    -12.9..-2.7   26.1..50.4
   issue to issue                      33      13      198.0..212.3    229.0..243.0    0.1..10.9     -20.2..6.2    14.7..36.4
   decoder to issue, A staging, B      28      12      217.5..218.0    240.4..246.1    6.5..16.2     -26.9..-21.0  32.2..41.4
   loader
   ingress to ingress, decoder         2       11      220.8..222.8    244.8..253.0    0.1..11.9     -37.5..-7.0   19.4..48.6
   partitions and units to             21      1       --              --              --            --            --
   ``scan_out``
   the rest                            26      32      --              --              --            --            --
   total                               1,087   600
   ==================================  ======  ======  ==============  ==============  ============  ============  ============

The first run gave no buffer to the output stage or to the ingress's paths
into the B loader and A staging, where release 1.4 gave them 800. Release
1.4's own trace shows that those paths lacked at most 8.5 ps once
extracted. Their buffers came from the repairs on the estimates of the
clock tree and global route stages. The 128 ``in_data`` paths grew from 149
buffers to 508. They start at the port's input delay, which counts from the
mean clock arrival at the early derate, while the ingress registers are
clocked at the late one. In the first run those registers sat 37 ps after
the ports' data at FF, against 17 ps in release 1.4. With a data path of
one input buffer and a wire they lacked up to 42.2 ps, against 22.4 ps. The
other groups lacked a few ps or nothing.

5.2 Repairs tried
-----------------

Three changes were tried at the causes, each on a whole layout of the tile
from the clock tree stage on.

.. table::

   ==============================================  ==========  ==========================================
   Change                                          Buffers     Where they went
   ==============================================  ==========  ==========================================
   none (first routed run)                         600         508 on ``in_data``
   ingress gates moved up the tree, aim 20 ps      1,301       734 in other groups, 133 into memories
   ahead of the mean
   ingress gates moved up the tree, aim at the     840         471 on ``in_data``, 111 ingress to B
   mean                                                        loader, 105 ingress to A staging, 54
                                                               ingress to decoder
   no hold repair in the clock tree stage          630         455 on ``in_data``, 129 in other groups
   ==============================================  ==========  ==========================================

The tree's levels are about 40 ps apart at SS, and each ingress gate drives
its five leaves directly, so a gate moves only by whole levels: the skid
gate went from 450 to 360 ps and the main gate from 440 to 399 ps for the
first aim. An ingress register that is clocked earlier hands the hold to
the 128-bit paths from the ingress to the decoder, the A staging and the B
loader, which each need as many buffers. The port side carries one path a
bit, so the first run's placement of the ingress registers is the cheapest
of the three, and none was kept. The goal of at most 750 was met without
them. The port-register skew stays within the 50 ps bound at every corner
(section 8).

5.3 Later layouts
-----------------

Two fixes for sign-off then changed the layout: a buffer on each of the 16
partition scan outputs at the top's ports (from 600 to 702 buffers), and
the memory grid of section 2 (649). Both moved the counts by class as much
as a layout's wire values alone do. The release run's count by class is in
section 8.

6 The partition reused
======================

The partition's RTL files, scripts and settings are those of release 1.4,
apart from two shared files. The package adds the code RESERVED and sets
the revision to 1, neither of which the partition reads, and the placement
script now buffers an output port that a hardened block drives, which the
partition has none of. ``make partition-compare`` rebuilt release 1.4's
partition from commit 68183db and compared it with the release run's::

   def: 732001 lines, equal
   gds: 4580972 records, equal but for the times in 183 of 183 library and structure headers
   layout-compare: PASS

The probe ``partition_compare`` moves one component of the partition's DEF
by a site and the check fails. No difference was found, so none is listed.

7 The metal ECO method on the new base
======================================

ECO 2's mapping and load stages stay in release 1.4's commit. ``make
eco-method`` ran the general parts on the release 1.5 base in the release
run: the stand-in ECO of ``make eco-route-trial`` (25 nets beside the
decoder, *ECO route trial on the routed tile*), its GDS and the base-layers
XOR against the tile's, and a probe of each part::

   nets_listed 25, nets_guided 25, nets_held 8678, shapes_held 175645, held_nets_changed 0, violations 0, nets_open 0
   def_splice: 25 of 25 listed nets spliced, 8678 entries kept, 0 vias added
   sinks_SS 1972, max_difference_ps_SS 0.0289, sinks_FF 1972, max_difference_ps_FF 0.0155, sinks_changed 0
   18 layers compared, 18 metal and via layers excluded, 115 s
   base-layers-xor: PASS
   probe eco_wired: good pass, damaged FAIL, restored pass
   probe eco_splice: good pass, damaged FAIL, restored pass
   probe eco_open: good pass, damaged FAIL, restored pass
   probe clock_resize: good pass, damaged FAIL, restored pass
   probe base_xor_move: good pass, damaged FAIL, restored pass
   probe base_xor_swap: good pass, damaged FAIL, restored pass
   probe base_xor_double: good pass, damaged FAIL, restored pass
   eco-method: PASS

The probe ``clock_reroute`` of release 1.4, which routes the decoder's
clock leaf again beside the trial's nets, no longer fails the clock
arrival comparison on this base: no sink moves by more than 0.6 ps against
the bound of 1 ps. ``clock_resize`` takes its place in ``make eco-method``
and fails on 24 sinks (*Own checks on damaged inputs*, rows 35 and 42).

8 Release 1.5 beside release 1.4
================================

Release 1.5's figures come from the release run, one ``make signoff`` in a
fresh clone of commit 6640056 with an empty build folder (runs 55 and 56
of *Kampar-MXU layout runs*). Release 1.4's come from its release run
(runs 47 and 48), except the drop on VSS and the hold trace, which come
from a rebuild of commit 68183db's tile on this machine with sign-off's
parasitics, power and drop run alone on it (run 57). The rebuild's DEF
gives the release's 1,087 hold buffers.

.. table::

   ====================================  =====================  =====================
   Figure                                Release 1.4            Release 1.5
   ====================================  =====================  =====================
   die                                   357.97 x 193.32 um,    357.97 x 182.52 um,
                                         69,202 um2             65,336 um2
   core                                  66,839 um2             59,854 um2
   aspect ratio                          1.85                   1.96
   west, east, central channel           11.71, 11.71,          1.92, 1.92,
                                         11.72 um               11.72 um
   south-west, north-east pocket         44.11, 45.05 um        44.11, 44.04 um
   setup at SS, tile                     +110.9 ps              +172.4 ps
   hold at FF, tile                      +7.8 ps                +7.8 ps
   setup at SS, flat boundary            +105.1 ps              +167.7 ps
   hold at FF, flat boundary             +50.1 ps               +53.6 ps
   setup after synthesis (estimate)      152.1 ps               152.4 ps
   setup after placement                 178.2 ps               170.0 ps
   setup after clock tree                98.1 ps                117.3 ps
   setup after route                     99.6 ps                157.7 ps
   drop on VDD                           1.055 %, FIFO half 1   1.263 %, FIFO half 1
   drop on VSS                           0.870 %, A bank 0      1.046 %, A bank 0
   RC: net capacitance, nets > 20 um     -2.1 %                 +0.1 %
   RC: slack, 500 worst endpoints        +3.9 ps                -7.5 ps
   SLVT share, final / synthesis         4.3 % / 5.5 %          1.5 % / 5.5 %
   placed cells                          11,611                 7,969
   cell area                             1,557.8 um2            1,174.3 um2
   utilization, routed                   72.8 %                 76.6 %
   wire length                           142,938 um             137,376 um
   hold buffers                          1,087                  649
   spare clusters, cells                 27, 405                19, 285
   power on the workload, TT             197.65 mW              197.26 mW
   logic energy on the workload          34.06 nJ               29.72 nJ
   leakage at SS 100 C, logic            0.228 mW               0.111 mW
   port-register clock arrival from      15.0 ps                14.0 ps
   the mean, largest over the corners
   ====================================  =====================  =====================

Setup, hold, drop, the port registers' arrival and energy are sign-off's;
the flat boundary is ``timing-flat``'s; the stage margins, RC correlation
and SLVT share are ``targets-check``'s, and setup after route there is the
flow's own extraction. Placed cells are the top's own cells without
fillers and taps. Release 1.5 places 3,642 fewer of them, and most of the
difference comes from the global route stage: its design repair inserted
1,974 buffers in release 1.4, where it found 960 long wires and 1,663 nets
into or over blocks, and 130 in release 1.5, where it found 15 and 136; its
hold repair inserted 723 and 261. The rest is 120 fewer spare cells and the
placement stage's repair (1,280 buffers against 437). The top's logic
energy fell by 4.34 nJ (12.7 %) with those cells and 5,562 um less wire.
Why release 1.4's estimates found so many more long wires was not traced.
The partition's figures are release 1.4's (section 6).

The top's hold buffers at FF by group, on each release's final layout and
sign-off's parasitics (``make hold-trace``), are listed below. Lacked is
the hold that the path misses with its buffers taken out; a negative figure
is hold that it keeps.

.. table::

   ==================================  =====  =====  ================  ================  ================
   Group, launch to capture            1.4    1.5    Capture clock,    Lacked, 1.4       Lacked, 1.5
                                                     1.4 / 1.5 (ps)
   ==================================  =====  =====  ================  ================  ================
   output stage to ``out_data``        356    0      port              -61.7..-31.8      --
   output stage to output stage        328    23     224.9..238.8 /    -20.1..8.5        -12.3..-5.4
                                                     221.4..226.1
   ``in_data`` to ingress              149    478    210.7..214.1 /    -10.7..22.4       -3.7..34.4
                                                     221.2..225.7
   ingress to B loader, A staging      116    0      197.2..221.1      -20.7..4.0        --
   issue to issue                      33     5      209.7..234.8 /    -47.6..14.7       -21.1..-6.6
                                                     211.9..219.8
   FIFO control to FIFO memories       28     11     217.9 / 192.9..   -23.0..13.2       -16.9..-5.0
                                                     193.2
   decoder to issue, A staging, B      28     4      197.2..243.0 /    -29.5..5.5        -18.7..-17.0
   loader                                            221.8
   partitions' and units' scan out     21     0      port              -98.1..-16.2      --
   to ``scan_out``
   collector to collector              2      91     227.1..228.3 /    -8.7..-5.3        -60.0..-7.7
                                                     218.0..227.2
   the rest                            26     37     --                --                --
   total                               1,087  649
   ==================================  =====  =====  ================  ================  ================

Both releases repair hold with a margin of 2 ps on estimates at the clock
tree and global route stages, and again after detailed route, so most
groups lacked little or nothing once extracted. Release 1.4's output stage
took 684 buffers, of which the 356 on ``out_data`` guard paths that keep
31.8 ps or more without them and the stage's own paths lack at most 8.5 ps;
release 1.5's estimates gave that stage 23. The input ports' paths (``in_data``,
``in_first``, ``scan_in`` and ``rst_n``, 489 buffers) are the groups that
do lack hold at sign-off, up to 34.4 ps: they start at the ports' input delay,
which counts from the mean clock arrival at the early derate, and the
ingress registers are clocked at the late one, about 11 ps later in release
1.5 than in release 1.4. The collector's 91 are scan paths from one slot
to the next, repaired on estimates.

9 What failed or was not checked
================================

* The first routed run's figures in section 5.1 come from a rebuild of its
  commit on this machine. The trace first taken on the earlier machine gave
  the same counts by group with clock arrivals 5 to 6 ps earlier, and its
  report was lost with that machine.
* The partition's energy goal stays open (121.7 nJ against at most 105.96,
  ``tb/pending``), so neither level is signed off.
* Sign-off's DRC ran on 137 of the tile's 684 windows, as it samples them;
  a rule broken outside them goes unjudged. The candidate run's M6.AUX.3
  markers (section 2) were found in such a sample.
* Sign-off's mutants drew no line of the decoder's reserved-bit check;
  ``tests/probes/reserved_on_base.sh`` stands in (*ECO 2 folded into the
  RTL*).
* The cause of release 1.4's 1,974 repair buffers at global route, against
  130 in release 1.5, was not traced (section 8).
* Release 1.4's drop on VSS and its hold trace come from a rebuild, not from
  its release run, and the rebuild's power counts each partition with the
  power of a sign-off run of the rebuilt partition.
* In the release commit the target ``make kampar_mxu-grid-drop`` did not
  wait for the partition's typical view, so on a build without it the
  check stopped on the missing file; it now waits for it (commit fafb809).
  It never passed on a missing input.
