..
   ============================================================================
   numerics.rst : bit-exact arithmetic of one column
   ============================================================================

===================
Kampar-MXU numerics
===================

Each column computes, per row and pass, one dot product of its A word and B
word and adds it to an FP32 accumulator with one rounding. The arithmetic
below is bit-exact, and the reference model
implements exactly this.

1 Operand decoding
===================

Every element is decoded into a sign ``s``, an integer significand ``m``
and the exponent ``q`` of the significand's least significant bit, so that
its value is ``(-1)^s * m * 2^q``. The decoding is listed below, with ``e``
the biased exponent field and ``f`` the fraction field.

.. table::

   +--------+----------------------------+------------------------+-----------+
   | Format | Class                      | m                      | q         |
   +========+============================+========================+===========+
   | BF16   | normal, e = 1 to 254       | ``{1, f[6:0]}``        | e - 134   |
   +--------+----------------------------+------------------------+-----------+
   | BF16   | zero or subnormal, e = 0   | ``{0, f[6:0]}``        | -133      |
   +--------+----------------------------+------------------------+-----------+
   | BF16   | e = 255                    | infinity if f = 0, else NaN        |
   +--------+----------------------------+------------------------+-----------+
   | E4M3   | normal, e = 1 to 15, but   | ``{1, f[2:0]}``        | e - 10    |
   |        | not e = 15 with f = 7      |                        |           |
   +--------+----------------------------+------------------------+-----------+
   | E4M3   | zero or subnormal, e = 0   | ``{0, f[2:0]}``        | -9        |
   +--------+----------------------------+------------------------+-----------+
   | E4M3   | e = 15 and f = 7           | NaN (E4M3 has no infinity)         |
   +--------+----------------------------+------------------------+-----------+
   | E5M2   | normal, e = 1 to 30        | ``{1, f[1:0], 0}``     | e - 18    |
   +--------+----------------------------+------------------------+-----------+
   | E5M2   | zero or subnormal, e = 0   | ``{0, f[1:0], 0}``     | -17       |
   +--------+----------------------------+------------------------+-----------+
   | E5M2   | e = 31                     | infinity if f = 0, else NaN        |
   +--------+----------------------------+------------------------+-----------+

BF16 significands are 8 bits and FP8 significands 4 bits (E5M2 carries a zero
below its fraction so that both FP8 formats share one multiplier).

2 Products
==========

Product ``i`` of a column has sign ``s_a ^ s_b``, significand
``P = m_a * m_b`` (16 bits for BF16, 8 bits for FP8) and exponent
``E = q_a + q_b``. A BF16 word gives four products and an FP8 word eight.
Products are exact.

3 Alignment and tree
====================

The largest exponent ``Emax`` is taken over the products with ``P != 0``.
If every product has ``P = 0`` the tree sum is 0.

Each product is placed in a 24-bit field with ``F`` fraction bits below its
least significant bit, ``F = 8`` for BF16 and ``F = 16`` for FP8, and shifted
right by ``d = Emax - E``. Bits shifted below the field are dropped, so the
aligned magnitude is ``X = floor(P * 2^F / 2^d)``, which is 0 for
``d >= 24``. The truncation acts on the magnitude, before the sign is
applied.

The tree sum is ``T = sum over i of (s_i ? -X_i : X_i)``, exact, as a 28-bit
two's complement integer. Its value is ``T * 2^(Emax - F)``.

4 Accumulation
==============

The accumulator ``C`` is an FP32 value, read from the accumulator row, or +0
in the first pass of a job with the clear flag. Subnormal values of ``C`` are
taken exactly. The exact sum ``S = C + T * 2^(Emax - F)`` is rounded once:

* if ``S = 0`` the result is +0;
* otherwise ``S`` is rounded to 24 significant bits, to nearest, ties to
  even, with an unbounded exponent;
* a rounded magnitude of ``2^128`` or more gives infinity with the sign of S;
* a rounded magnitude below ``2^-126`` gives zero with the sign of S.

5 Special values
================

Special values take precedence over the sum, in the order below. The NaN
result is always ``32'h7FC00000``.

.. table::

   =====  ============================================================  ===================
   Order  Condition                                                     Result
   =====  ============================================================  ===================
   1      C is NaN, or an element of either word is NaN                 NaN
   2      a product of infinity and zero                                NaN
   3      infinities of both signs among the products and C             NaN
   4      an infinite product or an infinite C                          infinity, its sign
   5      otherwise                                                     the rounded sum
   =====  ============================================================  ===================

Only the elements that the format uses count: in BF16 mode the four BF16
elements, in FP8 mode all eight FP8 elements.
