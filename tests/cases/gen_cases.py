#!/usr/bin/env python3
"""Writes the stimulus and expected results of the leoben_arn testbench runs."""

import argparse
import math
import os
import random
import re
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from arn_model import (BEATS, ELEMENTS, PEERS, Rank, peer_statistic, random_gamma, row_header, slice_sums,  # noqa: E402
                       stat_word, sums, to_beats)
from arn_numerics import eps_scale, fsum, mul3  # noqa: E402

# reply anchors, as decoded by the testbench
AT_START = 0
AT_STATISTIC = 1
AT_FIRST_BEAT = 2
AT_LAST_BEAT = 3
AT_EGRESS_DONE = 4
AT_PHASE = 5
AT_REPLIES_DONE = 6

# reply flags
LEGIT = 1
ERROR = 2
EXACT = 4

EPSILON_1E5 = 0x3727C5AC
SLOTS_PER_RANK = 16


def package_lanes():
    with open(os.path.join(ROOT, "rtl", "arn_pkg.sv")) as handle:
        match = re.search(r"LANES\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


LANES = package_lanes()


# bf16 patterns
def bf16_of(value):
    if value == 0 or math.isnan(value):
        return 0
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    return ((bits + 0x7FFF + ((bits >> 16) & 1)) >> 16) & 0xFFFF


def negate(pattern):
    return pattern ^ 0x8000


def power(exponent, negative=False):
    return ((exponent + 127) << 7) | (0x8000 if negative else 0)


def gaussian_shard(rng, exponent=0, sigma=1.0):
    return [bf16_of(math.ldexp(rng.gauss(0.0, sigma), exponent)) for _ in range(ELEMENTS)]


def wide_shard(rng, low=-20, high=20):
    shard = []
    for _ in range(ELEMENTS):
        value = math.ldexp(rng.uniform(1.0, 2.0), rng.randint(low, high))
        shard.append(bf16_of(-value if rng.getrandbits(1) else value))
    return shard


def zero_shard():
    return [0] * ELEMENTS


# own inputs of one row
def own_inputs(rng, style):
    if style == "large":
        exponent = rng.choice((16, 30, 44))
    elif style == "small":
        exponent = rng.choice((-24, -40, -58))
    else:
        exponent = 0
    residual = gaussian_shard(rng, exponent, 1.0)
    partial = gaussian_shard(rng, exponent, 0.5)
    peer = gaussian_shard(rng, exponent, 0.5)

    if style == "wide":
        residual = wide_shard(rng)
        partial = wide_shard(rng, -30, 10)
    if style in ("cancel", "ties", "normal"):
        share = 0.5 if style == "cancel" else 0.05
        for index in range(ELEMENTS):
            if rng.random() >= share:
                continue
            choice = rng.randrange(4)
            if choice == 0:
                # exact cancellation of peer and partial
                peer[index] = negate(partial[index])
            elif choice == 1:
                # near cancellation, few significant bits left
                target = -(to_float16(partial[index]) + to_float16(residual[index]))
                peer[index] = bf16_of(target * (1.0 + rng.uniform(-2.0 ** -7, 2.0 ** -7)))
            elif choice == 2:
                # large terms cancel, a small one survives
                scale = rng.randint(8, 20)
                peer[index] = power(scale)
                partial[index] = power(scale, True)
            else:
                peer[index] = negate(residual[index])
                partial[index] = 0x8000
    if style == "ties":
        for index in range(0, ELEMENTS, 3):
            exponent = rng.randint(-20, 4)
            choice = rng.randrange(4)
            if choice == 0:
                # fp32 tie, rounds down to even
                peer[index], partial[index], residual[index] = power(exponent + 24), power(exponent), 0
            elif choice == 1:
                # fp32 tie, rounds up to even
                peer[index], partial[index], residual[index] = power(exponent + 24), power(exponent), power(exponent + 1)
            elif choice == 2:
                # bf16 tie of the write-back, rounds down
                peer[index], partial[index], residual[index] = power(exponent), power(exponent - 8), 0
            else:
                # bf16 tie of the write-back, rounds up
                peer[index] = power(exponent) | 1
                partial[index], residual[index] = power(exponent - 8), 0x8000
    return peer, partial, residual


def to_float16(pattern):
    return struct.unpack("<f", struct.pack("<I", pattern << 16))[0]


def peer_shards(rng, style):
    if style == "large":
        exponent = rng.choice((12, 20, 40))
    elif style == "small":
        exponent = rng.choice((-20, -44, -60))
    elif style == "wide":
        exponent = rng.randint(-16, 16)
    else:
        exponent = rng.randint(-2, 2)
    return (gaussian_shard(rng, exponent, 0.5), gaussian_shard(rng, exponent, 0.5),
            gaussian_shard(rng, exponent, 1.0))


def shard_with(value_at, base=None):
    shard = list(base) if base else zero_shard()
    for index, value in value_at.items():
        shard[index] = value
    return shard


# data sets
class DataSet:
    def __init__(self, name, epsilon):
        self.name = name
        self.model = Rank(lanes=LANES, rank=0, epsilon=epsilon)
        self.rows = []
        self.gammas = []
        self.load_rows = []
        self.reloads = []

    def load(self, gamma, written=True):
        self.gammas.append([value & 0xFFFF for value in gamma])
        self.load_rows.append(len(self.rows))
        if written:
            self.model.load_gamma(gamma)
        else:
            # test_mode holds the store's enables low, so only the bank bit and LAYER move
            self.model.bank ^= 1
            self.model.loads += 1
        return len(self.gammas) - 1

    def reload(self, index):
        # the same layer sent again
        self.reloads.append(index)
        self.model.load_gamma(self.gammas[index])

    def add(self, peer, partial, residual, peer_inputs=None, peer_stats=None, epsilon=None):
        if epsilon is not None:
            self.model.epsilon = epsilon & 0x7FFFFFFF
        if peer_stats is None:
            peer_stats = [peer_statistic(p, q, r, LANES) for p, q, r in peer_inputs]
        result = self.model.row(0, peer, partial, residual, peer_stats)
        self.rows.append(dict(peer=peer, partial=partial, residual=residual, peer_stats=list(peer_stats),
                              epsilon=self.model.epsilon, result=result))
        return len(self.rows) - 1

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        inputs, writeback, egress = [], [], []
        for row in self.rows:
            beats = [pack_beats(row[name]) for name in ("peer", "partial", "residual")]
            for beat in range(BEATS):
                inputs.extend(beats[stream][beat] for stream in range(3))
            writeback.extend(row["result"].writeback)
            egress.extend(row["result"].egress)
        gamma = [beat for load in self.gammas for beat in pack_beats(load)]
        write_hex(os.path.join(directory, "input.hex"), inputs, 256)
        write_hex(os.path.join(directory, "writeback.hex"), writeback, 256)
        write_hex(os.path.join(directory, "egress.hex"), egress, 256)
        write_hex(os.path.join(directory, "statistic.hex"), [row["result"].statistic for row in self.rows], 32)
        write_hex(os.path.join(directory, "gamma.hex"), gamma, 256)


def pack_beats(elements):
    beats = []
    for beat in range(BEATS):
        value = 0
        for element in range(16):
            value |= (elements[16 * beat + element] & 0xFFFF) << (16 * element)
        beats.append(value)
    return beats


def write_hex(path, values, width):
    digits = width // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def mixed_set():
    rng = random.Random(7001)
    data = DataSet("mixed", EPSILON_1E5)
    data.load(random_gamma(rng))
    styles = ["normal", "cancel", "large", "normal", "small", "ties", "wide", "normal"]
    for index in range(40):
        style = styles[index % len(styles)]
        peer, partial, residual = own_inputs(rng, style)
        data.add(peer, partial, residual, [peer_shards(rng, style) for _ in range(PEERS)])
    return data


def ties_set():
    # group sums whose value depends on the order of two-input additions
    rng = random.Random(7002)
    data = DataSet("ties", 0)
    data.load(random_gamma(rng))
    one, tiny = power(0), power(-12)
    survivors = {index: power(-70, index & 1) for index in range(1, ELEMENTS, 7)}

    def single(value):
        return shard_with({0: value})

    cases = [
        (shard_with({0: one}, shard_with(survivors)), [single(tiny), single(tiny)] + [zero_shard()] * 5),
        (shard_with({5: tiny}, shard_with(survivors)), [single(one), single(tiny), single(tiny)] + [zero_shard()] * 4),
        (shard_with({0: one, 1: one}), [single(tiny)] * 4 + [zero_shard()] * 3),
    ]
    for own, peers in cases:
        data.add(own, zero_shard(), zero_shard(), [(shard, zero_shard(), zero_shard()) for shard in peers])
    for _ in range(3):
        peer, partial, residual = own_inputs(rng, "normal")
        peers = [(gaussian_shard(rng, exponent, 1.0), zero_shard(), gaussian_shard(rng, exponent, 0.25))
                 for exponent in (rng.randint(-12, 12) for _ in range(PEERS))]
        data.add(peer, partial, residual, peers)
    return data


def layers_set():
    rng = random.Random(7003)
    data = DataSet("layers", EPSILON_1E5)
    gammas = []
    for load in range(4):
        gamma = random_gamma(rng)
        if load == 3:
            gamma = [value | 0x8000 if index % 5 == 0 else value for index, value in enumerate(gamma)]
        gammas.append(gamma)

    def add_rows(count):
        for _ in range(count):
            peer, partial, residual = own_inputs(rng, rng.choice(("normal", "cancel", "ties")))
            data.add(peer, partial, residual, [peer_shards(rng, "normal") for _ in range(PEERS)])

    # model order follows the streams of the layer test: a row takes the bank
    # selected at its first beat, and a load ends at its 64th beat
    data.load(gammas[0])
    add_rows(5)
    data.load(gammas[1])
    add_rows(5)
    data.load(gammas[2])
    add_rows(1)
    data.load(gammas[3])
    add_rows(3)

    # a load with test_mode high, then a layer change between every two rows; beat 0 repeats
    # what the bank holds, because a copy of it may live outside the gamma memory
    blind = random_gamma(rng)
    blind[:16] = data.model.banks[data.model.bank ^ 1][:16]
    data.load(blind, written=False)
    add_rows(2)
    for _ in range(6):
        data.load(random_gamma(rng))
        add_rows(1)

    # four rows taken with test_mode high, four that leave with it high, then two rows
    first = len(data.rows)
    add_rows(10)

    # with the row memory not written, a row is normalized from the sums of the row before
    # it in the same slot, sixteen rows earlier in this stream
    for index in range(first, first + 4):
        result = data.rows[index]["result"]
        gamma = data.model.banks[result.bank]
        stale = data.rows[index - SLOTS_PER_RANK]["result"].y
        result.egress = to_beats([mul3(value, result.scale, g) for value, g in zip(stale, gamma)])

    # a layer change inside a row of every slot; the last three loads come again in turn, so that
    # each one writes new values over the bank of the row before
    for n in range(SLOTS_PER_RANK):
        add_rows(1)
        load = len(data.gammas) - 3 + n % 3
        assert data.gammas[load] not in data.model.banks
        data.reload(load)

    # rows whose beats all carry the same sixteen elements, so that each slice finds the same
    # sums in every word of its row memory
    positions = [index % 16 for index in range(ELEMENTS)]
    for _ in range(3):
        peer = [power(0) | (4 * position) for position in positions]
        partial = [power(-4, position % 3 == 0) | position for position in positions]
        data.add(peer, partial, zero_shard(), [peer_shards(rng, "normal") for _ in range(PEERS)])
    return data


SPECIAL_EPSILONS = [0x00000000, 0x71800000, 0x7A000000, 0xBF800000, 0x7FC00000, 0x00400000, 0x39000000,
                    0x78A00000]

# fp32 pattern from a biased exponent
def fp32(exponent, fraction=0):
    return (exponent << 23) | (fraction & 0x7FFFFF)


def element_at(slice_index, lane, partial, pair=0):
    # an element of the slice that the lane gives to the partial, in beat pair pair
    return 16 * (2 * pair + partial // 2) + 4 * slice_index + lane + 2 * (partial % 2)


def own_statistic(peer, partial, residual):
    return fsum(slice_sums(sums(peer, partial, residual), LANES))


def aimed_row(data, rng, index, end):
    # a row whose group sum S falls at one end of seed interval index
    odd, n = divmod(index, 64)
    if n < 7:
        exponent = 114 - odd
    elif n < 14:
        exponent = -126 + odd
    else:
        exponent = -126 + odd + 2 * ((n * 37 + 11 * odd) % (121 - odd))
    biased = exponent + 13 + 127
    fraction = (n << 17) | (0x1FFFF if end else 0)
    target = fp32(biased, fraction)

    scale = (exponent - 27) // 2
    if biased - 32 >= 127 and n % 8 == 3:
        peer, partial, residual = zero_shard(), zero_shard(), zero_shard()
        peer[rng.randrange(ELEMENTS)] = power(0)
    else:
        peer = gaussian_shard(rng, scale, 1.0)
        partial = gaussian_shard(rng, scale, 0.5)
        residual = gaussian_shard(rng, scale, 0.5)
    statistic = own_statistic(peer, partial, residual)

    main = index % PEERS
    stats = []
    for slot in range(PEERS):
        if biased - 32 >= 127:
            stats.append(fp32(127, rng.getrandbits(23)))
        else:
            small = biased - 40 - rng.randint(0, 8)
            stats.append(fp32(small, rng.getrandbits(23)) if small > 0 else 0)
    stats[main] = target
    for _ in range(16):
        total = fsum([statistic] + stats + [eps_scale(0)])
        if total == target:
            break
        stats[main] -= total - target
    row = data.add(peer, partial, residual, peer_stats=stats, epsilon=0)
    assert data.rows[row]["result"].total == target, (index, end, hex(target))
    return row


def corner_rows(data, rng):
    def normal_peers():
        return [peer_shards(rng, "normal") for _ in range(PEERS)]

    def add(peer, partial, residual, peers=None, stats=None):
        if stats is None and peers is None:
            peers = normal_peers()
        data.add(peer, partial, residual, peers, peer_stats=stats, epsilon=0)

    # a nan, then an infinite square, in each operand of a slice's sum of partials
    for position in range(8):
        lane, partial_index = divmod(position, 4)
        peer, partial, residual = own_inputs(rng, "normal")
        element = element_at(position % 4, lane, partial_index, rng.randrange(32))
        peer[element] = 0x7FC0 | rng.getrandbits(6)
        add(peer, partial, residual)
    for position in range(8):
        lane, partial_index = divmod(position, 4)
        peer, partial, residual = own_inputs(rng, "normal")
        element = element_at((position + 1) % 4, lane, partial_index, rng.randrange(32))
        sign = position & 1
        peer[element], partial[element], residual[element] = power(63, sign), power(63, sign), 0
        add(peer, partial, residual)

    # exponent 0xFE in one operand of the sums of partials, of slices and of the group, 0x7F with a
    # nonzero fraction in the others
    for position in range(8):
        lane, partial_index = divmod(position, 4)
        big = (position + 2) % 4
        peer, partial, residual = zero_shard(), zero_shard(), zero_shard()
        pair = rng.randrange(32)
        for other in range(8):
            element = element_at(big, other // 4, other % 4, pair)
            peer[element] = power(63) | 0x40 if other == position else power(0) | 0x20
        for slice_index in range(4):
            if slice_index != big:
                peer[element_at(slice_index, rng.randrange(2), rng.randrange(4), rng.randrange(32))] = power(0) | 0x20
        add(peer, partial, residual, stats=[fp32(127, rng.getrandbits(23)) for _ in range(PEERS)])

    # a nan, then an infinity, in each peer operand of the group sum
    for slot in range(PEERS):
        for special in (0x7FC00000 | rng.getrandbits(22), 0x7F800000):
            peer, partial, residual = own_inputs(rng, "normal")
            stats = [peer_statistic(p, q, r, LANES) for p, q, r in normal_peers()]
            stats[slot] = special
            add(peer, partial, residual, stats=stats)

    # three-input sums near the largest finite value, overflowing through rounding or not
    near = [(0x7F00, 0x7F00, power(103, True)), (0x7F00, 0x7F00, power(102, True)),
            (0x7F00, 0x7F00, power(104, True)), (0x7F00, 0x7F00, power(103, True) | 0x40),
            (0x7F7F, 0x7B7F, 0x777F), (0x7F7F, 0x7B7F, 0x7780)]
    for row in range(2):
        peer, partial, residual = own_inputs(rng, "normal")
        for slot, element in enumerate(range(row, ELEMENTS, 7)):
            terms = list(near[(slot + row) % len(near)])
            rng.shuffle(terms)
            if slot % 3 == 2:
                terms = [negate(term) for term in terms]
            peer[element], partial[element], residual[element] = terms
        add(peer, partial, residual)

    # sums with full 24-bit significands for every partial-product row of mul3
    for _ in range(4):
        peer, partial, residual = [], [], []
        for _ in range(ELEMENTS):
            exponent = rng.randint(-10, 10)
            sign = rng.getrandbits(1)
            peer.append(power(exponent, sign) | rng.getrandbits(7))
            partial.append(power(exponent - 8, sign) | rng.getrandbits(7))
            residual.append(power(exponent - 16, sign) | rng.getrandbits(7))
        add(peer, partial, residual)

    # cancellation and alignment over exponent gaps of 0 to 40
    for _ in range(4):
        peer, partial, residual = [], [], []
        for _ in range(ELEMENTS):
            exponent = rng.randint(-20, 20)
            first = power(exponent, rng.getrandbits(1)) | rng.getrandbits(7)
            if rng.random() < 0.5:
                second = negate(first) ^ rng.getrandbits(rng.randint(1, 7))
                third = power(exponent - rng.randint(0, 40), rng.getrandbits(1)) | rng.getrandbits(7)
            else:
                second = power(exponent - rng.randint(0, 40), rng.getrandbits(1)) | rng.getrandbits(7)
                third = power(exponent - rng.randint(0, 40), rng.getrandbits(1)) | rng.getrandbits(7)
            terms = [first, second, third]
            rng.shuffle(terms)
            peer.append(terms[0])
            partial.append(terms[1])
            residual.append(terms[2])
        add(peer, partial, residual)

    # every seed interval of the reciprocal square root, at one end and some at both
    for index in range(128):
        aimed_row(data, rng, index, index & 1)
    for index in range(0, 128, 4):
        aimed_row(data, rng, index, 1)


def bf16_scaled(value, exponent):
    # value x 2^exponent, for an integer value of at most 8 significant bits
    if value == 0:
        return 0
    magnitude = abs(value)
    top = magnitude.bit_length() - 1
    assert top < 8 or magnitude % (1 << (top - 7)) == 0, value
    return power(exponent + top, value < 0) | (((magnitude << 7) >> top) & 0x7F)


def exact_inputs(significand, exponent):
    # three bf16 terms that add up to significand x 2^(exponent - 23) exactly
    return (bf16_scaled(significand >> 16, exponent - 7), bf16_scaled((significand >> 8) & 0xFF, exponent - 15),
            bf16_scaled(significand & 0xFF, exponent - 23))


def aimed_peers(rng, statistic, target):
    # seven peer words that bring the group sum S to target exactly
    biased = target >> 23
    stats = [fp32(biased - 30 - rng.randint(0, 8), rng.getrandbits(23)) for _ in range(PEERS)]
    stats[0] = target
    for _ in range(16):
        total = fsum([statistic] + stats + [eps_scale(0)])
        if total == target:
            return stats
        stats[0] -= total - target
    raise AssertionError(hex(target))


def midpoint_distance(x, c, g):
    # signed distance of the exact product of the significands from the rounding midpoint of mul3
    product = ((x & 0x7FFFFF) | 0x800000) * ((c & 0x7FFFFF) | 0x800000) * (0x80 | (g & 0x7F))
    step = 1 << (product.bit_length() - 8)
    return product % step - step // 2


# ties of the three-input sum, as (C, d, V, cut): a = 2^E and b = -(256 - V) 2^(E-8) leave
# V 2^(E-8), and c = C 2^(E-d-7) sets the guard bit and no later bit inside the adder's window.
# With cut set, the lowest one of c falls just below the window, so only the cut flag rounds the
# sum up. Without it nothing is cut and the tie rounds to even.
CUT_TIES = [(0x91, 29, 1, True), (0x80, 32, 1, False), (0xA2, 30, 1, True), (0x80, 31, 2, False),
            (0x84, 31, 2, True), (0x80, 30, 4, False), (0x88, 32, 1, True)]

# group sums S, the side of the midpoint, and (gamma, y) significand pairs: the exact product of y,
# rsqrt(S) and gamma lies less than the gamma significand from a rounding midpoint of mul3, so one
# unit more or less in y x c moves it across
MUL3_EDGES = [
    (0x4705C014, -1, [(214, 0xDCB8DB), (226, 0xD10099), (229, 0xCE43AA)]),
    (0x485AC63F, 1, [(155, 0x8F0CC3), (161, 0xC0CE6B), (165, 0xF1E261), (207, 0xC0CE6B), (217, 0x8F0CC3),
                     (230, 0xC0CE6B), (253, 0x9DC029), (253, 0xAF474A)]),
]


def rounding_edge_rows(data, rng):
    # each lane and operand of the three-input sum once, three ties to a row so that the last
    # unit of every sum shows in the statistic
    pending = [[(lane, operand) for operand in range(3) for lane in range(LANES)] for _ in range(4)]
    count = 0
    for row in range(4 * LANES):
        peer, partial, residual = zero_shard(), zero_shard(), zero_shard()
        placed = []
        for slice_index in (row % 4, (row + 1) % 4, (row + 2) % 4):
            lane, operand = pending[slice_index].pop(0)
            significand, distance, value, cut = CUT_TIES[count % len(CUT_TIES)]
            count += 1
            exponent = 9 - value.bit_length()
            terms = [power(exponent), bf16_scaled(value - 256, exponent - 8)]
            terms.insert(operand, bf16_scaled(significand, exponent - distance - 7))
            element = element_at(slice_index, lane, row % 4, 3 + row)
            peer[element], partial[element], residual[element] = terms
            placed.append((element, -1 if cut else 1))
        y = sums(peer, partial, residual)
        statistic = fsum(slice_sums(y, LANES))
        for element, other_side in placed:
            moved = list(y)
            moved[element] += other_side
            assert fsum(slice_sums(moved, LANES)) != statistic, (row, element)
        data.add(peer, partial, residual, [peer_shards(rng, "normal") for _ in range(PEERS)], epsilon=0)
    assert not any(pending)

    # mul3 near its rounding midpoints, under a second load of the set's gamma that takes the
    # pairs' gamma values in beats 40 to 45
    gamma = list(data.gammas[0])
    pair_index = 0
    rows = []
    for target, side, pairs in MUL3_EDGES:
        peer, partial, residual = zero_shard(), zero_shard(), zero_shard()
        checks = []
        for significand_g, significand_y in pairs:
            beat, offset = divmod(pair_index, 2)
            pair_index += 1
            for slice_index in range(4):
                for lane in range(LANES):
                    element = 16 * (40 + beat) + 4 * slice_index + lane + LANES * offset
                    gamma[element] = power(0) | (significand_g & 0x7F)
                    peer[element], partial[element], residual[element] = exact_inputs(significand_y, 0)
                    checks.append(element)
        rows.append((target, side, peer, partial, residual, checks))
    data.load(gamma)
    for target, side, peer, partial, residual, checks in rows:
        stats = aimed_peers(rng, own_statistic(peer, partial, residual), target)
        row = data.add(peer, partial, residual, peer_stats=stats, epsilon=0)
        result = data.rows[row]["result"]
        assert result.total == target, hex(target)
        for element in checks:
            distance = midpoint_distance(result.y[element], result.scale, gamma[element])
            assert 0 < side * distance < 0x80 | (gamma[element] & 0x7F), (hex(target), element, distance)


def special_set():
    rng = random.Random(7004)
    data = DataSet("special", 0)
    gamma = random_gamma(rng)
    gamma[100] = 0x7FC0
    gamma[200] = 0x7F80
    gamma[201] = 0xFF80
    gamma[300] = 0x0000
    gamma[301] = 0x8000
    gamma[400] = 0x0041
    gamma[500] = 0x7F00
    gamma[600] = 0x0080
    data.load(gamma)

    def normal_peers():
        return [peer_shards(rng, "normal") for _ in range(PEERS)]

    def base():
        return own_inputs(rng, "normal")

    epsilon = SPECIAL_EPSILONS[0]

    # negative zero and denormal inputs
    peer, partial, residual = base()
    for index in range(10, 200, 9):
        peer[index] = 0x0001 + index % 0x7F
        partial[index + 1] = 0x8000
        residual[index + 2] = 0x807F
    data.add(peer, partial, residual, normal_peers(), epsilon=epsilon)

    # infinities of both signs in separate elements
    peer, partial, residual = base()
    partial[10] = 0x7F80
    residual[700] = 0xFF80
    data.add(peer, partial, residual, normal_peers(), epsilon=epsilon)

    # a nan input, and inf - inf within one element
    peer, partial, residual = base()
    residual[5] = 0x7FC1
    peer[33] = 0x7F80
    partial[33] = 0xFF80
    data.add(peer, partial, residual, normal_peers(), epsilon=epsilon)

    # overflow of a three-input sum and of a square
    peer, partial, residual = base()
    peer[64], partial[64], residual[64] = 0x7F7F, 0x7F7F, 0x7F7F
    residual[900] = power(70)
    data.add(peer, partial, residual, normal_peers(), epsilon=epsilon)

    # zero group sum with zero epsilon
    data.add([0x8000] * ELEMENTS, zero_shard(), zero_shard(),
             [(zero_shard(), zero_shard(), zero_shard())] * PEERS, epsilon=epsilon)

    # squares flushed, sums at and below the smallest normal
    peer, partial, residual = (gaussian_shard(rng, -64), zero_shard(), zero_shard())
    peer[3], partial[3] = 0x0100, 0x8080
    peer[4], partial[4] = 0x00C0, 0x80A0
    peer[5], partial[5], residual[5] = 0x0080, 0x8001, 0x0000
    data.add(peer, partial, residual, normal_peers(), epsilon=epsilon)

    # large scale from a tiny group sum: gamma 0x7F00 overflows the product
    peer, partial, residual = (gaussian_shard(rng, -60), gaussian_shard(rng, -62), zero_shard())
    data.add(peer, partial, residual, [(zero_shard(), zero_shard(), zero_shard())] * PEERS, epsilon=epsilon)

    # a peer shard with a nan
    peers = normal_peers()
    bad = list(peers[3][0])
    bad[17] = 0xFFC0
    peers[3] = (bad, peers[3][1], peers[3][2])
    peer, partial, residual = base()
    data.add(peer, partial, residual, peers, epsilon=epsilon)

    # a peer word with its sign bit set, taken as positive
    peer, partial, residual = base()
    stats = [peer_statistic(p, q, r, LANES) for p, q, r in normal_peers()]
    stats[2] |= 0x80000000
    data.add(peer, partial, residual, peer_stats=stats, epsilon=epsilon)

    # one row for each further epsilon
    for epsilon in SPECIAL_EPSILONS[1:]:
        peer, partial, residual = base()
        data.add(peer, partial, residual, normal_peers(), epsilon=epsilon)

    corner_rows(data, random.Random(7005))
    rounding_edge_rows(data, random.Random(7006))
    return data


# tests
class Test:
    def __init__(self, name, data, seed):
        self.name = name
        self.data = data
        self.rng = random.Random(seed)
        self.rows = []
        self.headers = []
        self.items = []
        self.replies = []
        self.segments = []
        self.current = None

    def segment(self, rank, epsilon):
        self.close()
        self.current = dict(rank=rank, epsilon=epsilon, row_first=len(self.rows), item_first=len(self.items),
                            reply_first=len(self.replies), stat_errors=0, ingress_errors=0)

    def close(self):
        if self.current:
            segment = self.current
            segment["row_count"] = len(self.rows) - segment["row_first"]
            segment["item_count"] = len(self.items) - segment["item_first"]
            segment["reply_count"] = len(self.replies) - segment["reply_first"]
            self.segments.append(segment)
            self.current = None

    def gamma(self, load, beats=range(BEATS)):
        for beat in beats:
            self.items.append((1 << 31) | (load << 6) | beat)

    def row(self, set_row, number, stream=True):
        index = len(self.rows)
        self.rows.append((set_row, number & 0xFFFF))
        for beat in range(BEATS):
            # rank and reserved fields are ignored on ingress, so they carry noise
            noise = (self.rng.getrandbits(3) << 22) | (self.rng.getrandbits(7) << 25)
            self.headers.append(row_header(number, beat) | noise)
        if stream:
            self.row_items(index)
        return index

    def row_items(self, index, beats=range(BEATS)):
        for beat in beats:
            self.items.append((index << 6) | beat)

    def number(self, index):
        return self.rows[index][1]

    def header_error(self, index, beat, header):
        self.headers[index * BEATS + beat] = header
        self.current["ingress_errors"] += 1

    def reply(self, word, anchor, anchor_row, delay, flags, target=0):
        self.replies.append(dict(word=word, anchor=anchor, anchor_row=anchor_row, delay=delay, flags=flags,
                                 target=target))

    def peers(self):
        return [source for source in range(8) if source != self.current["rank"]]

    def word(self, value, number, source):
        return stat_word(value, number, source) | (self.rng.getrandbits(13) << 51)

    def replies_for(self, index, timing, order=None, skip=()):
        """timing: one (anchor, anchor_row, delay) per peer slot, or one for all seven."""
        stats = self.data.rows[self.rows[index][0]]["peer_stats"]
        sources = self.peers()
        if not isinstance(timing, list):
            timing = [timing] * PEERS
        slots = list(order) if order is not None else list(range(PEERS))
        for slot in slots:
            if slot in skip:
                continue
            anchor, anchor_row, delay = timing[slot]
            self.reply(self.word(stats[slot], self.number(index), sources[slot]), anchor, anchor_row, delay,
                       LEGIT, index)

    def legit_word(self, index, slot):
        stats = self.data.rows[self.rows[index][0]]["peer_stats"]
        return self.word(stats[slot], self.number(index), self.peers()[slot])

    def bad_reply(self, word, anchor, anchor_row, delay):
        self.reply(word, anchor, anchor_row, delay, ERROR)
        self.current["stat_errors"] += 1

    def other_value(self, value):
        return (value ^ (1 << self.rng.randint(0, 22)) ^ 0x00400000) & 0x7FFFFFFF

    def write(self, directory):
        self.close()
        os.makedirs(directory, exist_ok=True)
        write_hex(os.path.join(directory, "rows.hex"), [s | (n << 16) for s, n in self.rows], 64)
        write_hex(os.path.join(directory, "headers.hex"), self.headers, 32)
        write_hex(os.path.join(directory, "stream.hex"), self.items, 32)
        replies = [r["word"] | (r["anchor_row"] << 64) | (r["anchor"] << 80) | (r["flags"] << 84)
                   | (r["target"] << 88) | (r["delay"] << 104) for r in self.replies]
        write_hex(os.path.join(directory, "replies.hex"), replies, 128)
        segments = [s["row_first"] | (s["row_count"] << 16) | (s["item_first"] << 32) | (s["item_count"] << 48)
                    | (s["reply_first"] << 64) | (s["reply_count"] << 80) | (s["rank"] << 96)
                    | (s["epsilon"] << 128) | (s["stat_errors"] << 160) | (s["ingress_errors"] << 168)
                    for s in self.segments]
        write_hex(os.path.join(directory, "segments.hex"), segments, 256)

    def verify(self, limits):
        self.close()
        assert len(self.rows) <= limits["rows"], self.name
        assert len(self.items) <= limits["items"], self.name
        assert len(self.replies) <= limits["replies"], self.name
        assert len(self.segments) <= limits["segments"], self.name
        for segment in self.segments:
            first, count = segment["row_first"], segment["row_count"]
            items = self.items[segment["item_first"]:segment["item_first"] + segment["item_count"]]
            rows = [(item >> 6, item & 63) for item in items if not item >> 31]
            assert rows == [(first + n // BEATS, n % BEATS) for n in range(count * BEATS)], self.name
            gamma = [item for item in items if item >> 31]
            assert len(gamma) % BEATS == 0, self.name
            for reply in self.replies[segment["reply_first"]:segment["reply_first"] + segment["reply_count"]]:
                if reply["anchor"] not in (AT_START, AT_PHASE):
                    assert first <= reply["anchor_row"] < first + count, self.name
            legit = {}
            for reply in self.replies[segment["reply_first"]:segment["reply_first"] + segment["reply_count"]]:
                if reply["flags"] & LEGIT:
                    legit.setdefault(reply["target"], set()).add((reply["word"] >> 48) & 7)
            for index in range(first, first + count):
                assert legit.get(index) == set(self.peers_of(segment)), (self.name, index)

    @staticmethod
    def peers_of(segment):
        return [source for source in range(8) if source != segment["rank"]]


def quick(delay):
    return (AT_STATISTIC, None, delay)


def at(anchor, row, delay):
    return (anchor, row, delay)


def fill(timing, index):
    # anchors given without a row refer to the row itself
    if isinstance(timing, list):
        return [(a, index if r is None else r, d) for a, r, d in timing]
    a, r, d = timing
    return (a, index if r is None else r, d)


def add_replies(test, index, timing, order=None, skip=()):
    test.replies_for(index, fill(timing, index), order, skip)


def shuffled(rng):
    order = list(range(PEERS))
    rng.shuffle(order)
    return order


def spread(rng, low, high):
    return [quick(rng.randint(low, high)) for _ in range(PEERS)]


def workload(data):
    test = Test("workload", data, 101)
    rng = test.rng
    test.segment(3, data.model.epsilon)
    test.gamma(0)
    for n in range(32):
        index = test.row(n, 0x0100 + n)
        kind = n % 8
        if kind in (0, 4):
            timing = quick(rng.randint(0, 16))
        elif kind in (1, 5):
            timing = quick(rng.randint(220, 300))
        elif kind == 2:
            timing = spread(rng, 0, 120)
        elif kind == 3:
            timing = [at(AT_LAST_BEAT, None, rng.randint(0, 20)) for _ in range(3)] + spread(rng, 300, 420)[:4]
        elif kind == 6:
            timing = spread(rng, 0, 200)
            timing[rng.randrange(PEERS)] = quick(rng.randint(800, 900))
        else:
            timing = spread(rng, 400, 600)
        add_replies(test, index, timing, shuffled(rng))
    return test


def back_to_back(data):
    test = Test("r1_back_to_back_replies", data, 102)
    rng = test.rng
    test.segment(6, data.model.epsilon)
    test.gamma(0)
    for n in range(8):
        index = test.row(8 + n, 0x0200 + n)
        order = [list(range(PEERS)), list(reversed(range(PEERS))), shuffled(rng)][n % 3]
        add_replies(test, index, quick(8 + 72 * n), order)
    return test


def reply_order(data):
    test = Test("r2_reply_order", data, 103)
    rng = test.rng
    test.segment(2, data.model.epsilon)
    test.gamma(0)
    for n in range(6):
        index = test.row(n, 0x2000 + n)
        add_replies(test, index, [quick(4 + slot) for slot in range(PEERS)], list(range(PEERS)))
    for n in range(6):
        index = test.row(n, 0x2006 + n)
        timing = [at(AT_LAST_BEAT, None, 2 * slot) if slot < 2 else quick(rng.randint(0, 200))
                  for slot in range(PEERS)]
        add_replies(test, index, timing, list(reversed(range(PEERS))))
    return test


def reply_errors(data):
    test = Test("reply_errors", data, 104)
    rng = test.rng
    rank = 5
    test.segment(rank, data.model.epsilon)
    test.gamma(0)
    rows = [test.row(n, 0xFFF0 + n) for n in range(34)]
    peers = test.peers()

    def normal(index):
        add_replies(test, index, spread(rng, 0, 150), shuffled(rng))

    for index in rows:
        if index == 1:
            # a word for row 33, which shares the entry, while row 1 is open
            add_replies(test, index, [quick(5 + slot) for slot in range(3)] + [quick(40 + slot) for slot in range(4)])
            stats = data.rows[test.rows[33][0]]["peer_stats"]
            test.bad_reply(test.word(test.other_value(stats[4]), test.number(33), peers[4]), AT_STATISTIC, 1, 20)
        elif index == 2:
            # held open by one peer until row 17 has started
            timing = [quick(10 + slot) for slot in range(PEERS)]
            timing[6] = at(AT_FIRST_BEAT, 17, 60)
            add_replies(test, index, timing)
        elif index == 4:
            # a duplicate with another value
            add_replies(test, index, [quick(10)] + [quick(40 + slot) for slot in range(6)])
            stats = data.rows[test.rows[4][0]]["peer_stats"]
            test.bad_reply(test.word(test.other_value(stats[0]), test.number(4), peers[0]), AT_STATISTIC, 4, 20)
        elif index == 6:
            # a word whose source is this rank
            add_replies(test, index, [quick(5 + slot) for slot in range(PEERS)])
            test.bad_reply(test.word(0x3F800000, test.number(6), rank), AT_STATISTIC, 6, 3)
        elif index == 20:
            add_replies(test, index, [at(AT_FIRST_BEAT, 10, 0)] + spread(rng, 0, 100)[:6])
        elif index == 25:
            add_replies(test, index, [at(AT_FIRST_BEAT, 12, 3), at(AT_FIRST_BEAT, 13, 3)] + spread(rng, 0, 100)[:5])
        elif index == 33:
            # leads the oldest open row (row 2) by 31 rows, then a duplicate of it
            add_replies(test, index, [at(AT_FIRST_BEAT, 17, 5)] + spread(rng, 0, 100)[:6])
            stats = data.rows[test.rows[33][0]]["peer_stats"]
            test.bad_reply(test.word(test.other_value(stats[0]), test.number(33), peers[0]), AT_FIRST_BEAT, 17, 10)
            # a word for row 1 while the shared entry holds row 33
            stats = data.rows[test.rows[1][0]]["peer_stats"]
            test.bad_reply(test.word(stats[2], test.number(1), peers[2]), AT_FIRST_BEAT, 17, 20)
        else:
            normal(index)

    # headers that disagree with the row count
    header = test.headers[8 * BEATS + 10]
    test.header_error(8, 10, (header & ~(0x3F << 16)) | (11 << 16))
    header = test.headers[9 * BEATS]
    test.header_error(9, 0, (header & ~0xFFFF) | ((test.number(9) + 5) & 0xFFFF))

    # the row count goes on, with the oldest row held open by one peer
    test.segment(rank, data.model.epsilon)
    number = test.number(rows[-1]) + 1
    rows = [test.row(6 + n, number + n) for n in range(34)]
    held, edge, late = 3, 5, 1

    # the six other peers send every word up to 31 rows ahead, back to back
    early = [(n, slot) for n in range(32) for slot in range(PEERS) if slot != held]
    rng.shuffle(early)
    for position, (n, slot) in enumerate(early):
        test.reply(test.legit_word(rows[n], slot), AT_FIRST_BEAT, rows[0], 10 + position, LEGIT, rows[n])

    # a word 32 rows ahead of the oldest row
    stats = data.rows[test.rows[rows[32]][0]]["peer_stats"]
    test.bad_reply(test.word(test.other_value(stats[edge]), test.number(rows[32]), peers[edge]), AT_PHASE, 1, 0)

    # the held word completes the oldest row, and the word for the row 32 later follows two cycles after it
    test.reply(test.legit_word(rows[0], held), AT_PHASE, 2, 0, LEGIT, rows[0])
    test.reply(test.legit_word(rows[32], edge), AT_REPLIES_DONE, rows[0], 1, LEGIT | EXACT, rows[32])
    for n in range(1, 32):
        test.reply(test.legit_word(rows[n], held), AT_REPLIES_DONE, rows[0], 1 + 3 * n, LEGIT, rows[n])
    add_replies(test, rows[32], spread(rng, 0, 60), shuffled(rng), skip=(edge,))
    add_replies(test, rows[33], spread(rng, 0, 60), shuffled(rng))

    # a copy of a word of row 1 after that row has left, while its entry is free
    test.bad_reply(test.legit_word(rows[1], late), AT_EGRESS_DONE, rows[1], 20)
    return test


def credit_gaps(data):
    test = Test("r11_credit_gaps", data, 105)
    rng = test.rng
    test.segment(1, data.model.epsilon)
    test.gamma(0)
    for n in range(22):
        index = test.row(n + 2, 0x3000 + n)
        if n == 19:
            add_replies(test, index, at(AT_EGRESS_DONE, 16, 400), shuffled(rng))
        else:
            add_replies(test, index, spread(rng, 0, 30), shuffled(rng))

    # st_out held for more than sixteen rows, every peer answering at the row's last beat
    test.segment(1, data.model.epsilon)
    for n in range(20):
        index = test.row(20 + n, 0x3000 + 22 + n)
        add_replies(test, index, [at(AT_LAST_BEAT, None, rng.randint(0, 40)) for _ in range(PEERS)], shuffled(rng))
    return test


def layer_change(data):
    test = Test("r10_layer_change", data, 106)
    rng = test.rng
    test.segment(6, data.model.epsilon)
    test.gamma(0)
    layers = [5, 5, 1, 3]
    index = 0
    for layer, count in enumerate(layers):
        for n in range(count):
            test.row(index, 0x0400 + index, stream=False)
            last = n == count - 1
            if last and layer + 1 < len(layers):
                # the next layer's gamma fills the idle cycles of the last row
                for beat in range(BEATS):
                    test.row_items(index, [beat])
                    test.gamma(layer + 1, [beat])
            else:
                test.row_items(index)
            index += 1
    for index in range(len(test.rows)):
        if index in (8, 9):
            # keep layer 1 rows open while the layer 3 load arrives
            timing = spread(rng, 500, 700)
        else:
            timing = spread(rng, 0, 60)
        add_replies(test, index, timing, shuffled(rng))

    # a load sent with test_mode high, then a new layer between every two rows
    test.segment(6, data.model.epsilon)
    index = len(test.rows)
    test.gamma(4)
    for layer in range(-1, 6):
        if layer >= 0:
            test.gamma(5 + layer)
        for _ in range(2 if layer < 0 else 1):
            row = test.row(index, 0x0400 + index)
            add_replies(test, row, spread(rng, 0, 60), shuffled(rng))
            index += 1

    # rows taken with test_mode high, normalized once it is low again; rows that leave
    # with test_mode high; then two plain rows
    for count, timing in ((4, [at(AT_PHASE, 1, slot) for slot in range(PEERS)]), (4, None), (2, None)):
        test.segment(6, data.model.epsilon)
        for _ in range(count):
            row = test.row(index, 0x0400 + index)
            add_replies(test, row, timing or spread(rng, 0, 60), shuffled(rng))
            index += 1

    # then one row in each slot with the next layer's gamma in its idle cycles; the load waits
    # for the row before, whose bank it writes
    for load in data.reloads:
        row = test.row(index, 0x0400 + index, stream=False)
        for beat in range(BEATS):
            test.row_items(row, [beat])
            test.gamma(load, [beat])
        add_replies(test, row, spread(rng, 0, 20), shuffled(rng))
        index += 1

    # the rows with repeating sums, the first normalized once all three are in and the other
    # two with test_mode high
    test.segment(6, data.model.epsilon)
    for phase in (1, 2, 2):
        row = test.row(index, 0x0400 + index)
        add_replies(test, row, [at(AT_PHASE, phase, slot) for slot in range(PEERS)], shuffled(rng))
        index += 1
    return test


def special_values(data):
    test = Test("fp_special_values", data, 107)
    rng = test.rng
    number = 0x7FFC
    index = 0
    for segment, epsilon in enumerate(SPECIAL_EPSILONS):
        test.segment(0, epsilon)
        if segment == 0:
            test.gamma(0)
        count = 9 if segment == 0 else 1
        for _ in range(count):
            row = test.row(index, number)
            add_replies(test, row, spread(rng, 0, 80), shuffled(rng))
            index += 1
            number += 1

    # arithmetic corners and the seed intervals, with EPSILON zero
    test.segment(0, 0)
    while index < len(data.rows):
        for load, first in enumerate(data.load_rows):
            if load > 0 and first == index:
                test.gamma(load)
        row = test.row(index, number)
        add_replies(test, row, spread(rng, 0, 80), shuffled(rng))
        index += 1
        number += 1
    return test


def core_reset(data):
    test = Test("r8_core_reset", data, 108)
    rng = test.rng
    test.segment(2, data.model.epsilon)
    test.gamma(0)
    for n in range(8):
        index = test.row(10 + n, 0x0300 + n)
        add_replies(test, index, spread(rng, 0, 60), shuffled(rng))
    test.segment(7, data.model.epsilon)
    test.gamma(0)
    for n in range(6):
        index = test.row(20 + n, 0xFFFC + n)
        add_replies(test, index, spread(rng, 0, 120), shuffled(rng))
    return test


def axi_reset(data):
    test = Test("r7_axi_reset", data, 109)
    rng = test.rng
    rank = 4
    test.segment(rank, data.model.epsilon)
    test.gamma(0)
    for n in range(12):
        index = test.row(n, 0x1230 + n)
        if n == 1:
            add_replies(test, index, [quick(10)] + [quick(40 + slot) for slot in range(6)])
            stats = data.rows[test.rows[1][0]]["peer_stats"]
            test.bad_reply(test.word(test.other_value(stats[0]), test.number(1), test.peers()[0]),
                           AT_STATISTIC, 1, 20)
        else:
            add_replies(test, index, spread(rng, 0, 60), shuffled(rng))
    header = test.headers[2 * BEATS + 5]
    test.header_error(2, 5, header ^ (1 << 20))
    return test


def early_peer(data):
    test = Test("early_peer", data, 110)
    rng = test.rng

    # offered after RANK is written and before the first row beat
    test.segment(1, data.model.epsilon)
    test.gamma(0)
    rows = [test.row(30 + n, 0x9C10 + n) for n in range(2)]
    add_replies(test, rows[0], at(AT_START, 0, 0), shuffled(rng))
    add_replies(test, rows[1], [at(AT_START, 0, 0)] * 3 + spread(rng, 0, 40)[:4], shuffled(rng))

    rank = 5
    test.segment(rank, data.model.epsilon)
    test.gamma(0)
    rows = [test.row(32 + n, 0x0800 + n) for n in range(3)]
    # offered before RANK is written: one from this rank's own source, then two early peers
    stats = data.rows[test.rows[rows[0]][0]]["peer_stats"]
    test.bad_reply(test.word(stats[0], test.number(rows[0]), rank), AT_START, 0, 0)
    add_replies(test, rows[0], [at(AT_START, 0, 0)] + spread(rng, 0, 40)[:6])
    add_replies(test, rows[1], [at(AT_START, 0, 1)] + spread(rng, 0, 40)[:6])
    add_replies(test, rows[2], spread(rng, 0, 40), shuffled(rng))

    # after RANK is written again following a core reset in mid-run, before the first row beat
    test.segment(3, data.model.epsilon)
    test.gamma(0)
    rows = [test.row(35 + n, 0xC3A0 + n) for n in range(3)]
    add_replies(test, rows[0], at(AT_START, 0, 0), shuffled(rng))
    add_replies(test, rows[1], [at(AT_START, 0, 0)] * 2 + spread(rng, 0, 40)[:5], shuffled(rng))
    add_replies(test, rows[2], spread(rng, 0, 40), shuffled(rng))
    return test


def rank_write_in_reset(data):
    test = Test("rank_write_in_reset", data, 111)
    rng = test.rng
    for segment, rank in enumerate((2, 5, 4, 6)):
        test.segment(rank, data.model.epsilon)
        test.gamma(0)
        for n in range(2):
            index = test.row(26 + 2 * segment + n, 0x0040 + 0x10 * segment + n)
            add_replies(test, index, spread(rng, 0, 40), shuffled(rng))
    return test


def burst(data):
    test = Test("burst_completed_rows", data, 112)
    rng = test.rng
    test.segment(7, data.model.epsilon)
    test.gamma(0)
    slow = 2
    for n in range(10):
        index = test.row(n + 12, 0x0A00 + n)
        if 2 <= n <= 5:
            timing = spread(rng, 0, 30)
            timing[slow] = at(AT_STATISTIC, 5, 30)
            order = [slot for slot in range(PEERS) if slot != slow] + [slow]
            add_replies(test, index, timing, order, skip=(slow,))
        else:
            add_replies(test, index, spread(rng, 0, 30), shuffled(rng))
    # the slow peer's four words, in row order and back to back
    for n in range(2, 6):
        index = n
        test.reply(test.legit_word(index, slow), AT_STATISTIC, 5, 30, LEGIT, index)

    # the word that completes a row comes from each peer slot in turn, or is the row's own
    # statistic, or every word comes as the row sharing the entry leaves
    test.segment(7, data.model.epsilon)
    first = len(test.rows)
    rows = [test.row(n % len(data.rows), 0x0A0A + n) for n in range(40)]
    for n, index in enumerate(rows):
        if n < 14:
            late = n % PEERS
            timing = spread(rng, 0, 20)
            timing[late] = quick(150 + 10 * n)
            order = [slot for slot in range(PEERS) if slot != late] + [late]
        elif n < 20:
            timing = [at(AT_FIRST_BEAT, None, rng.randint(0, 40)) for _ in range(PEERS)]
            order = shuffled(rng)
        elif n >= 32:
            timing = [at(AT_EGRESS_DONE, rows[n - 32], slot % 3) for slot in range(PEERS)]
            order = shuffled(rng)
        else:
            timing = spread(rng, 0, 60)
            order = shuffled(rng)
        add_replies(test, index, timing, order)
    assert first == rows[0]
    return test


SETS = {"mixed": mixed_set, "ties": ties_set, "layers": layers_set, "special": special_set}

TESTS = [
    ("workload", "mixed", workload),
    ("r1_back_to_back_replies", "mixed", back_to_back),
    ("r2_reply_order", "ties", reply_order),
    ("reply_errors", "mixed", reply_errors),
    ("r11_credit_gaps", "mixed", credit_gaps),
    ("r10_layer_change", "layers", layer_change),
    ("fp_special_values", "special", special_values),
    ("r8_core_reset", "mixed", core_reset),
    ("r7_axi_reset", "mixed", axi_reset),
    ("early_peer", "mixed", early_peer),
    ("rank_write_in_reset", "mixed", rank_write_in_reset),
    ("burst_completed_rows", "mixed", burst),
]

# array sizes of the testbench
LIMITS = {"set_rows": 256, "loads": 16, "rows": 256, "items": (256 + 16) * BEATS, "replies": 2048,
          "segments": 12}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=HERE, help="directory for the case files")
    parser.add_argument("--only", nargs="*", help="tests to write (default all)")
    args = parser.parse_args()

    selected = [entry for entry in TESTS if not args.only or entry[0] in args.only]
    sets = {}
    for _, set_name, _ in selected:
        if set_name not in sets:
            sets[set_name] = SETS[set_name]()
            data = sets[set_name]
            assert len(data.rows) <= LIMITS["set_rows"] and len(data.gammas) <= LIMITS["loads"]
            data.write(os.path.join(args.out, "set_" + set_name))
    for name, set_name, build in selected:
        test = build(sets[set_name])
        test.verify(LIMITS)
        test.write(os.path.join(args.out, name))
        print("%-26s %3d rows %5d items %4d replies %d segments" % (
            name, len(test.rows), len(test.items), len(test.replies), len(test.segments)))


if __name__ == "__main__":
    main()
