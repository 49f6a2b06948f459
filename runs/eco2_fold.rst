..
   ============================================================================
   eco2_fold.rst : own checks and function sign-off after the ECO 2 fold
   ============================================================================

==========================================
ECO 2 folded into the RTL
==========================================

1 Change
========

Release 1.5 carries ECO 2 in ``rtl/``. The decoder drops a CONFIG to an
index from 0 to 6 with legal fields whose value sets any of bits [31:16],
with code 13 (RESERVED), after the index and field checks, and the package
gives revision 1, which every status and REFUSED beat carries in bits
[15:12] (*Kampar-MXU interface*, sections 3 and 10). The testbench in
``tb/`` is the locked bench of release 1.5, and its ``reserved`` test joined
the bench runs of both levels. The project's own benches and scripts were
run on commit 003642f, as continuous integration runs them, and mended
where they assumed revision 0, the decoder of release 1.4 or the withdrawn
level ``kampar_mxu_eco2``. The RTL and the locked bench were not changed.

2 Unit steps
============

The unit steps of continuous integration, on 003642f and after the fixes,
are listed below.

.. table::

   ================  ========================================  ========================================
   Step              003642f                                   After
   ================  ========================================  ========================================
   grade check       FAIL, no limits of ``kampar_mxu_eco2``    PASS, both levels at 1.000 ns
   model check       PASS, 69,203 of 69,203                    unchanged
   column check      PASS, 646,227 of 646,227, and the run     unchanged
                     with a wrong expected value fails
   unit checks       PASS, 13 of 13                            unchanged
   top checks        FAIL, 54 passed, 3 failed                 PASS, 60 of 60
   ================  ========================================  ========================================

The grade check still listed the withdrawn level and failed on its missing
limits. The level was removed from its list.

The control unit's bench (``tests/top_control_tb.sv``) failed its random
test on all three seeds. It drew every bit of a random CONFIG value, and its
model wrote the register where the decoder now drops the packet::

   [random traffic, 400 packets] cycle 15588: status code 13, expected 0
   [random traffic, 400 packets] cycle 15617: job 78 pass 1 row 0: got ... acc=93 ..., expected ... acc=64 ...

The model now checks bits [31:16] after the index and the fields, with
code 13 typed in from the interface rather than taken from the design
package. Random values keep those bits at 0 in three draws of four, so that
most writes still land. A directed test covers one reserved bit in each
register, each of the sixteen bits in turn, all of them, the index and field
codes that come first, the first code held over later ones, a LAUNCH
refused behind the drop, and unnamed bits of [15:0] ignored. The test of a
LAUNCH right behind a CONFIG gained two dropped CONFIG packets with reserved
bits, behind which the LAUNCH must not wait. On release 1.4's decoder and
package (section 4) the new test fails with ``status code 0, expected 13``
on seed 1. That run then stalls, since the base decoder writes the values
that the test sent to be dropped, and it ended on a time-out of 60 s; the
script's own time-out is 300 s. ``tests/probes/launch_wait.sh`` was run
again on the changed bench and still passes: the decoder passes the test of
a LAUNCH right behind a CONFIG, and both faulty copies fail it
(*Own checks on damaged inputs*, rows 37 and 38).

The revision bench (``tests/revision_tb.sv``) expected revision 0 when no
``+revision`` was given. It now expects 1. The revision check passes the
value of ``REVISION_kampar_mxu`` in every run, so its runs are unchanged.
The partition, egress and output stage benches and the probes other than
``reserved_on_base.sh`` hold no revision or decoder rule.

3 Function sign-off
===================

Both function runs of continuous integration first failed their design
check::

   FAIL  design       13 of 14 items passed, 8 s
           fail bench/runs: 13 runs (at most 12)

The ``reserved`` run had been added as a thirteenth run at both levels.
The second ``reset`` run (seed 2) was dropped, as release 1.4's ECO level
had done with the same twelve runs. The results of the two runs that
followed are listed below.

.. table::

   ============================  ==========================  ==========================
   Check                         ``kampar_mxu``              ``mxu_partition``
   ============================  ==========================  ==========================
   lock                          N/A, no lock folder         N/A, no lock folder
   design                        PASS, 14 of 14              PASS, 14 of 14
   bench                         PASS, 12 of 12 runs         PASS, 12 of 12 runs
   coverage, lines               99.88 %, 811 of 812         100 %, 311 of 311
   coverage, branches            99.69 %, 318 of 319         100 %, 106 of 106
   mutants, all                  28 of 30                    30 of 30
   mutants, control              17 of 20                    16 of 20
   planted faults                PASS, 6 of 6                not configured
   verdict                       ``SIGNOFF PARTIAL``         ``SIGNOFF PARTIAL``
   ============================  ==========================  ==========================

Every run passed at both levels: ``formats``, ``specials``,
``back_to_back``, ``overlap``, ``order``, ``stalls``, ``errors``, ``reset``
(seed 1), ``reserved``, ``workload``, ``random`` and ``refused``, with 64
BF16 and 128 FP8 multiply-adds per cycle on the workload. The ``reserved``
run passed all nine of its phases. The line and branch the tile misses are
the ``default`` item of the decoder's register write, which the index check
leaves unreached.

The tile drew 56 mutants, of which 3 were proved equivalent and 3 set aside
by rule and redrawn. The survivors are the tile's 10, 15, 91, 92 and 101 and
the partition's 95, 102, 106 and 108, the same as release 1.4's, whose
causes *Surviving mutants and clock gating*, section 6, gives. No port shows
them, and
sign-off's design check refuses a bench that reaches inside the design, so
they stay listed as misses. Four mutants fell in ``rtl/mxu_decoder.sv``
(lines 105, 231, 304 and 305, the load span, the B bank interlock and the
CONFIG and load accepts), and ``order`` caught each. None fell on the
reserved-bit logic (``reserved_set`` and the ``ERR_RESERVED`` branch). That
logic is judged by the probe of section 4 instead.

4 Reserved test on release 1.4's decoder
========================================

``tests/probes/reserved_on_base.sh`` takes the ``rtl/`` hunks of
``eco/eco2.patch`` back on a copy of ``rtl/`` under the build folder, which
gives release 1.4's decoder and package, and the decoder's hunk alone on a
second copy, which gives release 1.4's decoder with revision 1. It runs the
``reserved`` test on ``rtl/`` and each phase alone on both copies, and
passes only when each outcome is the one listed in the script. Its output
(``THREADS=4``, 21 s) follows::

   base: 2 files differ from rtl/
   decoder: 1 files differ from rtl/
   revision 1, rtl/: BENCH PASS, 9 phases passed
   base, phase revision: FAILED as it must, first: packet 11: revision 0 in a status beat, expected 1
   base, phase legal: FAILED as it must, first: packet 11: revision 0 in a status beat, expected 1
   base, phase illegal: FAILED as it must, first: packet 11: revision 0 in a status beat, expected 1
   base, phase register: FAILED as it must, first: packet 11: revision 0 in a status beat, expected 1
   base, phase bits: FAILED as it must, first: packet 11: revision 0 in a status beat, expected 1
   base, phase next_cycle: FAILED as it must, first: packet 11: revision 0 in a status beat, expected 1
   base, phase cut_load: FAILED as it must, first: packet 11: revision 0 in a status beat, expected 1
   base, phase status: FAILED as it must, first: packet 11: revision 0 in a status beat, expected 1
   base, phase unnamed: FAILED as it must, first: packet 11: revision 0 in a status beat, expected 1
   decoder, phase revision: passed as it must
   decoder, phase legal: FAILED as it must, first: packet 30: out_last 0, expected 1
   decoder, phase illegal: passed as it must
   decoder, phase register: passed as it must
   decoder, phase bits: FAILED as it must, first: packet 30: out_last 0, expected 1
   decoder, phase next_cycle: FAILED as it must, first: packet 30: out_last 0, expected 1
   decoder, phase cut_load: FAILED as it must, first: packet 32, 65 beats left: lane 0 is 4286e1fd, expected 4278bda8
   decoder, phase status: FAILED as it must, first: packet 30: status code 0, expected 13
   decoder, phase unnamed: passed as it must

The base fails every phase on the revision of its first status beat. With
revision 1 in its beats, release 1.4's decoder fails exactly the five
phases in which a CONFIG with legal fields sets a reserved bit, and passes
the four whose outcome the two decoders share. The base copy equals
release 1.4's ``rtl/`` (tag ``v1.4``) file for file.

5 Not run
=========

The lock check had nothing to compare in the work folder, which has no lock
folder beside it. Gate-level runs, the revision, reset and scan checks and
every layout check were not run, since no netlist was built. The control
unit's bench on release 1.4's decoder was run by hand on seed 1 only, and
is not part of a probe.
