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
