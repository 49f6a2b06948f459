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

``eco2.patch`` is ECO 2 of release 1.4: bits [31:16] of a CONFIG value are
reserved, and a CONFIG to a legal index with legal fields that sets one is
dropped with code 13 (RESERVED), and the metal revision moves from 0 to 1
(*Kampar-MXU interface*, section 10). It changes the decoder and the package
in ``rtl/`` and the testbench and its model in ``tb/``. ``make`` applies it
to a copy under ``build/kampar_mxu_eco2/src``, and ``rtl/``, ``model/`` and
``tb/`` stay those of the base, revision 0.

``eco2_logic.sv`` restates the change on the base netlist's signals: the
next state of ``config_written_q`` and of ``error_q`` bits 0, 2 and 3, and
the config clock gate's enable. Synthesis maps it onto the kinds of the
spare cells, and the metal stage puts it on spare cells of the routed base
tile (*Kampar-MXU flow guide*, section 11.2).
