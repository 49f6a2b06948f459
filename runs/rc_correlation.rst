..
   ============================================================================
   rc_correlation.rst : estimated against extracted parasitics, by net class
   ============================================================================

=============================================
RC correlation of the partition and the tile
=============================================

1 Measurement
=============

The routed databases of the signed-off build (runs 9 to 12) were compared
with sign-off's extraction at SS. Sign-off's slack check was run alone on
each level to write its parasitics, and passed on both (setup slack 175.6 ps
on the partition, 138.2 ps on the tile). The targets check gave the recorded
figures again::

   mxu_partition  rc_capacitance_percent  +0.4   +- 5   pass  1314 nets over 20 um, mean 7.89 fF extracted
   mxu_partition  rc_slack_ps             -9.2   +- 10  pass  mean over 500 worst endpoints, worst 175.6 ps extracted
   kampar_mxu     rc_capacitance_percent  -2.8   +- 5   pass  2807 nets over 20 um, mean 5.54 fF extracted
   kampar_mxu     rc_slack_ps             +1.1   +- 10  pass  mean over 500 worst endpoints, worst 128.9 ps extracted

The difference was split with ``flow/checks/rc_split.tcl``, which reads the
same database, parasitics and wire values as the targets check and writes its
tables to ``RC_REPORT``. It prices every routed net both ways, parts the
slack of the 500 worst endpoints along their paths, and times the design
again with the extracted capacitance put on one class of nets at a time.
Each level takes under 20 s.

2 Cause
=======

On the partition the difference lies in the data cells. The launch and
capture clocks are both about 8 ps late in the estimate and cancel, and the
wire delays agree within 0.5 ps, so resistance is not the cause. The parts
of the worst paths are listed below, estimated less extracted, in ps per
endpoint.

.. table::

   ===============  ======  =====
   Part of path     Before  After
   ===============  ======  =====
   launch clock     +8.43   +8.37
   clock to output  -0.90   -1.06
   data cells       +9.81   +8.36
   data wires       +0.53   +0.63
   capture clock    +8.17   +8.12
   CRPR             +0.66   +0.66
   setup            +0.15   +0.14
   slack            -9.19   -7.67
   ===============  ======  =====

Over every signal net the estimate lies 1.2 % above extraction, but one class
carries most of the excess. Nets that reach a full adder (FAx1) are priced
19.8 % high, 26.5 aF per adder pin, while the other nets up to 5 um lie
within 1 %. The adder's inputs are M2 bars across the cell, which the router
joins at the nearest point, but the placement estimate runs its Steiner tree
from the centre of each pin. The carry-save tree is built of these cells, and
7 of the 19 stages of a worst path drive an adder net. With the extracted
capacitance put on the adder nets alone the mean moves from -9.2 to -2.8 ps.
Every other class moves it by 2.2 ps or less, as listed below.

.. table::

   ======================  =====  ==============
   Extracted C on          Nets   Slack (ps)
   ======================  =====  ==============
   none                    0      -9.19
   full-adder nets         8075   -2.75
   other nets, 0-5 um      17694  -8.19
   nets of 5-20 um         3916   -6.98
   nets of 20-50 um        682    -8.58
   nets over 50 um         458    -9.41
   clock nets              268    -9.19
   ======================  =====  ==============

A second, smaller cause lay in the signal wire value itself. It was one
mean for both levels, taken over the signal nets above 20 um of the partition
and the top together, and gave 6.9 % of the wire to M7 at 0.222 fF/um. The
partition has no M7, and 43 % of its long signal wire runs on M6. Its own
share gives 0.1510 fF/um against 0.1541 fF/um.

3 Correction
============

``flow/setup/make_tech.py`` now holds the routed share per layer and the
cuts per um of each level, measured by the split on the nets above 20 um,
and ``rc.tcl`` sets the signal wire of the level that reads it. The layer
values and their capacitance factors are unchanged. The signal wire values
before and after are listed below.

.. table::

   ==============  ===============  ===============  ===============
   Level           Before           After            Change in C
   ==============  ===============  ===============  ===============
   mxu_partition   27.45 ohm/um,    27.96 ohm/um,    -2.0 %
                   0.1541 fF/um     0.1510 fF/um
   kampar_mxu      27.45 ohm/um,    26.91 ohm/um,    +1.0 %
                   0.1541 fF/um     0.1556 fF/um
   ==============  ===============  ===============  ===============

The adder nets are not corrected. The placement estimate has one value per
um and places each pin at its centre, so a value low enough for the adder
nets would price every other net low, and the nets above 20 um would leave
the 5 % limit. An estimate from the global routes places the pins on the
routing grid and prices the adder nets about 7 % high. Run on the final
partition with the earlier values, it gave -7.6 ps and +0.8 %. The check
keeps the placement estimate, on which the placement and clock tree margins
are judged.

4 Results
=========

The figures of both levels before and after the change are listed below, on
the same routed databases and extracted parasitics.

.. table::

   ===================================  ======  ======  ======  ======
   Level                                mxu_partition   kampar_mxu
   -----------------------------------  --------------  --------------
   Figure                               Before  After   Before  After
   ===================================  ======  ======  ======  ======
   rc_capacitance_percent (nets > 20)   +0.4    -1.6    -2.8    -1.9
   rc_slack_ps (500 worst)              -9.2    -7.7    +1.1    +0.5
   C, every signal net (%)              +1.2    -0.8    -4.2    -3.2
   C, full-adder nets (%)               +19.8   +17.4   +25.7   +26.9
   C, other nets of 0-5 um (%)          -0.6    -2.6    +0.3    +1.3
   C, nets over 50 um (%)               -2.5    -4.5    +3.5    +4.5
   C, clock nets (%)                    +12.5   +10.9   +12.8   +13.4
   data cells on the worst paths (ps)   +9.81   +8.36   -4.00   -3.32
   ===================================  ======  ======  ======  ======

The partition's slack difference falls by 1.5 ps to 7.7 ps, of which about
6 ps lie on the adder nets. The tile has few adders (187 nets) and its long wire now
carries its own M7 share.

5 Effect on the stages and open points
======================================

The signal wire value is read by synthesis and by every layout stage, so the
next build redoes both levels from synthesis. On the partition the wires are
priced 2 % lower and its estimated slack at synthesis, placement and clock
tree should rise by 1 to 2 ps. The tile's wires are priced 1 % higher, which
should cost it under 1 ps. Its synthesis estimate (169.8 ps against 167 ps)
is the nearest margin to watch. The placement estimate of the partition's
adder tree stays pessimistic by about 6 ps per path, so repair at placement
may still upsize cells in that tree.

No layout was rebuilt with the new values, so every figure here is the new
estimate on the signed-off layouts, and the layouts' own figures and sign-off
were not rerun. At the tile the clock trees are estimated 20 to 30 ps late on
both edges, which cancels in the mean. Paths through the SRAM macros rest on
their typical-only timing views and are estimates.
