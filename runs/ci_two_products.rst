..
   ============================================================================
   ci_two_products.rst : continuous integration of both products
   ============================================================================

==================================================
Continuous integration of two products
==================================================

1 Runs
======

Release 1.5's continuous integration ran its eleven steps one after another
in 1,191 seconds, 380 of them the tile's function sign-off with mutants and
210 the tile's synthesis. The derivative adds the same steps for two more
levels, so its steps run beside the base's.

Both runs below started from a clean clone with an empty build folder.
The derivative's RTL and floorplan had not landed, so its steps failed
within seconds. In the second run a second clean clone ran the base's steps
in the derivative's lanes, without coverage, as the derivative's load. The
machine was shared with other work throughout, at a load average of 13 to
30 on its 15 cores, so every time below is longer than on an idle machine.

* Run 1, commit 56c5238 with the first lane script: three lanes, the unit
  benches, the base and the derivative, each product's steps in turn with 5
  threads and 5 sign-off cores.
* Run 2, commit 7ad895f: four lanes, a function lane and a layout lane for
  each product (5 sign-off cores and 2 layout threads), the unit benches
  after the base's layout steps.

The step times of both runs are listed below in seconds, with release 1.5's
serial run beside them.

.. table::

   ==========================  ===========  =====  =====================
   Step                        Release 1.5  Run 1  Run 2
   ==========================  ===========  =====  =====================
   partition function          126          386    544 (twin 376)
   tile function               380          779    971 (twin 1,034)
   partition flow              48           55     144 (twin 143)
   partition early             75           96     341 (twin 357)
   tile synthesis              210          104    223 (twin 212)
   tile early                  42           54     73 (twin 74)
   unit benches, five steps    304          516    378
   base function lane          --           --     1,515
   base layout lane            --           --     1,159
   twin function lane          --           --     1,410
   twin layout lane            --           --     786
   total                       1,191        1,490  1,538
   ==========================  ===========  =====  =====================

Run 1 carried one product's load and took 1,490 seconds, since each
product's steps ran in turn. Run 2 split each product into two lanes and
carried both products' load in 1,538 seconds (25.6 minutes), against an aim
of 20. Its processor time was 84.4 minutes in the real clone and 66.2 in
the twin.

2 Diagnosis
===========

The function lanes set the total. Mutants took 650 and 677 seconds of the
two tile runs at 5 cores, where release 1.5's run had the whole machine.
The layout lanes ended after 786 and 1,159 seconds and left their cores
idle for the rest. The early sign-off of the partition took 341 seconds at
2 cores, against 96 at 5.

3 Open
======

The 20-minute aim is not shown met. The time is to be measured again at the
derivative's first landing, on an otherwise idle machine, with the
derivative's own RTL and bench. If it is still over the aim, the levers in
order are more sign-off cores for the function lanes once the layout lanes
are done (``FUNCTION_CORES``), and the derivative's planted faults moved to
``make signoff`` alone, where every whole run judges them.

The derivative tile's function and early steps cannot read its configuration
until ``signoff/kampar_mxu_r256.sources.toml`` is written from its routed
layout (``make kampar_mxu_r256-sources``) and committed. Until then they
fail.
