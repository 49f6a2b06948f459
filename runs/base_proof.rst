..
   ============================================================================
   base_proof.rst : the base tile held to release 1.5
   ============================================================================

===================================
The base tile against release 1.5
===================================

1 Method
========

The accumulator rows became one RTL parameter for the derivative with 256
rows, and the base tile must elaborate from it to release 1.5's logic and
layout. Release 1.5 (commit 6640056) is rebuilt from its own commit under
``build/release_1.5``, both levels to GDS, and three checks hold the base to
it. The checks and what each compares are listed below.

.. table::

   =====================  ==========================================================  ==============================================
   Target                 Compared                                                    Not compared
   =====================  ==========================================================  ==============================================
   ``base-equiv``         ``1_synth.v`` of both levels: equivalence with registers    the scan and layout netlists, and the
                          paired by name from the first frame, no input held, then    partitions inside the top, which are boxes
                          every instance, cell, pin, net, port and assignment         at their pins there
   ``partition-compare``  the partition's final DEF line for line and GDS record      the GDS header times, LEF, Liberty, netlists
                          for record                                                  and parasitics
   ``tile-compare``       the tile's final DEF and GDS in the same way, the merged    as for the partition
                          partitions included
   =====================  ==========================================================  ==============================================

A difference is listed in full in ``build/checks``: DEF statements by section
and name with their lines in both files, GDS elements by structure with
their layer, cell and place, the block whose merged layout holds each
differing structure, differing equivalence points with the suspect cells,
and instances with their cells and pins.

2 Runs
======

The rebuild of release 1.5 from an empty folder took 3 min 50 s at four
threads. Its netlists and DEFs of both levels are byte for byte those of
the release build in hand, and its GDS files are equal but for the header
times. The checks were then run on the base before and after the rows
parameter was merged (RTL commit b29ba40, merged as b8c7ada, both levels
rebuilt at eight threads). Both runs gave the same lines::

   equivalence mxu_partition: EQUIVALENT, exit 0
   module mxu_partition: 26009 instances against 26009, 22 ports against 22
   equivalence kampar_mxu: EQUIVALENT, exit 0
   module kampar_mxu: 6095 instances against 6095, 13 ports against 13
   base-equiv: PASS
   def: 732001 lines, equal
   gds: 4580972 records, equal but for the times in 183 of 183 library and structure headers
   def: 684103 lines, equal
   gds: 8549804 records, equal but for the times in 218 of 218 library and structure headers

The proof covered 9,485 compare points and 4,429 registers in the
partition, and 5,173 points and 1,943 registers in the top with eight boxes.
The synthesized netlists of the merged RTL are byte for byte release 1.5's,
so no difference is listed.

3 Probes
========

Each check was run on the good input, on a damaged copy and on the good
input again, before and after the merge. The probes and the lines that name
the damage are listed below. Every check passed, failed and passed.

.. table::

   ======================  ========================================  =============================================================
   Probe                   Damage                                    Line of the damaged run
   ======================  ========================================  =============================================================
   ``base_equiv_gate``     one AND gate of the tile's netlist made   ``suspect cell _07336_ (OR2x2_ASAP7_75t_L)`` and
                           an OR                                     ``instance: _07336_: cell AND2x2_ASAP7_75t_L against
                                                                     OR2x2_ASAP7_75t_L``
   ``partition_compare``   a filler of the partition's DEF moved     ``COMPONENTS FILLER_0_1001 differs``, x 55134 against 55188
                           a site
   ``tile_compare``        a filler of the tile's DEF moved a site   ``COMPONENTS FILLER_0_1001 differs``, x 56214 against 56268
   ``tile_compare_gds``    a partition cell moved a site in the      ``mxu_partition: only in candidate ... SREF INVx1_ASAP7_75t_L
                           tile's GDS                                at (47.790 33.480)``
   ======================  ========================================  =============================================================

Note that the GDS probe writes the whole file again through KLayout, which
puts the shapes of 121 library cells and vias in another order. These are
listed apart as order differences, and the moved cell is the only element
that one file holds alone.

4 Open
======

The bench runs of the base against release 1.5's figures are not part of
these checks. The derivative's levels are not compared with anything here.
