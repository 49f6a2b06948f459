..
   ============================================================================
   integration.rst : hand-off notes for chip integration
   ============================================================================

============================
Kampar-MXU integration notes
============================

1 Tile
======

Kampar-MXU is delivered as one hard block, ``kampar_mxu``, with its four
partitions (``mxu_partition``) hardened inside it. It has one clock, one
synchronous reset, a 128-bit valid/ready ingress on its south edge, a 128-bit
valid/ready egress on its north edge, and 20 scan chains. The behaviour at
its ports is defined in *Kampar-MXU interface*, and its design, floorplan and
budgets in *Kampar-MXU specification*. ``COLUMNS`` is 4 in this release, so
the tile has 16 output columns, and the status beat reports it.

The figures in these notes come from one ``make signoff`` at commit 4b166d1
from emptied level folders, which is recorded as runs 13 (``mxu_partition``)
and 14 (``kampar_mxu``) of *Kampar-MXU layout runs*. Sign-off gave
``SIGNOFF PASS`` at both levels in both modes::

   SIGNOFF PASS mxu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kampar_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, record

The project's scan shift, reset and targets checks passed on the same build.
The flat timing check first stopped on its runs on the partition's timing
models, because it did not read the partition's abstract. Once mended, it
ran again on the same build and passed, and section 11 gives its figures.

Release 1.0 is commit 5ca4402. Its ``make signoff`` in a fresh clone (runs
15 and 16) built the same layouts and views, with every figure below
unchanged, and passed every check. Its tile abstract leaves the keep-out
open (section 10).

Release 1.1 is commit 39d344f: release 1.0 with ECO 1, which refuses a
LAUNCH while an error is held (section 5 and *Kampar-MXU interface*,
section 4.1). Its partition was release 1.0's, and its tile was release
1.0's routed tile with nine gates added on fill sites in the decoder and 22
nets routed again. The pins, outline, clock tree and every released cell's
place were unchanged, and the abstract was the same file. Section 14 lists
its views and the figures that differ. The figures of sections 3 to 11 hold
for both releases, and each release rebuilds from its own commit (tags
``v1.0`` and ``v1.1``).

Release 1.2 (commit 72351de) builds both levels again from the RTL with ECO
1 folded in, with less power in the logic. Section 15 lists what changed for
an integrator, and the figures of sections 3 to 11 are release 1.1's unless
section 15 gives another.

Releases 1.0 to 1.2 were built and signed off at 900 MHz (1.111 ns), and
every run figure in these notes was measured at that period. From release
1.3 the tile is built for 1.0 GHz (1.000 ns). Its function, ports, pin order
and outline are those of release 1.2, and the clock and timing figures that
follow from the period are given in sections 4 and 6.

2 Views
=======

``make handoff`` builds the views of both levels under
``build/handoff/LEVEL/``, and ``make LEVEL-handoff`` those of one level, where
LEVEL is ``mxu_partition`` or ``kampar_mxu``. Each view is copied from the
output of the target named in the table, except the constraints, which the
hand-off rule writes from the routed database. The views are listed below.
The run column gives the partition's run first and the tile's second.

.. table::

   ========  ===========================  =================  ==============================  ======
   View      File                         Target             Corner or mode                  Run
   ========  ===========================  =================  ==============================  ======
   GDS       ``LEVEL.gds``                ``LEVEL-gds``      --                              13, 14
   LEF       ``LEVEL.lef``                ``LEVEL-views``    --                              13, 14
   Liberty   ``LEVEL_SS.lib``             ``LEVEL-views``    ``func``, SS (0.63 V, 100 C)    13, 14
   Liberty   ``LEVEL_TT.lib``             ``LEVEL-views``    ``func``, TT (0.70 V, 25 C)     13, 14
   Liberty   ``LEVEL_FF.lib``             ``LEVEL-views``    ``func``, FF (0.77 V, 0 C)      13, 14
   netlist   ``LEVEL.v``                  ``LEVEL-final``    both modes                      13, 14
   SPEF      ``LEVEL_SS.spef``,           ``LEVEL-final``    one extraction under the name   13, 14
             ``LEVEL_TT.spef``,                              of each corner
             ``LEVEL_FF.spef``
   SDC       ``LEVEL.func.sdc``           ``LEVEL-handoff``  ``func``, 1.000 ns              13, 14
   SDC       ``LEVEL.shift.sdc``          ``LEVEL-handoff``  ``shift``, 10 ns                13, 14
   ========  ===========================  =================  ==============================  ======

The tile's GDS holds the partitions' layouts merged in, and every memory as an
empty cell, because the kit's memories have no layout (section 13). The
netlists are the routed ones with the scan chains stitched, without taps and
fill. The tile's netlist instantiates ``mxu_partition`` four times and is read
together with the partition's netlist. The kit has one set of extraction
rules, so the three SPEF files of a level are the same extraction of its
final database.

Each Liberty model is written in a session of its own from the functional
constraints without port drivers, on the final database with its extracted
parasitics. The memories inside have typical timing only, derated by 10
percent in the constraints, so the models are estimates on every path that
touches a memory. The SDC files are written after the clock tree is built,
so the port delays stand as numbers against a reference pin (section 6).

3 Pins
======

The tile measures 357.966 x 182.52 um in release 1.5 (357.966 x 193.32 um up
to release 1.4). Its signal pins are on M5 at a pitch of 0.96 um, and every
bus runs in ascending bit order from west to east. The pin groups are listed
below, with the x range of the pin centres, which no release has moved. The
south pins lie at y = 0 and the north pins at the north edge, y = 182.52 um
in release 1.5. The exact places are given in the LEF.

.. table::

   =====  =====  ===============================================  ====  ===================
   Edge   Layer  Pins, west to east                               Pins  x (um)
   =====  =====  ===============================================  ====  ===================
   south  M5     ``in_valid``, ``in_ready``, ``in_first``         3     2.652 to 4.572
   south  M5     ``in_data[127:0]``                               128   5.532 to 127.452
   south  M5     ``rst_n``, ``clk``, ``scan_en``                  3     128.412 to 130.332
   south  M5     ``scan_in[19:0]``                                20    131.292 to 149.532
   south  M5     ``scan_out[19:0]``                               20    150.492 to 168.732
   north  M5     ``out_valid``, ``out_ready``, ``out_last``       3     173.628 to 175.548
   north  M5     ``out_data[127:0]``                              128   176.508 to 298.428
   --     M9     ``VDD``, ``VSS``                                 2     whole width
   =====  =====  ===============================================  ====  ===================

The south pins lie below the south-west pocket and the central channel, and
the north pins above the central channel and the north-east pocket, clear of
the keep-out. No pin lies on the west or east edge. Each pin shape is
0.024 um wide and 0.084 um deep. The supply pins are described in section 9.
The abstract obstructs the whole outline on M1 to M9, so no wire of the chip
may cross the tile.

The partition's pins matter only inside the tile. In R0 they lie on its east
edge, on M4 for the clock, reset, scan and row inputs (y = 54.68 to
64.19 um) and on M6 for the B write inputs and the results (y = 12.43 to
43.54 um), as its run 13 abstract gives them.

4 Clock
=======

``clk`` is the tile's only clock and is used on its rising edge, at 1.0 GHz
(1.000 ns) in functional mode and at 100 MHz (10 ns) in scan shift. The tile
contains no divider and no second clock domain. Its clock tree starts at the
``clk`` pin and reaches the partitions' ``clk`` pins, which the tree balances
by the insertion delay of their Liberty models against the top's own
registers.

The insertion delay from the ``clk`` pin to the tile's registers, partitions
included, is listed below from the tile's Liberty models of run 14
(``min_clock_tree_path`` and ``max_clock_tree_path`` of the pin, rising edge
at zero transition). Beside it stands the mean clock arrival at the top's own
registers that sign-off measured in the same run. At 20 ps of transition at
the pin the Liberty figures grow by 4 ps (FF) to 6 ps (SS).

.. table::

   ======  ========  ========  ============
   Corner  Minimum   Maximum   Mean arrival
   ======  ========  ========  ============
   SS      238.0 ps  346.6 ps  335.5 ps
   TT      183.0 ps  258.5 ps  251.0 ps
   FF      150.1 ps  212.9 ps  202.7 ps
   ======  ========  ========  ============

Every register on a path from or to a port of the tile must be clocked within
50.0 ps of the mean arrival at SS, 5 percent of the period, and sign-off's
clocks check holds it there. In run 14 the tree reached 1,799 clock pins of
the top with 31.3 ps of skew and at most 45.7 ps of slew at TT, and the 411
registers on the tile's port paths stood within 16.3 ps of the mean arrival
at SS.

5 Reset
=======

``rst_n`` is synchronous and active low. It is registered twice in the top,
and the partitions register it once more, so every register of the tile
enters and leaves reset on the same edge. The tile contains no reset
synchronizer, so ``rst_n`` must be driven from a register on ``clk`` and
meets the same input budget as the other inputs. One cycle low is a full
reset of the tile. From the first edge at which ``rst_n`` is sampled low,
``in_ready`` and ``out_valid`` are low, so no transfer takes place on either
port during reset. The first ingress beat after release is accepted three
edges after ``rst_n`` is first sampled high (*Kampar-MXU interface*,
section 7).

A reset of the tile alone ends every packet and result stream in flight. The
tile discards ingress beats up to the next header, and no beat of a job that
was running leaves after reset. When the router is reset alone, the tile
keeps offering its egress beat until ``out_ready`` is high, so a router that
holds ``out_ready`` low during its reset loses no beat. An ingress packet cut
short by the router's reset is ended by the next header, which sets error
LENGTH, and the words already written stay written.

After such a cut a LAUNCH is refused while the LENGTH code, or any other, is
held, even when the load has been resent in full. One status beat with code 12
(REFUSED) and ``out_last`` high leaves where the job's results would have,
and the job registers are unchanged. The host then sends a STATUS, which
reports LENGTH and clears it, and launches again. A LAUNCH after that STATUS
runs (*Kampar-MXU interface*, section 4.1). A LAUNCH that fails its span
check is refused in the same way, so a host that waits for a drained job
always receives a beat.

Release 1.0 behaved differently (*Kampar-MXU interface*, section 9). A
LAUNCH after such a cut was queued and, if the host had not resent the load,
ran on the partly stale words that the cut load left. A LAUNCH that failed
its span check was dropped without a beat.

6 Port timing
=============

The budgets at the tile's ports are listed below. They stand in the tile's
constraints and in its sign-off configuration, which holds the SDC to them.
They belong to the router and are the same at 1.0 GHz as at 900 MHz.

.. table::

   =========  =========================================  ==========  ==========  ==========  ==================
   Direction  Ports                                      ``func``    ``func``    ``shift``   Electrical
                                                         maximum     minimum     maximum
   =========  =========================================  ==========  ==========  ==========  ==================
   input      ``in_valid``, ``in_first``, ``in_data``,   450 ps      0           4 ns        driven by
              ``out_ready``, ``rst_n``, ``scan_en``,                                         BUFx2_ASAP7_75t_L
              ``scan_in``
   output     ``in_ready``, ``out_valid``,               500 ps      0           4 ns        5 fF load
              ``out_last``, ``out_data``, ``scan_out``
   =========  =========================================  ==========  ==========  ==========  ==================

The delays count from the mean clock arrival at the tile's own registers, the
memories and partitions left out, which section 4 gives for run 14. The
hand-off SDC stands for that mean by the clock pin of the register nearest to
it at every corner, given as ``-reference_pin`` on each delay
(``u_egress.u_fifo.last_flag[0]$_DFFE_PP_/CLK`` in run 14). The router's
launching and capturing registers must be clocked at that mean arrival. A
difference between the two comes out of these budgets, and the integrator
must keep it within them.

The input delay is the part of the cycle that the router's register and wire
take before the tile's pin. The output delay is the part that the router's
wire and setup take after it, so the tile's outputs must settle within
470 ps of the clock edge at the mean arrival, after the 30 ps of setup
uncertainty. Every output is driven from a register inside the tile, and
no path runs from an input port to an output port without a register. The
valid/ready handshakes therefore form no combinational loop with the router.

In run 14 the worst setup slack of the tile was +131.2 ps at SS and the worst
hold slack +7.8 ps at FF, both in ``func``. Inside the tile each partition is
constrained with 550 ps of input and output delay at its pins, 55 percent of
the period, against the mean arrival at its own registers.

7 NoC router
============

A NoC router abuts the tile on the ingress at the south edge and on the
egress at the north edge. The router must send packets framed as
*Kampar-MXU interface*, section 2, defines them, and must allow ``in_ready``
to stay low for many cycles. The tile holds it low while a load waits for a
busy bank or a LAUNCH waits for a full job queue, and it has no time-out. The
egress holds its beat while ``out_ready`` is low. When ``out_ready`` stays
low, the egress FIFO fills and the tile stops issuing drain rows, so results
are never lost.

8 Scan
======

The tile has 20 scan chains, shifted at 100 MHz with ``scan_en`` high. They
are listed below with their lengths and polarity as the scan shift
simulation of run 14 measured them at ``scan_out``. Every partition is the
same hardened block, so its four chains have the same lengths in each
instance.

.. table::

   =================================  ==========  ======  ==========================  ===============
   ``scan_in`` and ``scan_out`` bits  Level       Chains  Flops per chain             Inverting chain
   =================================  ==========  ======  ==========================  ===============
   [3:0]                              u_part0     4       1,134, 1,134, 1,134, 1,135  [3]
   [7:4]                              u_part1     4       1,134, 1,134, 1,134, 1,135  [7]
   [11:8]                             u_part2     4       1,134, 1,134, 1,134, 1,135  [11]
   [15:12]                            u_part3     4       1,134, 1,134, 1,134, 1,135  [15]
   [19:16]                            top         4       447, 448, 448, 448          [16]
   =================================  ==========  ======  ==========================  ===============

The chains hold 19,939 flops, every scan flop of the netlist, and the
simulation found no mismatch on any chain. ASAP7's scan flop has only an
inverted output, so a chain of odd length leaves its data inverted. The
lengths and the order of the flops are those of the stitched netlist, and
they change whenever the layout is built again.

``scan_en`` is not registered inside the tile. It drives every scan enable
and every clock gate test enable through a buffer tree, and every clock gate
is open while it is high. It must be held low in functional operation, where
``scan_in`` is ignored and ``scan_out`` follows internal state. In run 14 the
tile met ``shift`` with +5,470 ps of setup slack at SS and +7.8 ps of hold
slack at FF. No ATPG patterns are delivered.

9 Power
=======

The tile's supplies are the kit's ``VDD`` and ``VSS``, at 0.7 V typical. In
release 1.5's abstract its supply pins are its M9 straps, 59 of each rail,
1.92 um wide, from y = 2.15 um to 181.12 um (``VDD``) and 180.37 um
(``VSS``). The straps of each rail are 6 um apart,
the first ``VDD`` strap at x = 5.20 um and the first ``VSS`` strap at
x = 2.20 um. M8 and M9 carry power only. The partitions' supply pins are
segments of their M6 straps, 372 of each rail, which the tile's M7 straps
join.

The drop analysis assumes a bump of each rail every 50 um in both directions,
each 16 um wide, and both lattices centred on the die. A fourth row of each
rail needs a die at least 191 um tall, so release 1.5's tile has 21 bumps on
each rail, where release 1.4's had 28. The bump places of release 1.5 are
listed below from the tile's origin, with i = 0 to 6 and j = 0 to 2, and
those of release 1.4 beside them. Each bump lands on the two or three M9
straps of its rail under it.

.. table::

   ======  =====  ===============  ==============  =========================
   Rail    Bumps  x (um)           y (um)          Release 1.4
   ======  =====  ===============  ==============  =========================
   VDD     21     16.48 + 50 i     28.76 + 50 j    28, y = 9.16 + 50 j
   VSS     21     41.48 + 50 i     53.76 + 50 j    28, y = 34.16 + 50 j
   ======  =====  ===============  ==============  =========================

``make kampar_mxu-sources`` writes the drop analysis's feed points from the
routed M9 straps under these bumps (285 points on ``VDD`` and 270 on ``VSS``
in release 1.5, 361 and 342 in run 14). The macro power used for the drop analysis is listed below. The
memories' Liberty is typical only, so the power and drop figures are
estimates.

.. table::

   ====================  ==========  =========  =========
   Macro                 Power each  Partition  Top, own
   ====================  ==========  =========  =========
   fakeram_256x64        4.0 mW      2          2
   fakeregfile_128x64    3.0 mW      2
   fakeregfile_64x64     1.5 mW                 2
   ====================  ==========  =========  =========

The static drop from the bumps to the cells is limited to 3 percent of the
supply (21 mV) on each rail. The drop in the top and the drop in a partition
add, so 2 percent is allowed in the top, counted from the bumps to its own
cells and macros and to the partitions' supply pins, and 1 percent in the
partition, counted from its own supply pins. The drop above the bumps is outside this budget. The power on
the workload at TT and the worst static drop of each level are listed below.

.. table::

   =============  ===  ========  =====  ================  ================  ==================
   Level          Run  Power     Limit  VDD drop          VSS drop          Worst at
   =============  ===  ========  =====  ================  ================  ==================
   mxu_partition  13   39.22 mW  1 %    0.456 %, 3.19 mV  0.440 %, 3.08 mV  a memory's clock
                                                                            buffer
   kampar_mxu     14   186.3 mW  2 %    0.973 %, 6.81 mV  0.834 %, 5.84 mV  a FIFO macro (VDD)
                                                                            and an A bank (VSS)
   =============  ===  ========  =====  ================  ================  ==================

The tile's power counts each partition at the 39.22 mW of run 13, and its
activity comes from a run without cell delays, so glitch power is left out.
The drops add to 1.43 percent on ``VDD`` and 1.27 percent on ``VSS``.

10 Keep-out
===========

A 30 x 30 um area in the north-east corner of the tile, from x = 327.97 um
and y = 152.52 um to the corner (y = 163.32 um in release 1.4), is kept out
for the process monitor and
thermal sensor. It holds no cell or macro of the tile, and the tile's
routing on M1 to M4 is blocked there. No pin lies on its edges, and the
egress pins end 1 um west of it. In run 14 no signal wire of the tile
crossed it. Only the supply straps on M5 to M9 cross it, and one ``VSS``
bump lies over it. The monitor and sensor may use M1 to M4 inside it, and
must be wired on M1 to M4 through the north or east edge of the tile. The
tile's abstract obstructs its whole outline on every layer it uses but
leaves the keep-out open on M1 to M4.

11 Partition model against flat timing
======================================

Sign-off times the tile with each partition as its Liberty model, and it does
not judge that model against the partition's layout. The project's flat
timing check gives the difference. It times the routed netlists of run 14
with sign-off's extracted parasitics, once with the partitions' netlists and
once with ``mxu_partition_SS.lib`` or ``mxu_partition_FF.lib`` in their
place. The worst paths between the top's registers or ports and the
partitions' registers, both ways, are listed below. Each row is the same
path in both (*Worst paths of the closure run*, section 4).

.. table::

   =====  ======  =========  =========  ==========  ================================
   Check  Corner  Flat       On model   Difference  Path
   =====  ======  =========  =========  ==========  ================================
   setup  SS      +137.5 ps  +131.9 ps  -5.6 ps     ``u_part2`` chain end to
                                                    ``scan_out[10]``
   hold   FF      +63.8 ps   +65.6 ps   +1.8 ps     ``u_issue`` drain copy to
                                                    ``u_part1/row_drain``
   =====  ======  =========  =========  ==========  ================================

The model thus costs 5.6 ps of setup slack on the boundary at SS and gives
1.8 ps of hold slack at FF that the layout does not have. Both are small
against the slack on those paths.

12 Assumptions
==============

An integrator must not assume any of the following:

* SRAM contents after power-up. The A banks, B banks and accumulators are
  undefined after power-up, and reset does not change them. The first job
  after power-up on each accumulator row must therefore have the clear flag
  set.
* The peak throughput at all times. It is reached only while rows issue back
  to back, and a first row after idle is held for up to 8 cycles.
* A bounded wait on either port, as section 7 describes.
* Synchronizers on any input. Every input must be synchronous to ``clk``.
* Scan chains in the RTL. ``scan_out`` is 0 there, and only the netlist
  carries the chains.

The figures of these notes rest on the following conditions at the chip:

* The router's registers are clocked at the tile's mean arrival (section 6).
* A bump of each rail stands at every place of section 9.
* The chip's drop above the bumps is budgeted separately from the tile's
  3 percent.

13 Open items
=============

The items that are still open are listed below.

.. table::

   ====================================  ===========================================================
   Item                                  State
   ====================================  ===========================================================
   memories                              The 20 memories are the kit's placeholder macros, with
                                         typical-only timing and no layout. Every timing figure
                                         through a memory, and the power and drop figures, are
                                         estimates. The GDS holds them as empty cells, and DRC and
                                         LVS took them as their LEF pins.
   LVS                                   The kit has no LVS deck. Sign-off traced the GDS's metal
                                         and vias to the cells' pins, and no device was extracted.
                                         At the tile the partitions were traced to their pins and
                                         checked inside in run 13.
   DRC coverage                          The deck ran on 36 of the partition's 126 windows (run 13)
                                         and 144 of the tile's 720 (run 14). Markers in the rules
                                         that stock blocks also break (12,608 and 223,382) were not
                                         judged.
   ====================================  ===========================================================

14 Release 1.1
==============

At commit 39d344f, ``make handoff`` built the views of release 1.1 under
``build/handoff/release_1.1/``, in a folder for each level with the file
names of section 2, and ``git checkout v1.1 && make signoff`` builds them
again. The partition's files were copies of release 1.0's. The tile's came
from the ECO level ``kampar_mxu_eco1``, which the current ``Makefile`` no
longer has, as listed below.

.. table::

   ========  ===============================  ==================================================
   View      Source                           Against release 1.0
   ========  ===============================  ==================================================
   GDS       ``build/kampar_mxu_eco1/``       nine more cells and the changed nets' wires
             ``final.gds``
   LEF       ``views/kampar_mxu.lef``         the same file
   Liberty   ``views/kampar_mxu_CORNER.lib``  area +0.9 um2; delays within 0.1 ps
   netlist   ``final.v``                      nine more cells; 14 input pins of 13 released
                                              gates moved to other nets
   SPEF      ``final.spef``                   the changed nets
   SDC       written from ``final.odb``       the same constraints
   ========  ===============================  ==================================================

Against release 1.0, a host sees one change at the ports, which later
releases keep: a LAUNCH while an error code is held, after a header that cut
a load short, or with a failing span check, returns one status beat with
code 12 (REFUSED) and ``out_last`` high in place of the job's results, or in
place of nothing for a failing span check. The ECO's sign-off figures are in
*ECO 1: a LAUNCH refused while an error is held*, section 5.


15 Release 1.2
==============

Release 1.2 is commit 72351de, signed off in runs 33 (``mxu_partition``) and
34 (``kampar_mxu``) of *Kampar-MXU layout runs*. Its ``make handoff`` builds
the views of both levels under ``build/handoff/LEVEL/`` with the file names
of section 2. The ports, pins, pin order, outlines, memories, clocks and
modes are those of release 1.1, and so is the behaviour at the ports,
including the refused LAUNCH (section 5). The partition's registers and the
top's clock gates changed for power (*Power recovery for release 1.2*), so
its netlists, parasitics and timing models are new.

The insertion delay in the new timing models is listed below beside release
1.1's, as ``min_clock_tree_path`` and ``max_clock_tree_path`` of the ``clk``
pin at zero transition (minimum, maximum).

.. table::

   ======  ===============  ===============  ===============  ===============
   Corner  Partition, 1.1   Partition, 1.2   Tile, 1.1        Tile, 1.2
   ======  ===============  ===============  ===============  ===============
   SS      117.1, 206.8 ps  130.7, 211.1 ps  238.0, 346.6 ps  245.7, 349.2 ps
   TT      88.0, 157.4 ps   98.8, 162.2 ps   183.0, 258.5 ps  188.0, 265.9 ps
   FF      71.4, 129.6 ps   81.0, 134.9 ps   150.1, 212.9 ps  155.4, 217.9 ps
   ======  ===============  ===============  ===============  ===============

The tile's flat timing in run 34 gave +117.3 ps of setup at SS and +64.5 ps
of hold at FF on the paths between the top and the partitions, and +116.8
and +65.9 ps with the partitions' timing models in their place (section 11).

The power on the workload at TT is listed below as sign-off measured it.
The memories' figure is their Liberty power and the specification's fixed
figure, and the logic is the rest. The tile counts each partition at the
partition's own figure.

.. table::

   =============  =========  =========  =======  ================
   Level          Power      Memories   Logic    Static drop
   =============  =========  =========  =======  ================
   mxu_partition  39.02 mW   29.06 mW   9.96 mW  0.467 %, 3.27 mV
   kampar_mxu     184.94 mW  182.13 mW  2.81 mW  0.973 %, 6.81 mV
   =============  =========  =========  =======  ================

For the tile, memories means the top's own memories and the four partitions
as sign-off counts them; the logic is the top's own cells.

16 Release 1.3
==============

Release 1.3 is the 1.0 GHz grade: ``clk`` is 1.000 ns in mode ``func``
(section 4), and the views of ``make handoff`` carry that period in their
SDC. It was signed off in runs 42 and 43 of *Kampar-MXU layout runs*. The
ports, pin order, outlines, memories, modes and the behaviour at the ports are
those of release 1.2, and so are the latencies: with the FIFO empty and
``out_ready`` high, the first beat of a drained row is still offered 18
cycles after the issue decision. Three things changed at the ports.

* ``in_ready`` and ``out_valid`` come from registers beside their pins, and
  ``out_ready`` reaches only the output stage's valid bits and clock gates,
  which hold three beats. The ports still close at the first edge that
  samples ``rst_n`` low and open as section 5 states.
* The tile's reset runs from ``rst_q0`` to one ``rst_q1`` copy in each
  pocket; the partitions still register ``rst_q0`` at their pins.
* Each partition's scan chains start at the flop nearest their ``scan_in``
  pin and end at the one nearest their ``scan_out`` pin, so a partition's
  ``scan_out`` now leaves about 90 ps earlier after its clock pin (295
  against 387 ps for ``scan_out[1]`` in the slow model, at the smallest
  transition and load).

The insertion delay in the new timing models is listed below beside release
1.2's, as ``min_clock_tree_path`` and ``max_clock_tree_path`` of the ``clk``
pin at zero transition (minimum, maximum).

.. table::

   ======  ===============  ===============  ===============  ===============
   Corner  Partition, 1.2   Partition, 1.3   Tile, 1.2        Tile, 1.3
   ======  ===============  ===============  ===============  ===============
   SS      130.7, 211.1 ps  117.1, 206.7 ps  245.7, 349.2 ps  232.2, 340.9 ps
   TT      98.8, 162.2 ps   88.0, 157.3 ps   188.0, 265.9 ps  176.7, 254.1 ps
   FF      81.0, 134.9 ps   71.3, 129.3 ps   155.4, 217.9 ps  145.0, 210.8 ps
   ======  ===============  ===============  ===============  ===============

The tile's flat timing gave +126.3 ps of setup at SS and +58.9 ps of hold at
FF on the paths between the top and the partitions, and +123.2 and +58.4 ps
with the partitions' timing models in their place (section 11). Registers on
the tile's port paths lie within 18.1 ps of the mean clock arrival, against
the 50.0 ps that sign-off allows at this period.

The energy of the logic on the workload at TT is listed below as sign-off
measured it at 1.000 ns. The power is higher than release 1.2's because the
clock is faster; the energy per workload is what the goals bound.

.. table::

   =============  =========  =========  ========  ============  ================
   Level          Power      Memories   Logic     Logic energy  Static drop
   =============  =========  =========  ========  ============  ================
   mxu_partition  41.71 mW   30.69 mW   11.02 mW  121.57 nJ     0.600 %, 4.20 mV
   kampar_mxu     197.65 mW  194.52 mW  3.13 mW   34.49 nJ      1.055 %, 7.39 mV
   =============  =========  =========  ========  ============  ================

For the tile, memories means the top's own memories and the four partitions
as sign-off counts them; the logic is the top's own cells. The workload
takes 11,030 ns.

17 Release 1.4
==============

Release 1.4 hands off two tiles from one commit: the base, revision 0, and
the same tile with ECO 2, revision 1. ``make handoff`` writes the base's
views to ``build/handoff/kampar_mxu/`` and the ECO's to
``build/handoff/kampar_mxu_eco2/``, under the cell name ``kampar_mxu`` in
both, with the same ports, pin order, outline and partitions. Both are built
at 1.000 ns. The ECO differs from the base only in its metal and via layers.

17.1 Revision field
-------------------

Bits [15:12] of every status beat and every REFUSED beat carry the tile's
revision (*Kampar-MXU interface*, section 10.1). A host reads it once after
reset, for example from the beat of a STATUS sent as its first packet, and
keeps it to tell the revisions apart. Release 1.4's base reads 0, which
changes no beat of release 1.3, and its ECO reads 1. Release 1.5 builds
ECO 2 from its RTL and reads 1 too, with the same behaviour at the ports as
release 1.4's ECO. Firmware that compares whole status beats must mask bits
[15:12] or expect the revision there.

17.2 Code 13 (revision 1)
-------------------------

In revision 1, which includes every tile of release 1.5, bits [31:16] of a
CONFIG value are reserved. A CONFIG to an index from 0 to 6 whose fields are
legal but whose value sets any of those bits is dropped, and error RESERVED
(13) is held if no error is held yet (*Kampar-MXU interface*, section 3). The code is held like every error
code, so the next LAUNCH is refused with a REFUSED beat, and a STATUS reads
and clears it. A host that writes only the fields of section 3 with zeros
above bit 15 sees no difference between the revisions. A host written for
revision 0 that leaves stray bits in [31:16] sees its CONFIG dropped on
revision 1, and should read the code with a STATUS before its LAUNCH.

17.3 Spare cells
----------------

Both levels carry spare cells in clusters (*Kampar-MXU specification*,
section 12.1). Their inputs are tied and their outputs open, so they change
no port, timing arc or behaviour. They appear in the netlists of the
hand-off as ordinary cells named ``spare_*``, and they count in the cell
area, leakage and power figures.

18 Release 1.5
==============

Release 1.5 hands off one tile, revision 1, from commit 6640056. It was
signed off in runs 55 and 56 of *Kampar-MXU layout runs*. ``make handoff``
writes its views to ``build/handoff/kampar_mxu/`` and the partition's to
``build/handoff/mxu_partition/``. The partition is release 1.4's: its final
DEF and GDS equal a rebuild of that release, but for the times in the GDS
headers. The ports, pin edges, pin order, clocks, modes and the behaviour
at the ports are those of release 1.4's ECO 2 tile. That takes in the
revision field reading 1 and code 13 (sections 17.1 and 17.2), now built
from the RTL. Four things changed for the integrator.

* The die is 357.966 x 182.52 um, 10.8 um less tall (section 3). The north
  pins lie at y = 182.52 um, at their old x places.
* The M9 supply straps end at y = 181.12 um (``VDD``) and 180.37 um
  (``VSS``), and each rail has 21 bumps where it had 28 (section 9).
* The keep-out is the same 30 x 30 um corner. It starts at y = 152.52 um
  (section 10).
* Inside, each column's two partitions sit 1.92 um apart, with no rows,
  cells or loose supply pieces between them. The supply straps on M7 to
  M9 cross that gap.

The insertion delay in the tile's timing models is listed below beside
release 1.4's. The figures are ``min_clock_tree_path`` and
``max_clock_tree_path`` of the ``clk`` pin at zero transition (minimum,
maximum). The partition's model is the same in both releases.

.. table::

   ======  ====================  ===============  ===============
   Corner  Partition, 1.4, 1.5   Tile, 1.4        Tile, 1.5
   ======  ====================  ===============  ===============
   SS      117.5, 202.8 ps       233.7, 348.6 ps  234.6, 334.2 ps
   TT      88.7, 155.0 ps        179.7, 266.1 ps  179.9, 252.0 ps
   FF      72.2, 128.4 ps        148.2, 220.5 ps  148.2, 209.4 ps
   ======  ====================  ===============  ===============

The tile's flat timing gave +167.7 ps of setup at SS and +53.6 ps of hold at
FF on the paths between the top and the partitions. With the partitions'
timing models in their place it gave +161.7 and +51.9 ps (section 11).
Registers on the tile's port paths lie within 14.0 ps of the mean clock
arrival at SS, against the 50 ps that sign-off allows. The top's hold
buffers number 649 against release 1.4's 1,087. Most of them (478) sit on the
``in_data`` paths, whose data starts from the ports' input delay.

Sign-off's power, energy and static drop at TT on the workload are listed
below.

.. table::

   =============  =========  =========  ========  ============  ================================
   Level          Power      Memories   Logic     Logic energy  Static drop, VDD and VSS
   =============  =========  =========  ========  ============  ================================
   mxu_partition  41.72 mW   30.69 mW   11.03 mW  121.70 nJ     0.508 % (3.56 mV), 0.488 %
   kampar_mxu     197.26 mW  194.57 mW  2.69 mW   29.72 nJ      1.263 % (8.84 mV), 1.046 %
   =============  =========  =========  ========  ============  ================================

The top's logic takes 4.34 nJ less than in release 1.4, with fewer repair
and hold buffers and shorter wires (*Area recovery for release 1.5*,
section 8). The tile's drop rose from 1.055 % on VDD, as the FIFO halves lie
farther from the nearest ``VDD`` bump row. It stays within the top's 2 %,
and with a partition's drop it stays within the 3 % from the bumps to the
cells.

19 Derivative kampar_mxu_r256
=============================

The derivative tile, ``kampar_mxu_r256``, holds 256 accumulator rows per
output column in four ``mxu_partition_r256`` partitions (*Kampar-MXU
interface*, section 11). Its ports, their order and edges, clocks, modes,
port timing, reset, scan chains and revision field are the base tile's,
and a host tells the two apart by bits [7:4] of a status beat. It was
signed off at the RTL of commit b29ba40 in runs 65 and 66 of *Kampar-MXU
layout runs*, both ``SIGNOFF PASS``. ``make handoff`` writes its views to
``build/handoff/kampar_mxu_r256/`` and the partition's to
``build/handoff/mxu_partition_r256/``, under their own module names, so
both products' views can sit in one library. The outline is fixed, and the
locked limits hold its die area as a goal of at most 69,743 um2 (12,332.1
um2 for the partition); the closure that ends release 1.6 may still change
the layout inside it.

The differences for the integrator are listed below.

.. table::

   ==========================  ==========================  ==========================
   Item                        ``kampar_mxu``              ``kampar_mxu_r256``
   ==========================  ==========================  ==========================
   die                         357.966 x 182.52 um         356.778 x 195.48 um
   south pins                  as in section 3             the same places
   north pins, y               182.52 um                   195.48 um
   north pins, x               as in section 3             0.624 um further west
   keep-out                    x from 327.966 um,          x from 326.778 um,
                               y from 152.52 um            y from 165.48 um
   bumps on each rail          21                          28
   memories                    20                          28
   ==========================  ==========================  ==========================

The bumps of each rail lie on the 50 um lattice centred on the die, ``VDD``
at x = 15.89 to 315.89 um and y = 10.24, 60.24, 110.24 and 160.24 um, and
``VSS`` at x = 40.89 to 340.89 um and y = 35.24, 85.24, 135.24 and 185.24
um. The partition is 170.37 x 72.38 um. Its pins keep the base's edge and
order, on M6 from y = 12.42 to 43.52 um as in the base and on M4 from y =
51.36 to 70.56 um, with one more pin, ``iss_acc_row[7]``.

The insertion delay in the timing models is listed below, as
``min_clock_tree_path`` and ``max_clock_tree_path`` of the ``clk`` pin at
zero transition.

.. table::

   ======  ======================  ======================
   Corner  ``mxu_partition_r256``  ``kampar_mxu_r256``
   ======  ======================  ======================
   SS      171.3, 221.1 ps         284.9, 356.7 ps
   TT      133.9, 171.7 ps         215.7, 273.8 ps
   FF      110.3, 143.5 ps         175.6, 228.7 ps
   ======  ======================  ======================

The tile's flat timing gave +122.6 ps of setup at SS and +8.5 ps of hold at
FF, and +122.6 and +56.9 ps on the paths between the top and the
partitions. Registers on the tile's port paths lie within 9.9 ps of the
mean clock arrival at SS. The top has 569 hold buffers.

Sign-off's power, energy and static drop at TT on the derivative's workload
(pairs of jobs with M = 128 and Kc = 2, 12,054 ns) are listed below.

.. table::

   ==================  =========  =========  ========  ============  ================================
   Level               Power      Memories   Logic     Logic energy  Static drop, VDD and VSS
   ==================  =========  =========  ========  ============  ================================
   mxu_partition_r256  58.39 mW   47.70 mW   10.69 mW  128.86 nJ     0.529 % (3.70 mV), 0.509 %
   kampar_mxu_r256     264.09 mW  261.27 mW  2.82 mW   34.05 nJ      0.987 % (6.91 mV), 0.775 %
   ==================  =========  =========  ========  ============  ================================

The tile's drop is lower than the base's, as the taller die has a fourth
row of bumps on each rail. With a partition's drop it stays within the
3 % from the bumps to the cells.
