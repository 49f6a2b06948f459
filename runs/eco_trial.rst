..
   ============================================================================
   eco_trial.rst : ECO stage on a routed partition with forced violations
   ============================================================================

==========================================
ECO stage trial on the routed partition
==========================================

1 Run
=====

The routed partition met every limit, so its ECO stage found nothing to
repair and kept the database. To see the repair branch work, the stage was
run once on a copy of the filled partition with the setup uncertainty raised
from 30 to 260 ps after the constraints were read. Nothing of this run was
kept.

The stage extracted the parasitics, repaired setup and hold on them, removed
the wires of every net whose cells were resized, moved or added, routed the
changed nets again from an incremental global route and filled the rows.
The router's violations fell to none in eight passes::

   eco: 2079 nets to route again
   [INFO DRT-0199]   Number of violations = 149.
   ...
   [INFO DRT-0199]   Number of violations = 0.

2 Results
=========

The figures before and after the stage, on extracted parasitics, are listed
below. The run took 17 s on 8 threads.

.. table::

   ========================  ========  ========
   Figure                    Before    After
   ========================  ========  ========
   setup WNS, SS (ps)        -68.8     -0.5
   hold WNS, FF (ps)         5.3       9.2
   slew violations           0         0
   capacitance violations    0         0
   router violations         --        0
   ========================  ========  ========

The setup miss that was left (0.5 ps) is in the range that one round of
repair on extracted parasitics leaves. Opens and shorts of the rerouted nets
were not traced by sign-off in this trial.
