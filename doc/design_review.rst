..
   ============================================================================
   design_review.rst : findings of the architecture review and their fixes
   ============================================================================

========================
Kampar-MXU design review
========================

1 Review
========

The architecture was reviewed against the requirements before any design
work. The review worked concrete cases through the plan: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. It recomputed the budgets and
kept only the faults that a failing case shows. The plan was then fixed, and
*Kampar-MXU specification* carries every fix.

A finding is serious where the planned design would compute wrong results,
fail sign-off or break a requirement, and minor otherwise. Testbench runs are
named by their test argument (``test=back_to_back``). The other covering checks
are the scan shift simulation, the four-state reset simulation, the gate-level
simulation that sign-off runs, the floorplan check in CI and the run records.

2 Findings
==========

The findings are listed below with the failing case, the fix and the test or
run that covers each one.

.. table::

   ===  ============================================  ========  ============================================  ============================
   No.  Failing case                                  Severity  Fix                                           Covered by
   ===  ============================================  ========  ============================================  ============================
   1    On the first job after reset or after idle,   serious   The shadows are loaded during each pass with  testbench
        and on back-to-back jobs with M = 8 and                 the next pass in issue order, the issue       ``test=back_to_back``
        Kc = 1, the first pass swapped in B words               stage sends that pass's B bank and base, and
        that had not been loaded yet.                           a first row is held until the
                                                                8-cycle load time has passed.
   2    A ``scan_en`` registered at the partition     serious   ``scan_en`` is never registered. It reaches   ``make scan-check``
        pins put that flop on a chain, so the first             every scan enable and clock gate test enable
        shift edge captured and later edges drove               through buffers alone.
        scan enables and clock gates from shifted
        data.
   3    A one-cycle reset during a drain cleared the  serious   One reset pipeline of equal depth reaches     testbench ``test=reset``
        top one edge before the partitions, so a                every register, so one cycle of low time is
        killed job's row reached the emptied FIFO               a full reset.
        and the credits counted past 64.
   4    Without packet framing, a reset in the        serious   ``in_first`` marks each header, the decoder   testbench ``test=reset`` and
        middle of a 64-beat LOAD_A turned the next              discards beats up to the next header after    ``test=errors``
        payload beat into a header and misrouted the            reset or an error, and ``out_last`` marks
        beats after it.                                         the end of a job's results and every status
                                                                beat.
   5    Limits spanning two fields were not checked,  serious   CONFIG checks its own field, LAUNCH checks    testbench ``test=errors``
        so an A base of 200 with M x Kc = 64 wrapped            the accumulator, A and B spans, a load
        the A bank. Checking them at CONFIG would               checks start + 2n, and each failure has its
        reject legal orders of writes.                          own error code.
   6    Two 42 um B banks along the partition's pin   serious   The banks are staggered, one flush with the   floorplan check in CI
        edge need 84 um, more than the edge, and                pin edge and the south core edge and one set  (``flow/check_floorplan``)
        turning them would point their M4 pins away             back and flush with the north edge. Pins use
        from the logic.                                         M4 where the edge is free and M6 over the
                                                                outer bank.
   7    A 40 um spine between the partitions was      serious   The spine is removed. The top's logic sits    floorplan check in CI
        3.3 times the 12 um channel limit.                      in a south-west and a north-east pocket, and  (``flow/check_floorplan``)
                                                                every channel is at most 12 um.
   8    At ``COLUMNS`` = 5 a row of 160 bits needs    serious   The outline and the macro count are derived   trial synthesis record in
        three accumulator macros, which do not fit              again for the value chosen at trial           runs/, *Kampar-MXU
        the partition, and the core grows to about              synthesis.                                    specification*, section 8.2
        11,400 um2.
   9    ``in_ready``, driven from a skid flop,        minor     ``in_ready`` and ``out_valid`` drop at the    testbench ``test=reset``
        stayed high for one cycle after ``rst_n``               first edge at which ``rst_n`` is sampled
        was sampled low, so a beat could be accepted            low.
        in reset.
   10   A register behind a closed clock gate missed  minor     Every clock gate enable is forced on during   ``make reset-check``,
        the synchronous reset, so a stale W-stage               reset.                                        sign-off gate-level
        valid wrote an accumulator row when the gate                                                          simulation from random start
        next opened.                                                                                          states
   11   A STATUS between two back-to-back drains      minor     A STATUS passes the issue stage as a row of   testbench ``test=order`` 
        that used every FIFO write cycle found no               its own with one FIFO credit.
        free slot, so it collided or left late.
   12   With the workload's bank use and packet       minor     The two jobs of a pair share one A and one B  testbench ``test=workload``
        order unstated, pairs of jobs sharing a B               bank, pairs alternate banks, and a pair's
        bank with loads sent job by job reached 78 %            loads enter before its first LAUNCH.
        of the peak.
   13   With LVT scan flops, 800 ps of logic in a     minor     Stages are sized to at most 770 ps of logic.  synthesis timing report at
        stage left 141 ps of slack against the                                                                SS in runs/
        167 ps synthesis margin.
   14   A banks in the middle of the spine could be   minor     The A banks sit flush with the south core     floorplan check in CI
        neither flush with a core edge nor 60 um                edge in the south-west pocket.                (``flow/check_floorplan``)
        apart.
   15   The top's cell area was given as 1,900 um2,   minor     The area table is corrected.                  *Kampar-MXU specification*,
        where 2,800 x 0.36 + 11,200 x 0.09 is                                                                 section 8.2
        2,016 um2.
   ===  ============================================  ========  ============================================  ============================

3 Second review
===============

A second review read the plan against the requirements again and worked
three more cases. Each held for the plan as written. The specification had
already settled all three, so the design needed no change. Each case now has
a directed testbench section whose expected values do not come from the
reference model. Each plan behaviour is a planted fault of the tile's
sign-off configuration (its ``faults`` check), which puts it back into a
copy of the design and requires the run holding the section to fail. The
cases are listed below.

.. table::

   ===  ============================================  ========  ============================================  ============================
   No.  Failing case                                  Severity  As specified                                  Covered by
   ===  ============================================  ========  ============================================  ============================
   16   With job registers cleared by reset, a        serious   The job registers reset to legal values       testbench ``test=errors``,
        LAUNCH after an omitted or dropped CONFIG               (M = 8, Kc = 1), and a dropped CONFIG keeps   planted fault
        queued a job with M = 0. Its last row is                the value in force, so M and Kc are always    ``rows_reset``
        255, which the row count never reaches, so              within limits. A LAUNCH runs on the values
        the tile hung with the STATUS behind it.                in force and STATUS reports the drop.
   17   Drain pacing held only within a pass, so      serious   One spacing counter serves every drained row  testbench ``test=order``,
        the first drained row of a queued job, or a             and STATUS and is not cleared between passes  planted faults
        STATUS, reached the egress one cycle after              or jobs, so any two of them issue at least    ``pacing_jobs`` and
        the last drained row of the job before and              ``COLUMNS`` cycles apart.                     ``pacing_status``
        overwrote three of its beats.
   18   The plan gave a load only its start word      serious   A word ``a_base + k * M + r`` and B word      testbench ``test=formats``,
        and count, so a host storing A row by row               ``b_base + k * COLUMNS + c``, low half of a   planted faults
        and a tile reading chunk by chunk agreed on             beat first, element ``i`` in the ``i``-th     ``a_row_major``,
        every check and computed wrong products for             field from bit 0. The section checks hand-    ``a_halves`` and
        Kc > 1.                                                 computed sums of powers of two.               ``b_halves``
   ===  ============================================  ========  ============================================  ============================

4 Closure review
================

A review of the signed-off layouts, their constraints, scripts, settings and
run records raised the cases below where they touch the plan. Each was
fixed at its cause in the flow, and the design and its budgets are
unchanged. The run records named in the last column give the figures.

.. table::

   ===  ============================================  ========  ============================================  ============================
   No.  Failing case                                  Severity  Fix                                           Covered by
   ===  ============================================  ========  ============================================  ============================
   19   The outline fixed at RTL freeze was checked   minor     The locked limits hold the outline as a goal  sign-off ``goals`` at both
        by the floorplan check alone, so a wider                on ``die_area_um2``: 11,292 um2 for the       levels
        partition or tile would still have passed               partition and 69,203 um2 for the tile.
        sign-off.
   20   Memories clocked at the depth of a leaf,      minor     Each memory is clocked 30 ps at SS ahead of   *Hold repair at its cause*,
        with the registers that feed them, took                 the earliest register that feeds it, from     sections 2 and 4;
        about 560 hold buffers in the partition and             the tree net nearest to that aim, bought      ``make hold-buffers``
        650 in the tile on their 55 ps hold                     from hundreds of ps of setup slack at their
        requirement.                                            inputs.
   21   Scan chains stitched by location crossed      minor     The flops are grouped by the clock gate       *Hold repair at its cause*,
        clock-gate branches at almost every link,               that clocks them, each group is snaked on     section 3;
        and shift took about 625 hold buffers in                its own, and chains are cut from the whole    ``make scan-check``
        the partition.                                          order.
   22   The synthesis stage margin was met on the     minor     The margin stays on the estimate, which is    *Synthesis margin, estimate
        estimate only, and the difference to the                passed only where the placed design buffered  and netlist*
        netlist as written was put down to the                  the nets that synthesis left to layout and
        buffers of wide nets. Buffering accounts for            kept the margin through them. The difference
        none of it.                                             comes from the scan swap and the wire model.
   23   One signal wire value served both levels      minor     Each level has its own signal wire value      *RC correlation of the
        and carried the top's M7 into the                       from its own routed layer shares and vias.    partition and the tile*
        partition's estimate, which read 9.2 ps                 The remaining difference lies on full-adder
        pessimistic against extraction.                         nets priced from their pin centres.
   ===  ============================================  ========  ============================================  ============================

5 ECO 1 review
==============

ECO 1 made release 1.1: a LAUNCH is refused while an error is held
(*Kampar-MXU interface*, section 4.1). The change was reviewed once against
the released interface and decoder before it was made, and the plan already
carries the fixes below. The change has since been folded into the RTL. The
tests are the phases of the testbench's run ``test=refused``
(``+phase=NAME`` runs one alone), which runs in the sign-off of both levels,
and the control unit's own test "a LAUNCH is refused while an error is
pending or its span fails" (``tests/top_control_tb.sv``).

.. table::

   ===  ============================================  ========  ============================================  ============================
   No.  Failing case                                  Severity  Fix                                           Covered by
   ===  ============================================  ========  ============================================  ============================
   E1   A silently dropped LAUNCH hangs a host that   serious   A refused LAUNCH enters the queue as a        ``test=refused`` on both
        waits for a drained job. The router is                  status entry and returns one beat with code   levels, phases
        reset alone in the middle of a LOAD_A and               12 (REFUSED) and ``out_last`` high, in queue  ``cut_load``,
        resends it; LENGTH is recorded; the reload,             order, where the job's results would have     ``dropped_config``,
        CONFIG and drained LAUNCH follow, and no                left.                                         ``span`` and
        beat ever leaves.                                                                                     ``accumulate``; the
                                                                                                              control unit's refused
                                                                                                              LAUNCH test
   E2   A STATUS between the failing packet and its   minor     The protection ends at the STATUS, which      ``test=refused`` on both
        LAUNCH clears the code, so the stale job                clears the code; the specification states     levels, phase
        runs.                                                   that the LAUNCH after it runs on the value    ``stale_job``; the control
                                                                in force, and that a host which must not      unit's refused LAUNCH test
                                                                run a stale job waits for that STATUS's
                                                                beat with code NONE before it launches.
   E3   The released specification and bench state    minor     Release 1.1 specified both outcomes side by   ``test=refused`` and
        release 1.0's outcome, so a bench written               side and patched the bench from that text.    ``test=errors`` on both
        from them fails release 1.1 and one written             The interface now states the refusal, with    levels; the control
        for release 1.1 fails release 1.0.                      release 1.0's outcome as history, and both    unit's refused LAUNCH test
                                                                benches test the refusal.
   ===  ============================================  ========  ============================================  ============================

6 Power recovery review
=======================

The power recovery of release 1.2 takes at least 15 % off the logic's power
at each level on the workload (*Kampar-MXU specification*, section 8.3).
Its plan was reviewed once against the requirements, the locked limits and
release 1.1's records before the work began, and the plan carries the fixes
below. The run record is *Power recovery for release 1.2*.

.. table::

   ===  ============================================  ========  ============================================  ============================
   No.  Failing case                                  Severity  Fix                                           Covered by
   ===  ============================================  ========  ============================================  ============================
   P1   A target on the total power (10 %) is about   serious   The goals bound the logic's power             the goals
        38 % of the partition's logic, and its                  (``power_mw`` less ``macro_power_mw``) at 85  ``logic_power_mw`` in both
        cheapest path, gating the memories' clocks,             % of the baseline at each level. Every        configurations; the
        saves power only in the memories' model and             memory clock stays on the free clock and the  baseline's split in the run
        breaks the memories' 30 ps clock lead.                  memories' power is unchanged.                 record, section 1; sign-off's
                                                                                                              clocks check
   P2   The patch alone breaks the control unit's     serious   The control unit's bench follows release      CI on commits 0b45eb4 and
        bench, which expects a failing span to drop             1.1 (new test of the refused LAUNCH), the     5e64750; the baseline runs 21
        the LAUNCH, and ``make`` applies the patch              ECO level left main, and the folded design    and 22 within 0.01 % of
        again to patched trees.                                 was built first with no power change.         release 1.1
   P3   Trimming the top's tree against the           serious   The top's tree keeps its own settings; the    sign-off's clocks check and
        partitions' models breaks port skew,                    only top changes are clock gates on its own   ``make timing-flat`` in the
        boundary hold or the partitions' scan                   registers. A trial of leaf clusters in the    release run; the run record,
        outputs.                                                top's tree raised its hold cells from 526 to  section 3
                                                                1,267 and was not taken.
   P4   Recovery down to the stage margin after the   serious   Power recovery before routing kept every      the targets check's stage
        tree leaves negative slack after routing.               stage margin; sizing down after routing was   margins in the release run;
                                                                tried on extracted parasitics with 40 ps      the run record, section 3
                                                                kept and not taken (0.04 mW for 137 ps).
   P5   The utilization band bounds any change of     minor     The carry-save pair at X1 (about 516 flops)   the targets check
        the synthesized area.                                   was not resolved, since it left 51.1 % at     (``utilization_percent``)
                                                                the floorplan; no logic is added to reach a
                                                                size.
   P6   A longer workload lowers the average power    minor     ``workload_ns`` stays at 12,265.36 ns, and    the run record's tables;
        at the same energy.                                     energy is reported beside power.              sign-off's power check
   P7   The plan held the power corner in the         minor     The power is sign-off's default (TT, mode     both configurations, which
        locked limits, which have none.                         ``func``, the signed-off period) with no      add goals only
                                                                power setting added; the goals are the
                                                                project's, in each level's configuration.
   ===  ============================================  ========  ============================================  ============================

7 Speed grade review
====================

Release 1.3 closes the same tile at 1.000 ns (*Kampar-MXU specification*,
section 8.1). Its plan was reviewed once against the requirements, the locked
limits and release 1.2's records before the work began, and the plan carries
the fixes below. The run record is *Speed grade 1.0 GHz for release 1.3*.

.. table::

   ===  ============================================  ========  ============================================  ============================
   No.  Failing case                                  Severity  Fix                                           Covered by
   ===  ============================================  ========  ============================================  ============================
   S1   The plan kept release 1.0's 57 ps for the     serious   The loss was traced to the tile's worst       the per-stage table of the
        tile's loss from clock tree to route, but               paths, the ``scan_out`` ports in functional   run record (sections 1 and
        release 1.2 lost 83.7 ps there, which leaves            mode, whose chains ended on flops deep in     5) and ``make timing-flat``
        the tile about 8.6 ps after route at 1.000              the partition. Each chain now ends at the     in every full run
        ns and the flat boundary paths +6.3 ps.                 flop nearest its ``scan_out`` pin. The tile
                                                                keeps at least its measured loss plus 10 ps
                                                                after the tree.
   S2   The tile's synthesis margin fails on its      serious   ``rst_q0`` feeds one ``rst_q1`` copy in each  the targets check's
        reset fan-out, which crosses the die and                pocket at the same depth, and the placed      synthesis row and its
        keeps less than 150 ps at 1.000 ns.                     comparison and the stage bars follow the      placed comparison; the
                                                                period.                                       locked bench's reset runs
                                                                                                              and ``reset-check``
   S3   Registering ``out_ready`` with two output     serious   The output stage has a third 129-bit          ``tests/output_stage_tb.sv``
        registers loses either rate or data, since              register and fetches while its registered     (``steady``, ``toggle``,
        a FIFO read lands a cycle after its fetch.              occupancy is below three.                     ``fetch``, ``reset``) and
                                                                                                              its probe on two faulty
                                                                                                              stages
   S4   An energy goal of 110 % of release 1.2's      serious   Release 1.2's power goals carry over as       ``logic_energy_nj`` in both
        figure loosens the open power goal and drops            energy on the workload, at most 105.96 nJ     configurations, judged by
        its row.                                                (partition) and 35.25 nJ (top); the           sign-off; the open row in
                                                                partition's row stays open.                   ``tb/pending``
   S5   Older releases fail sign-off's ``lock``       minor     The README and the specification state that   the README's note on
        check once the locked limits give 1.000 ns.             an older release rebuilds with every other    rebuilding releases
                                                                check as released and its ``lock`` item
                                                                reports the grade's period.
   ===  ============================================  ========  ============================================  ============================

8 Spare cells and ECO 2 review
==============================

Release 1.4 adds spare cells and a metal revision field to both levels and
makes ECO 2 on the routed base tile in metal only (*Kampar-MXU
specification*, section 12). The plan was reviewed once against the
requirements, the locked limits, release 1.3's RTL, flow scripts and records
and the tools' notes before the work began, and the plan carries the fixes
below. The run record is *Spare cells and ECO 2 in metal for release 1.4*.

.. table::

   ===  ============================================  ========  ============================================  ============================
   No.  Failing case                                  Severity  Fix                                           Covered by
   ===  ============================================  ========  ============================================  ============================
   M1   Repair merges tie cells by place and          serious   The eight tie cells and four nets are         ``make revision-check`` on
        synthesis folds constants, so a revision                ``dont_touch`` in synthesis and every         the base's final netlist:
        bit's loads can move to another tie or the              layout step. The base's final netlist is      ``revision_nets.py`` and
        constant can fold into the beat logic. The              checked: each revision net is driven by its   the four swapped-pair runs
        bench, ``equiv`` and ``rtl`` all pass at                own tie and loads only its beat bit's         of ``revision_swap.py``,
        revision 0, and the fault shows only at the             logic, and a gate-level run of a copy with    each seen to fail on a
        first ECO.                                              each pair swapped changes only bit 12 + i     damaged netlist
                                                                of the STATUS and REFUSED beats.
   M2   A spare flop held by ``dont_touch`` stops     serious   Spare flops are placed after the clock tree   the per-stage spare count,
        the clock tree builder, and a later ECO                 and then held. The spare cells are counted    seen to fail on a moved
        that uses one adds a clock sink that                    by kind and place after every stage, which    spare
        ``[frozen]`` ``clock_tree`` refuses.                    fails on any loss or move. An ECO that uses
                                                                a spare flop lists the sink under
                                                                ``except`` with its reason.
   M3   The plan promised sign-off at all three       serious   Release 1.4 ends SIGNOFF OPEN on the          the clean ``make signoff``
        levels, but the partition's energy row                  partition's energy row, its figure counting   of release 1.4 (runs 47
        stays open, so the partition and both                   the spare cells, and on ``levels`` at both    to 49)
        tiles (through ``levels``) are OPEN.                    tiles. Every other check passes.
   M4   Incremental routing moves wires that the      serious   The touched nets are routed in a session of   the ECO's ``[frozen]``
        ECO does not touch, clock trunks included,              their own from the mapped DEF, with every     goals, the route stage's
        and a moved clock wire shifts skew where                other net, clock nets too, held as special    held-shape check and the
        the tile keeps +7.9 ps of hold at FF while              wiring, and spliced back. The nets routed     clock arrival comparison
        metal alone can add no hold cell.                       again must equal the script's count, and      of its run record
                                                                every clock sink's arrival is compared
                                                                before and after.
   M5   An XOR of the layers below M1 misses the      minor     The XOR takes every layer and datatype but    ``make base-layers-xor``
        threshold and implant layers, which ASAP7               M1 to M9 and V1 to V9.                        and its two damaged inputs
        numbers above M1, so an LVT cell swapped to                                                           (a moved cell, an LVT cell
        SLVT passes it.                                                                                       swapped to SLVT)
   ===  ============================================  ========  ============================================  ============================

9 Area recovery review
======================

Release 1.5 takes back the channels between the partitions of each column,
traces the top's hold buffers to their causes and folds ECO 2 into the RTL
(*Kampar-MXU specification*, sections 7 and 8.2). The plan was reviewed
once against the requirements, the locked limits, release 1.4's layout and
records and the tools' notes before the work began, and the plan carries
the fixes below. The run record is *Area recovery for release 1.5*.

.. table::

   ===  ============================================  ========  ============================================  ============================
   No.  Failing case                                  Severity  Fix                                           Covered by
   ===  ============================================  ========  ============================================  ============================
   A1   The shorter die loses a row of bumps on       serious   The tile's static drop is run on the          ``make kampar_mxu-grid-drop``
        each rail, beside the worst drop points:                floorplan's grid at the new height before     on the floorplan's grid
        21 bumps a rail where release 1.4 had 28,               the channel is fixed, with the partitions at  (1.46 % on VDD, then 1.30 %
        with the FIFO banks 40 to 52 um beyond the              their power and the memories at the           with M5 straps every 0.54 um
        last VDD row and the top's drop following               requirements' figures. The bumps are listed   over the memories), probe
        its feed distance.                                      in the specification and the integration      ``grid_drop_thin``, and
                                                                notes, and the grid over the pockets'         sign-off's ``ir`` of the
                                                                memories is made denser.                      release run (run 56)
   A2   The height arithmetic did not follow the      minor     The west channel is 1.92 um and the           the floorplan's report
        grids. A channel of 2 um is off the                     north-east pocket the core's north edge       (``die_area_um2``, channels,
        0.192 um grid, and the FIFO pins' row rule              less the east stack. The goal leaves one      pockets, aspect) and
        moves the die's height in steps of 2.16 um.             2.16 um step.                                 sign-off's ``die_area_um2``
                                                                                                              of the release run (run 56)
   A3   A channel of about 2 um cannot hold rows,     minor     The narrow channel is a routing gap without   the power grid stage's
        taps and followpins, and followpins there               rows, taps or spare cells and holds no        channel check, seen to fail
        could not join the grid.                                loose strap or via piece after the power      on added pieces (probe
                                                                grid stage.                                   ``channel_loose``), and
                                                                                                              the release run's layout
                                                                                                              checks
   A4   The hold levers named one that the plan       minor     The partition-view lever is dropped. The      ``make hold-trace`` and
        forbids and missed the ports: the reused                port registers' own clock arrival is named    ``make hold-buffers`` on the
        partition's views cannot change, and most               as the lever, within the port-register skew   first routed run and the
        of the top's buffers sit on the ingress                 bound and the ports' setup budgets, with a    release run, and the trials
        pins' and the output stage's paths, from                goal of at most 750 buffers counted by        of the run record
        the ports' zero minimum delay against the               group.
        mean clock arrival.
   A5   ECO 2's stage cannot run on the new base,     minor     ECO 2's mapping stays in release 1.4's        ``make eco-method`` on the
        where the change is in the RTL and revision             commit. Routing the touched nets with the     release 1.5 base, with the
        bit 0 already sits on its TIEHI.                        rest held and splicing them, the clock        probes of each part
                                                                arrival comparison and the base-layers XOR
                                                                stay in main and run on the new base with
                                                                their probes.
   ===  ============================================  ========  ============================================  ============================

10 Derivative review
====================

Release 1.6 adds ``kampar_mxu_r256``, a derivative with 256 accumulator rows
per column in four accumulator macros per partition, built from the base's
source (*Kampar-MXU specification*, section 13, and *Kampar-MXU interface*,
section 11). The plan was reviewed against the requirements, the locked
limits, the base's pipeline and release 1.5's records before the work began.
The reviewer found the field widths, reset, scan shift, both outline
options and the accumulate stage's slack sound, and asked for the pair
select's wire to the far pair to be budgeted at the trial synthesis. The
plan carries the fixes below. The run record is *Derivative with 256
accumulator rows: first pass*.

.. table::

   ===  ============================================  ========  ============================================  ============================
   No.  Failing case                                  Severity  Fix                                           Covered by
   ===  ============================================  ========  ============================================  ============================
   D1   The plan let a drain overlap accumulation.    serious   A drain stays the last pass of its job, and   ``test=order`` drains a job
        A job on rows 0 to 127 with M = 128,                    drains and accumulation never overlap, so     over all 256 rows in the
        Kc = 2 and the drain flag, followed by a                the rate with drains is the base's. The       derivative, and the
        job on rows 128 to 255: the issue stage                 purpose is stated as two resident tiles of    interface's section 11.3
        fires only the queue head and pops it at                128 rows and jobs of up to 256 rows.
        its last row, and a drain pass issues one
        row every ``COLUMNS`` cycles, so the second
        job waits for the first job's last drained
        row (40 % of the peak at Kc = 2).
   D2   The top's drop on the floorplan's grid        serious   The derivative's partition is charged         ``make kampar_mxu_r256-grid-drop``
        charges a block by its master's name, so                41.72 mW and two accumulator macros at        on the floorplan's grid
        ``mxu_partition_r256`` would draw 0 mW.                 about 8.5 mW each, 58.72 mW, with the idle    (0.88 % VDD, 0.79 % VSS),
                                                                pair in full. The drop is run again with      the partition's drop on its
                                                                the routed partition's typical power.         placed grid (0.325 %) and
                                                                                                              the rerun at run 65's
                                                                                                              58.39 mW (0.880 %, 0.790 %)
   D3   Widening M's random draws would change        serious   M's random limits stay in both products.      the base's 24 bench runs,
        every random stream of the base, so its                 The accumulator base's draw already spans     which print release 1.5's
        runs, coverage and mutants would no longer              the level's rows, and M from 33 to 256 is     lines, and sign-off's
        match release 1.5's.                                    covered by directed cases.                    bench figures of the base
                                                                                                              in runs 67 and 68
   D4   A run of the derivative's own would be a      serious   The derivative's cases run inside the         sign-off's ``design`` check
        13th bench run, which sign-off refuses.                 existing runs (``errors``, ``overlap``,       at all four levels
                                                                ``order``, ``workload``) and are chosen only
                                                                when the rows exceed 128.
   D5   CI with four levels overruns its              serious   The products' CI steps run side by side,      the CI run records, run table
        20-minute aim: 1,191 s with two levels.                 and each step's time is measured at the       section 12 and
                                                                first landing.                                *Continuous integration of
                                                                                                              two products*
   ===  ============================================  ========  ============================================  ============================

A later change to the architecture is reviewed in the same way, and its
findings are added to these tables.
