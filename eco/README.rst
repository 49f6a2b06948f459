..
   ============================================================================
   README.rst : record of the ECO patches
   ============================================================================

===========
ECO patches
===========

``eco1.patch`` is the record of release 1.1's change, ECO 1: a LAUNCH is
refused while an error is pending or when its span check fails, and returns
one status beat with code 12 (REFUSED) in queue order (*Kampar-MXU
interface*, section 4.1). It changes the decoder and its package in
``rtl/`` and the testbench and its model in ``tb/``.

In release 1.1 the patch was applied by ``make`` to a copy of the released
tree, and a script changed release 1.0's routed tile (*Kampar-MXU flow
guide*, section 8). The patch is now folded into ``rtl/`` and ``tb/``, whose
files match the patched ones, so the current ``Makefile`` does not apply it.

Release 1.1 rebuilds from its own commit, 39d344f (tag ``v1.1``)::

   git checkout v1.1 && make signoff

``eco2.patch`` is the record of ECO 2: bits [31:16] of a CONFIG value are
reserved, a CONFIG to a legal index with legal fields that sets one is
dropped with code 13 (RESERVED), and the revision field moves from 0 to 1
(*Kampar-MXU interface*, sections 3 and 10). It changes the decoder and the
package in ``rtl/`` and the testbench and its model in ``tb/``.

In release 1.4 the patch was applied by ``make`` to a copy of the base,
revision 0, and a scripted stage made the change on the routed base tile in
the metal and via layers alone, as level ``kampar_mxu_eco2`` (*Kampar-MXU
flow guide* of release 1.4, section 11.2). Release 1.5 folds ECO 2 into
``rtl/`` and ``tb/`` as ECO 1 was folded: their files match the patched
ones, the base itself reads revision 1, the level ``kampar_mxu_eco2`` is
withdrawn and the current ``Makefile`` does not apply the patch.
``tests/probes/reserved_on_base.sh`` takes the patch's ``rtl/`` hunks back
on a copy of ``rtl/`` to show the ``reserved`` test failing on release
1.4's decoder.

ECO 2's mapping and metal stage cannot run on the new base, where the change
is already in the RTL and revision bit 0 already sits on its tie-high cell.
Their files, listed below, were removed from main and stay in release 1.4's
commit 68183db (tag ``v1.4``).

.. table::

   ================================  ================================================
   File                              Content
   ================================  ================================================
   ``flow/scripts/eco2.tcl``         ECO 2 mapped onto spare cells of the routed base
   ``flow/scripts/eco2_load.tcl``    the spliced DEF read into the ECO's database
   ``flow/scripts/picture_eco.tcl``  picture of the spare cells that an ECO uses
   ``eco/eco2_logic.sv``             the change on the base netlist's signals
   ``eco/eco2_gates.v``              the change mapped by hand onto four clusters
   ================================  ================================================

Release 1.4, both levels and the ECO tile, rebuilds from that commit::

   git checkout v1.4 && make signoff

The general parts of the metal ECO method stay in main and run on the
release 1.5 base, so that a later metal ECO starts from a method that is
seen to work:

* ``make eco-route-trial`` routes the nets of a stand-in ECO beside the
  decoder of the routed tile with every other net held, clock nets
  included, splices their wiring into the tile's DEF, reads it back,
  compares the clock sinks' arrivals with the tile's and merges the spliced
  DEF to GDS;
* ``make base-layers-xor`` compares every GDS layer and datatype but M1 to
  M9 and V1 to V9 of an ECO with its base;
* ``make eco-method`` runs both on the base tile, then each of their probes
  on good, damaged and restored input.
