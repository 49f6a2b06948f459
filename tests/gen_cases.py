#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : directed and random cases of the column numerics
# =============================================================================

import argparse
import random
import sys
from fractions import Fraction

BF16, E4M3, E5M2 = 0, 1, 2
FORMAT_PAIRS = [(BF16, BF16), (E4M3, E4M3), (E5M2, E5M2), (E4M3, E5M2), (E5M2, E4M3)]

NAN32 = 0x7FC00000
INF32 = 0x7F800000
SEED = 20261219
RANDOM_CASES = 3000


# -----------------------------------------------------------------------------
# Operand decoding
# -----------------------------------------------------------------------------

class Element:
    def __init__(self, kind, sign=0, significand=0, exponent=0):
        self.kind = kind
        self.sign = sign
        self.significand = significand
        self.exponent = exponent


def decode(bits, fmt):
    if fmt == BF16:
        sign, biased, fraction = bits >> 15 & 1, bits >> 7 & 0xFF, bits & 0x7F
        if biased == 0xFF:
            return Element("nan" if fraction else "inf", sign)
        if biased == 0:
            return Element("num", sign, fraction, -133)
        return Element("num", sign, 128 + fraction, biased - 134)
    if fmt == E4M3:
        sign, biased, fraction = bits >> 7 & 1, bits >> 3 & 0xF, bits & 0x7
        if biased == 15 and fraction == 7:
            return Element("nan", sign)
        if biased == 0:
            return Element("num", sign, fraction, -9)
        return Element("num", sign, 8 + fraction, biased - 10)
    sign, biased, fraction = bits >> 7 & 1, bits >> 2 & 0x1F, bits & 0x3
    if biased == 31:
        return Element("nan" if fraction else "inf", sign)
    if biased == 0:
        return Element("num", sign, 2 * fraction, -17)
    return Element("num", sign, 8 + 2 * fraction, biased - 18)


def elements(word, fmt):
    if fmt == BF16:
        return [decode(word >> 16 * i & 0xFFFF, fmt) for i in range(4)]
    return [decode(word >> 8 * i & 0xFF, fmt) for i in range(8)]


def fp32_value(bits):
    sign, biased, fraction = bits >> 31, bits >> 23 & 0xFF, bits & 0x7FFFFF
    if biased == 0:
        magnitude = Fraction(fraction, 2 ** 149)
    else:
        magnitude = Fraction(0x800000 + fraction) * Fraction(2) ** (biased - 150)
    return -magnitude if sign else magnitude


# -----------------------------------------------------------------------------
# Rounding to FP32
# -----------------------------------------------------------------------------

def binade(magnitude):
    """Integer k with 2^k <= magnitude < 2^(k+1)."""
    k = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** k > magnitude:
        k -= 1
    if Fraction(2) ** (k + 1) <= magnitude:
        k += 1
    return k


def round_fp32(total, events):
    if total == 0:
        events.add("exact zero")
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    k = binade(magnitude)
    scaled = magnitude / Fraction(2) ** (k - 23)
    integral = scaled.numerator // scaled.denominator
    remainder = scaled - integral
    if remainder == Fraction(1, 2):
        events.add("tie up" if integral % 2 else "tie down")
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integral % 2):
        integral += 1
    if integral == 2 ** 24:
        events.add("round carry")
        integral //= 2
        k += 1
    if k >= 128:
        events.add("overflow")
        return sign << 31 | INF32
    if k < -126:
        events.add("flush")
        return sign << 31
    if k == -126:
        events.add("smallest binade")
    return sign << 31 | (k + 127) << 23 | (integral - 2 ** 23)


# -----------------------------------------------------------------------------
# Column
# -----------------------------------------------------------------------------

def column(acc, clear, a_word, b_word, a_format, b_format, events=None):
    """Expected accumulator value; events collects what the case exercised."""
    if events is None:
        events = set()
    c = 0 if clear else acc
    a_elements = elements(a_word, a_format)
    b_elements = elements(b_word, b_format)
    fraction_bits = 8 if a_format == BF16 else 16

    # Special values
    c_nan = (c >> 23 & 0xFF) == 0xFF and (c & 0x7FFFFF) != 0
    c_inf = (c >> 23 & 0xFF) == 0xFF and (c & 0x7FFFFF) == 0
    infinities = {c >> 31} if c_inf else set()
    invalid = False
    for a, b in zip(a_elements, b_elements):
        if "nan" in (a.kind, b.kind):
            continue
        if "inf" in (a.kind, b.kind):
            if (a.kind == "num" and a.significand == 0) or (b.kind == "num" and b.significand == 0):
                invalid = True
            else:
                infinities.add(a.sign ^ b.sign)
    if c_nan or any(e.kind == "nan" for e in a_elements + b_elements):
        events.add("nan input")
        return NAN32
    if invalid:
        events.add("infinity times zero")
        return NAN32
    if len(infinities) == 2:
        events.add("infinities of both signs")
        return NAN32
    if infinities:
        events.add("infinity")
        return INF32 | infinities.pop() << 31

    # Products, alignment and tree
    products = [(a.sign ^ b.sign, a.significand * b.significand, a.exponent + b.exponent)
                for a, b in zip(a_elements, b_elements)]
    nonzero = [p for p in products if p[1] != 0]
    tree = Fraction(0)
    if nonzero:
        exponent_max = max(p[2] for p in nonzero)
        total = 0
        for sign, significand, exponent in nonzero:
            shift = exponent_max - exponent
            events.add("shift %d" % shift if shift <= 25 else "shift > 25")
            field = significand * 2 ** fraction_bits
            aligned = field // 2 ** shift
            if aligned * 2 ** shift != field:
                events.add("truncated")
            total += -aligned if sign else aligned
        assert -2 ** 27 <= total < 2 ** 27
        tree = total * Fraction(2) ** (exponent_max - fraction_bits)
        if total == 0:
            events.add("tree cancels")

    value = fp32_value(c)
    if value != 0 and (c >> 23 & 0xFF) == 0:
        events.add("subnormal accumulator")
    if tree != 0 and value != 0 and value + tree == 0:
        events.add("cancellation")
    return round_fp32(value + tree, events)


# -----------------------------------------------------------------------------
# Encoders for directed operands
# -----------------------------------------------------------------------------

def encode(value, exponent_bits, fraction_bits, has_infinity):
    """Round a number to a binary format, to nearest even, overflow to inf or NaN."""
    value = Fraction(value)
    bias = 2 ** (exponent_bits - 1) - 1
    top = 2 ** exponent_bits - 1
    sign = 1 if value < 0 else 0
    sign_bit = sign << (exponent_bits + fraction_bits)
    nan = top << fraction_bits | ((1 << fraction_bits - 1) if has_infinity else (1 << fraction_bits) - 1)
    magnitude = abs(value)
    if magnitude == 0:
        return sign_bit
    k = max(binade(magnitude), 1 - bias)
    scaled = magnitude / Fraction(2) ** (k - fraction_bits)
    integral = round(scaled)
    if integral == 2 ** (fraction_bits + 1):
        integral //= 2
        k += 1
    biased = k + bias if integral >= 2 ** fraction_bits else 0
    bits = biased << fraction_bits | (integral % 2 ** fraction_bits)
    if has_infinity and biased >= top:
        return sign_bit | top << fraction_bits
    if not has_infinity and (biased > top or bits == nan):
        return sign_bit | nan
    return sign_bit | bits


def bf16(x):
    return encode(x, 8, 7, True)


def e4m3(x):
    return encode(x, 4, 3, False)


def e5m2(x):
    return encode(x, 5, 2, True)


def fp32(x):
    return encode(x, 8, 23, True)


ENCODERS = {BF16: bf16, E4M3: e4m3, E5M2: e5m2}


def pack(values, fmt):
    """Word from element values or hex codes, element 0 first.

    A BF16 word takes the first four values, and missing elements are +0.
    """
    width = 16 if fmt == BF16 else 8
    count = 64 // width
    values = (list(values) + [0] * count)[:count]
    word = 0
    for i, v in enumerate(values):
        code = int(v, 16) if isinstance(v, str) else ENCODERS[fmt](v)
        assert 0 <= code < 2 ** width
        word |= code << width * i
    return word


# -----------------------------------------------------------------------------
# Directed cases
# -----------------------------------------------------------------------------

def fp8_products(fa, fb):
    """For each product exponent, the positive codes whose product has the most set bits."""
    table = {}
    for a in range(1, 0x80):
        ea = decode(a, fa)
        if ea.kind != "num":
            continue
        for b in range(1, 0x80):
            eb = decode(b, fb)
            if eb.kind != "num":
                continue
            significand = ea.significand * eb.significand
            exponent = ea.exponent + eb.exponent
            rank = (bin(significand).count("1"), significand)
            if exponent not in table or rank > table[exponent][0]:
                table[exponent] = (rank, a, b)
    return {exponent: entry[1:] for exponent, entry in table.items()}


def directed():
    groups = []

    def group(title, expect=()):
        groups.append((title, list(expect), []))

    def case(a, b, fa=BF16, fb=None, acc=0, clear=0):
        fb = fa if fb is None else fb
        a_word = a if isinstance(a, int) else pack(a, fa)
        b_word = b if isinstance(b, int) else pack(b, fb)
        acc_bits = int(acc, 16) if isinstance(acc, str) else fp32(acc)
        groups[-1][2].append((acc_bits, clear, a_word, b_word, fa, fb))

    F = Fraction
    two = F(2)
    tiny = two ** -126
    fp32_max = (2 - two ** -23) * two ** 127

    group("formats and mixed pairs")
    for fa, fb in FORMAT_PAIRS:
        case([1, 2, 3, 4, -5, 0.5, 0.25, 1.5], [1, 1, 1, 1, 1, 1, 1, 1], fa, fb)
        case([1.5, -2, 3.5, 0.125], [2, 0.75, -1.25, 8], fa, fb, acc=F(1, 3))
        case([-1] * 8, [1] * 8, fa, fb, acc=10)

    group("zeros of both signs", ["exact zero"])
    for fa, fb in FORMAT_PAIRS:
        minus_zero_a = "8000" if fa == BF16 else "80"
        minus_zero_b = "8000" if fb == BF16 else "80"
        case([0] * 8, [1] * 8, fa, fb, clear=1)
        case([minus_zero_a] * 8, [1] * 8, fa, fb, clear=1)
        case([1] * 8, [minus_zero_b] * 8, fa, fb, acc="80000000")
        case([0] * 8, [0] * 8, fa, fb, acc="80000000")
        case([1, -1], [minus_zero_b, 0], fa, fb, acc=-3)
    case(0, 0, BF16, acc="80000000", clear=1)
    case(0, 0, E4M3, acc="80000000")

    group("subnormal inputs", ["flush"])
    case(["0001", "007f", "8040", "0010"], [1, 1, 1, 1], BF16, clear=1)
    case(["0001"], ["0001"], BF16, clear=1)
    case(["0001", "0001"], ["0001", "4000"], BF16, acc=tiny)
    case(["01", "07", "87", "04", "02"], [1, 1, 1, 1, 1], E4M3, clear=1)
    case(["01"], ["01"], E4M3, clear=1)
    case(["01", "03", "82", "02"], [1, 1, 1, 1], E5M2, clear=1)
    case(["01"], ["01"], E5M2, acc=two ** -30)
    case(["01", "02", "03"], ["01", "02", "03"], E4M3, E5M2, acc=two ** -34)
    case(["01", "02", "03"], ["01", "02", "03"], E5M2, E4M3, acc=two ** -34)
    case(["0001", "007f"], [448, two ** 100], BF16)

    group("largest values", ["overflow", "cancellation"])
    case(["7f7f"] * 4, [1] * 4, BF16, clear=1)
    case(["7f7f"], ["7f7f"], BF16, clear=1)
    case(["7f7f"], ["0001"], BF16, clear=1)
    case(["ff7f", "7f7f"], [1, 1], BF16, acc=1)
    case(["7e"] * 8, ["7e"] * 8, E4M3, clear=1)
    case([448], [448], E4M3, acc=-200704)
    case(["7b"] * 8, ["7b"] * 8, E5M2, clear=1)
    case(["7b"] * 8, ["7e"] * 8, E5M2, E4M3, clear=1)
    case(["fb"] * 8, ["7e"] * 8, E5M2, E4M3, acc="7f7fffff")

    group("E4M3 448 and its NaN", ["nan input", "tree cancels"])
    case([448, -448], [1, 1], E4M3, acc=5)
    case([448], [-448], E4M3)
    case(["7f"], [1], E4M3)
    case(["ff"], [1], E4M3)
    case([1], ["7f"], E4M3)
    case(["7f"], [0], E4M3)
    case(["7f"], ["7c"], E4M3, E5M2)
    case([1, 2, 3, 4, 5, 6, 7, "ff"], [1] * 8, E4M3, acc=3)
    case([0] * 8, [0, 0, 0, 0, 0, 0, 0, "7f"], E5M2, E4M3)

    group("E5M2 infinities and NaN", ["infinity", "infinities of both signs", "nan input"])
    case(["7c"], [1], E5M2)
    case(["7c"], [-1], E5M2)
    case(["fc", 1, 2], [2, 1, 1], E5M2, acc=7)
    case(["7c", "7c"], [1, "7c"], E5M2)
    case(["7c", "fc"], [1, 1], E5M2)
    case(["7d"], [1], E5M2)
    case(["ff"], [1], E5M2)
    case(["7e"], ["7c"], E5M2)
    case(["7c"], [448], E5M2, E4M3)
    case([448], ["fc"], E4M3, E5M2)
    case(["7c"], ["01"], E5M2, E4M3)

    group("infinity times zero", ["infinity times zero"])
    case(["7f80"], [0], BF16)
    case(["0000", "7f80"], ["ff80", 1], BF16)
    case(["7c"], ["00"], E5M2)
    case(["00"], ["fc"], E5M2)
    case(["7c"], ["80"], E5M2, E4M3)
    case(["00"], ["7c"], E4M3, E5M2)
    case(["7f80", "0000"], ["0000", "7f80"], BF16, acc="7f800000")
    case(["7f80"], [0], BF16, acc="7fc00000")

    group("infinities of both signs", ["infinities of both signs"])
    case(["7f80", "ff80"], [1, 1], BF16)
    case(["7f80", "7f80"], [1, -1], BF16)
    case(["7f80"], [1], BF16, acc="ff800000")
    case(["7c"], [1], E5M2, acc="ff800000")
    case(["fc"], [-1], E5M2, acc="ff800000")
    case(["7c"], ["7c"], E5M2, acc="ff800000")
    case(["fc"], ["7c"], E5M2, acc="ff800000")

    group("infinite accumulator", ["infinity"])
    case([1, 2], [3, 4], BF16, acc="7f800000")
    case([1, 2], [3, 4], E4M3, acc="ff800000")
    case(["7f80"], [1], BF16, acc="7f800000")
    case(["7f80"], [1], BF16, acc="ff800000", clear=1)
    case(["7c"], [-1], E5M2, E4M3, acc="ff800000")
    case([0] * 8, [0] * 8, E5M2, acc="7f800000")
    case(["7f7f"] * 4, ["7f7f"] * 4, BF16, acc="ff800000")

    group("NaN accumulator", ["nan input"])
    for nan in ("7fc00000", "7f800001", "ffc00000", "ffffffff"):
        case([1, 2], [3, 4], BF16, acc=nan)
    case([1, 2], [3, 4], E4M3, acc="7fa00000")
    case(["7f80"], [1], BF16, acc="ffc00000")
    case([1, 2], [3, 4], E5M2, acc="7fc00000", clear=1)
    case([0] * 8, [0] * 8, E4M3, acc="7f800001")

    group("alignment shifts", ["shift 0", "shift 1", "shift 23", "shift 24", "shift 25", "shift > 25", "truncated"])
    # BF16: 1 x 1 beside 0xFF x 0xFF shifted by d, so that truncation shows
    # from d = 9 on.
    for d in [0, 1, 2, 7, 8, 9, 15, 16, 22, 23, 24, 25, 26, 30, 40, 100]:
        low = F(0xFF, 2 ** (d + 7))
        case([1, low], [1, F(0xFF, 128)], BF16)
        case([1, -low], [1, F(0xFF, 128)], BF16, acc=F(1, 2 ** 12))
        case([-1, low], [1, F(0xFF, 128)], BF16, acc=3)
    # FP8: the largest product beside the one d exponents below it
    for fa, fb in FORMAT_PAIRS[1:]:
        table = fp8_products(fa, fb)
        for d in [0, 1, 2, 8, 9, 16, 17, 22, 23, 24, 25, 26, 30, 40, 58]:
            exponent = max((e for e in table if e - d in table), default=None)
            if exponent is None:
                continue
            a_high, b_high = table[exponent]
            a_low, b_low = table[exponent - d]
            a_hex, b_hex = "%02x" % a_high, "%02x" % b_high
            case([a_hex, "%02x" % a_low], [b_hex, "%02x" % b_low], fa, fb)
            case([a_hex, "%02x" % (a_low | 0x80)], [b_hex, "%02x" % b_low], fa, fb)
            case(["%02x" % (a_high | 0x80), "%02x" % a_low] * 4, [b_hex, "%02x" % b_low] * 4, fa, fb, acc=1)

    group("truncation that drops bits", ["truncated"])
    case([1, F(0xFF, 2 ** 20)], [1, -1], BF16)
    case([1, F(0xFF, 2 ** 20)], [1, 1], BF16, acc=F(1, 2))
    case([1] + [F(0xFF, 2 ** 24)] * 3, [1, 1, 1, 1], BF16)
    case([1] + [F(-0xFF, 2 ** 24)] * 3, [1, 1, 1, 1], BF16)
    case(["7f7f", "3f81"], ["7f7f", "3f81"], BF16, acc=1)
    case([448] + [F(15, 2 ** 9)] * 7, [448] + [F(15, 8)] * 7, E4M3)
    case([448] + [F(-15, 2 ** 9)] * 7, [448] + [F(15, 8)] * 7, E4M3)
    case([1] * 8, [F(1, 2 ** 10)] * 7 + [F(7, 2 ** 16)], E5M2)

    group("ties to even", ["tie up", "tie down"])
    case([F(1, 2 ** 12)], [F(1, 2 ** 12)], BF16, acc=1)
    case([F(3, 2 ** 13)], [F(1, 2 ** 12)], BF16, acc=1)
    case([F(1, 2 ** 12)], [F(1, 2 ** 12)], BF16, acc=1 + two ** -23)
    case([F(-1, 2 ** 12)], [F(1, 2 ** 12)], BF16, acc=1 + two ** -23)
    case([F(-1, 2 ** 12)], [F(1, 2 ** 12)], BF16, acc=-(1 + two ** -23))
    # Ties inside a 25-bit tree sum, with no accumulator
    case(["3fff", "3fff", 1], ["3fff", "3fff", two ** -22], BF16)
    case(["3fff", "3fff", F(3, 2)], ["3fff", "3fff", two ** -21], BF16)
    case([448, 448, 8], [448, 448, two ** -9], E4M3)
    case([448, 448, 12], [448, 448, two ** -8], E4M3)
    case([F(1, 2 ** 8)], [F(1, 2 ** 8)], E4M3, acc=2 ** 8)
    case([F(3, 2 ** 9)], [F(1, 2 ** 8)], E4M3, acc=2 ** 8)
    case([F(1, 2 ** 8)], [F(1, 2 ** 8)], E4M3, acc=2 ** 8 + two ** -15)
    case([F(1, 4)], [F(1, 2 ** 14)], E5M2, acc=2 ** 8 + two ** -15)
    case([two ** -15], [two ** -9], E5M2, E4M3, acc=1)
    case([two ** -15], [two ** -9], E5M2, E4M3, acc=1 + two ** -23)

    group("carries out of rounding", ["round carry"])
    case([F(1, 2 ** 12)], [F(1, 2 ** 12)], BF16, acc=2 - two ** -23)
    case([F(3, 2 ** 13)], [F(1, 2 ** 12)], BF16, acc=2 - two ** -23)
    case([F(1, 2 ** 8)], [F(1, 2 ** 8)], E4M3, acc=2 ** 9 - two ** -15)
    case([F(-1, 2 ** 8)], [F(1, 2 ** 8)], E4M3, acc=-(2 ** 9 - two ** -15))
    case([F(1, 4)], [F(1, 2 ** 14)], E5M2, acc=2 ** 9 - two ** -15)
    case([F(1, 2)], [1], BF16, acc=2 ** 24 - 1)
    case([F(-1, 2)], [1], BF16, acc=-(2 ** 24 - 1))

    group("cancellation to exact zero", ["exact zero", "cancellation", "tree cancels"])
    case([3, -3], [5, 5], BF16)
    case([3, -3], [5, 5], BF16, acc="80000000")
    case([3, 2], [5, 1], BF16, acc=-17)
    case([F(7, 4), 3], [F(1, 2), -1], E4M3, acc=F(17, 8))
    case([448, 448], [448, -448], E4M3)
    case(["7b", "fb"], ["7b", "7b"], E5M2, acc="80000000")
    case([F(3, 2)] * 8, [F(1, 4)] * 8, E5M2, E4M3, acc=-3)
    case([F(1, 2 ** 100)], [F(-1, 2 ** 20)], BF16, acc=two ** -120)

    group("results just below 2^-126", ["flush", "smallest binade"])
    case([two ** -63], [two ** -63], BF16)
    case([-two ** -63], [two ** -64], BF16)
    case([two ** -63], [-two ** -64], BF16, acc=tiny)
    case([two ** -63], [two ** -64], BF16, acc=-tiny)
    case([two ** -70], [-two ** -80], BF16, acc=tiny)
    case([two ** -70], [-two ** -81], BF16, acc=tiny)
    case([two ** -70], [-two ** -79], BF16, acc=tiny)
    case([two ** -70], [two ** -80], BF16, acc=tiny - two ** -149)
    case([two ** -70], [two ** -80], BF16, acc=-tiny)
    case([two ** -70], [two ** -81], BF16, acc=-tiny)
    case(["0001"], ["0001"], BF16, acc=tiny)
    case(["0001"], [1], BF16, acc="80000000")
    case([two ** -100], [-two ** -27], BF16, acc=tiny)
    case([two ** -100], [-two ** -26], BF16, acc=two ** -125)

    group("results at 2^128", ["overflow", "round carry"])
    case([F(1, 2)], [two ** 104], BF16, acc=fp32_max)
    case([F(1, 2)], [two ** 103], BF16, acc=fp32_max)
    case([F(3, 4)], [two ** 104], BF16, acc=fp32_max)
    case([F(-1, 2)], [two ** 104], BF16, acc=-fp32_max)
    case([two ** 127], [2], BF16)
    case([two ** 127, two ** 127], [1, 1], BF16)
    case([two ** 127, -two ** 127], [1, 1], BF16, acc=fp32_max)
    case(["7f7f", "7f7f"], [1, 1], BF16)
    case(["7f7f"], [-1], BF16, acc=-fp32_max)
    case(["7f7f"], [2], BF16)
    case([1], [two ** 104 - two ** 97], BF16, acc=fp32_max)
    case(["7b"] * 8, ["7b"] * 8, E5M2, acc=fp32_max)

    group("subnormal accumulators", ["subnormal accumulator", "flush"])
    for acc in ("00000001", "80000001", "007fffff", "807fffff", "00400000"):
        case([0], [0], BF16, acc=acc)
        case([two ** -127], [1], BF16, acc=acc)
        case([F(1, 2 ** 8)], [F(1, 2 ** 8)], E4M3, acc=acc)
    case([-two ** -70], [two ** -57], BF16, acc="00000001")
    case(["0001"], ["0001"], BF16, acc="007fffff")
    case([two ** -63], [two ** -63], BF16, acc="00400000")
    case([two ** -63], [two ** -63], BF16, acc="00000001")
    case([1], [1], E5M2, acc="00000001")
    case([1], [1], E5M2, acc="00000001", clear=1)

    return groups


# -----------------------------------------------------------------------------
# Random cases
# -----------------------------------------------------------------------------

def random_element(rng, fmt, centre):
    """Element code, mostly finite near a shared biased exponent."""
    if rng.random() < 0.1:
        return rng.getrandbits(16 if fmt == BF16 else 8)
    if rng.random() < 0.05:
        return 0
    sign = rng.getrandbits(1)
    if fmt == BF16:
        biased = min(max(centre + rng.randint(-12, 12), 0), 254)
        return sign << 15 | biased << 7 | rng.getrandbits(7)
    if fmt == E4M3:
        biased = min(max(centre + rng.randint(-4, 4), 0), 15)
        fraction = rng.getrandbits(3)
        if biased == 15 and fraction == 7:
            fraction = 6
        return sign << 7 | biased << 3 | fraction
    biased = min(max(centre + rng.randint(-6, 6), 0), 30)
    return sign << 7 | biased << 2 | rng.getrandbits(2)


def random_word(rng, fmt):
    if rng.random() < 0.15:
        return rng.getrandbits(64)
    centre = rng.randint(0, {BF16: 254, E4M3: 15, E5M2: 30}[fmt])
    width = 16 if fmt == BF16 else 8
    word = 0
    for i in range(64 // width):
        word |= random_element(rng, fmt, centre) << width * i
    return word


def random_accumulator(rng, dot):
    """Random bits, a subnormal, or a value near the dot product or its negation."""
    choice = rng.random()
    if choice < 0.05:
        return rng.getrandbits(1) << 31 | rng.getrandbits(23)
    if choice < 0.15 or (dot >> 23 & 0xFF) == 0xFF or dot & 0x7FFFFFFF == 0:
        return rng.getrandbits(32)
    if choice < 0.5:
        target = fp32_value(dot) * Fraction(2) ** rng.randint(-30, 30)
    elif choice < 0.65:
        target = -fp32_value(dot)
    elif choice < 0.8:
        target = -fp32_value(dot) * (1 + Fraction(rng.randint(-8, 8), 2 ** rng.randint(20, 30)))
    else:
        target = fp32_value(dot) * Fraction(rng.randint(-(2 ** 24), 2 ** 24), 2 ** 24)
    acc = fp32(target)
    return rng.getrandbits(31) if (acc >> 23 & 0xFF) == 0xFF else acc


def random_cases(rng, count):
    cases = []
    for _ in range(count):
        fa, fb = rng.choice(FORMAT_PAIRS)
        a_word = random_word(rng, fa)
        b_word = random_word(rng, fb)
        dot = column(0, 1, a_word, b_word, fa, fb)
        clear = 1 if rng.random() < 0.1 else 0
        cases.append((random_accumulator(rng, dot), clear, a_word, b_word, fa, fb))
    return cases


# -----------------------------------------------------------------------------
# Case file
# -----------------------------------------------------------------------------

def line(case):
    acc, clear, a_word, b_word, fa, fb = case
    expected = column(acc, clear, a_word, b_word, fa, fb)
    return "%08x %x %016x %016x %x %x %08x" % (acc, clear, a_word, b_word, fa, fb, expected)


def main():
    parser = argparse.ArgumentParser(description="Write the column numerics cases.")
    parser.add_argument("-o", "--output", default="tests/cases/numerics.txt")
    parser.add_argument("--random", type=int, default=RANDOM_CASES)
    args = parser.parse_args()

    groups = directed()

    # Each group must reach what its title promises
    directed_count = 0
    for title, expect, cases in groups:
        seen = set()
        for case in cases:
            column(*case, events=seen)
        missing = [event for event in expect if event not in seen]
        if missing:
            sys.exit("group '%s' never reaches: %s" % (title, ", ".join(missing)))
        directed_count += len(cases)

    rng = random.Random(SEED)
    lines = [
        "# Generated by tests/gen_cases.py, do not edit",
        "# acc clear a_word b_word a_format b_format expected (hex)",
    ]
    for title, _, cases in groups:
        lines.append("# " + title)
        lines.extend(line(case) for case in cases)
    lines.append("# random, seed %d" % SEED)
    lines.extend(line(case) for case in random_cases(rng, args.random))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d directed and %d random cases written to %s" % (directed_count, args.random, args.output))


if __name__ == "__main__":
    main()
