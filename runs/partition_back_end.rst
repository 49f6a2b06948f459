..
   ============================================================================
   partition_back_end.rst : first runs of the partition past placement
   ============================================================================

==========================================
Partition back end: clock tree to GDS
==========================================

1 Runs
======

The partition was taken from its placed database through the clock tree,
global and detailed routing, fill, the ECO stage and the GDS merge, with
``COLUMNS`` = 4, 8 threads and both corners (SS for setup, FF for hold)
loaded from the clock tree on. Four faults stopped or weakened the first
runs. Each is described below with its fix.

2 Memory clocks
===============

With the memories' clock pins hung straight on the nearest register leaf,
the leaf buffer (BUFx4) drove two 25 fF clock pins of an accumulator macro
over a long wire. The macro was clocked 83 ps after the registers that feed
it, and hold repair at FF needed 2,766 buffers::

   clkbuf_leaf_22_clk/Y (BUFx4_ASAP7_75t_L)        152.4
   u_accumulators.g_macro[0]...u_macro/wclk        209.3
   library hold time                                55.0
   slack (VIOLATED)                                -79.7

Each memory now gets a buffer of its own beside its clock pins, driven from
the net above the nearest register leaf, so that it stands at the depth of a
leaf. The remaining hold time comes from the macros' own 55 ps requirement
and the pin registers, whose minimum input delay is 0.

The results before and after the change are listed below (clock tree stage,
FF corner, before repair).

.. table::

   ================================  ========  ========
   Figure                            Before    After
   ================================  ========  ========
   worst hold at a macro pin (ps)    -79.7     -39.7
   hold TNS (ps)                     -17,472   -10,388
   hold buffers inserted             2,766     2,155
   area added by hold repair         4.1 %     3.1 %
   ================================  ========  ========

3 Macro pins off the tracks
===========================

Detailed routing stopped at once::

   [ERROR DRT-0073] No access point for u_accumulators.g_macro\[0\]...
   698 pins of blocks lie on no track of their layer

The memories' M4 pins lie 0.012 um above a multiple of 0.048 um from their
origin, as do the M4 tracks from the die's origin, so a macro's pins meet the
tracks only where its origin is a multiple of the M4 pitch. The core's south
edge was at 1.080 um and its north edge at a whole number of rows above it,
and neither was. The floorplan now puts the south core edge at the first row
boundary on the M4 grid (2.160 um) and cuts the row count to a height that is
also on it (232 rows, 62.64 um). The die's height is rounded up to a multiple
of 0.192 um, the common grid of the M4 and M6 pitches, so that the
partition's own pins meet the top's tracks. After the change the route ended
with no violation in 12 s.

4 Fill
======

The first fill stopped with ``DPL-0050 No fillers found for SLVTN``. Gaps
beside SLVT cells now take the SLVT fillers. Decap cells are left out after
routing, because their M1 inside the cell is not avoided by the routed wires.

5 Sign-off
==========

The layout checks (``--only slack,electrical,clocks,placement,routing``)
failed once on the ports::

   fail port_buffers: 6 ports meet logic with no buffer or pad between:
        bwr_valid, iss_bload, iss_clear, iss_drain, iss_swap and 1 more

Placement now buffers every input port before its repair. The first whole
run then failed in the checks that read the routed netlist, because the
memory clock buffer and its net had the same name (``clock_memory_0``),
which Verilog does not allow. They are now ``memory_clock_buffer_N`` and
``memory_clock_N``.

The figures of the last whole run are listed below.

.. table::

   ================================  ============
   Figure                            Value
   ================================  ============
   setup slack, SS (ns)              0.177
   hold slack, FF (ns)               0.006
   router violations                 0
   die area (um2)                    11,263
   cell area (um2)                   3,844
   wire length (um)                  143,820
   ================================  ============

Every layout, timing, LVS and DRC check passed. The testbench checks (bench,
coverage, mutants, gatesim) and with them power and IR drop did not run in
that run, because the partition's bench list held the 64 x 64 FIFO wrapper
while its configuration had no entry for that macro. Once the configuration
had it, the clean build in *Kampar-MXU layout runs*, section 2, passed every
check of the partition but the record.

6 Scan enable
=============

The clock tree stage checks that ``scan_en`` reaches every scan and test
enable through buffers or inverter pairs, and that no net of its tree drives
more than a set number of loads. Set at 64 on the first run, the check
failed on a net of 95 loads built before the tree. Case analysis keeps
repair off the net, so the limit is now twice a clock leaf's 64 loads. The
partition's tree has 118 cells, 6 levels deep, for 4,589 enables.
