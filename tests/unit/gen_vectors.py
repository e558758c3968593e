#!/usr/bin/env python3
"""Writes the vector files of the arithmetic unit testbenches: one line per
operand set, operands and expected result in hex, in port order."""

import argparse
import os
import random
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arn_numerics as numerics  # noqa: E402

SUM_SIZES = (4, 8, 9, 12)


# operand patterns
def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_bf16(rng, low=1, high=254):
    return bf16(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(7))


def random_fp32(rng, low=1, high=254):
    return fp32(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def special_bf16(rng):
    return rng.choice([
        0x0000, 0x8000, bf16(rng.getrandbits(1), 0, rng.randint(1, 127)),
        0x7F80, 0xFF80, bf16(rng.getrandbits(1), 255, rng.randint(1, 127)),
        0x0080, 0x8080, 0x7F7F, 0xFF7F, 0x3F80, 0xBF80,
    ])


def special_fp32(rng):
    return rng.choice([
        0x00000000, 0x80000000, fp32(rng.getrandbits(1), 0, rng.randint(1, 0x7FFFFF)),
        0x7F800000, 0xFF800000, fp32(rng.getrandbits(1), 255, rng.randint(1, 0x7FFFFF)),
        0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000,
        0x7FC00000, 0xFFFFFFFF,
    ])


def fraction_pattern(rng, bits):
    # fractions that make long carries and exact ties likely
    choice = rng.randrange(6)
    if choice == 0:
        return (1 << bits) - 1
    if choice == 1:
        return 0
    if choice == 2:
        return (1 << bits) - 1 - (1 << rng.randrange(bits))
    if choice == 3:
        return 1 << rng.randrange(bits)
    return rng.getrandbits(bits)


# add3
def add3_vectors(rng, count):
    cases = []
    specials = [0x0000, 0x8000, 0x0001, 0x807F, 0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F81,
                0x3F80, 0xBF80, 0x0080, 0x8080, 0x7F7F, 0xFF7F]
    for p in specials:
        for q in specials:
            for r in (0x0000, 0x3F80, 0xFF80, 0x7FC0, 0x8001):
                cases.append((p, q, r))

    # model self-test corner cases
    cases += [(0x4B80, 0x3F80, 0), (0x4B80, 0x4000, 0x3F80), (0x4B80, 0x3F80, 0x3380),
              (0x0001, 0x007F, 0x807F), (0x0080, 0x8001, 0), (0x0100, 0x8080, 0x8000),
              (0x00C0, 0x80A0, 0), (0x4B80, 0x3F80, 0xCB80), (0x7F7F, 0x7F7F, 0x7F7F),
              (0xFF7F, 0xFF7F, 0), (0x7F7F, 0x7F7F, 0xFF7F), (0x7F7F, 0x7F00, 0)]

    # exact pair cancellation with the third operand anywhere
    for _ in range(400):
        x = random_bf16(rng)
        y = rng.choice([random_bf16(rng), random_bf16(rng, 1, 20), special_bf16(rng)])
        order = rng.randrange(3)
        triple = [x, x ^ 0x8000, y]
        triple.insert(order, triple.pop())
        cases.append(tuple(triple))

    # exponent gaps of 0 to 45 between the largest and the others, with near cancellation
    for gap in range(46):
        for _ in range(40):
            exponent = rng.randint(1 + gap, 254)
            x = bf16(rng.getrandbits(1), exponent, fraction_pattern(rng, 7))
            near = rng.randrange(4)
            if near == 0:
                # nearly cancelling partner
                delta = rng.choice([1, 2, 3, 0x7F, 0x80])
                magnitude = max(1, min(0x7F7F, (x & 0x7FFF) + rng.choice([-1, 1]) * delta))
                y = ((x & 0x8000) ^ 0x8000) | magnitude
            else:
                y = bf16(rng.getrandbits(1), exponent - rng.randint(0, gap), fraction_pattern(rng, 7))
            z = bf16(rng.getrandbits(1), exponent - gap, fraction_pattern(rng, 7))
            triple = [x, y, z]
            rng.shuffle(triple)
            cases.append(tuple(triple))

    # results near the flush and overflow limits
    for _ in range(300):
        low = rng.randrange(2)
        if low:
            triple = [random_bf16(rng, 1, 12) for _ in range(3)]
        else:
            triple = [random_bf16(rng, 250, 254) for _ in range(3)]
        cases.append(tuple(triple))

    # random patterns, clustered exponents and full-range fields
    for _ in range(count):
        choice = rng.randrange(4)
        if choice == 0:
            triple = [rng.getrandbits(16) for _ in range(3)]
        elif choice == 1:
            centre = rng.randint(30, 220)
            triple = [random_bf16(rng, centre - 12, centre + 12) for _ in range(3)]
        elif choice == 2:
            triple = [random_bf16(rng) for _ in range(3)]
        else:
            triple = [rng.choice([random_bf16(rng), special_bf16(rng)]) for _ in range(3)]
        cases.append(tuple(triple))
    return [(p, q, r, numerics.add3(p, q, r)) for p, q, r in cases]


# bf16
def bf16_vectors(rng, count):
    cases = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x007FFFFF, 0x00800000,
             0x7F800000, 0xFF800000, 0x7F800001, 0xFFC00000, 0x7FFFFFFF,
             0x7F7FFFFF, 0xFF7FFFFF, 0x7F7F7FFF, 0x7F7F8000, 0x7F7F8001, 0x7F7E8000,
             0x3F808000, 0x3F818000, 0x3F808001, 0x3FFF8000, 0x3F807FFF, 0x00808000,
             0x00FF8000, 0x007F8000]
    for exponent in (1, 2, 126, 127, 128, 253, 254):
        for low in (0x0000, 0x7FFF, 0x8000, 0x8001, 0xFFFF):
            for high in (0x00, 0x01, 0x7E, 0x7F):
                for sign in (0, 1):
                    cases.append(fp32(sign, exponent, (high << 16) | low))
    for _ in range(count):
        choice = rng.randrange(3)
        if choice == 0:
            cases.append(rng.getrandbits(32))
        elif choice == 1:
            cases.append(fp32(rng.getrandbits(1), rng.randint(0, 255), fraction_pattern(rng, 23)))
        else:
            cases.append(special_fp32(rng))
    return [(x, numerics.bf16(x)) for x in cases]


# square
def square_vectors(rng, count):
    cases = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
             0x7F800001, 0xFFC12345, 0x1F800000, 0x1FFFFFFF, 0x20000000, 0x1FB504F3,
             0x1FB504F4, 0x5F800000, 0x5F7FFFFF, 0xDF7FFFFF, 0x5F3504F3, 0x5F3504F4,
             0x3F800800, 0x3F800000, 0x3FFFFFFF, 0xBFFFFFFF, 0x7F7FFFFF, 0x00800000]
    for exponent in (63, 64, 65, 126, 127, 128, 190, 191, 192):
        for _ in range(20):
            cases.append(fp32(rng.getrandbits(1), exponent, fraction_pattern(rng, 23)))
    # fractions of one or two set bits, whose squares end in long runs of zeros
    for high in range(23):
        for low in range(high + 1):
            cases.append(fp32(rng.getrandbits(1), rng.randint(64, 190), (1 << high) | (1 << low)))
    for _ in range(count):
        choice = rng.randrange(3)
        if choice == 0:
            cases.append(rng.getrandbits(32))
        elif choice == 1:
            cases.append(fp32(rng.getrandbits(1), rng.randint(40, 215), fraction_pattern(rng, 23)))
        else:
            cases.append(special_fp32(rng))
    return [(x, numerics.square(x)) for x in cases]


# add
def add_vectors(rng, count):
    cases = []
    specials = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
                0x7FC00000, 0xFF800001, 0x3F800000, 0xBF800000, 0x00800000, 0x80800000,
                0x7F7FFFFF, 0xFF7FFFFF, 0x00800001]
    for a in specials:
        for b in specials:
            cases.append((a, b))
    cases += [(0x3F800000, 0x33800000), (0x3F800001, 0x33800000), (0x3F800000, 0xB3800000),
              (0x3F800000, 0xB3000000), (0x3F800000, 0xB3000001), (0x3F800000, 0xB3800001),
              (0x00800001, 0x80800000), (0x01000000, 0x80FFFFFF)]
    for gap in range(0, 41):
        for _ in range(40):
            exponent = rng.randint(1 + gap, 254)
            a = fp32(rng.getrandbits(1), exponent, fraction_pattern(rng, 23))
            if rng.randrange(4) == 0:
                delta = rng.choice([1, 2, 3, 0x7FFFFF, 0x800000])
                magnitude = max(1, min(0x7F7FFFFF, (a & 0x7FFFFFFF) + rng.choice([-1, 1]) * delta))
                b = ((a & 0x80000000) ^ 0x80000000) | magnitude
            else:
                b = fp32(rng.getrandbits(1), exponent - gap, fraction_pattern(rng, 23))
            cases.append((a, b) if rng.getrandbits(1) else (b, a))
    for _ in range(200):
        x = random_fp32(rng)
        cases.append((x, x ^ 0x80000000))
    for _ in range(count):
        choice = rng.randrange(4)
        if choice == 0:
            cases.append((rng.getrandbits(32), rng.getrandbits(32)))
        elif choice == 1:
            centre = rng.randint(30, 220)
            cases.append((random_fp32(rng, centre - 26, centre + 26), random_fp32(rng, centre - 26, centre + 26)))
        elif choice == 2:
            # non-negative, as the accumulator sees them
            cases.append((random_fp32(rng) & 0x7FFFFFFF, random_fp32(rng) & 0x7FFFFFFF))
        else:
            cases.append((rng.choice([random_fp32(rng), special_fp32(rng)]),
                          rng.choice([random_fp32(rng), special_fp32(rng)])))
    return [(a, b, numerics.add(a, b)) for a, b in cases]


# sum of n operands
def chain_operands(rng, size):
    # operands of all-ones fractions placed end to end below a largest one, so that
    # the cut operands can carry through the kept window into the rounding bit
    top = 150
    operands = [fp32(0, top, rng.choice([0, 0x7FFFFF, rng.getrandbits(23)]))]
    place = top - 25 + rng.randint(-2, 3)
    for index in range(size - 1):
        fraction = rng.choice([0x7FFFFF, 0x7FFFFF, 0x7FFFFF ^ (1 << rng.randrange(23)), rng.getrandbits(23)])
        operands.append(fp32(0, max(1, place), fraction))
        place -= 24 - rng.randint(-1, 2)
        if index >= size - 4 and rng.random() < 0.5:
            place += 24 - rng.randint(0, 24)
    rng.shuffle(operands)
    return operands


def sum_vectors(rng, count, size, chains):
    cases = []
    one = 0x3F800000
    cases.append([0] * size)
    cases.append([0x80000000] * size)
    cases.append([0x00000003] * size)
    cases.append([one] * size)
    cases.append([0x7F7FFFFF] * size)
    cases.append([0xFF7FFFFF] * size)
    cases.append([0x00800000] * size)
    cases.append([0x7F7FFFFF] + [0] * (size - 1))
    cases.append([0x7F000000, 0x7F000000] + [0] * (size - 2))
    cases.append([0x7F7FFFFF, 0x73800000] + [0] * (size - 2))
    cases.append([one, 0x33800000, 0x33800000] + [0] * (size - 3))
    cases.append([one] + [0x33800000] * (size - 1))
    cases.append([one] + [0x33000000] * (size - 1))
    cases.append([0x3F800001] + [0x33800000] + [0] * (size - 2))
    for position in range(size):
        for value in (0x7F800000, 0xFF800000, 0x7FC00000, 0xFF812345):
            operands = [rng.choice([one, 0, 0x7F7FFFFF]) for _ in range(size)]
            operands[position] = value
            cases.append(operands)
    cases.append([0x7F800000, 0x7F800001] + [one] * (size - 2))
    # exponent gaps from the largest operand
    for gap in range(0, 41):
        for _ in range(15):
            exponent = rng.randint(1 + gap, 254)
            operands = [fp32(rng.getrandbits(1), exponent, fraction_pattern(rng, 23))]
            for _ in range(size - 1):
                operands.append(fp32(rng.getrandbits(1), rng.randint(exponent - gap, exponent),
                                     fraction_pattern(rng, 23)))
            rng.shuffle(operands)
            cases.append(operands)
    # carries from cut operands, exact only up to four operands
    if chains or size <= 4:
        for _ in range(2000):
            cases.append(chain_operands(rng, size))
    # few distinct exponents, so that the largest ties within and across groups
    for _ in range(300):
        exponent = rng.randint(3, 254)
        cases.append([rng.choice([0, fp32(0, exponent - rng.randrange(3), fraction_pattern(rng, 23))])
                      for _ in range(size)])
    # gaps around the edge of the window and far beyond it
    for gap in list(range(50, 72)) + [126, 127, 128, 129, 200, 253]:
        for _ in range(6):
            exponent = rng.randint(1 + gap, 254)
            operands = [fp32(0, exponent, fraction_pattern(rng, 23))]
            for _ in range(size - 1):
                low = fp32(0, exponent - gap, fraction_pattern(rng, 23))
                between = fp32(0, rng.randint(max(1, exponent - gap), exponent), fraction_pattern(rng, 23))
                operands.append(rng.choice([low, between]))
            rng.shuffle(operands)
            cases.append(operands)
    # the largest operand alone at each position
    for position in range(size):
        operands = [fp32(0, rng.randint(1, 120), rng.getrandbits(23)) for _ in range(size)]
        operands[position] = fp32(0, rng.randint(121, 254), rng.getrandbits(23))
        cases.append(operands)
    # carries out of the top across many equal operands
    for _ in range(100):
        value = fp32(0, rng.randint(1, 254), fraction_pattern(rng, 23))
        cases.append([value] * size)
    for _ in range(count):
        choice = rng.randrange(4)
        if choice == 0:
            cases.append([rng.getrandbits(32) for _ in range(size)])
        elif choice == 1:
            centre = rng.randint(30, 220)
            cases.append([random_fp32(rng, centre - 30, centre + 30) for _ in range(size)])
        elif choice == 2:
            cases.append([random_fp32(rng) for _ in range(size)])
        else:
            cases.append([rng.choice([random_fp32(rng, 100, 140), special_fp32(rng), 0]) for _ in range(size)])
    return [tuple(operands) + (numerics.fsum(operands),) for operands in cases]


# mul3
def mul3_vectors(rng, count):
    cases = []
    xs = [0x00000000, 0x80000000, 0x00000005, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFF800001,
          0x3F800000, 0xBF800000, 0x00800000, 0x7F7FFFFF, 0x3FFFFFFF]
    gs = [0x0000, 0x8000, 0x0001, 0x7F80, 0xFF80, 0x7FC0, 0x3F80, 0xBF80, 0x7F7F, 0x0080, 0x3FFF]
    for x in xs:
        for s in xs:
            for g in gs:
                cases.append((x, s, g))
    cases += [(0x7F000000, 0x7F000000, 0x3F80), (0x00800000, 0x3F000000, 0xBF80),
              (0x3F808000, 0x3F800000, 0x3F80), (0x3F818000, 0x3F800000, 0x3F80),
              (0x3F808001, 0x3F800000, 0x3F80), (0x3FFF8000, 0x3F800000, 0x3F80),
              (0x3FFFFFFF, 0x3FFFFFFF, 0x3FFF), (0x3FFFFFFF, 0x3FFFFFFF, 0xBFFF)]
    # significands with trailing zeros that together put the last set bit of the product
    # next to the rounding place
    for _ in range(600):
        zeros = rng.randint(38, 50)
        zeros_g = rng.randint(max(0, zeros - 46), min(7, zeros))
        zeros_x = rng.randint(max(0, zeros - zeros_g - 23), min(23, zeros - zeros_g))
        zeros_s = zeros - zeros_g - zeros_x
        if zeros_s > 23:
            continue
        fraction_x = ((rng.getrandbits(23) | 1) << zeros_x) & 0x7FFFFF
        fraction_s = ((rng.getrandbits(23) | 1) << zeros_s) & 0x7FFFFF
        fraction_g = ((rng.getrandbits(7) | 1) << zeros_g) & 0x7F
        cases.append((fp32(rng.getrandbits(1), rng.randint(100, 150), fraction_x),
                      fp32(rng.getrandbits(1), rng.randint(100, 150), fraction_s),
                      bf16(rng.getrandbits(1), rng.randint(100, 150), fraction_g)))
    # exponents near the flush and overflow limits
    for _ in range(400):
        target = rng.choice([-127, -126, -125, 126, 127, 128])
        ex = rng.randint(1, 254)
        eg = rng.randint(1, 254)
        es = target + 254 - ex - eg
        if 1 <= es <= 254:
            cases.append((fp32(rng.getrandbits(1), ex, fraction_pattern(rng, 23)),
                          fp32(rng.getrandbits(1), es, fraction_pattern(rng, 23)),
                          bf16(rng.getrandbits(1), eg, fraction_pattern(rng, 7))))
    for _ in range(count):
        choice = rng.randrange(4)
        if choice == 0:
            cases.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16)))
        elif choice == 1:
            cases.append((random_fp32(rng, 100, 150), random_fp32(rng, 100, 150), random_bf16(rng, 100, 150)))
        elif choice == 2:
            cases.append((fp32(rng.getrandbits(1), rng.randint(90, 160), fraction_pattern(rng, 23)),
                          fp32(rng.getrandbits(1), rng.randint(90, 160), fraction_pattern(rng, 23)),
                          bf16(rng.getrandbits(1), rng.randint(90, 160), fraction_pattern(rng, 7))))
        else:
            cases.append((rng.choice([random_fp32(rng), special_fp32(rng)]),
                          rng.choice([random_fp32(rng), special_fp32(rng)]),
                          rng.choice([random_bf16(rng), special_bf16(rng)])))
    return [(x, s, g, numerics.mul3(x, s, g)) for x, s, g in cases]


# rsqrt
def rsqrt_vectors(rng, count):
    cases = [0x00000000, 0x80000000, 0x00000001, 0x06FFFFFF, 0x07000000, 0x07000001,
             0x7F800000, 0xFF800000, 0x7F800001, 0x7FC00000, 0xFFFFFFFF, 0x7F7FFFFF,
             0x46000000, 0x46800000, 0x45FFFFFF, 0x467FFFFF, 0xC6000000, 0x3F800000]
    for biased in (13, 14, 15, 16, 139, 140, 141, 253, 254):
        for fraction in (0, 1, 0x1FFFF, 0x20000, 0x3FFFF, 0x7E0000, 0x7FFFFF, 0x7DFFFF):
            cases.append(fp32(0, biased, fraction))
    # every interval and its ends, both exponent parities
    for index in range(128):
        odd, n = divmod(index, 64)
        biased = rng.randrange(14, 254, 2) | odd
        for offset in (0, 1, 0x10000, 0x1FFFF, rng.getrandbits(17)):
            cases.append(fp32(0, biased, (n << 17) | offset))
    for _ in range(count):
        choice = rng.randrange(3)
        if choice == 0:
            cases.append(fp32(0, rng.randint(14, 254), rng.getrandbits(23)))
        elif choice == 1:
            cases.append(rng.getrandbits(32))
        else:
            cases.append(fp32(rng.getrandbits(1), rng.randint(0, 255), fraction_pattern(rng, 23)))
    return [(s, numerics.rsqrt(s)) for s in cases]


def write(path, vectors, widths):
    with open(path, "w") as handle:
        for vector in vectors:
            handle.write(" ".join("%0*x" % (width // 4, value) for value, width in zip(vector, widths)))
            handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "fp", "vectors"))
    parser.add_argument("--count", type=int, default=4000, help="random vectors per unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chains", action="store_true",
                        help="also carry chains into sums of more than four operands")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    rng = random.Random(arguments.seed)

    write(os.path.join(arguments.out, "add3.hex"), add3_vectors(rng, arguments.count), (16, 16, 16, 32))
    write(os.path.join(arguments.out, "round_bf16.hex"), bf16_vectors(rng, arguments.count), (32, 16))
    write(os.path.join(arguments.out, "square.hex"), square_vectors(rng, arguments.count), (32, 32))
    write(os.path.join(arguments.out, "add.hex"), add_vectors(rng, arguments.count), (32, 32, 32))
    for size in SUM_SIZES:
        write(os.path.join(arguments.out, "sum%d.hex" % size), sum_vectors(rng, arguments.count, size, arguments.chains),
              (32,) * (size + 1))
    write(os.path.join(arguments.out, "mul3.hex"), mul3_vectors(rng, arguments.count), (32, 32, 16, 16))
    write(os.path.join(arguments.out, "rsqrt.hex"), rsqrt_vectors(rng, arguments.count), (32, 32))


if __name__ == "__main__":
    main()
