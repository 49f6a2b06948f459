..
   ============================================================================
   eco_route_trial.rst : ECO route with held wires on the routed tile
   ============================================================================

==========================================
ECO route trial on the routed tile
==========================================

1 Run
=====

The ECO route stage routes only the nets that an ECO touched. It reads the
ECO's DEF in a session of its own, turns every other net (clock, partition
and tie nets too) into special wiring of exactly the same shapes, routes the
listed nets, and writes their wiring, which is spliced into the ECO's DEF.
It was tried on the routed tile of release 1.3, which has no spare cells,
with a stand-in ECO in the south-west pocket: the 25 signal nets nearest the
decoder's registers lost their wires, and the scan input of three decoder
registers moved to another net of the set.

The trial runs with ``make eco-route-trial THREADS=4``. It writes the ECO's
DEF, routes it, splices it, reads the spliced DEF back into a new session
(wires of the listed nets, pins joined by metal, antennas, the router's
rule check over the whole tile), extracts both layouts as the final stage
does and compares the arrival at every clock sink at SS and FF. On 4
threads of a shared machine the whole trial took 48 to 78 s, and the
routing stage 13 to 22 s of it (its detailed route 7 to 16 s).

2 Results
=========

The figures of the stage report, the splice and the read-back DEF are
listed below.

.. table::

   ================================================  ===========
   Figure                                            Trial
   ================================================  ===========
   nets listed, given guides, routed                 25, 25, 25
   nets held, with their shapes                      12,538, 207,197
   held nets whose shapes changed                    0
   router violations                                 0
   nets left open                                    0
   NETS entries that differ from the tile's DEF      25, all listed
   rule check markers of the spliced DEF             0
   antenna violations of the listed nets             0
   clock sinks compared at each corner               1,953
   largest arrival change, SS and FF (ps)            0.032, 0.019
   sinks changed by more than 0.1 ps                 0
   ================================================  ===========

Every other NETS entry of the spliced DEF, the clock nets and the
partitions' nets among them, is byte for byte that of the tile's DEF. The
arrivals of the tile were also compared between its own parasitics and
those extracted from its DEF: they differ by 0.0002 ps at most, so the
trial's extraction is the final stage's.

3 Spacing to the clock tree
===========================

The first run routed the listed nets with the layers' own spacing. One net
(``_01639_``) then ran 0.64 um on M4 at 24 nm beside ``clknet_leaf_13_clk``,
whose rule asks for 48, and added 0.07 fF to it. The 22 sinks of that leaf
were up to 0.117 ps later at SS, over the 0.1 ps bound (late arrival
before and after, early before and after, change)::

   SS   u_decoder.launch_code_q[2]$_DFF_P_/CLK   356.4819   356.5988   308.2904   308.3963     0.1169

The router keeps only a layer's own spacing to special wires, so the stage
now gives the listed nets, for the route, the clock rule's spacing on the
clock layers (M4 to M7). The largest change fell to 0.032 ps. Obstructions
over the held clock shapes with the rule's spacing were tried first and
dropped: the router counted 5,194 violations of the held clock wires
against their own obstructions. Below M4 the rule is not kept, and the
stage lists such places: three shapes of ``_01648_`` on M2 beside
``clknet_4_0__f_clk``.

4 Comparison
============

The same ECO was routed once more by the method of release 1.1 (an
incremental global route and a detailed route of the routed tile), and once
with the decoder's clock leaf routed anew as well. The largest arrival
changes are listed below.

.. table::

   ========================================  ==========  ==========  =================
   Route                                     SS (ps)     FF (ps)     Other nets moved
   ========================================  ==========  ==========  =================
   other wires held, clock spacing           0.032       0.019       0
   other wires held, layer spacing only      0.117       0.058       0
   incremental, release 1.1                  0.097       0.046       0
   other wires held, clock leaf routed anew  1.460       0.811       0
   ========================================  ==========  ==========  =================

The incremental route moved no other net in this trial, so the trial does
not reproduce the neighbour that ECO 1 moved. A clock leaf routed anew moved
its 22 sinks by up to 1.46 ps, which the arrival comparison fails.

5 Checks on damaged inputs
==========================

Each check was run on the trial's files, on a damaged copy and on the files
again (``tests/probes/probe.sh NAME``). Each passed, failed and passed.

.. table::

   ===============  ==========================================  ==============================================================
   Probe            Damage                                      Line of the damaged run
   ===============  ==========================================  ==============================================================
   eco_wired        the tile's DEF given as the ECO's DEF       ``eco_route: listed net _05742_ still has wires``
   eco_splice       one listed net taken out of the routed DEF  ``def_splice: 12563 nets in ... eco.def, 12562 in ... routed.def``
   eco_open         the four VIA23 of ``_05742_`` taken out     ``nets_open 1``, ``open _05742_``
   clock_reroute    the decoder's clock leaf routed anew        ``44 sink arrivals changed by more than 0.1 ps``
   ===============  ==========================================  ==============================================================

6 Not checked
=============

The trial ran on release 1.3's tile, not on the base with spare cells, and
its ECO changes no logic. Sign-off did not run on the spliced DEF, and
setup and hold slack were not compared. The shape check of held nets and
the router's violation count were not seen to fail.
