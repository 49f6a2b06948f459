..
   ============================================================================
   mutants_clock_gates.rst : surviving clock-gate mutants and bench checks
   ============================================================================

====================================
Surviving mutants and clock gating
====================================

1 Survivors
===========

The mutant check passed at both levels, but ten of its mutants survived. All
of them touch the clock gating of *Kampar-MXU specification*, section 5.3,
or the reset that forces the gates open. They are listed below as sign-off
drew and named them.

.. table::

   =========  ======  =======  ==================================================
   Level      Mutant  Draw     Change
   =========  ======  =======  ==================================================
   partition  95      control  column 3 valid bit of X1 set to 1 in reset
   partition  96      control  enable of the R0 result gate stuck at 1
   partition  102     control  column 1 valid bit of P1 stuck at 1
   partition  106     control  column 2 valid bit of M2 stuck at 1
   partition  108     control  column 1 valid bit of M1 stuck at 1
   tile       10      all      FIFO last-flag gate not forced open in reset
   tile       15      all      test enable of ``u_part0``'s B read data gate
                               stuck at 1
   tile       92      control  ``u_part2`` column 3 valid bit of A2 high in every
                               cycle out of reset
   tile       101     control  ``u_part2`` column 2 valid bit of M2 not cleared
                               by reset
   tile       112     control  ``u_part0``'s local reset never asserted
   =========  ======  =======  ==================================================

The valid bits of columns 1 to 3 drive only their own clock gates, because
column 0 drives the accumulator enables and ``res_valid``. A gate that opens
too often reloads stage registers that the next row overwrites before they
are used, and a gate left closed in reset holds registers that are written
again before they are read. Of the ten, only mutant 112 changes what a port
can show.

2 Clock gate probe
==================

A probe module was first bound into every ICG cell of the kit, so that it
would stand in RTL, in the mutated designs (which sign-off flattens down to
the cells) and in netlists after sizing. It named each gate by its instance
path and judged every edge against the specification's sections 5.3 and
2.6:

* every gate pulses while reset acts and while ``scan_en`` is high, with a
  short ``scan_en`` window before the power-up reset;
* a column stage gate pulses exactly when the gate of the stage before it
  passed a row on the previous edge, and P1 follows the partition's P0 row
  gate, which follows I1;
* the active B gates pulse only with P1 and alike in every column, the
  shadow gates one edge after the B read data gate and in column order, R0
  only after A5;
* the loader, FIFO, output and skid gates pulse no more often than the
  words and beats that pass them.

The twelve runs passed on the design. On the mutated designs of both
mutant runs every one of the ten survivors failed, as listed below for the
``test=order`` and ``test=reset`` runs.

.. table::

   =========  ======  ===========================  ====================================================
   Level      Mutant  Runs failed                  First failure
   =========  ======  ===========================  ====================================================
   partition  95      order, reset                 column 3 T1 gate opened with no row entering T1
   partition  96      order, reset                 R0 gate opened with no row leaving A5
   partition  102     order, reset                 column 1 M1 gate opened with no row entering M1
   partition  106     order, reset                 column 2 X1 gate opened with no row entering X1
   partition  108     order, reset                 column 1 M2 gate opened with no row entering M2
   tile       10      order, reset                 FIFO last-flag gate closed while reset was applied
   tile       15      order, reset                 B read data gates differ between partitions
   tile       92      order, reset                 column 3 A3 gate opened with no row entering A3
   tile       101     reset                        column 2 X1 gate opened with no row entering X1
   tile       112     order, reset                 column 0 P1 gate closed while reset was applied
   =========  ======  ===========================  ====================================================

Sign-off's design check refuses the bench that carries the probe, because a
bind reaches inside the design::

   fail bench/inside: 40 places where the bench reaches inside the design:
        tb/mxu_tb_gate_probe.sv:31 bind ICGx1_ASAP7_75t_R, ...

Assertions in the RTL are no way out, because sign-off plants the mutants in
the RTL as read without assertions. The probe was therefore not kept, and
the checks that were kept work from the tile's ports alone.

3 Checks kept
=============

3.1 Output registers between beats
----------------------------------

The output registers sit behind a gate that opens only to load a beat, so
``out_data`` and ``out_last`` now must hold whenever no beat is offered. The
ports drop ``out_valid`` from the first edge at which ``rst_n`` is sampled
low, while the registers see reset two edges later, so edges within that
window are not judged.

3.2 Reset in a pass
-------------------

``test=reset`` gained a section that cuts a pass with one cycle of reset. A
64-row BF16 pass without the clear flag runs over accumulator rows with
known values, ``rst_n`` falls 40 cycles after its LAUNCH is taken, and the
rows are read back with zero A words. The section checks the following:

* each row holds its old value or the sum with the pass;
* the rows with the sum are the same in all 16 columns;
* the rows with the sum come first;
* there are no more of them than could have been written before reset
  acted, and at least one and fewer than 64.

Row r reaches the partition pins no earlier than the cycle that ends 2 +
``B_LOAD_CYCLES`` + r edges after the LAUNCH is taken, its write follows 11
edges later, and reset acts two edges after ``rst_n`` is sampled low. That
allows 23 rows, and the design writes 20 in both ``test=reset`` runs.

4 Bad inputs
============

Each new check was seen to fail on a bad input, as listed below. The RTL and
bench copies were built outside the repository with the simulator and the
bench's own options.

.. table::

   ========================  ============================================  ==============================================
   Check                     Bad input                                     Result
   ========================  ============================================  ==============================================
   output registers hold     RTL copy with the output gate's enable tied   every run fails; ``test=specials`` and
                             high                                          ``test=workload`` through this check alone
   old value or sum          ``+inject=reset_pass``, one kept value moved  ``row 40 column 0 is 4361b74b, expected
                             by one unit in the last place                 4361b74c kept or 43e1b74b with the pass``
   sums first                the same run, row 2's two values swapped      ``row 3 took the pass after an earlier row
                                                                           had not``, and for 16 rows more
   same rows in all columns  mutant 112 in the tile's mutant run           ``row 20 took the pass in 4 columns and kept
                                                                           its value in 12``
   rows written              RTL copy with the partition's local reset     ``25 rows took the pass, so rows were written
                             five edges late, RTL assertions off           after reset``
   reset inside the pass     bench copy that waits 300 cycles before the   ``the reset missed the pass``
                             reset
   ========================  ============================================  ==============================================

With its assertions on, the late-reset copy stops first at the top's
assertion that a partition's result comes with a drain token.

5 Results
=========

The mutant figures before and after are listed below. The same mutants were
drawn in both runs of each level.

.. table::

   ==========================  ==============  ==============  ==============  ==============
   Figure                      Partition       Partition       Tile            Tile
                               before          after           before          after
   ==========================  ==============  ==============  ==============  ==============
   mutants caught              30 of 30        30 of 30        28 of 30        28 of 30
   control mutants caught      15 of 20        15 of 20        17 of 20        18 of 20
   control mutants (%)         75              75              85              90
   mutant check (s)            105             131             445             410
   ==========================  ==============  ==============  ==============  ==============

The design and bench checks pass at both levels, and the twelve runs take
under 5 s together. The throughput and workload figures are unchanged. The
planted-fault check (``tests/run_planted_faults.sh``) still passes.

6 Survivors left
================

The nine mutants that survive are listed below with the reason that no
port shows them.

.. table::

   =========  ===================  ==========================================================
   Level      Mutants              Reason
   =========  ===================  ==========================================================
   partition  95, 102, 106, 108    the valid bits of columns 1 to 3 drive only their own gates
   tile       92, 101              as above, in ``u_part2``
   partition  96                   ``res_data`` changes between drained rows, but it is a port
                                   of the partition inside the tile, and the top reads it only
                                   with a drain token
   tile       10                   every FIFO entry is written again before it is read
   tile       15                   the shadows take the B read data register only on the edge
                                   after a read, when it holds the word read
   =========  ===================  ==========================================================

That every gate opens while ``scan_en`` is high or reset acts can be seen
only inside the design, since ``scan_out`` is 0 in the RTL. The probe of
section 2 shows all nine, but only in a bench that sign-off does not accept.
Mutant 96 would also fail a bench at the partition's own ports that holds
``res_data`` between drained rows.

7 Not run
=========

Gate-level simulation of the changed bench passed at both levels, 24 of 24
items each, on the netlists of the last build, whose RTL this work left
unchanged. Coverage was not run again, and no whole sign-off run was made.
The probe of section 2 was run on the survivors in ``test=order`` and
``test=reset`` only.

8 Partition bench
=================

Mutant 96 is now caught by a bench of the partition alone
(``tb/mxu_partition_tb.sv``), which the partition's sign-off configuration
lists as an extra bench with two seeds. It drives the partition's pins as
the issue stage and B loader do. After the power-up reset, 20 B words are
written over ``bwr_*`` from the first cycle after reset, and a preload is
sent on its own. Three jobs on accumulator rows 40 to 47 follow: a BF16 job
of three passes, cleared in the first and drained in the last, an FP8 job
(E4M3 by E5M2) that adds to the same rows without a drain, and a BF16 job
that drains them again. Drained rows are issued ``COLUMNS`` cycles apart and
all other rows back to back, and idle inputs carry random values. A run
takes 134 cycles and under 15 ms.

With ``scan_en`` low, ``res_data`` must hold on every edge at which
``res_valid`` is low, from the second edge after ``rst_n`` is sampled high.
The first edge is not judged, because the internal reset is registered at
the pins and still holds the gates open. ``res_valid`` must be high exactly
``PARTITION_LATENCY`` cycles after each drained row, in issue order, with
the four results of the column reference model.

The checks were seen to fail on the bad inputs listed below, built by hand
with the simulator and the bench's macro and clock gate models.
``+inject=hold`` makes the hold check ignore the second drained row's
``res_valid``, and ``+inject=order`` swaps the expected results of drained
rows 0 and 1.

.. table::

   ==================================  =====================================================
   Bad input                           Result
   ==================================  =====================================================
   RTL copy, R0 gate enable tied high  both seeds fail on 24 edges, the rows of the first
                                       two passes and of the FP8 job
   ``+inject=hold``                    ``[cycle 65] ERROR res_data changed with no drained
                                       row presented``
   ``+inject=order``                   ``job 0 row 0: res_data c7ec4b11..., expected
                                       46ff4bd2...``, and the same for row 1
   ==================================  =====================================================

In sign-off's mutant run, mutant 96 fails ``seed=1`` on the same 24 edges::

   [cycle 93] ERROR res_data changed with no drained row presented: 45b9e114...
   BENCH FAIL: 24 checks failed

The partition's figures before and after the bench are listed below, from
runs with the same draw.

.. table::

   ==========================  ==============  ==============
   Figure                      Before          After
   ==========================  ==============  ==============
   mutants caught              30 of 30        30 of 30
   control mutants caught      15 of 20        16 of 20
   control mutants (%)         75              80
   mutant check (s)            132             134
   ==========================  ==============  ==============

The design, bench and coverage checks pass, with 312 of 312 lines and 106 of
106 branches covered. The bench check runs the tile bench alone, and an
extra bench does not count at a release, where sign-off takes the control
figure from the tile bench and it stays at 75 %. The partition bench has not
been run on netlists, and gatesim was not run. Mutants 95, 102, 106 and 108
still survive for the reason given in section 6.
