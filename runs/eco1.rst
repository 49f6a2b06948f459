..
   ============================================================================
   eco1.rst : ECO 1 on the routed tile of release 1.0
   ============================================================================

==============================================
ECO 1: a LAUNCH refused while an error is held
==============================================

1 Change
========

ECO 1 makes release 1.1: a LAUNCH is refused while an error code is held,
when its header cuts a load short, or when its span check fails, and it
returns one status beat with code 12 (REFUSED) in queue order
(*Kampar-MXU interface*, section 4.1). The RTL change lies in the decoder
alone. Three lines of the job queue's write change::

   push           = launch_accept || launch_refused || status_accept
   entry.status   = status_accept || launch_refused
   entry.code     = launch_refused ? ERR_REFUSED : pending_code

where ``launch_refused`` is a LAUNCH header taken with a length of 0 and a
pending code or span code other than NONE, and ``launch_accept`` now also
needs the pending code to be NONE. No port, register, memory, queue field or
partition changes. The RTL, model and bench changes stand as ``eco/eco1.patch``,
which ``make`` applies to a copy of the released trees; the released RTL,
scripts and databases are untouched, and ``make`` still builds release 1.0.

2 Patch of the routed tile
==========================

``flow/scripts/eco1.tcl`` reads the routed tile of release 1.0
(``build/kampar_mxu/final.odb``) and finds what it changes from the
decoder's registers, by name, and the netlist around them:

* the span check is the AND4 that reads the four bits of ``launch_code_q``;
  its one load is an OAI211 that forms ``push`` as
  ``~((span_ok | opcode[0]) & opcode_4_or_5 & rest)``, where ``opcode[0]``
  (the STATUS bit) comes from an inverter on ``u_ingress.main_data_q[0]``;
  the OR3 after it drives ``~push`` to the slot selects, and the script
  checks that ``~push`` reaches ``head_valid_q``, ``wait_valid_q`` and both
  slots;
* the new entry's value of each changed bit (51, the status mark, and 50 to
  47, the code) enters the waiting slot's D gate on the one input that
  depends neither on ``~push`` nor on the slot itself. That net, and the
  input of the inverter that drives it where there is one, are followed to
  the loads that reach only ``head_q[b]`` and ``wait_q[b]``.

The script stops with an error if any of this is not found as described.
The change itself is then:

* ``push`` loses the span check: the OAI211's OR input that read it takes
  the opcode term, which the gate's B input already holds, so the OR is true
  for every LAUNCH and STATUS header. No cell is added for it, and the span
  check's AND4 now feeds the refusal;
* three cells form the refusal: ``pending code NONE`` (AND5 of the inverted
  ``error_q`` bits and ``packet_open_q``), its complement ``~refused``
  (AO211 of that with the span check, ``~push`` and the STATUS bit) and an
  inverter;
* one gate a polarity forces each changed entry bit under a refusal: status
  1 and code 12 (``1100``), six gates in all, since code bit 1 is read in
  both polarities.

The cells added and their places (lower left corner, um) are listed below,
from the stage report ``reports/6_1_eco.rpt`` of run 17.

.. table::

   ========================  ===============  ========  ========  ==========================================
   Cell                      Master           x         y         Function
   ========================  ===============  ========  ========  ==========================================
   ``eco1_u_pending_none``   AND5x1           94.554    38.340    error code NONE and no load open
   ``eco1_u_refused_n``      AO211x2          93.258    37.260    ~refused
   ``eco1_u_refused``        INVx1            93.582    37.530    refused
   ``eco1_u_entry_51_n``     AND2x2           98.118    38.070    status mark (inverted), 1 when refused
   ``eco1_u_entry_50_n``     AND2x2           97.254    38.340    code bit 3 (inverted), 1 when refused
   ``eco1_u_entry_49_n``     AND2x2           96.660    38.880    code bit 2 (inverted), 1 when refused
   ``eco1_u_entry_48_n``     OR2x2            96.876    38.340    code bit 1 (inverted), 0 when refused
   ``eco1_u_entry_48_p``     AND2x2           96.120    38.070    code bit 1, 0 when refused
   ``eco1_u_entry_47_n``     OR2x2            98.550    38.610    code bit 0 (inverted), 0 when refused
   ========================  ===============  ========  ========  ==========================================

Each cell stands on the fill sites nearest the centre of the cells on its
nets; together they take a patch of 6 by 2 um beside the decoder's error
code registers. The 36 fill cells on
those sites were removed and the rows filled again after routing; no
released cell moved. The picture shows the added cells (highlighted) and
their nets among the decoder's cells, with fill and other wires hidden.

.. image:: eco1_cells.png
   :width: 600
   :alt: the nine added cells and their nets beside the decoder's queue
         registers

Against the routed netlist of release 1.0, the ECO's netlist has the nine
cells more, none fewer, and 14 input pins of 13 released gates on other
nets: the push gate's OR input, which now reads the opcode term, and 13
slot inputs, which now read the added entry gates. No other connection
differs.

Global route was opened for incremental work before the edit. The wires of
the 22 nets whose pins changed (the nine new nets and 13 released ones)
were removed, and global and detailed route routed them again: the router
ended with 0 violations after one repair pass, and the antenna check found
none. The whole stage took about 20 s on 8 threads.

3 Proof
=======

The patched RTL was synthesized with the tile's script and constraints, and
the ECO's routed netlist was proved equal to the patched RTL
(``make kampar_mxu_eco1-equiv``: ``EQUIVALENT``, exit 0, with ``scan_en``
held at 0). The same proof on the routed netlist of release 1.0 fails
(``NOT-EQUIVALENT``, exit 1, witness of 18 cycles), so the proof tells the
two releases apart. Sign-off's ``equiv`` and ``rtl`` checks of the ECO tile
compare its final netlist with the patched synthesis and with the patched
RTL (sections 4 and 5).

4 Trial sign-off
================

Run 17 was sign-off of the ECO tile's layout and logic checks alone
(``--only`` frozen, equivalence, RTL, structure, crossings, placement,
macros, grid, routing, timing and goals). Every check passed but two. The
``[frozen]`` table listed ``FILLER_*`` as an exception, which sign-off
refused because the removed fill cells are no change to it; the exception
was dropped. The goals on the bench's throughput could not be judged
without the bench. The ECO's goals read 9 cells added against a bound of
13, none removed, moved or resized, and 23 nets routed again against 32
(sign-off counts one net more than the script's 22: a neighbour whose wire
the router moved).

5 Sign-off of the ECO
=====================

Run 20 is the sign-off of the ECO tile in the ``make signoff`` of release
1.1 (commit 39d344f, a fresh clone with an empty build folder, 8 threads,
``--record``; *Kampar-MXU layout runs*, section 7). The ECO stage ran there
from the release 1.0 tile that the same run had just rebuilt, and gave the
same database, DEF, netlist and SPEF as the trial, byte for byte::

   SIGNOFF PASS kampar_mxu_eco1: 31 passed; not applicable: antenna, rebuilt, record

The timing of release 1.0 (run 19) and of the ECO tile (run 20), in
sign-off's figures, is listed below (ps).

.. table::

   ==========================  ===========  ===========  ==================
   Slack                       Release 1.0  Release 1.1  Change
   ==========================  ===========  ===========  ==================
   setup, ``func``, SS         +131.2       +131.1       -0.1
   hold, ``func``, FF          +7.8         +7.8         0
   setup, ``shift``, SS        +5,470.2     +5,470.1     -0.1
   hold, ``shift``, FF         +7.8         +7.8         0
   ==========================  ===========  ===========  ==================

The worst paths of the tile do not pass through the added cells. On the
ECO stage's own extraction, the worst setup path through them has +348.8 ps
at SS (from ``u_issue.acc_row_q[5]`` through ``~push``, the AO211, the
inverter and the code bit 1 gate into ``head_q[48]``), and the worst hold
path +41.0 ps at FF (from ``error_q[2]`` through its gate into
``wait_q[49]``). Power on the workload is 186.3 mW in both releases (+0.2
uW), the drop 0.97 %, the cell area 1,479.7 um2 (+0.9 um2) and the wire
length 142,420 um (+35 um).

The frozen check compared the ECO's final layout with release 1.0's final
DEF. Ports, pins, pin order, outline, clock tree and placement are
unchanged, with these figures::

   cells_added 9, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 23

Every goal of the ECO holds: 9 cells added (bound 13), none removed, moved
or resized, 23 nets routed again (bound 32). Sign-off's ``equiv`` check
proved the final netlist equal to the patched synthesis, and its ``rtl``
check matched it to the patched RTL, both with ``scan_en`` at 0.

DRC and LVS passed. The router's check of the final database found no
violation on the whole die. Sign-off's DRC ran the deck on 144 of the die's
720 windows, as for release 1.0, and the markers that it does not judge
(rules that stock blocks break too) went from 223,382 in 13 rules to
223,381 in 14. The new rule is GATE.ACTIVE.S.4, with one marker at the
west edge of ``eco1_u_refused_n``, where the AO211 abuts a one-site filler;
two M4.S.5 markers of release 1.0 are gone. That marker also shows that the
window holding the west end of the change was in the sample. Two further
draws of windows (``--only drc --seed 2`` and ``--seed 3`` on the same
build) passed too, each on 144 other windows of the 720, and each placed
the same single GATE.ACTIVE.S.4 marker at the AO211. LVS traced the
GDS's metal and vias to the cells' pins, with no open or short; the kit
has no device extraction.

The project's checks passed on the ECO tile in the same run: the scan
shift through all 20 chains, the four-state reset simulation on the patched
RTL, its synthesis and the routed netlist, flat timing across the hierarchy
(+131.4 ps setup at SS and +7.8 ps hold at FF in ``func``, the same as
release 1.0; the worst path across the partition boundary at SS has
+136.3 ps against 137.5) and the targets check (RC: -1.9 % net capacitance,
-5.0 ps slack).

The function checks of the patched design passed: its bench of 12 runs,
coverage, mutants (28 of 30 and 17 of 20 in control logic, with the
survivors of release 1.0 and one new one, 91, which keeps the issue stage's
``i0_swap_q`` through reset and reaches no port) and the six planted faults,
which are planted in the released RTL and built into the patched copy.
