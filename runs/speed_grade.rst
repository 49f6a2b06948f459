..
   ============================================================================
   speed_grade.rst : both levels closed at 1.000 ns for release 1.3
   ============================================================================

====================================
Speed grade 1.0 GHz for release 1.3
====================================

1 Baseline
==========

The baseline is release 1.2's RTL and flow with the locked period of
1.000 ns taken up (commit efb28bd): the functional SDC of each level sets
the period, and the stage bars (150, 100, 50 and 0 ps), the repair targets,
the placed comparison of the synthesis check (50 ps) and the partition's
port budgets (550 ps outside) follow it. Both levels were built to GDS and
checked by sign-off's timing checks alone (``--only
slack,clocks,electrical,timing``) and by ``make timing-flat`` and ``make
targets-check`` on the flow's extraction. The stage margins are listed
below beside the plan's forecast, which moved release 1.2's figures down by
111 ps.

.. table::

   ===========================  ==========  =========  =========  ==========  =========  =========
   Setup at SS (ps)             Partition   Forecast   Bar        Tile        Forecast   Bar
   ===========================  ==========  =========  =========  ==========  =========  =========
   synthesis (estimate)         153.6       56.0       150        **145.0**   58.9       150
   synthesis (as written)       96.2        --         --         -49.0       --         --
   placement                    156.0       69.4       100        124.0       124.2      100
   clock tree                   131.3       54.9       50         100.4       92.3       50
   global route                 99.2        --         --         63.3        --         --
   route (flow extraction)      128.1       42.5       0          85.6        8.6        0
   sign-off setup, SS           +137.4      --         0          +105.2      --         0
   sign-off hold, FF            +7.9        --         0          +9.2        --         0
   flat boundary setup, SS      --          --         --         +92.4       +6.3       0
   flat boundary hold, FF       --          --         --         +56.3       --         0
   ===========================  ==========  =========  =========  ==========  =========  =========

The forecast assumed that nothing else moves. Synthesis and repair aim at
the clock, though, and at 1.000 ns they spent more of their freedom: the
partition's synthesis gave 14.5 % of its cells SLVT (7 % at 1.111 ns), and
placement's repair resized 5,875 cells, 3,649 of them in threshold, to end
at 156.0 ps with 3.7 % SLVT. Only one bar was missed, the tile's synthesis
estimate, and sign-off failed one item, the tile's electrical check. The
targets check duly failed on the tile at 1.000 ns::

   setup_synthesis_ps            145.0     >= 150.0  FAIL  estimate, placed buffering pass on 5 nets, as written -49.0

The failing endpoints are listed below by unit and cause. The estimate
lists only the four latest paths of each kind, so more ``out_data`` bits may
lie under the bar than the two it names; the netlist as written, timed with
wires by fan-out, does not tell them apart from its own misses.

.. table::

   =====================  ===========================================  ==========  ==================================
   Unit                   Endpoints under the bar                      Worst (ps)  Cause
   =====================  ===========================================  ==========  ==================================
   top, ports             ``in_ready``, ``out_valid``                  145.0       port budget: a NOR2 after
                                                                                   ``ports_open_q`` (already an SLVT
                                                                                   flop) on both handshake outputs
   egress, output stage   ``out_data`` bits (114 and 109 named)        148.6       launch flop: 67 ps of clock to
                                                                                   output behind a clock gate, then
                                                                                   the inverter to the pin
   partition              none (worst ``res_data[2]``, +3.6 ps over    --          launch flop, as above
                          the bar)
   =====================  ===========================================  ==========  ==================================

No endpoint missed the placement, clock tree or route bar at either level,
and no cause of logic depth, wire, fan-out or reset showed at any stage. The
reset fan-out that design review S2 names (``_03488_``, 141 sinks) passed
the placed comparison with 285.8 ps kept. Sign-off's electrical check failed
``port_buffers`` on ``out_valid``: synthesis now drove the port from a NOR2
whose output nothing inside reads, so the rule of release 1.2, which
buffered only outputs that logic also reads, left it unbuffered.

The tile's worst paths after placement, clock tree and route were the
``scan_out`` ports in functional mode, from the partitions' chain ends across
the die to the south edge, as in release 1.2 (section 5).

2 Changes by class
==================

The classes were taken in this order: threshold voltage, pipeline balance,
the tile's ports and reset, and the loss from clock tree to route. Each
change was judged at synthesis and placement before it was routed. The
tile's figures after each change are listed below, setup in ps at SS.

.. table::

   ==================================  =========  =========  =========  =========  =========
   Tile, after the change              Synthesis  Placement  Tree       Global     Route
                                       estimate                         route      (flow)
   ==================================  =========  =========  =========  =========  =========
   baseline (efb28bd)                  145.0      124.0      100.4      63.3       85.6
   port buffer rule (a9f9807)          145.0      124.0      99.9       61.8       87.8
   ports and reset (b60d20f)           153.0      124.0      91.3       56.8       56.7
   chain ends (8fc1079)                148.1      183.4      117.3      70.3       92.8
   ingress ready copy (bd2c556)        152.1      170.7      131.0      116.1      129.6
   ==================================  =========  =========  =========  =========  =========

2.1 Threshold voltage
---------------------

No step was added. Synthesis reads the LVT and SLVT libraries together and
already gives SLVT to the cells of late paths by itself: 14.5 % of the
partition's cells and 3.3 % of the tile's in the baseline, against 7 % at
1.111 ns. No cone of the partition missed its synthesis bar (worst 153.6 ps).
The tile's misses were a NOR2 after ``ports_open_q``, which synthesis had
already made an SLVT flop, and output registers whose clock to output and
inverter fill the output budget, so the threshold alone could not close
them. Synthesis also has no command that sets the threshold of one cell. A
second synthesis run that only re-times an edited netlist is not the same
estimate: the tile's unchanged netlist read -0.9 ps against the first run's
-5.0 ps, and with every cell held it dropped the clock-gate latency of the
gated output registers, which made it kinder still. Such a step would make
the estimate kinder without making the design faster, so it was not taken.
The share is counted instead at every stage up to global route and judged
against the working cap of 32 % (``slvt_stages_percent`` in the targets
check), and repair keeps taking SLVT where it needs it under the cap.
Synthesis maps 144 of the partition's flops and 135 of the tile's to SLVT.
Placement's repair, which sizes every cell for slack and area together,
returns all but 10 to LVT: the partition's format flags (``bf16_p1``,
``a_e5m2_p1``, ``b_e5m2_p1`` of the columns), whose clock to output drives
the lanes' wide fan-out. Hold at FF passes on their capture side in
sign-off, whose worst hold is +9.2 ps.

2.2 Pipeline balance
--------------------

No RTL change was needed in the partition: it met every bar in the
baseline, so ``PARTITION_LATENCY`` (12), ``ACC_LOOP`` (6), the issue stage's
waits and the partition's outline and utilization (52.5 % at the
floorplan) stay as released.

2.3 The tile's ports and reset
------------------------------

Design review rows S2 and S3 are met in the RTL (commits 9c9b7d7 to b60d20f
and bd2c556):

* The egress output stage has a third 129-bit register and fetches while
  its registered occupancy (held beats and the one in flight) is below
  three. ``out_ready`` reaches only the stage's valid bits and its three
  clock gates, beside the pins, and no longer the FIFO pointers. The unit
  bench ``tests/output_stage_tb.sv``, written from the specification, sends
  256 beats in 256 cycles under a steady ``out_ready`` and loses or repeats
  no beat under eight patterns of ``out_ready``. A two-register stage that
  fetches below two held beats takes 383 cycles and fails it, and a stage
  that assumes ``out_ready`` stays high loses beats and fails too
  (``tests/probes/output_stage.sh``).
* ``in_ready`` and ``out_valid`` come from registers beside their pins, with
  a copy of each (``open_q``, ``out_full``) for the logic inside, so that the
  port's register drives its pin alone. ``port_open`` (``rst_n`` and
  ``rst_q0``) clears them, so the ports still close at the first edge that
  samples reset; the output stage takes it as part of its reset.
* ``rst_q0`` feeds ``rst_q1_south`` (ingress, decoder, loaders, issue) and
  ``rst_q1_north`` (egress) at the same depth, and the partitions register
  ``rst_q0`` at their pins. No reset net is among those that synthesis
  leaves to layout any more.

The locked bench passes all 12 runs, the workload still measures 64 BF16
and 128 FP8 multiply-adds a cycle, and the tile's mutants stand at 28 of 30
and 17 of 20, with the same survivors as release 1.2. Sign-off's electrical
check had failed ``out_valid`` on its NOR2 driver. Placement now also buffers
an output that a gate other than a buffer, an inverter or a register drives
(commit a9f9807).

2.4 Clock tree to route
-----------------------

In release 1.2 the tile lost 83.7 ps from the tree to route on its worst
paths, which were the ``scan_out`` ports in functional mode. The same ports
were the tile's worst after placement, the tree and route at 1.000 ns. Each runs from a
partition's ``scan_out`` pin, 434 ps after the partition's clock pin, across
the die through six or seven buffers to the south edge::

   u_part0/scan_out[1] (mxu_partition)   433.9  587.0
   max_length417/Y (BUFx6f_ASAP7_75t_SL)  23.1  610.0
   ...
   scan_out[1] (out)                        5.0  735.2

Inside the partition, the chain's last flop lay deep in the core, with
functional loads, and reached the pin through two buffers (58 and 70 ps).
The scan stitching now starts each chain at its flop nearest the
``scan_in`` pin and ends it at the one nearest the ``scan_out`` pin
(commit 8fc1079). The tile gained 59 ps after placement, 26 ps after the
tree and 36 ps after route, and its loss from the tree to route fell to
24.5 ps in that build and to 1.4 ps in the release (section 5). With the
10 ps RC tolerance added, the loss keeps well inside the clock tree bar of
50 ps, so the tile's repair after the tree aims at the bar itself. The
partition's figures moved by up to 20 ps on paths inside its columns, which
the new links reshuffled, and kept every bar.

3 Energy and leakage
====================

Release 1.2's power goals carry over as energy on the workload (design
review S4): ``logic_energy_nj`` is ``(power_mw - macro_power_mw) *
workload_ns / 1000``, at most 105.96 nJ at the partition and 35.25 nJ at the
top, at TT in mode ``func`` with no power setting in the configurations.
Every memory clock stays on the free clock. The figures below are
sign-off's on the workload at 1.000 ns beside release 1.2's at 1.111 ns,
except leakage at SS 100 C, which is ``make LEVEL-leakage
LEAKAGE_CORNER=SS`` on the final netlist.

.. table::

   ==========================  ==============  ==============  =========  =========
   Figure (mW unless named)    Partition, 1.2  Partition, 1.3  Top, 1.2   Top, 1.3
   ==========================  ==============  ==============  =========  =========
   ``workload_ns``             12,265.36       11,030          12,265.36  11,030
   workload cycles             11,030          11,030          11,030     11,030
   logic                       9.959           11.022          2.808      3.127
   clock                       1.610           1.764           0.561      0.603
   sequential                  5.152           5.726           0.991      1.102
   combinational               3.197           3.532           1.256      1.422
   logic energy (nJ)           122.15          121.57          34.44      34.49
   goal (nJ)                   105.96          105.96          35.25      35.25
   leakage at SS 100 C, logic  0.342           0.355           0.212      0.223
   SLVT share, final           1.2 %           2.1 %           4.0 %      3.7 %
   cell area (um2)             3,678.3         3,675.7         1,442.9    1,550.0
   ==========================  ==============  ==============  =========  =========

The power rises with the clock and the energy stays: the partition's logic
takes 0.5 % less energy than in release 1.2 and the top's 0.1 % more, with
the added port registers, the third output register and its gate. The top
meets its goal. The partition's stays open in ``tb/pending`` with the
grade's figure, since the grade changed nothing in its logic and release
1.2's reasons stand: half of it is the clock pins of 4,377 scan flops whose
stage enables are on for 79 % of the workload's cycles. An SLVT cell leaks
about six times as much as an LVT cell here at SS (0.075 against 0.012 uW
on the partition's mean), so at 2 to 4 % of the cells SLVT adds about
0.04 mW a level.

3.1 Length of the workload
--------------------------

This record first gave the workload as 10 cycles shorter than in release 1.2
(11,030 against 11,040 cycles), from release 1.2's 12,265.36 ns divided by
1.111 ns. Both releases' RTL were then run on the workload in the simulator
(``+test=workload +seed=1``, with no ``+period_ns`` for release 1.2, as in
its design description), with every drain decision, FIFO write and fetch,
and ``out_valid`` printed each cycle. Every event falls on the same cycle in
both, and both runs end at cycle 11,030. Release 1.2's bench clock had a
period of 1.112 ns, because the testbench delays each half period by
0.5555 ns and its 1 ps precision rounds that to 0.556 ns. That run ends at
11,030 x 1.112 = 12,265.36 ns, the figure that sign-off measured. The bench's
marks ``workload_start_ns`` and ``workload_end_ns`` (8.9 and 12,194.2 ns in
release 1.2, 8 and 10,966 ns in release 1.3) are 10,958 cycles apart in both.

The first drained row of the workload is listed below by the bench's cycle
count and by the cycle of the specification (section 3.3). Both releases
give the same lines::

   bench  spec  event
   197    -2    drain row issued (issue decision)
   199     0    row at the partitions' iss_* pins
   211    12    res_valid and the row's token
   212    13    first FIFO write, then one a cycle to cycle 16
   213    14    first fetch, read on the edge that ends the cycle
   215    16    out_valid with the first beat, taken on that edge

That is 18 cycles from the issue decision to ``out_valid``, as the
specification and *Kampar-MXU integration notes* (section 16) state, so
neither the RTL nor the stated latency was wrong. The run's first STATUS takes the same
18 cycles (issued in cycle 322, offered in 340). With the random
``out_ready`` of the stalls run at 1.000 ns, the two output stages fetch on
different cycles, and every one of the 1,125 beats still crosses the port on
the same cycle in both releases.

4 What was tried and not taken
==============================

* A second synthesis run on an edited netlist, to give chosen cells SLVT and
  take the estimate again (section 2.1). On the tile's unchanged netlist it
  read -0.9 ps against -5.0 ps, and with every cell held it lost the
  clock-gate latency of the gated registers. Not taken: it judges another
  estimate, not a faster design.
* The tile's first layout with the new ports and reset (commit b60d20f)
  lost 34.6 ps from the tree to route, again on the ``scan_out`` ports,
  against the baseline's 14.8 ps. No repair margin was raised for it; the
  chain ends of section 2.4 took those paths out of the loss.
* The synthesis estimate of the tile read 148.1 ps once the partition's new
  views came in, since ``in_ready`` then led its paths (-1.9 ps against the
  bar, an SLVT flop driving the pin and the ingress's own logic). A copy of
  the register for the ingress's logic gave 152.1 ps.
* Hold repair on extracted parasitics alone. The tile's hold buffers rose
  from 750 (release 1.2) to 1,432: 755 were added with the clock tree and
  677 by the repair on global-route estimates. By class, 456 sit on the
  output stage's own links (321 from ``spill_data`` to ``skid_data``, 135
  from ``skid_data`` to ``out_data``), 503 on the ingress's pin paths and
  the rest on memory inputs and register links. A sampled link,
  ``spill_data[5]`` to ``skid_data[5]``, carries three delay cells and keeps
  +39.0 ps of hold at FF and +92.7 ps at SS on sign-off's parasitics; without
  them it would keep about +7.9 and +32.5 ps, so the repair on route
  estimates overshoots there. A trial without hold repair at global route
  (the ECO stage then repairs hold on extracted parasitics) gave 359 hold
  buffers in the partition and 780 in the tile. But the partition's hold at
  FF fell from +9.2 to +6.6 ps in sign-off, against the 6 ps that the
  partition keeps for flat timing, the tile's from +7.9 to +5.3 ps, and the
  tile's ECO stage routed 1,821 nets again, for 42 um2 more cell area and
  21 ps less setup in the flow.
  Not taken into this release; the hold buffers are reported, not bounded.

5 Release 1.3
=============

Release 1.3 is commit 2c6c9af. One ``make signoff`` in a fresh clone with an
empty build folder, 8 threads and ``--record`` gave runs 42 and 43 of
*Kampar-MXU layout runs*::

   SIGNOFF OPEN mxu_partition (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kampar_mxu (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record

The stage margins of both levels are listed below beside release 1.2's, with
the bars of each release's period, setup in ps at SS.

.. table::

   ===========================  ==========  ==========  ==========  ==========  ===========
   Stage                        Partition   Partition   Tile 1.3    Tile 1.2    Bar 1.3
                                1.3         1.2                                 (1.2)
   ===========================  ==========  ==========  ==========  ==========  ===========
   synthesis (estimate)         153.6       167.0       152.1       169.9       150 (167)
   synthesis (as written)       96.2        --          75.6        --          --
   placement                    145.3       180.4       170.7       235.3       100 (111)
   clock tree                   119.8       165.9       131.0       203.4       50 (56)
   route (flow extraction)      107.6       153.5       129.6       119.7       0 (0)
   loss, clock tree to route    12.2        12.4        1.4         83.7        --
   sign-off setup, SS           +121.2      +171.6      +137.5      +151.3      0
   sign-off hold, FF            +9.2        +8.1        +7.9        +8.8        0
   flat boundary setup, SS      --          --          +126.3      +117.3      0
   flat boundary hold, FF       --          --          +58.9       +64.5       0
   ===========================  ==========  ==========  ==========  ==========  ===========

The tile now loses 1.4 ps from the tree to route, against 83.7 ps in
release 1.2 (design review S1). Its worst paths are still the ``scan_out``
ports in functional mode, at 131.0 ps after the tree and 129.6 ps after
route, now that the chains end beside the partitions' pins; the partitions'
``scan_in`` pins and the output stage's clock gate enables follow within
5 ps. Every own check passed: ``scan-check`` through all 20 chains, ``reset-check`` on the RTL, the
synthesized and the final netlists, ``timing-flat`` in both modes and on the
partitions' timing models, and ``targets-check`` with the bars of 150, 100,
50 and 0 ps and the SLVT share at every stage. The figures below are the
rest of the release's.

.. table::

   ===========================  ==============  ==============
   Figure                       mxu_partition   kampar_mxu
   ===========================  ==============  ==============
   cells placed                 27,423          11,582
   cell area (um2)              3,675.7         1,550.0
   utilization, floorplan       52.5 %          --
   utilization, routed          53.8 %          --
   SLVT share, final            2.1 %           3.7 %
   hold buffers                 780             1,432
   static drop                  0.60 %          1.06 %
   RC capacitance, slack        -0.9 %, -6.1    -1.3 %, -5.9
   logic energy (nJ)            121.57          34.49
   ===========================  ==============  ==============
