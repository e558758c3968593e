import math
import random
import struct
import sys
from fractions import Fraction

FP32_QNAN = 0x7FC00000
FP32_INF = 0x7F800000
BF16_QNAN = 0x7FC0
BF16_INF = 0x7F80


# rounding to p significant bits
def _pack(negative, mantissa, exponent, precision):
    # mantissa x 2^exponent, mantissa > 0
    excess = mantissa.bit_length() - precision
    if excess > 0:
        rest = mantissa & ((1 << excess) - 1)
        half = 1 << (excess - 1)
        mantissa >>= excess
        exponent += excess
        if rest > half or (rest == half and mantissa & 1):
            mantissa += 1
            if mantissa >> precision:
                mantissa >>= 1
                exponent += 1
    else:
        mantissa <<= -excess
        exponent += excess

    biased = exponent + precision - 1 + 127
    sign = (1 << (precision + 7)) if negative else 0
    if biased >= 255:
        return sign | (255 << (precision - 1))
    if biased <= 0:
        return 0
    return sign | (biased << (precision - 1)) | (mantissa & ((1 << (precision - 1)) - 1))


def _pack32(negative, mantissa, exponent):
    excess = mantissa.bit_length() - 24
    if excess > 0:
        kept = mantissa >> excess
        rest = mantissa & ((1 << excess) - 1)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 0x1000000:
                kept = 0x800000
                excess += 1
    else:
        kept = mantissa << -excess
    biased = exponent + excess + 150
    if biased >= 255:
        return 0xFF800000 if negative else FP32_INF
    if biased <= 0:
        return 0
    return (0x80000000 if negative else 0) | (biased << 23) | (kept & 0x7FFFFF)


def _pack16(negative, mantissa, exponent):
    return _pack(negative, mantissa, exponent, 8)


# operand decoding
# kind 0 zero, 1 finite, 2 infinity, 3 nan
def _decode32(x):
    biased = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    negative = x >> 31
    if biased == 0:
        return 0, negative, 0, 0
    if biased == 255:
        return (3 if fraction else 2), negative, 0, 0
    return 1, negative, fraction | 0x800000, biased - 150


def _build_bf16_table():
    table = []
    for x in range(1 << 16):
        biased = (x >> 7) & 0xFF
        fraction = x & 0x7F
        negative = x >> 15
        if biased == 0:
            table.append((0, 0, 0))
        elif biased == 255:
            table.append((3 if fraction else 2, -1 if negative else 1, 0))
        else:
            mantissa = fraction | 0x80
            table.append((1, -mantissa if negative else mantissa, biased - 134))
    return table


# per pattern: kind, signed mantissa (sign only for infinity), exponent
_BF16 = _build_bf16_table()

# finite bf16 operands in units of 2^-133, None for infinity and nan
BF16_FIXED = [(value << (exponent + 133)) if kind == 1 else (0 if kind == 0 else None)
               for kind, value, exponent in _BF16]


def add3(p, q, r):
    a = BF16_FIXED[p]
    b = BF16_FIXED[q]
    c = BF16_FIXED[r]
    if a is None or b is None or c is None:
        return _add3_special(p, q, r)
    total = a + b + c
    if total > 0:
        return _pack32(False, total, -133)
    if total < 0:
        return _pack32(True, -total, -133)
    return 0


def _add3_special(p, q, r):
    infinity = 0
    for x in (p, q, r):
        kind, value, _ = _BF16[x]
        if kind == 3:
            return FP32_QNAN
        if kind == 2:
            if infinity and infinity != value:
                return FP32_QNAN
            infinity = value
    return FP32_INF | (0x80000000 if infinity < 0 else 0)


def bf16(x):
    kind, negative, mantissa, exponent = _decode32(x)
    if kind == 1:
        return _pack16(negative, mantissa, exponent)
    if kind == 0:
        return 0
    if kind == 2:
        return BF16_INF | (negative << 15)
    return BF16_QNAN


def square(x):
    kind, _, mantissa, exponent = _decode32(x)
    if kind == 1:
        return _pack32(False, mantissa * mantissa, 2 * exponent)
    if kind == 0:
        return 0
    if kind == 2:
        return FP32_INF
    return FP32_QNAN


# finite fp32 operands in units of 2^-149
def _fixed32(x):
    biased = (x >> 23) & 0xFF
    if biased == 0:
        return 0
    value = ((x & 0x7FFFFF) | 0x800000) << (biased - 1)
    return -value if x >> 31 else value


def add(a, b):
    if (a & 0x7F800000) == 0x7F800000 or (b & 0x7F800000) == 0x7F800000:
        return _add_special(a, b)
    total = _fixed32(a) + _fixed32(b)
    if total > 0:
        return _pack32(False, total, -149)
    if total < 0:
        return _pack32(True, -total, -149)
    return 0


def _add_special(a, b):
    if is_nan32(a) or is_nan32(b):
        return FP32_QNAN
    infinite_a = (a & 0x7FFFFFFF) == FP32_INF
    infinite_b = (b & 0x7FFFFFFF) == FP32_INF
    if infinite_a and infinite_b and (a ^ b) >> 31:
        return FP32_QNAN
    return a if infinite_a else b


SUM_EXACT_OPERANDS = 4
SUM_GUARD_PLACES = 32


def fsum(operands):
    values = []
    infinite = False
    for x in operands:
        biased = (x >> 23) & 0xFF
        if biased == 255:
            if x & 0x7FFFFF:
                return FP32_QNAN
            infinite = True
        elif biased:
            values.append((((x & 0x7FFFFF) | 0x800000) << (biased - 1), biased))
    if infinite:
        return FP32_INF
    if not values:
        return 0
    # more than four operands: cut each one 32 places below the lsb of the
    # largest, and let the cut bits act as a sticky bit below the window
    cut = 0
    if len(operands) > SUM_EXACT_OPERANDS:
        cut = max(biased for _, biased in values) - 1 - SUM_GUARD_PLACES
    total = 0
    sticky = 0
    for value, _ in values:
        if cut > 0:
            kept = (value >> cut) << cut
            sticky |= int(kept != value)
            value = kept
        total += value
    return _pack32(False, 2 * total + sticky, -150)


def mul3(x, s, g):
    kind_x, negative_x, mantissa_x, exponent_x = _decode32(x)
    kind_s, negative_s, mantissa_s, exponent_s = _decode32(s)
    kind_g, value_g, exponent_g = _BF16[g]
    negative_g = (g >> 15) & 1
    kinds = (kind_x, kind_s, kind_g)
    if 3 in kinds:
        return BF16_QNAN
    if 2 in kinds:
        if 0 in kinds:
            return BF16_QNAN
        return BF16_INF | ((negative_x ^ negative_s ^ negative_g) << 15)
    if 0 in kinds:
        return 0
    mantissa = mantissa_x * mantissa_s * abs(value_g)
    return _pack16(bool(negative_x ^ negative_s ^ negative_g), mantissa,
                   exponent_x + exponent_s + exponent_g)


def eps_scale(e):
    biased = (e >> 23) & 0xFF
    fraction = e & 0x7FFFFF
    if biased == 0:
        return 0
    if biased == 255:
        return FP32_QNAN if fraction else FP32_INF
    if biased + 13 >= 255:
        return FP32_INF
    return ((biased + 13) << 23) | fraction


# reciprocal square root tables
def _round_ratio_root(denominator):
    # floor(2^27 / sqrt(denominator) + 1/2), exact
    bound = math.isqrt((1 << 56) // denominator)
    return (bound + 1) // 2


RSQRT_T = [_round_ratio_root(64 + n) for n in range(65)]
RSQRT_T2 = [_round_ratio_root(128 + 2 * n) for n in range(65)]


def rsqrt_tables():
    return list(RSQRT_T), list(RSQRT_T2)


def rsqrt_interval(index):
    if index < 64:
        return RSQRT_T[index], RSQRT_T[index + 1]
    return RSQRT_T2[index - 64], RSQRT_T2[index - 63]


def rsqrt_steps(s):
    # intermediate values of the seed and Newton-Raphson step for a finite s
    biased = (s >> 23) & 0xFF
    fraction = s & 0x7FFFFF
    exponent = biased - 140
    odd = exponent & 1
    even_exponent = exponent - odd
    x = (0x800000 | fraction) << odd
    index = 64 * odd + (fraction >> 17)
    offset = fraction & 0x1FFFF
    start, stop = rsqrt_interval(index)
    y0 = start - (((start - stop) * offset) >> 17)
    q = (y0 * y0) >> 16
    p = (x * q) >> 23
    v = 3 * (1 << 32) - p
    y1 = (y0 * v) >> 31
    return {"e": exponent, "o": odd, "e2": even_exponent, "X": x, "i": index,
            "u": offset, "A": start, "B": stop, "Y0": y0, "Q": q, "P": p, "V": v, "Y1": y1}


def rsqrt(s):
    # the sign of s is taken as 0, because s always comes from a sum
    biased = (s >> 23) & 0xFF
    fraction = s & 0x7FFFFF
    if biased == 255:
        return FP32_QNAN if fraction else 0
    if biased < 14:
        return FP32_INF
    steps = rsqrt_steps(s)
    return _pack32(False, steps["Y1"], -26 - steps["e2"] // 2)


# conversions for tests
def to_fraction(x, width=32):
    if width == 16:
        x <<= 16
    kind, negative, mantissa, exponent = _decode32(x)
    if kind == 0:
        return Fraction(0)
    if kind != 1:
        raise ValueError("not finite")
    value = Fraction(mantissa) * (Fraction(2) ** exponent)
    return -value if negative else value


def to_float(x):
    return struct.unpack("<f", struct.pack("<I", x))[0]


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def is_nan32(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x7FFFFF) != 0


# self-test
def _check(condition, message):
    if not condition:
        raise AssertionError(message)


def _random_bf16(rng, low=100, high=154):
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def _random_fp32(rng, low=80, high=170):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def _exact(value, precision=24):
    # reference rounding from a Fraction, written independently of _pack
    if value == 0:
        return 0
    negative = value < 0
    magnitude = -value if negative else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / (Fraction(2) ** (exponent - precision + 1))
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << precision:
        whole >>= 1
        exponent += 1
    sign = int(negative) << (precision + 7)
    if exponent < -126:
        return 0
    if exponent > 127:
        return sign | (255 << (precision - 1))
    return sign | ((exponent + 127) << (precision - 1)) | (whole & ((1 << (precision - 1)) - 1))


def _mixed(rng, width):
    # random patterns with a fair share of zeros, denormals, infinities and nans
    fraction_bits = width - 9
    choice = rng.randrange(16)
    if choice == 0:
        biased, fraction = 0, rng.getrandbits(fraction_bits)
    elif choice == 1:
        biased, fraction = 255, 0
    elif choice == 2:
        biased, fraction = 255, rng.getrandbits(fraction_bits)
    elif choice == 3:
        biased, fraction = rng.choice((1, 2, 253, 254)), rng.getrandbits(fraction_bits)
    else:
        biased, fraction = rng.randint(1, 254), rng.getrandbits(fraction_bits)
    return (rng.getrandbits(1) << (width - 1)) | (biased << fraction_bits) | fraction


def _classify(x, width):
    biased = (x >> (width - 9)) & 0xFF
    fraction = x & ((1 << (width - 9)) - 1)
    negative = x >> (width - 1)
    if biased == 255:
        return ("nan", 0) if fraction else ("inf", negative)
    return ("finite", to_fraction(x, width))


def _reference_sum(operands):
    classes = [_classify(x, width) for x, width in operands]
    if any(kind == "nan" for kind, _ in classes):
        return FP32_QNAN
    signs = {value for kind, value in classes if kind == "inf"}
    if len(signs) == 2:
        return FP32_QNAN
    if signs:
        return FP32_INF | (signs.pop() << 31)
    return _exact(sum(value for _, value in classes), 24)


def _reference_product(operands, precision):
    nan = 0x7FC00000 >> (32 - precision - 8)
    classes = [_classify(x, width) for x, width in operands]
    if any(kind == "nan" for kind, _ in classes):
        return nan
    negative = 0
    for x, width in operands:
        negative ^= x >> (width - 1)
    if len(operands) == 2 and operands[0] == operands[1]:
        negative = 0
    if any(kind == "inf" for kind, _ in classes):
        if any(kind == "finite" and value == 0 for kind, value in classes):
            return nan
        return (negative << (precision + 7)) | (255 << (precision - 1))
    product = Fraction(1)
    for _, value in classes:
        product *= value
    return _exact(product, precision)


def selftest(count=100000, seed=1):
    rng = random.Random(seed)

    # against float where float is exact
    for _ in range(20000):
        a = _random_bf16(rng, 120, 135)
        b = _random_bf16(rng, 120, 135)
        exact = to_float(a << 16) + to_float(b << 16)
        _check(add3(a, b, 0) == (from_float(exact) if exact != 0 else 0), "add3 two terms")
        x = _random_bf16(rng, 100, 150) << 16
        _check(square(x) == from_float(to_float(x) ** 2), "square of bf16")
        y = _random_fp32(rng, 100, 150)
        z = _random_fp32(rng, 100, 150)
        _check(add(y, z) == _exact(to_fraction(y) + to_fraction(z)), "add")
        _check(square(y) == _exact(to_fraction(y) ** 2), "square")

    # add3 and mul3 against exact rational rounding
    for _ in range(20000):
        p, q, r = (_random_bf16(rng, 110, 145) for _ in range(3))
        exact = to_fraction(p, 16) + to_fraction(q, 16) + to_fraction(r, 16)
        _check(add3(p, q, r) == _exact(exact), "add3 exact")
        x = _random_fp32(rng, 110, 145)
        s = _random_fp32(rng, 110, 145)
        g = _random_bf16(rng, 110, 145)
        product = to_fraction(x) * to_fraction(s) * to_fraction(g, 16)
        _check(mul3(x, s, g) == _exact(product, 8), "mul3 exact")
        operands = [_random_fp32(rng, 60, 190) & 0x7FFFFFFF for _ in range(rng.randint(1, 12))]
        _check(fsum(operands) == _exact(sum(to_fraction(v) for v in operands)), "fsum exact")

    # full-range operands against an independent reference
    for _ in range(20000):
        p, q, r = (_mixed(rng, 16) for _ in range(3))
        _check(add3(p, q, r) == _reference_sum([(p, 16), (q, 16), (r, 16)]), "add3 full range")
        a = _mixed(rng, 32)
        b = _mixed(rng, 32) if rng.getrandbits(1) else a ^ 0x80000000 ^ rng.getrandbits(3)
        _check(add(a, b) == _reference_sum([(a, 32), (b, 32)]), "add full range")
        x, s = _mixed(rng, 32), _mixed(rng, 32)
        g = _mixed(rng, 16)
        _check(mul3(x, s, g) == _reference_product([(x, 32), (s, 32), (g, 16)], 8),
               "mul3 full range")
        _check(square(x) == _reference_product([(x, 32), (x, 32)], 24), "square full range")
        _check(bf16(x) == _reference_product([(x, 32)], 8), "bf16 full range")

    # special values
    one = 0x3F80
    minus_one = 0xBF80
    _check(add3(0x7FC1, one, one) == FP32_QNAN, "nan in add3")
    _check(add3(0xFFFF, one, one) == FP32_QNAN, "negative nan in add3")
    _check(add3(BF16_INF, 0xFF80, one) == FP32_QNAN, "inf - inf in add3")
    _check(add3(BF16_INF, BF16_INF, minus_one) == FP32_INF, "inf in add3")
    _check(add3(0xFF80, one, 0x7F7F) == 0xFF800000, "-inf in add3")
    _check(add3(0x7F7F, 0x7F7F, 0x7F7F) == FP32_INF, "overflow in add3")
    _check(add3(0xFF7F, 0xFF7F, 0) == 0xFF800000, "negative overflow in add3")
    _check(add3(one, minus_one, 0) == 0, "exact zero in add3")
    _check(add3(0x8000, 0x8000, 0x8000) == 0, "negative zeros in add3")
    _check(add3(0x0001, 0x007F, 0x807F) == 0, "denormals flushed on input")
    _check(add3(0x0080, 0x8001, 0) == 0x00800000, "smallest normal kept")
    _check(add3(0x0100, 0x8080, 0x8000) == 0x00800000, "smallest normal difference")
    _check(add3(0x00C0, 0x80A0, 0) == 0, "flushed on output")
    _check(add3(0x4B80, 0x3F80, 0xCB80) == 0x3F800000, "cancellation in add3")
    _check(add(0x00800001, 0x80800000) == 0, "flush on output in add")
    _check(add(0x3F800000, 0xBF800000) == 0, "exact zero in add")
    _check(add(FP32_INF, 0xFF800000) == FP32_QNAN, "inf - inf in add")
    _check(add(0x7F7FFFFF, 0x7F7FFFFF) == FP32_INF, "overflow in add")
    _check(add(0x00000001, 0x3F800000) == 0x3F800000, "denormal operand in add")
    _check(add(0x80000000, 0x80000000) == 0, "negative zeros in add")
    _check(square(0x1F800000) == 0, "square flushed")
    _check(square(0x20000000) == 0x00800000, "square at smallest normal")
    _check(square(0x5F800000) == FP32_INF, "square overflow")
    _check(square(0xFF800000) == FP32_INF, "square of -inf")
    _check(square(0xFFC12345) == FP32_QNAN, "square of nan")
    _check(mul3(0, FP32_INF, one) == BF16_QNAN, "0 x inf")
    _check(mul3(0x3F800000, 0x00000005, 0x7F80) == BF16_QNAN, "denormal x inf")
    _check(mul3(0xBF800000, FP32_INF, one) == 0xFF80, "-1 x inf")
    _check(mul3(0x80000000, 0x3F800000, minus_one) == 0, "+0 product")
    _check(mul3(0x7F000000, 0x7F000000, one) == BF16_INF, "mul3 overflow")
    _check(mul3(0x00800000, 0x3F000000, minus_one) == 0, "mul3 flushed")
    _check(mul3(0x7FC00000, 0, 0) == BF16_QNAN, "mul3 nan")
    _check(bf16(0xFF800000) == 0xFF80, "bf16 of -inf")
    _check(bf16(0x7F800001) == BF16_QNAN, "bf16 of nan")
    _check(bf16(0x7F7FFFFF) == BF16_INF, "bf16 overflow")
    _check(bf16(0xFF7FFFFF) == 0xFF80, "bf16 negative overflow")
    _check(bf16(0x807FFFFF) == 0, "bf16 of denormal")
    _check(bf16(0x80000000) == 0, "bf16 of -0")
    _check(bf16(0x007FFFFF) == 0, "bf16 of largest denormal")
    _check(fsum([0x3F800000, FP32_INF, 0x40000000]) == FP32_INF, "fsum inf")
    _check(fsum([FP32_INF, 0x7F800001]) == FP32_QNAN, "fsum nan")
    _check(fsum([0xBF800000, 0x3F800000]) == 0x40000000, "fsum sign taken as 0")
    _check(fsum([0x7F7FFFFF, 0x7F7FFFFF]) == FP32_INF, "fsum overflow")
    _check(fsum([]) == 0 and fsum([0, 0x80000000, 0x00000003]) == 0, "fsum of zeros")
    _check(eps_scale(0) == 0 and eps_scale(0x80000000) == 0 and eps_scale(0x00400000) == 0,
           "eps zero")
    _check(eps_scale(0xBF800000) == 0x46000000, "eps sign and scale")
    _check(eps_scale(0x79000000) == FP32_INF and eps_scale(0x78FFFFFF) == 0x7F7FFFFF,
           "eps overflow")
    _check(eps_scale(0x7F800000) == FP32_INF and eps_scale(0x7F800001) == FP32_QNAN, "eps special")
    _check(rsqrt(FP32_QNAN) == FP32_QNAN and rsqrt(0x7F812345) == FP32_QNAN, "rsqrt nan")
    _check(rsqrt(FP32_INF) == 0, "rsqrt inf")
    _check(rsqrt(0) == FP32_INF and rsqrt(0x06FFFFFF) == FP32_INF, "rsqrt tiny")
    _check(rsqrt(0x07000000) == 0x5F000000, "rsqrt at 2^-126 mean")
    _check(rsqrt(0x46000000) == 0x3F800000, "rsqrt of mean 1")

    # ties to even
    _check(add3(0x4B80, 0x3F80, 0) == 0x4B800000, "tie down to even")
    _check(add3(0x4B80, 0x4000, 0x3F80) == 0x4B800002, "tie up to even")
    _check(add3(0x4B80, 0x3F80, 0x3380) == 0x4B800001, "just above tie")
    _check(bf16(0x3F808000) == 0x3F80, "bf16 tie down")
    _check(bf16(0x3F818000) == 0x3F82, "bf16 tie up")
    _check(bf16(0x3F808001) == 0x3F81, "bf16 above tie")
    _check(bf16(0x3FFF8000) == 0x4000, "bf16 tie carries into exponent")
    _check(add(0x3F800000, 0x33800000) == 0x3F800000, "add tie down")
    _check(add(0x3F800001, 0x33800000) == 0x3F800002, "add tie up")
    _check(square(0x3F800800) == 0x3F801000, "square tie down")
    _check(fsum([0x3F800000, 0x33800000, 0x33800000]) == 0x3F800001, "fsum single rounding")
    _check(add(add(0x3F800000, 0x33800000), 0x33800000) == 0x3F800000, "pairwise rounding")

    # order independence of fsum
    for _ in range(2000):
        operands = [_random_fp32(rng, 100, 140) & 0x7FFFFFFF for _ in range(9)]
        reference = fsum(operands)
        for _ in range(3):
            rng.shuffle(operands)
            _check(fsum(operands) == reference, "fsum order")

    # rsqrt tables
    table, table2 = rsqrt_tables()
    for n in range(65):
        for value, scale in ((table[n], Fraction(64 + n, 64)), (table2[n], Fraction(128 + 2 * n, 64))):
            # value - 1/2 <= 2^24 / sqrt(scale) < value + 1/2
            _check((2 * value - 1) ** 2 * scale <= 4 * (1 << 48) < (2 * value + 1) ** 2 * scale,
                   "table rounding")
    _check(table[0] == 1 << 24 and table2[64] == 1 << 23 and table[64] == table2[0], "table ends")

    # rsqrt within one ulp
    worst = 0
    for index in range(count):
        if index < 256:
            s = ((14 + index % 241) << 23) | (0x7FFFFF if index & 1 else 0)
        else:
            s = (rng.randint(14, 254) << 23) | rng.getrandbits(23)
        worst = max(worst, rsqrt_error_ulps(s))
    _check(worst <= 1, "rsqrt error %.4f ulp" % float(worst))
    return float(worst)


def rsqrt_error_ulps(s, bits=96):
    # distance of rsqrt(s) from 1/sqrt(s x 2^-13), in units of the smaller
    # of the two ulps when the result and the true value straddle a power of 2
    result = rsqrt(s)
    mean = to_fraction(s) / 8192
    value = to_fraction(result)
    truth = Fraction(math.isqrt((mean.denominator << (2 * bits)) // mean.numerator), 1 << bits)
    exponent_truth = truth.numerator.bit_length() - truth.denominator.bit_length()
    if Fraction(2) ** exponent_truth > truth:
        exponent_truth -= 1
    exponent_result = ((result >> 23) & 0xFF) - 127
    ulp = Fraction(2) ** (min(exponent_truth, exponent_result) - 23)
    return abs(value - truth) / ulp


if __name__ == "__main__":
    if "--selftest" in sys.argv:
        worst = selftest()
        print("arn_numerics selftest passed, worst rsqrt error %.4f ulp" % worst)
