..
   ============================================================================
   rounder_underflow.rst : tests for results in the lowest normal binade
   ============================================================================

=============================================
Rounding into the lowest normal binade
=============================================

1 Fault
=======

The rounder flushes a result to zero when its rounded magnitude lies below
2^-126 (*Kampar-MXU numerics*, section 4). Its underflow term compares the
biased exponent of the unrounded sum with -1 when rounding carries out of
the significand and with 0 otherwise. The fault below moves the second bound
to 1, so that a sum whose rounded value lies in [2^-126, 2^-125) without a
carry is flushed as well. The RTL was not changed.

::

   rtl/mxu_rounder.sv, line 47
   old: assign underflow = carry ? (exponent <= -11'sd1) : (exponent <= 11'sd0);
   new: assign underflow = carry ? (exponent <= -11'sd1) : (exponent <= 11'sd1);

The fault is ``tests/faults/rounder_underflow.patch``.

2 Why no test saw it
====================

On commit f49e164 the fault passed the tile's 12 bench runs (sign-off's
``bench`` check, 15 of 15 items) and the column bench (646,227 checks over
three seeds, none failed). The other CI steps were not run with it.

* No run of the tile's bench gave a sum in the binade without a carry.
  Its operands draw exponent fields over the whole range, and a sum lands
  in that one binade only when its products nearly vanish against C.
* The column bench's directed cases held the two cases on the carry side of
  the bound (2^-126 - 2^-150 flushed, 2^-126 - 2^-151 rounded up) and none
  above it. Its 100,000 random rows a seed reach the binade rarely, and
  the three seeds of CI missed it.
* The numerics file holds 10 cases whose result lies in the binade, among
  them the smallest normal plus a subnormal product (line 50, ``00820000``).
  CI read the file only against the reference model (``model_check``) and
  never drove it through the RTL.

3 Tests added
=============

The tile's ``specials`` run ends with a BF16 job of 16 rows and two passes.
Every B word holds 2^-63 in one slot, a different slot in each column and
pass, and every A word holds one value in all four slots, so that each pass
adds A times 2^-63 in every column of every partition. The rows end as
listed below, and the bench's model gives the expected values.

.. table::

   ===================================================  ==================  ====================================
   Rows                                                 Final value         Path through the rounder
   ===================================================  ==================  ====================================
   0 to 2, 5, 6, 10 to 13                               2^-126 to           no carry, biased exponent 1 (row 5
                                                        2^-125 - 2^-149,    by cancellation against C, row 10
                                                        both signs          a tie kept even)
   3, 8, 14                                             +0                  below 2^-126, flushed
   7, 9                                                 2^-126              carry from biased exponent 0
   4, 15                                                2^-125              biased exponent 2 (row 15 by an
                                                                            exact carry in the add)
   ===================================================  ==================  ====================================

The column bench gained five directed cases in the binade without a carry
(the smallest normal of both signs from the tree, ``00FFFFFF`` kept, a
cancellation from 2^-125 and a tie kept at 2^-126). It now also drives
every case of the numerics file through the column after checking that
the reference model gives the file's value. A case that the model does not
match, a line that does not parse or an empty file fails the bench.

The fault is a planted fault of both tiles' sign-off configurations
(``faults`` check), naming ``test=specials``. The derivative runs the same
bench and the same rounder.

4 Runs
======

All runs below were made on commit 23025e4, the fault applied in a scratch
copy where it is named.

.. table::

   ==============================  ==================================  ==================================
   Run                             Without the fault                   With the fault
   ==============================  ==================================  ==================================
   tile bench, sign-off ``bench``  15 of 15 items at all four levels   ``test=specials`` fails, 208
                                                                       checks (13 rows in each of 16
                                                                       columns)
   column bench, three seeds       675,776 checks, none failed         26, 28 and 26 failed
   column bench, numerics cases    pass                                16 a seed (8 cases, write and
   only (new directed cases                                            result)
   removed)
   sign-off ``faults``, both       7 of 7 items, 214 s each at 3
   tiles side by side              cores on an idle machine
   ==============================  ==================================  ==================================

The first failing lines of each run are below. The two numerics cases in
the binade that the fault does not change reach it by a carry.

::

   [cycle 9682] ERROR packet 905, 64 beats left: lane 0 is 00000000, expected 00800000
   FAIL edge 74: write of row 29 (smallest normal from the tree) is 00000000, expected 00800000
   FAIL edge 664: write of row 61 (numerics case at line 50) is 00000000, expected 00820000

The fault's 13 failing rows are those that pass through the binade
without a carry in either pass. Rows 7, 9 and 15 fail only because their
first pass leaves a value in the binade (2^-126, or 255 x 2^-133 in row
15), which the fault flushes. With the new cases in front of them, the
random rows of seed 2 reach the binade too, and two of its 28 failures come
from them.

One ``make signoff`` of all four levels from a clean clone of commit
23025e4 ran the new job in every bench and gate-level run and the fault in
both tiles' ``faults`` check (7 of 7), with the verdicts and figures of
runs 67 to 73 (runs 74 to 77 of *Kampar-MXU layout runs*, section 14).
Continuous integration passed 20 of 20 steps on the same commit.
