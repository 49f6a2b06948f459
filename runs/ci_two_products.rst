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

Every run below started from a clean clone with an empty build folder. In
runs 1 and 2 the derivative's RTL and floorplan had not landed on this
branch, so its steps failed within seconds, and in run 2 a second clean
clone ran the base's steps in the derivative's lanes, without coverage, as
the derivative's load. Run 3 ran on a merge of this branch with the
branches that hold the derivative's RTL, bench, floorplan and feed points,
so both products ran their own steps. The machine was shared with other
work throughout (in run 3 a whole sign-off of the derivative's partition),
at a load average of 13 to 30 on its 15 cores, so every time below is
longer than on an idle machine.

* Run 1, commit 56c5238 with the first lane script: three lanes, the unit
  benches, the base and the derivative, each product's steps in turn with 5
  threads and 5 sign-off cores.
* Run 2, commit 7ad895f: four lanes, a function lane and a layout lane for
  each product (5 sign-off cores and 2 layout threads), the unit benches
  after the base's layout steps.
* Run 3, the lanes of run 2 on commit 3bed661 merged with the derivative's
  branches, with the revision bench's fix of commit 91d1a52.

The step times are listed below in seconds, with release 1.5's serial run
beside them. Run 2 gives the twin's figure in parentheses, and run 3 the
derivative's.

.. table::

   ==========================  ===========  =====  ===============  ===============
   Step                        Release 1.5  Run 1  Run 2            Run 3
   ==========================  ===========  =====  ===============  ===============
   partition function          126          386    544 (376)        334 (267)
   tile function               380          779    971 (1,034)      1,338 (1,340)
   partition flow              48           55     144 (143)        73 (69)
   partition early             75           96     341 (357)        235 (243)
   tile synthesis              210          104    223 (212)        206 (242)
   tile early                  42           54     73 (74)          168 (189)
   unit benches, five steps    304          516    378              682
   base function lane          --           --     1,515            1,672
   base layout lane            --           --     1,159            1,364
   second function lane        --           --     1,410            1,607
   second layout lane          --           --     786              743
   total                       1,191        1,490  1,538            1,690
   ==========================  ===========  =====  ===============  ===============

Run 1 carried one product's load and took 1,490 seconds, since each
product's steps ran in turn. Run 2 split each product into two lanes and
carried both products' load in 1,538 seconds (25.6 minutes). Run 3 passed
all 18 steps, both products' own, in 1,690 seconds (28.2 minutes), with 177
minutes of processor time, against an aim of 20 minutes.

2 Diagnosis
===========

The function lanes set the total. In run 3 mutants took 910 and 862
seconds of the two tile runs at 5 cores, and the planted faults 424 and
475 seconds beside them, where release 1.5's run had the whole machine for
298 and 118. The layout lanes ended after 743 and 1,364 seconds and left
their cores idle for the rest. The early sign-off of a level took 168 to
243 seconds at 2 cores, against 42 to 96 with the whole machine.

3 Open
======

The 20-minute aim is not met in these runs. Their 177 minutes of processor
time need at least 12 minutes on 15 idle cores, so the time is to be
measured again at the derivative's landing on an otherwise idle machine.
If it is still over the aim, the levers in order are the tile's planted
faults run as a sign-off run of their own in the layout lane once its
steps are done, more sign-off cores for the function lanes
(``FUNCTION_CORES``), and the derivative's planted faults moved to ``make
signoff`` alone, where every whole run judges them.

The derivative tile's configuration reads
``signoff/kampar_mxu_r256.sources.toml``, which ``make
kampar_mxu_r256-sources`` wrote from the derivative's first routed pass on
the floorplan's branch. Without that file the tile's function and early
steps fail, as in runs 1 and 2.
