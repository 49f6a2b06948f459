..
   ============================================================================
   flow_guide.rst : starting a new block from this flow
   ============================================================================

=====================
Kampar-MXU flow guide
=====================

1 Flow
======

The flow takes each level of a design from RTL to GDS through a fixed order
of stages, one Tcl script a stage, driven by make. A stage opens the
checkpoint of the stage before it and saves its own in ``build/LEVEL/``, with
its figures in ``reports/`` and its log in ``logs/`` below that folder.
Kampar-MXU has two levels in each of its two products (section 13). The
partition (``mxu_partition``) is hardened once,
and the top (``kampar_mxu``) places four copies of it from its views.

The layout scripts use OpenROAD's commands and variables. Synthesis, the
router, the simulator and equivalence are called through make variables of
the tools folder, and *Flow tools*, section 2, lists which tool runs each
step.

2 Technology set-up
===================

``make tech`` runs ``flow/setup/make_tech.py`` on the installed ASAP7 platform
(``PLATFORM``) and writes four files to ``build/tech/``. ``tech.tcl`` names
the kit's LEF and Liberty files at SS, TT and FF where they lie, and holds
the cell lists (don't-use, hold, clock tree, tie, tap, fill and scan twins)
and the SLVT cap. ``rc.tcl`` holds the resistance and capacitance of every
layer and via for estimated parasitics. ``tech.mk`` and
``synth_dont_use.txt`` give make and synthesis the same lists. Nothing of the
kit is copied, and the set-up only restricts what the flow may take from it.
The script stops when a file pattern matches no file or several, or when a
cell that it names is missing from the slow corner.

The restrictions are listed below. Every layout stage sets the don't-use list
when it reads the constraints, and synthesis sets its own longer list.

.. table::

   ============================================  ==========================================
   Restriction                                   Reason
   ============================================  ==========================================
   RVT is not read                               slower than LVT, and no leakage target
   SLVT at most 32 % of cells                    stays under the 35 % limit after repair
   drives xp33, xp25 and xp2                     slowest at SS
   cells of seven inputs or more                 crowd the M1 pins of a 7.5-track row
   DFFHQx4, DFFLQ, DFFASRHQNx1, SDFL, latches    no scan twin, or unused by the design
   ICG..DC clock gates                           twice the area of the plain gates
   HB delay cells, but in hold repair            one of them stands for several buffers
                                                 there, and nowhere else
   CKINVDC inverters                             the clock tree uses buffers
   SDF scan flops, in synthesis                  swapped in by the flow
   ============================================  ==========================================

The capacitance of a layer is the extraction rules' value between
minimum-spaced neighbours, scaled by a factor measured on routed Kampar-MXU
nets. A new block keeps these factors until its first routed run, and refits
them when the targets check reports an RC correlation miss.

3 Level inputs
==============

A level is named in the Makefile's level list, with its kind (``partition``
or ``top``) in ``KIND_LEVEL``, the hardened blocks that it places in
``BLOCKS_LEVEL`` and its scan port count in ``SCAN_PORTS_LEVEL``. Everything
else that a level needs stands in the files below, where MODE is ``func`` or
``shift`` and KIND is the level's kind.

.. table::

   ======================================  =============================================
   File                                    Content
   ======================================  =============================================
   ``designs/LEVEL.json``                  top module, RTL file list, clocks, reset,
                                           testbench and macros
   ``flow/settings/LEVEL.tcl``             settings by stage, read by every layout stage
   ``flow/constraints/LEVEL.MODE.sdc``     period, ``scan_en`` value and macro masters,
                                           ``common.sdc``, then the port delays
   ``flow/scripts/floorplan_KIND.tcl``     outline, macros, rows, taps and pins
   ``flow/scripts/pdn_KIND.tcl``           power grid and supply pins
   ``signoff/LEVEL.toml``                  the sign-off command's files, modes, port
                                           budgets, macro models and block views
   ``signoff/LEVEL.limits.toml``           the specification's targets, locked
   ======================================  =============================================

The settings are grouped by stage, as listed below. The stage margins are
the shares of the period in *Kampar-MXU specification*, section 8.1, and
stand as ``STAGE_SHARES`` in the Makefile. A repair margin set to ``bar``
takes its stage's margin at the level's period, the name of another stage
takes that stage's margin, and a figure in ps replaces it (section 10).

.. table::

   ==============  ===============================================================
   Stage           Settings
   ==============  ===============================================================
   floorplan       outline sizes, ``utilization`` (partition), ``channel`` and
                   ``keep_out`` (top), macro masters by role (``bank_master`` and
                   the like), ``macro_orient``, grids, halos, taps, pin lists
   power grid      ``strap_layers`` with width, spacing, pitch and offset,
                   ``supply_pin_layer``, ``cut_pitch``, ``macro_strap_pitch``
   layers          ``min_signal_layer`` to ``max_signal_layer``, and the same
                   for the clock
   scan            ``scan_chains``, ``scan_first_port``, ``max_chain_length``,
                   ``scan_strip``
   placement       ``place_density``, ``place_margin`` (``bar``)
   clock tree      ``cts_max_skew``, ``cts_max_slew``, ``cts_margin`` (``bar``),
                   ``memory_clock_lead``, ``hold_margin``, ``hold_setup_margin``
   routing         ``route_adjustment``, ``route_margin``
   bumps (top)     bump pitch, pad and feed point step
   ==============  ===============================================================

Each strap layer of the power grid is joined to the layer below it, from the
M2 rails up, with a spread cut pitch where ``cut_pitch`` names the lower
layer. Every layout stage reads the functional constraints. The checks read
both modes, and the views are written from a copy of the functional file
without ``set_driving_cell``.

4 Stages
========

The stages of one level are listed below in the order in which they run.
Each target builds its stage and every stage before it, and a checkpoint is
saved as ``.odb`` and ``.def``.

.. table::

   ======================  ======================================  ====================================
   Target                  Output                                  Script
   ======================  ======================================  ====================================
   ``tech``                ``build/tech/``                         ``make_tech.py``
   ``LEVEL-synth``         ``1_synth.v``, ``1_synth_scan.v``       synthesis, ``synth_scan.tcl``
   ``LEVEL-floorplan``     ``2_1_floorplan``                       ``floorplan_KIND.tcl``
   ``LEVEL-pdn``           ``2_2_pdn``                             ``pdn_KIND.tcl``
   ``LEVEL-scan``          ``2_3_scan``, scan flops swapped        ``scan_swap.tcl``
   ``LEVEL-gpl``           ``3_1_gpl``, chains stitched            ``global_place.tcl``
   ``LEVEL-place``         ``3_2_place``                           ``place.tcl``
   ``LEVEL-cts``           ``4_1_cts``                             ``cts.tcl``
   ``LEVEL-grt``           ``5_1_grt``                             ``global_route.tcl``
   ``LEVEL-route``         ``5_2_route``                           ``detail_route.tcl``
   ``LEVEL-fill``          ``5_3_fill``                            ``fill.tcl``
   ``LEVEL-eco``           ``6_1_eco`` and its SPEF                ``eco.tcl``
   ``LEVEL-final``         ``final``, with netlist, SPEF and SDC   ``final.tcl``
   ``LEVEL-views``         ``views/``, LEF and Liberty by corner   ``views.tcl``
   ``LEVEL-gds``           ``final.gds``, ``reports/final.png``    ``merge_gds.py``, ``picture.tcl``
   ``TILE-sources``        ``signoff/TILE.sources.toml``           ``bump_sources.tcl``
   ``LEVEL-handoff``       ``build/handoff/LEVEL/``, every view    copies, ``handoff_sdc.tcl``
   ======================  ======================================  ====================================

The project's own checks are listed below. The first three read the globally
placed checkpoint and run in continuous integration on each product's
partition. The others read ``CHECK_STAGE`` (``final`` unless set) with the
parasitics that ``CHECK_PARASITICS`` names (``signoff``, ``flow`` or
``estimated``), and check the partition and tile of the product that
``TILE`` names.

.. table::

   ====================  ===============================================================
   Target                Check
   ====================  ===============================================================
   ``LEVEL-checks``      constraints and endpoints in both modes, macros, supplies, and
                         ``check_floorplan.tcl`` against the floorplan and scan targets
   ``LEVEL-equiv``       the placed netlist against the RTL, with ``scan_en`` at 0
   ``LEVEL-early``       the sign-off command's early run on ``3_1_gpl.def``
   ``scan-check``        a shift through every chain of both levels in the simulator
   ``reset-check``       no unknown control output after reset, in RTL and netlists
   ``timing-flat``       the top timed flat through its partitions, both modes, SS and FF
   ``targets-check``     SLVT share after every stage, utilization, channels, stage
                         margins, RC correlation
   ``revision-check``    each revision bit on its own tie cell and loaded only by its beat
                         bit, and gate-level runs of the tile with each tie pair swapped
   ``hold-buffers``      the hold buffers of each level by the paths they serve (a count,
                         not a check)
   ``base-layers-xor``   a metal-only ECO's GDS against its base on every layer and
                         datatype but those of M1 to M9 and V1 to V9
   ``access-check``      reads and writes of every accumulator macro over a level's
                         bench runs in the simulator
   ====================  ===============================================================

``base-layers-xor`` reads the two GDS files that ``XOR_BASE`` and ``XOR_ECO``
name (the tile's and ``kampar_mxu_eco2``'s ``final.gds`` unless set) and
takes the GDS numbers of the metals and vias from the kit's layer map when it
runs. Labels on a compared layer count by string and place, and a layer
whose flat shape or label count differs fails even where the XOR is empty,
as for a cell placed twice on itself. The SRAM
stand-ins have no layout, so their placements are compared instead. The
layer table and the verdict go to ``build/checks/base_layers_xor.rpt``.

``access-check`` runs the bench of the level that ``ACCESS_LEVEL`` names
(``kampar_mxu_r256`` unless set), every run of its design description or the
one set of plusargs in ``ACCESS_RUNS``, with a monitor bound to every
``fakeregfile_128x64``. It fails when a macro has no read or no write, when
the count of macros differs from the level's (8 in the base, 16 in the
derivative) or when a run does not pass. Sign-off's coverage counts the
instances of a module as one, so it cannot show that the derivative's second
pair is used. The table of counts goes to ``build/access/LEVEL/access.rpt``.

``make signoff`` runs ``make signoff-tile`` for each product in turn. It
builds the product's partition and then its tile, writes their hand-off
views, runs the sign-off command on both levels, then every own check of the
product and the hold-buffer count.

``revision-check`` reads the netlists as they stand and fails when one is
missing. A revision bit passes when its two tie cells drive two nets, only
one of which has loads and no other driver, and when every load of that net
is a logic cell whose fan-out, traced through logic cells, ends at exactly
one pin. That pin is the data input of the result collector's slot 0
register for the bit's place in the beat (bits 12 to 15 for revision bits 0
to 3). In each gate-level run one pair's loads are moved to its other cell,
and the run must differ from that of the unchanged netlist in that bit of
every status and REFUSED beat and nowhere else. ``REVISION_TILE`` names the
tile level (``kampar_mxu`` unless set).

5 Rerunning a stage
===================

Every stage runs through ``flow/stage.py``. It hashes the names and content
of the stage's inputs, ``THREADS`` and the command line, and compares the
hash with the stamp of the last good run in ``build/LEVEL/stamps/``. When
they match and every output exists, the stage is kept and only the outputs'
dates move forward. Otherwise the outputs and the stamp are deleted and the
stage runs. A failed stage leaves no output and no stamp, prints the end of
its log, and runs again at the next call. The checkpoints come out the same byte for byte
from the same inputs, so a stage whose result did not change lets the stages
after it be kept.

The usual cases are listed below.

.. table::

   ==========================================  ==================================================
   Case                                        Result
   ==========================================  ==================================================
   the target is made again, nothing changed   every stage reports ``inputs unchanged, kept``
   a settings file, script or SDC changes      every stage that reads it runs, in order
   a checkpoint is deleted                     its stage runs, and the later ones only if its
                                               outputs came out different
   only the stamp is deleted                   the stage runs the next time that make calls it
   ``THREADS`` changes                         every stage runs
   ``make BUILD=DIR ...``                      a separate build with its own set-up and stamps
   ==========================================  ==================================================

The sign-off configurations read ``build/`` only, so a trial in a separate
build never changes what is signed off. ``RTL_LEVEL`` replaces a level's RTL
list and ``RTL_EXTRA`` adds files for such a trial.

6 Hierarchy
===========

A partition hands its abstract, its timing models and its GDS to the top.
The views are written from ``VIEW_STAGE`` (``final``, with the flow's
extracted parasitics), each corner in a session of its own, so that no model
takes the slow clock-to-output. The abstract blocks every layer that the
partition occupies, so the top routes over a partition on M7 and above.

The top's stages from synthesis through placement read the partition's LEF
and SS model. The clock tree and later stages add the FF model, and the
top's own views the TT model. The top's GDS merges the partition's
``final.gds``. Because the views are inputs of the top's stages, a partition
run that changes them reruns the top from synthesis, and one that leaves them
the same keeps the top.

The partition's height is a multiple of the partition grid (0.192 um), and
the top places each partition on that grid, so that its M4 and M6 pins meet
the top's tracks. Its M6 straps are its supply pins, cut into pieces of
``pin_segment`` so that the top's drop analysis feeds them along their
length.

7 Kampar-MXU in the flow
========================

The places where a shared script or file still holds something of Kampar-MXU
alone are listed below. A new block keeps the same names or changes each
place.

.. table::

   ====================  ======================================================  ==============================
   Item                  Place and content                                       Reason it stays
   ====================  ======================================================  ==============================
   partition floorplan   ``floorplan_partition.tcl`` places exactly two B        the partition's own floorplan,
                         banks staggered at the east pin edge, the accumulator   from its data flow
                         macros alternating at the west end in columns of
                         ``accumulator_stack`` (1 staggers them, 2 stacks a
                         pair), every pin east.
   tile floorplan        ``floorplan_top.tcl`` places two columns of two         the tile's own floorplan, from
                         partitions, the south-west and north-east pockets,      its data flow
                         the keep-out in the north-east corner, ingress south
                         and egress north.
   floorplan targets     ``check_floorplan.tcl`` holds the targets by level in   targets of the specification,
                         its Targets section, and measures channels and          held apart from the settings
                         keep-out in the tile's arrangement.
   flow targets          ``flow/checks/targets.tcl`` holds ``mxu_partition`` to  targets of the specification
                         53 % utilization and ``kampar_mxu`` to 12 um channels,
                         with stage margins from the period and RC limits.
   set-up                ``make_tech.py`` lists the three memory macros, layer   the macros are the design's,
                         factors and routed shares fitted on Kampar-MXU, and     the factors are measured
                         sequential bars for one rising clock and no latches.
   levels                The ``Makefile`` holds the level list, kinds, blocks,   the design's levels
                         scan port counts, ``STAGE_SHARES``, the tiles, the
                         base tile (``BASE_TILE``), the rows of each tile,
                         ``ci-flow`` on a tile's partition and
                         ``GDS_ALLOW_EMPTY`` (``fake.*``).
   scan enable tree      ``cts.tcl`` allows 128 loads a net on the ``scan_en``   fixed in the script
                         tree and buffers memory clocks with the second tree
                         buffer size.
   scan ports            ``scan.tcl``, ``netlist.tcl``, ``cts.tcl``,             the design's scan ports
                         ``check_floorplan.tcl`` and the tools folder name
                         ``scan_en``, ``scan_in[N]`` and ``scan_out[N]``.
   clock and ports       ``common.sdc``, ``timing_flat.tcl`` and the tools       the design's clock and the
                         folder name the clock ``clk``. ``common.sdc`` sets      specification's targets
                         uncertainties of 30 and 8 ps, the ``BUFx2`` driver and
                         a 5 fF load. Synthesis keeps the clock gates by their
                         instance name (``u_icg``).
   macro power grid      ``pdn_partition.tcl`` and ``pdn_top.tcl`` put M5        the kit's memory pins
                         straps over the memories' M4 pins, joined to M6.
   ====================  ======================================================  ==============================

8 ECOs
======

A functional change to a released level is made as an ECO, so that the
released RTL, scripts and database stay as they are and ``make`` still
builds the release. An ECO has three parts:

* a patch in ``eco/``, which ``make`` applies to a copy of ``rtl/``,
  ``model/`` and ``tb/`` under ``build/LEVEL_ecoN/src/``. The copy's RTL is
  synthesized with the level's script and constraints, for the proof;
* a script that changes the routed database of the release, in a folder of
  its own, ``build/LEVEL_ecoN/``. Its output is the folder's ``6_1_eco``
  checkpoint, and the level's ``final.tcl``, GDS merge, picture and views
  then run there unchanged;
* a sign-off configuration of its own with the level's locked limits, a
  ``[frozen]`` table against the release's final DEF and the ECO's goals
  (cells added, removed, moved and resized, nets routed again).

An ECO script finds what it changes from the registers that it names, and
follows the netlist from them. It stops with an error when the structure is
not the one that it expects, rather than change a wrong cell. New cells go
on fill sites nearest the centre of the cells on their nets: the fill cells
on those sites are removed, no released cell moves, and the rows are filled
again after routing. Global route is opened for incremental work before the
edit. The wires of every net whose pins change are removed, and global and
detailed route then route those nets alone. The script's report
(``reports/6_1_eco.rpt``) lists the cells added with their places, the nets
routed again and the fill cells removed, with the flow's timing before and
after.

The own checks take an ECO folder as a level: ``DESIGN_LEVEL_ecoN`` names
the design whose settings and constraints it uses, and ``STAGES_FROM_...``
the folder whose stage reports the targets check reads for the stages that
the ECO kept.

ECO 1 of release 1.1 was made in this way, as the level ``kampar_mxu_eco1``
in ``build/kampar_mxu_eco1/``, whose stages ran with the tile's settings.
Its make targets, listed below, its stage script (``flow/scripts/eco1.tcl``)
and its picture script are in release 1.1's commit, 39d344f. The change has
since been folded into the RTL, so the current ``Makefile`` has no ECO level,
and releases 1.0 and 1.1 rebuild from their own commits.

.. table::

   ===========================  ===================================  ==================================
   Target                       Output                               Script
   ===========================  ===================================  ==================================
   ``kampar_mxu_eco1-src``      ``src/``, the patched copy           ``eco/eco1.patch``
   ``kampar_mxu_eco1-synth``    ``1_synth.v`` of the patched RTL     synthesis
   ``kampar_mxu_eco1-eco``      ``6_1_eco`` and its SPEF, report     ``eco1.tcl``
   ``kampar_mxu_eco1-final``    ``final``, netlist, SPEF and SDC     ``final.tcl``
   ``kampar_mxu_eco1-gds``      ``final.gds``, ``final.png``,        ``merge_gds.py``, ``picture.tcl``,
                                ``eco1_cells.png``                   ``picture_eco.tcl``
   ``kampar_mxu_eco1-views``    ``views/``, LEF and Liberty          ``views.tcl``
   ``kampar_mxu_eco1-equiv``    the ECO's routed netlist against     equivalence
                                the patched RTL
   ``release_1.1-handoff``      ``build/handoff/release_1.1/``       copies, ``handoff_sdc.tcl``
   ===========================  ===================================  ==================================

ECO 1's script found the decoder's gates from its registers and added nine
cells, and 22 nets were routed again. Its sign-off configuration held the
``[frozen]`` table against release 1.0's tile, and the scan, reset, flat
timing and targets checks ran on its folder as on a level (*ECO 1: a LAUNCH
refused while an error is held*).

9 Power
=======

Sign-off's power check is the measure of a level's power: the locked
workload's activity on the routed layout at TT, with the memories' Liberty
and the fixed figure of the specification added as ``macro_power_mw``. The
logic's power is ``power_mw`` less ``macro_power_mw``. Each level's
configuration bounds the logic's energy on the workload
(``logic_energy_nj``, that power times ``workload_ns``, in nJ) as a goal, which
holds at any period. ``signoff run signoff/LEVEL.toml --only
power --out build/NAME`` measures one layout in about ten minutes. The
helpers below read a run or a checkpoint.

.. table::

   ===================================  ===================================================
   Command                              Output
   ===================================  ===================================================
   ``flow/checks/power_split.py RUN``   a sign-off run's power by cell kind and by unit,
                                        and every clock gate with its registers and its
                                        enable's duty on the workload
   ``make LEVEL-power``                 a checkpoint's power at TT with the last sign-off
   ``POWER_STAGE=STAGE``                run's activity, estimated before routing and on the
                                        flow's extraction after it
   ``make LEVEL-leakage``               the final netlist's leakage at SS (100 C), or at
                                        ``LEAKAGE_CORNER``
   ===================================  ===================================================

The checkpoint estimate takes each pin's activity by name. Registers, clock
gates and memories keep their RTL names from one layout to the next, but a
clock buffer's name may stand in another branch of another tree, so a
change of the clock tree is judged by sign-off's power check, not by the
estimate (*Power recovery for release 1.2*, section 3). The layout tool's
own leakage figures read about a thousand times below the Liberty's on this
kit, so leakage comes from ``leakage.py``.

10 Speed grades
===============

A design is built for one clock period at a time, and every figure of the
flow that depends on the period is derived from it. Kampar-MXU is built at
1.000 ns (1.0 GHz) from release 1.3. The period is held in the places listed
below, and nowhere else.

.. table::

   ====================================  ==================================================
   Place                                 Content
   ====================================  ==================================================
   ``flow/constraints/LEVEL.func.sdc``   ``set period 1000``, in ps, once for each level
   ``designs/LEVEL.json``                ``period_ns`` and ``target_ns`` of ``clk``, and
                                         ``+period_ns=1.000`` on every bench run
   ``signoff/mxu_partition.toml``        ``+period_ns=1.000`` on the partition's extra bench
   ``signoff/LEVEL.limits.toml``         ``period_ns``, from the locked limits
   ====================================  ==================================================

The locked testbench runs its clock at 1.111 ns unless a run gives
``+period_ns``. Every bench run therefore carries it, so that sign-off's power
check sees the bench clock at the SDC's period.

The figures that follow from the period are listed below with their values
at 1.000 ns. ``stage_bar`` in ``flow/scripts/common.tcl`` multiplies a
stage's share in ``STAGE_SHARES`` by the period of the level's functional
SDC, and the synthesis script in the tools folder does the same for its
margin.

.. table::

   ===============================  ==============================================  ===================
   Figure                           Derived as                                      At 1.000 ns
   ===============================  ==============================================  ===================
   stage margins                    ``STAGE_SHARES`` times the period               150, 100, 50, 0 ps
   synthesis margin                 synthesis share times the period                150 ps
   repair margins of placement      ``bar`` in ``flow/settings/LEVEL.tcl``, unless  100 ps, 50 ps
   and clock tree                   a figure in ps is given
   setup slack that hold repair     ``hold_setup_margin``, a stage's margin or a    100 ps in the
   keeps after the clock tree       figure in ps, 0 where a level has none          derivative, 0 in
                                                                                    the base
   added delay allowed on nets      synthesis margin less placement margin          50 ps
   that synthesis counts as
   buffered
   partition port budgets           55 % of the period, in the partition's SDC      550 ps
                                    and as ``input_pct`` and ``output_pct`` in
                                    its sign-off configuration
   ===============================  ==============================================  ===================

The tile's port delays (450 ps in and 500 ps out) belong to the router and
do not follow the period. The targets check prints the period and the four
margins, and judges every stage against them, including its placed
comparison of the nets that synthesis counts as buffered.

``python3 tests/check_grade.py`` runs in continuous integration and checks
that the SDC, the locked limits, the design descriptions and every bench run
give the same period. ``tests/probes/probe.sh grade`` sets a stale
``target_ns`` in the tile's design description and shows the check failing
on it.

A new grade is set in these steps:

#. Change the ``set period`` line in both functional SDC files.
#. Change ``period_ns`` and ``target_ns`` in both design descriptions, and
   ``+period_ns`` on every bench run, including the partition's extra bench.
#. Copy in the locked limits of the new grade.
#. Run ``python3 tests/check_grade.py``.
#. Rebuild every level from synthesis.

Main builds one grade. An earlier grade rebuilds from its own release
commit, where every sign-off check runs as released except ``lock``, which
compares the commit with the current locked limits and fails.

11 Spare cells and metal-only ECOs
==================================

11.1 Planning the spare cells
-----------------------------

``flow/scripts/spares.tcl`` holds the cluster of *Kampar-MXU specification*,
section 12.1, as a list of kinds, cells and the tie that holds each input.
Each kind takes its smallest LVT cell outside the don't-use list, which bars
the xp33 sizes, so a cluster is 1.458 um2. NAND and OAI inputs go on the
cluster's tie-high net and the others on its tie-low net, so both tie nets
carry loads and are routed.

The grid is derived from ``spare_reach`` in each level's settings, the
distance within which every standard-cell site must find a cluster. Each
region of standard-cell area (the partition's rows between its memories,
and the top's pockets and channels) takes the fewest rows and columns of
cluster points that meet the reach. A reach of 14.5 um gives the partition
25 clusters, 1 percent of its cells, and a reach of 25 um gives the top 27
clusters, 2.5 percent. The top's pockets are 43 um tall and its channels
10 um wide, so the plan's 21 clusters would leave sites 31 um away, and the
reach sets the count instead. The floorplan stage adds the clusters' area to
the cell area when it sizes and checks the partition's utilization, which
must stay within 53 +- 1 percent.

Global placement ends by placing the logic cells of each cluster on legal
sites near their grid point, with placement status ``FIRM``, which the
detailed placer does not move, and ``dont_touch``, which keeps them from
repair. The clock tree stage places the flops beside their clusters after
the tree is built. ``save_stage`` counts the spare cells and the revision
ties after every stage against the records of the stages that created
them, and fails the stage on a lost, added, moved or resized cell, an input
off its tie net, an output with a load or a lost ``dont_touch``. A level in
a folder of its own built from another's database, as a metal-only ECO is,
is held to the base's cells and places only. Each level writes
``reports/spares.rpt`` with the grid, the count by kind and every cell's
place, and its picture marks the clusters.

``tests/probes/probe.sh spare_moved`` moves one spare flop by two sites and
shows the clock tree stage's count failing. ``spare_band`` sets a 6 um reach
and shows the floorplan failing the utilization band.

11.2 Making a metal-only ECO
----------------------------

In release 1.5, ECO 2 is part of the RTL, and its level, mapping stage and
load stage (``eco2.tcl``, ``eco2_load.tcl``, ``picture_eco.tcl``) stay in
release 1.4's commit, 68183db, from which ``make signoff`` rebuilds all
three levels of that release. The general parts of the method stay in main
and run on the release 1.5 base (section 12.5). The rest of this section
describes the method as release 1.4 ran it.

A metal-only ECO is a level in a folder of its own, ``build/LEVEL_ecoN/``,
built from the base's routed database. Its RTL, model and bench change as a
patch in ``eco/``, as in section 8. The change is also restated as a small
module on the base netlist's signals (``eco/eco2_logic.sv``), which is
synthesized onto the kinds that the base's clusters hold. The stages are
listed below.

.. table::

   ===========================  ====================================  ==================================
   Target or file               Output                                Script
   ===========================  ====================================  ==================================
   ``spare_cells.txt``          the kinds of the base's spare logic   ``spare_kinds.tcl``
   ``eco2_logic.v``             the change in those kinds             synthesis
   ``kampar_mxu_eco2-map``      ``6_0_map`` (DEF and database), the   ``eco2.tcl``
                                touched nets, the mapping report
   ``6_0_routed.def``           the touched nets routed, every other  ``eco_route.tcl``
                                wire held
   ``6_0_spliced.def``          their wiring in the mapped DEF        ``def_splice.py``
   ``kampar_mxu_eco2-eco``      ``6_1_eco``                           ``eco2_load.tcl``
   ``kampar_mxu_eco2-final``    ``final``, netlist, SPEF and SDC      ``final.tcl``
   ``kampar_mxu_eco2-gds``      GDS, picture, used spares close up    ``merge_gds.py``, ``picture.tcl``,
                                                                      ``picture_eco.tcl``
   ``kampar_mxu_eco2-reports``  clock arrivals, ECO path slack        ``clock_arrivals.tcl``,
                                                                      ``eco_paths.tcl``
   ===========================  ====================================  ==================================

The mapping stage finds the change's inputs and output pins from the
registers that it names, and stops when one is missing. It puts each gate
on the nearest free spare of its kind to the cells on its nets, placing
first the gates with most such cells, takes the used inputs off their tie
nets and connects them, and moves the output pins to the new nets. A tie
net keeps its driver and its other loads. The stage writes the gate by gate
mapping to ``reports/eco2_mapping.rpt`` and the touched nets to
``eco2_nets.txt``, and removes their wires.

The route stage opens a new session from the mapped DEF, since a session
from the database crashes on this work. It turns every other net, clock
nets included, into special wiring of the same shapes, checks the copy
shape by shape, and routes the listed nets alone, globally and in detail.
The router keeps only a layer's own spacing to special wires, so the listed
nets take the clock rule's double spacing on M4 to M7 for this route. The
stage fails on any router violation, an open or unrouted listed net, or a
held net whose shapes changed. The splice then copies the listed nets'
wiring into the mapped DEF and keeps every other line.

The ECO's sign-off configuration keeps ``ports``, ``pins``, ``pin_order``,
``outline``, ``clock_tree`` and ``base_layers`` against the base's final
DEF, with goals of no cell added, removed, moved or resized and of exactly
the script's count of nets routed again. The project checks it further:

* ``make kampar_mxu_eco2-equiv`` proves the routed netlist equal to the
  patched RTL's synthesized netlist;
* ``reports/clock_arrivals.rpt`` compares every clock sink's early and late
  arrival at SS and FF before and after, and fails on any change over
  0.1 ps;
* ``reports/eco2_paths.rpt`` gives the worst setup slack at SS and hold
  slack at FF through each used spare;
* ``make base-layers-xor`` compares every GDS layer and datatype but M1 to
  M9 and V1 to V9 with the base's.

12 Area recovery
================

12.1 Outline
------------

``flow/settings/kampar_mxu.tcl`` gives the west, east and central channels
separately (``west_channel``, ``east_channel``, ``central_channel``). The
floorplan stage refuses a column channel off the 0.192 um partition grid and
a north-east pocket that cannot hold the FIFO banks, and reports the die
area, each channel and pocket and the aspect ratio in
``reports/2_1_floorplan.rpt``. ``make targets-check`` holds the widest
channel to 12 um.

12.2 Narrow channels
--------------------

A column channel narrower than the two partitions' halos and one row holds
no row. After ``pdngen``, the power grid stage looks at every supply shape
that meets such a channel (``flow/scripts/channel_grid.tcl``). A shape of M1
to M6, a via from those layers, a strap piece that lies inside the channel
from end to end and a via that no crossing strap covers all fail the stage,
and ``reports/2_2_pdn.channels.rpt`` lists the channels with their crossing
straps and any loose piece. ``tests/probes/probe.sh channel_loose`` adds an
M5 stub and an M8 piece to a channel in memory and shows the check failing.

12.3 Drop on the floorplan's grid
---------------------------------

``make kampar_mxu-grid-drop GRID_DROP_STAGE=2_2_pdn`` runs the tile's static
drop on a stage's grid before routing. It lays the bump lattices of the
stage's outline as ``bump_sources.tcl`` does (``flow/scripts/bumps.tcl``
holds both), feeds each rail at those points, charges every partition and
memory with the power given in the settings (``grid_drop_block_mw``,
``grid_drop_macro_mw``) and reports the worst pin of each rail against the
level's 2 percent. The top's own cells are left out unless
``GRID_DROP_CELLS=1``. On release 1.4's grid it gives 1.06 percent on VDD at
the FIFO half where sign-off read 1.05 percent. The target waits for the
partitions' typical views, which it reads. ``tests/probes/probe.sh
grid_drop_thin`` thins the memories' M4 to M5 vias to one in sixteen on a
copy of the stage and shows the check failing (3.92 percent on VDD).

Each tile has a target of its own (``make kampar_mxu_r256-grid-drop``) that
reads the tile's own settings, so a partition is charged under its own
master's name there.

The same script judges a partition, which has no bumps. It feeds each rail
at the middle of every supply pin shape, where a top meets the partition,
charges the memories as above and spreads ``grid_drop_logic_mw`` over the
placed cells by area, against the partition's 1 percent. It therefore runs
on a placed checkpoint, whose grid is the floorplan's, and stops on one
without placed cells.

12.4 Hold buffers by cause
--------------------------

``make hold-trace`` traces each of the top's hold buffers on its worst hold
path at FF and at SS, first in ``func`` and then in ``shift``, and groups
them by launch and capture unit (a port by its bus, a partition by its pins,
a register by the first two levels of its name). For each group it gives the
two clock arrivals, the launch time, the shortest data path without the hold
buffers, the hold that the path lacked before repair and its slack now.
``make hold-buffers`` gives the count by class. Both read the checked
stage and parasitics (``CHECK_STAGE``, ``CHECK_PARASITICS``).

12.5 The partition and the ECO method on the new base
-----------------------------------------------------

``make release-1.5`` rebuilds both levels of release 1.5 from commit
6640056 under ``build/release_1.5``. ``make partition-compare`` and ``make
tile-compare`` hold each base level's final DEF line for line and its GDS
record for record to that rebuild, but for the times in the library and
structure headers, and list every difference with its statement or
structure (``flow/checks/layout_compare.py``). ``make base-equiv`` proves
each base level's synthesized netlist equivalent to release 1.5's and
compares the two instance by instance. ``tests/probes/probe.sh`` with
``partition_compare``, ``tile_compare``, ``tile_compare_gds`` and
``base_equiv_gate`` shows each failing on a moved cell or a changed gate.
Release 1.5 itself compared its partition with release 1.4's in the same
way.

``make eco-method`` runs the metal ECO method's general parts on the routed
tile: the stand-in ECO of ``make eco-route-trial`` (its nets routed with
every other wire held and spliced, read back, and every clock sink's
arrival compared), the merge of the spliced DEF to GDS and ``make
base-layers-xor`` against the tile's GDS. It then runs each part's probe:
``eco_wired``, ``eco_splice``, ``eco_open``, ``clock_resize`` (the
decoder's leaf clock buffer sized down) and ``base_xor_move``,
``base_xor_swap`` and ``base_xor_double``. Release 1.4's ``clock_reroute``
no longer fails on the release 1.5 base, as its rerouted leaf moves no sink
by more than 0.6 ps, and runs only by hand. ``make
signoff`` runs both with the other own checks.

13 Two products
===============

Release 1.6 builds the base tile of release 1.5 and the derivative with 256
accumulator rows from one checkout. Each product is a tile and the partition
that it places, listed below with what differs between them.

.. table::

   ==============================  ======================  ===========================================
   Item                            Base                    Derivative
   ==============================  ======================  ===========================================
   tile and partition levels       ``kampar_mxu``,         ``kampar_mxu_r256``,
                                   ``mxu_partition``       ``mxu_partition_r256``
   accumulator rows per column     128                     256
   own checks' product reports     ``build/checks/``       ``build/checks/product_kampar_mxu_r256/``
   own checks of ``make signoff``  all, with the ECO       scan, reset, flat timing,
                                   method and the base     targets, revision,
                                   against release 1.5     accumulator access
   coverage in CI                  yes (RTL frozen)        yes (RTL frozen at
                                                           b29ba40)
   ==============================  ======================  ===========================================

The derivative's levels have constraints, settings and sign-off
configurations of their own under their level names. Their constraints equal
the base's, and the estimated wire values of ``rc.tcl`` are the base's level
of the same kind until the derivative's routed runs are measured. The
floorplan and targets checks hold both products to the same targets.

``TILE`` picks the product of the own checks, ``make ci-flow`` and ``make
signoff-tile`` (``kampar_mxu`` unless set). Per-level reports stay in
``build/checks/LEVEL/``, and the reports of a whole product go to the folder
listed above, so the two products never overwrite each other's. The reset and
revision benches take the tile and its rows as the defines ``CHECK_TILE`` and
``CHECK_ROWS``, and the revision bench expects the rows field of the status
beats from them. Per-level targets (``LEVEL-power``, ``LEVEL-leakage``) and
per-tile targets (``TILE-regions``, ``TILE-sources``, ``TILE-grid-drop``)
exist for all four levels and both tiles.

Continuous integration makes the technology set-up once and then runs five
lanes side by side. Each product has a function lane (function sign-off of
its partition, then of its tile, with mutants and coverage) and a layout
lane (the partition through global placement, its early sign-off, the
tile's synthesis on the routed partition's views, the tile's early sign-off
and then the tile's planted faults). The sign-off runs of a function lane
take ``FUNCTION_CORES`` (5 on 15 cores), a layout lane takes
``LAYOUT_THREADS`` (2) and its planted faults ``FAULT_CORES`` (3). The unit
benches, shared by both products, take the fifth lane from the start. The
output gives each step's time, each lane's wall time and the total
(*Continuous integration of two products*).

The derivative's tile reads its feed points from
``signoff/kampar_mxu_r256.sources.toml``, which ``make
kampar_mxu_r256-sources`` writes from the routed tile. Until that file is
committed the tile's configuration cannot be read, and its CI steps fail.
