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
partitions hardened inside it. It has one clock, one synchronous reset, a
128-bit valid/ready ingress on its south edge, a 128-bit valid/ready egress
on its north edge, and 20 scan chains. The behaviour at its ports is defined
in *Kampar-MXU interface*, and its design, floorplan and budgets in
*Kampar-MXU specification*.

``COLUMNS`` is 4 in this release, so the tile has 16 output columns, and the
status beat reports it. The RTL is frozen at the commit named in the README,
and the outline is fixed from then on. The tile is not yet signed off. The
figures below come from the routed run of both levels at commit 15e8edd,
and section 9 lists what is still open.

2 Views
=======

``make handoff`` builds the hand-off views of both levels from a clean
checkout. They are listed below, with their files under ``build/``.

.. table::

   ==========  ============================================  =================================================
   View        Content                                       Files
   ==========  ============================================  =================================================
   GDS         the top's layout with the partitions          ``kampar_mxu/final.gds``,
               merged, and the partition's own               ``mxu_partition/final.gds``
   LEF         the top's abstract, and the partition's       ``kampar_mxu/views/kampar_mxu.lef``,
                                                             ``mxu_partition/views/mxu_partition.lef``
   Liberty     timing models in ``func`` at SS (0.63 V,      ``mxu_partition/views/mxu_partition_SS.lib``,
               100 C), TT (0.70 V, 25 C) and FF (0.77 V,     ``_TT.lib`` and ``_FF.lib``, and the same for
               0 C)                                          ``kampar_mxu``
   netlist     routed Verilog with the scan chains           ``kampar_mxu/final.v``,
               stitched, without taps and fill               ``mxu_partition/final.v``
   SPEF        extracted parasitics, one file a level for    ``kampar_mxu/final.spef``,
               every corner                                  ``mxu_partition/final.spef``
   SDC         the functional constraints as the flow        ``kampar_mxu/final.sdc``,
               wrote them after routing                      ``mxu_partition/final.sdc``
   ==========  ============================================  =================================================

The constraints of both modes stand in the repository, one file for each level
and mode (``flow/constraints/kampar_mxu.func.sdc`` and
``flow/constraints/kampar_mxu.shift.sdc``). The kit has one set of extraction
rules, so one SPEF serves every corner. Each Liberty model is written in a
session of its own from the functional constraints without port drivers. The
macros inside have typical timing only, derated by 10 percent for the slow
corner, so the Liberty models are estimates where a path touches a macro.

3 Clock and reset
=================

``clk`` is the tile's only clock and is used on its rising edge, at 900 MHz
(1.111 ns) in functional mode and at 100 MHz (10 ns) in scan shift. The tile
contains no divider and no second clock domain. Its clock tree starts at the
``clk`` pin. The insertion delay from that pin to the tile's registers,
partitions included, is listed below from the top's Liberty models, for a
rising edge with zero transition at the pin.

.. table::

   ======  ===========  ===========
   Corner  Minimum      Maximum
   ======  ===========  ===========
   SS      290 ps       372 ps
   FF      187 ps       236 ps
   ======  ===========  ===========

``rst_n`` is synchronous and active low. The tile contains no reset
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

4 Port timing
=============

The budgets at the tile's ports are listed below. Delays are measured against
the mean clock arrival at the tile's port registers.

.. table::

   =========  =========================================  ===========  ==========  ==========  ================
   Direction  Ports                                      ``func``     ``func``    ``shift``   Electrical
                                                         maximum      minimum     maximum
   =========  =========================================  ===========  ==========  ==========  ================
   input      ``in_valid``, ``in_first``, ``in_data``,   450 ps       0           4 ns        driven by
              ``out_ready``, ``rst_n``, ``scan_en``,                                          BUFx2_ASAP7_75t_L
              ``scan_in``
   output     ``in_ready``, ``out_valid``,               500 ps       0           4 ns        5 fF load
              ``out_last``, ``out_data``, ``scan_out``
   =========  =========================================  ===========  ==========  ==========  ================

The input delay is the part of the cycle that the router's register and wire
take before the tile's pin. The output delay is the part that the router's
wire and setup take after it, so the tile's outputs settle within 611 ps of
the clock edge. A difference between the router's clock arrival and the
tile's mean arrival comes out of these budgets, and the integrator must keep
it within them.

Every output is driven from a register inside the tile, and no path runs from
an input port to an output port without a register. The valid/ready
handshakes therefore form no combinational loop with the router.

5 NoC router
============

A NoC router abuts the tile on the ingress at the south edge and on the
egress at the north edge. The ingress pins lie below the south-west pocket
and the central channel, between x = 2.16 um and 184.84 um, and the egress
pins above the central channel and the north-east pocket, between
x = 173.12 um and 326.97 um. Every pin is on M5, and each bus runs in
ascending bit order from west to east. The exact places are given in the
LEF.

The router must send packets framed as *Kampar-MXU interface*, section 2,
defines them, and must allow ``in_ready`` to stay low for many cycles. The
tile holds it low while a load waits for a busy bank or a LAUNCH waits for a
full job queue, and it has no time-out. The egress holds its beat while
``out_ready`` is low. When ``out_ready`` stays low, the egress FIFO fills and
the tile stops issuing drain rows, so results are never lost.

6 Scan
======

The tile has 20 scan chains, shifted at 100 MHz with ``scan_en`` high. They
are listed below with their lengths in the routed run at commit 15e8edd.
Every partition is the same hardened block, so its four chains have the same
lengths in each instance.

.. table::

   =================================  ==========  ======  ==========================  ====================
   ``scan_in`` and ``scan_out`` bits  Level       Chains  Flops per chain             Inverting chain
   =================================  ==========  ======  ==========================  ====================
   [3:0]                              u_part0     4       1,134, 1,134, 1,134, 1,135  [3]
   [7:4]                              u_part1     4       1,134, 1,134, 1,134, 1,135  [7]
   [11:8]                             u_part2     4       1,134, 1,134, 1,134, 1,135  [11]
   [15:12]                            u_part3     4       1,134, 1,134, 1,134, 1,135  [15]
   [19:16]                            top         4       447, 448, 448, 448          [16]
   =================================  ==========  ======  ==========================  ====================

Every scan flop has an inverted output, so a bit is inverted at each flop of
a chain and leaves a chain of odd length inverted. The lengths and the order
of the flops are those of the stitched netlist, and they change whenever the
layout is built again.

``scan_en`` is not registered inside the tile. It drives every scan enable
and every clock gate test enable through a buffer tree, and every clock gate
is open while it is high. It must be held low in functional operation, where
``scan_in`` is ignored and ``scan_out`` follows internal state.

7 Power
=======

The tile's supplies are the kit's ``VDD`` and ``VSS``. M8 and M9 carry only
power, and the tile is fed from bumps of each rail on a 50 um pitch, which
land on its M9 straps. The VSS bumps are offset from the VDD bumps by half a
pitch in both directions, and each bump is 16 um wide. The feed points of
the drop analysis are written from the routed M9 straps under the bumps by
``make kampar_mxu-sources``. The static drop inside the tile is limited to
3 percent of the supply, counted from those bumps to the cells, of which
2 percent is allowed in the top and 1 percent in the partitions. The drop
above the bumps is outside this budget. The macro power used for the drop
analysis is given in *Kampar-MXU specification*, section 8.3. The tile's
power on the workload is still open (section 9).

8 Keep-out
==========

A 30 x 30 um area in the north-east corner of the tile, from x = 327.97 um
and y = 163.32 um to the corner, is kept out for the process monitor and
thermal sensor, which the integrator places. It holds no
cell or macro of the tile, the tile's routing on M1 to M4 is blocked there,
and no pin lies on its edges. The tile's wires on M5 to M9 may cross it, so
the monitor and sensor must be wired on M1 to M4, through the north or east
edge of the tile.

9 Assumptions and open items
============================

An integrator must not assume any of the following:

* SRAM contents after power-up. The A banks, B banks and accumulators are
  undefined after power-up, and reset does not change them. The first job
  after power-up on each accumulator row must therefore have the clear flag
  set.
* The peak throughput at all times. It is reached only while rows issue back
  to back, and a first row after idle is held for up to 8 cycles.
* A bounded wait on either port, as section 5 describes.
* Synchronizers on any input. Every input must be synchronous to ``clk``.
* Scan chains in the RTL. ``scan_out`` is 0 there, and only the netlist
  carries the chains.
* Test patterns. No ATPG patterns are delivered with the tile.

The items that are still open are listed below.

.. table::

   ==================================  ==============================================================
   Item                                State
   ==================================  ==============================================================
   sign-off                            Neither level has passed a whole sign-off run. In the runs
                                       recorded so far the partition's testbench checks did not run,
                                       and the tile's gate-level simulation failed on an assertion of
                                       ``mxu_column`` (*Partition back end: clock tree to GDS*,
                                       section 5, and *Tile back end: clock tree to GDS*, section 5).
   static drop inside the partition    not yet checked, because the partition's testbench checks,
                                       which give its activity, did not run
   power on the workload               the partitions' share not yet measured, for that reason
   scan shift simulation               passed on an earlier routed run, not yet repeated on the
                                       netlists of commit 15e8edd
   macro timing                        typical views only, so every timing figure through a macro is
                                       an estimate
   ==================================  ==============================================================
