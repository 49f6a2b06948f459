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

The tile is not yet signed off. Every figure below that a run will give is
marked open, and section 9 lists what is still open.

2 Views
=======

The Makefile builds the hand-off views from a clean checkout. They are listed
below.

.. table::

   ==========  ============================================  =======================
   View        Content                                       Corners or modes
   ==========  ============================================  =======================
   GDS         the top's layout with the partitions merged
   LEF         the top's abstract, and the partition's
   Liberty     the top's timing model, and the               SS 0.63 V 100 C,
               partition's                                   FF 0.77 V 0 C
   netlist     routed Verilog of the top and of the
               partition, with the scan chains stitched
   SPEF        parasitics of the top and of the              maximum RC at SS,
               partition                                     minimum RC at FF
   SDC         the tile's constraints                        ``func``, ``shift``
   ==========  ============================================  =======================

The macros inside have typical timing only, derated by 10 percent for the
slow corner, so the Liberty models are estimates where a path touches a
macro.

3 Clock and reset
=================

``clk`` is the tile's only clock and is used on its rising edge, at 900 MHz
(1.111 ns) in functional mode and at 100 MHz (10 ns) in scan shift. The tile
contains no divider and no second clock domain. Its clock tree starts at the
``clk`` pin, and its insertion delay comes from the routed run.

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
and the central channel, and the egress pins above the central channel and
the north-east pocket. Their order and layers are given in the LEF.

The router must send packets framed as *Kampar-MXU interface*, section 2,
defines them, and must allow ``in_ready`` to stay low for many cycles. The
tile holds it low while a load waits for a busy bank or a LAUNCH waits for a
full job queue, and it has no time-out. The egress holds its beat while
``out_ready`` is low. When ``out_ready`` stays low, the egress FIFO fills and
the tile stops issuing drain rows, so results are never lost.

6 Scan
======

The tile has 20 scan chains, shifted at 100 MHz with ``scan_en`` high. They
are listed below. The lengths are estimated from a fifth of the estimated
cells being flops, and none may exceed 2,000 flops.

.. table::

   =================================  ==========  ======  =================
   ``scan_in`` and ``scan_out`` bits  Level       Chains  Length, estimate
   =================================  ==========  ======  =================
   [3:0]                              u_part0     4       about 1,300
   [7:4]                              u_part1     4       about 1,300
   [11:8]                             u_part2     4       about 1,300
   [15:12]                            u_part3     4       about 1,300
   [19:16]                            top         4       about 700
   =================================  ==========  ======  =================

Every scan flop has an inverted output, so a bit is inverted at each flop of
a chain and leaves a chain of odd length inverted. The final lengths come
from the stitched netlist.

``scan_en`` is not registered inside the tile. It drives every scan enable
and every clock gate test enable through a buffer tree, and every clock gate
is open while it is high. It must be held low in functional operation, where
``scan_in`` is ignored and ``scan_out`` follows internal state.

7 Power
=======

The tile's supplies are the kit's ``VDD`` and ``VSS``. M8 and M9 carry only
power, and the tile is fed from bumps of each rail on a 50 um pitch, which
land on its M9 straps. The static drop inside the tile is limited to
3 percent of the supply, counted from those bumps to the cells, of which
2 percent is allowed in the top and 1 percent in the partitions. The drop
above the bumps is outside this budget. The macro power used for the drop
analysis is given in *Kampar-MXU specification*, section 8.3, and the
tile's power on the workload comes from the routed run.

8 Keep-out
==========

A 30 x 30 um area in the north-east corner of the tile is kept out for the
process monitor and thermal sensor, which the integrator places. It holds no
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
* ``COLUMNS`` = 4. The value is set at trial synthesis, and the status beat
  reports it.
* The peak throughput at all times. It is reached only while rows issue back
  to back, and a first row after idle is held for up to 8 cycles.
* A bounded wait on either port, as section 5 describes.
* Synchronizers on any input. Every input must be synchronous to ``clk``.
* Scan chains in the RTL. ``scan_out`` is 0 there, and only the netlist
  carries the chains.
* Test patterns. No ATPG patterns are delivered with the tile.

The items that are still open are listed below.

.. table::

   ==================================  ===================================================
   Item                                Where it will be set
   ==================================  ===================================================
   ``COLUMNS`` and the cell counts     trial synthesis, recorded in the run records
   outline and pin order               fixed at RTL freeze, which is not yet declared
   chain lengths and polarities        the stitched netlist
   clock insertion delay               the routed run
   power on the workload               the routed run with extracted parasitics
   bump positions                      the top's power grid
   view file names and make target     the hand-off build
   sign-off                            a sign-off run passing at every level
   ==================================  ===================================================
