# usage, with model/ on sys.path:
#   from arn_model import Rank, peer_statistic, stat_word
#   rank = Rank(lanes=2, rank=3, epsilon=0x3727C5AC)
#   rank.load_gamma(gamma)                  # 1,024 bf16 values, one completed load
#   out = rank.row(row, peer, partial, residual, peer_stats)
# shards are lists of 1,024 bf16 patterns, peer_stats the seven fp32 peer sums,
# and out is a RowResult; calls follow the order of row first beats and load ends

import random

from arn_numerics import BF16_FIXED, FP32_INF, FP32_QNAN, add, add3, bf16, eps_scale, fsum, mul3, rsqrt, square

ELEMENTS = 1024
BEATS = 64
SLICES = 4
QUARTER = 4
PEERS = 7


# accumulation order
def partial_sequences(lanes):
    # element indices of the shard in the order each partial takes them,
    # grouped as sequences[slice][lane * 4 + partial]
    sequences = [[[] for _ in range(4 * lanes)] for _ in range(SLICES)]
    for slice_index in range(SLICES):
        counts = [0] * lanes
        for beat in range(BEATS):
            for element in range(QUARTER):
                lane = element % lanes
                partial = counts[lane] % 4
                counts[lane] += 1
                index = 16 * beat + QUARTER * slice_index + element
                sequences[slice_index][4 * lane + partial].append(index)
    return sequences


_SEQUENCES = {}


def _sequences(lanes):
    if lanes not in _SEQUENCES:
        if lanes not in (1, 2, 3):
            raise ValueError("LANES must be 1, 2 or 3")
        _SEQUENCES[lanes] = partial_sequences(lanes)
    return _SEQUENCES[lanes]


def sums_reference(peer, partial, residual):
    return [add3(p, q, r) for p, q, r in zip(peer, partial, residual)]


def sums(peer, partial, residual):
    fixed = BF16_FIXED
    result = []
    append = result.append
    for p, q, r in zip(peer, partial, residual):
        a = fixed[p]
        b = fixed[q]
        c = fixed[r]
        if a is None or b is None or c is None:
            append(add3(p, q, r))
            continue
        total = a + b + c
        if total == 0:
            append(0)
            continue
        sign = 0
        if total < 0:
            sign = 0x80000000
            total = -total
        excess = total.bit_length() - 24
        if excess > 0:
            kept = total >> excess
            rest = total & ((1 << excess) - 1)
            half = 1 << (excess - 1)
            if rest > half or (rest == half and kept & 1):
                kept += 1
                if kept == 0x1000000:
                    kept = 0x800000
                    excess += 1
        else:
            kept = total << -excess
        # value is kept x 2^(excess - 133)
        biased = excess + 17
        if biased >= 255:
            append(sign | FP32_INF)
        elif biased <= 0:
            append(0)
        else:
            append(sign | (biased << 23) | (kept & 0x7FFFFF))
    return result


def slice_sums_reference(y, lanes):
    squares = [square(value) for value in y]
    result = []
    for sequences in _sequences(lanes):
        partials = []
        for sequence in sequences:
            total = 0
            for index in sequence:
                total = add(total, squares[index])
            partials.append(total)
        result.append(fsum(partials))
    return result


# every partial and square is +0, positive or special, so a partial is kept
# as an exact integer in units of 2^-149 and rounded after each add
_OVERFLOW = 1 << 277
_NAN = -1
_INFINITY = -2


def _squares_fixed(y):
    result = []
    append = result.append
    for value in y:
        biased = (value >> 23) & 0xFF
        if biased == 0:
            append(0)
            continue
        if biased == 255:
            append(_NAN if value & 0x7FFFFF else _INFINITY)
            continue
        mantissa = (value & 0x7FFFFF) | 0x800000
        product = mantissa * mantissa
        excess = product.bit_length() - 24
        kept = product >> excess
        rest = product & ((1 << excess) - 1)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 0x1000000:
                kept = 0x800000
                excess += 1
        # value is kept x 2^(excess + 2 biased - 300), in units of 2^-149
        shift = excess + 2 * biased - 151
        if shift < 0:
            append(0)
        elif shift > 253:
            append(_INFINITY)
        else:
            append(kept << shift)
    return result


def _fixed_to_fp32(total):
    if total == _NAN:
        return FP32_QNAN
    if total == _INFINITY:
        return FP32_INF
    if total == 0:
        return 0
    shift = total.bit_length() - 24
    return ((shift + 1) << 23) | ((total >> shift) & 0x7FFFFF)


def _partial(squares, sequence):
    total = 0
    for index in sequence:
        operand = squares[index]
        if operand < 0 or total < 0:
            if total == _NAN or operand == _NAN:
                total = _NAN
            else:
                total = _INFINITY
            continue
        total += operand
        excess = total.bit_length() - 24
        if excess > 0:
            kept = total >> excess
            rest = total & ((1 << excess) - 1)
            half = 1 << (excess - 1)
            if rest > half or (rest == half and kept & 1):
                kept += 1
            total = kept << excess
            if total >= _OVERFLOW:
                total = _INFINITY
    return _fixed_to_fp32(total)


def slice_sums(y, lanes):
    squares = _squares_fixed(y)
    return [fsum([_partial(squares, sequence) for sequence in sequences])
            for sequences in _sequences(lanes)]


def peer_statistic(peer, partial, residual, lanes):
    return fsum(slice_sums(sums(peer, partial, residual), lanes))


# message formats
def row_header(row, beat, rank=0):
    return (row & 0xFFFF) | ((beat & 0x3F) << 16) | ((rank & 0x7) << 22)


def stat_word(value, row, rank):
    return (value & 0xFFFFFFFF) | ((row & 0xFFFF) << 32) | ((rank & 0x7) << 48)


def split_stat_word(word):
    return word & 0xFFFFFFFF, (word >> 32) & 0xFFFF, (word >> 48) & 0x7


def to_beats(elements):
    beats = []
    for beat in range(len(elements) // 16):
        value = 0
        for element in range(16):
            value |= (elements[16 * beat + element] & 0xFFFF) << (16 * element)
        beats.append(value)
    return beats


def from_beats(beats):
    return [(beat >> (16 * element)) & 0xFFFF for beat in beats for element in range(16)]


def quarter(beat, slice_index):
    return (beat >> (64 * slice_index)) & ((1 << 64) - 1)


# one rank
class RowResult:
    def __init__(self, **fields):
        self.__dict__.update(fields)

    def __repr__(self):
        return "RowResult(row=%d, bank=%d, statistic=0x%08x, scale=0x%08x)" % (
            self.row, self.bank, self.statistic, self.scale)


class Rank:
    def __init__(self, lanes=2, rank=0, epsilon=0):
        self.lanes = lanes
        self.rank = rank & 0x7
        self.epsilon = epsilon & 0x7FFFFFFF
        self.banks = [None, None]
        self.bank = 0
        self.loads = 0

    def load_gamma(self, gamma):
        if len(gamma) != ELEMENTS:
            raise ValueError("a gamma load holds 1,024 values")
        self.banks[self.bank ^ 1] = [value & 0xFFFF for value in gamma]
        self.bank ^= 1
        self.loads += 1

    def layer_register(self):
        return (self.loads & 0xFFFF) | (self.bank << 16)

    def row(self, row, peer, partial, residual, peer_stats):
        gamma = self.banks[self.bank]
        if gamma is None:
            raise ValueError("row %d takes gamma bank %d before any load into it" % (row, self.bank))
        return normalize_row(self.lanes, self.rank, self.epsilon, gamma, row,
                             peer, partial, residual, peer_stats, self.bank)


def normalize_row(lanes, rank, epsilon, gamma, row, peer, partial, residual, peer_stats, bank=0):
    for shard in (peer, partial, residual, gamma):
        if len(shard) != ELEMENTS:
            raise ValueError("a shard holds 1,024 elements")
    if len(peer_stats) != PEERS:
        raise ValueError("a row takes seven peer statistics")

    y = sums(peer, partial, residual)
    writeback = to_beats([bf16(value) for value in y])

    quarters = slice_sums(y, lanes)
    statistic = fsum(quarters)

    total = fsum([statistic] + [value & 0xFFFFFFFF for value in peer_stats] + [eps_scale(epsilon)])
    scale = rsqrt(total)

    egress = to_beats([mul3(value, scale, g) for value, g in zip(y, gamma)])
    headers = [row_header(row, beat, rank) for beat in range(BEATS)]

    return RowResult(row=row & 0xFFFF, bank=bank, y=y, writeback=writeback, slice_sums=quarters,
                     statistic=statistic, stat_word=stat_word(statistic, row, rank),
                     total=total, scale=scale, egress=egress, egress_headers=headers)


# random stimulus
def random_shard(rng, low=118, high=130, zero_share=0.0):
    # bf16 values of either sign with biased exponents from low to high
    span = high - low + 1
    shard = []
    for _ in range(ELEMENTS):
        bits = rng.getrandbits(40)
        if zero_share and rng.random() < zero_share:
            shard.append(0)
        else:
            shard.append(((bits >> 24) & 0x8000) | ((low + (bits >> 8) % span) << 7) | (bits & 0x7F))
    return shard


def random_gamma(rng):
    return [(rng.randint(125, 127) << 7) | rng.getrandbits(7) for _ in range(ELEMENTS)]


def random_peer_stats(rng, lanes, count=PEERS):
    return [peer_statistic(random_shard(rng), random_shard(rng), random_shard(rng), lanes)
            for _ in range(count)]


if __name__ == "__main__":
    import sys
    import time

    rows = int(sys.argv[1]) if len(sys.argv) > 1 else 40
    generator = random.Random(1)
    model = Rank(lanes=2, rank=0, epsilon=0x3727C5AC)
    model.load_gamma(random_gamma(generator))
    begin = time.time()
    for number in range(rows):
        result = model.row(number, random_shard(generator), random_shard(generator),
                           random_shard(generator), random_peer_stats(generator, 2))
    print("%d rows with peers in %.2f s, last %r" % (rows, time.time() - begin, result))
