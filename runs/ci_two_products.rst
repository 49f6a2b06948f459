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

3 Run 4
=======

Run 4 ran alone on an idle machine, on a clean clone of commit bd82593 with
an empty home folder, through ``.ci/run``. Its lanes differ from run 3's in
two ways. Each tile's planted faults run at the end of its product's layout
lane on 3 sign-off cores (``FAULT_CORES``), and no longer after mutants in
the function lane, and the unit benches take a lane of their own from the
start. The derivative's function lane also runs coverage, since its RTL is
frozen. The step times are listed below in seconds.

.. table::

   ==========================  ==========  ==========
   Step                        Base        Derivative
   ==========================  ==========  ==========
   partition function          291         287
   tile function               589         587
   function lane               880         874
   partition flow              84          82
   partition early             170         181
   tile synthesis              144         162
   tile early                  85          88
   tile planted faults         567         562
   layout lane                 1,050       1,075
   ==========================  ==========  ==========

The unit benches' lane took 392 seconds (grade check 1, model check 27,
column check 66, unit checks 184, control checks 114). All 20 steps passed
in 1,081 seconds by the script's clock and 1,100 seconds (18.3 minutes)
from the start of ``.ci/run`` to its end, within the aim of 20 minutes. The
layout lanes now set the total, and the planted faults are their longest
step.

4 Open
======

Runs 1 to 3 missed the aim on a shared machine, and run 4 met it alone on
an idle one with the first lever of run 3's list taken: the planted faults
moved to the layout lanes. The other levers, more sign-off cores for the
function lanes and the derivative's planted faults run only in ``make
signoff``, are left for a later need. The margin is about 100 seconds, so a
longer bench or a slower machine would take it.

The derivative tile's configuration reads
``signoff/kampar_mxu_r256.sources.toml``, which ``make
kampar_mxu_r256-sources`` writes from the routed tile. Without that file the
tile's function and early steps fail, as in runs 1 and 2.
