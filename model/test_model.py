import itertools
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from arn_model import (Rank, from_beats, normalize_row, partial_sequences, peer_statistic,
                       random_gamma, random_peer_stats, random_shard, row_header, slice_sums,
                       slice_sums_reference, split_stat_word, stat_word, sums, sums_reference)
from arn_numerics import add, fsum, mul3, rsqrt, square, to_fraction

EPSILON = 0x3727C5AC


def _row(rng, **options):
    return [random_shard(rng, **options) for _ in range(3)]


def _raises(function, *arguments):
    try:
        function(*arguments)
    except ValueError:
        return True
    return False


def test_formats():
    elements = list(range(0x1000, 0x1000 + 1024))
    result = normalize_row(2, 5, 0, elements, 0x1234, [0] * 1024, [0] * 1024, [0] * 1024,
                           [0x3F800000] * 7)
    assert (result.writeback[0] >> 16) & 0xFFFF == 0
    assert result.egress_headers[63] == 0x1234 | (63 << 16) | (5 << 22)
    assert row_header(0x1FFFF, 1, 9) == 0xFFFF | (1 << 16) | (1 << 22)
    assert stat_word(0x40490FDB, 0x12345, 6) == 0x0006_2345_4049_0FDB
    assert split_stat_word(result.stat_word) == (0, 0x1234, 5)

    beats = [sum(((16 * k + e) << (16 * e)) for e in range(16)) for k in range(64)]
    assert from_beats(beats) == list(range(1024))


def test_fast_path_matches_reference():
    rng = random.Random(11)
    for trial in range(60):
        low = rng.choice((0, 1, 40, 118))
        high = rng.choice((130, 200, 254, 255))
        peer, partial, residual = _row(rng, low=low, high=high, zero_share=rng.choice((0, 0.2)))
        y = sums(peer, partial, residual)
        assert y == sums_reference(peer, partial, residual)
        for lanes in (1, 2, 3):
            assert slice_sums(y, lanes) == slice_sums_reference(y, lanes)


def test_accumulation_order():
    rng = random.Random(12)

    # spread exponents so that every change of order changes the result
    peer, partial, residual = _row(rng, low=100, high=140)
    y = sums(peer, partial, residual)

    def by_rule(lanes, assign):
        quarters = []
        for slice_index in range(4):
            partials = [0] * (4 * lanes)
            for k in range(64):
                for e in range(4):
                    index = 16 * k + 4 * slice_index + e
                    lane, j = assign(lanes, k, e)
                    partials[4 * lane + j % 4] = add(partials[4 * lane + j % 4], square(y[index]))
            quarters.append(fsum(partials))
        return quarters

    def contract(lanes, k, e):
        lane = e % lanes
        taken = len([x for x in range(4) if x % lanes == lane])
        position = len([x for x in range(e) if x % lanes == lane])
        return lane, taken * k + position

    def by_element_index(lanes, k, e):
        i = 4 * k + e
        return i % lanes, i // lanes

    for lanes in (1, 2, 3):
        assert slice_sums(y, lanes) == by_rule(lanes, contract)
    assert by_rule(3, contract) != by_rule(3, by_element_index)
    assert slice_sums(y, 2) != slice_sums(y, 1)

    sequences = partial_sequences(2)
    assert sequences[1][0][:3] == [4, 32 + 4, 64 + 4]
    assert sequences[3][7][:2] == [16 + 12 + 3, 48 + 12 + 3]


def test_reply_order():
    rng = random.Random(13)
    gamma = random_gamma(rng)
    peer, partial, residual = _row(rng)
    replies = random_peer_stats(rng, 2)
    reference = normalize_row(2, 0, EPSILON, gamma, 7, peer, partial, residual, replies)
    for _ in range(5):
        rng.shuffle(replies)
        result = normalize_row(2, 0, EPSILON, gamma, 7, peer, partial, residual, replies)
        assert (result.total, result.scale, result.egress) == \
            (reference.total, reference.scale, reference.egress)

    # one large and six half-ulp replies: two-input adds would give 1.0 in this order
    zero = [0] * 1024
    replies = [0x3F800000] + [0x33800000] * 6
    pairwise = 0
    for value in replies:
        pairwise = add(pairwise, value)
    assert pairwise == 0x3F800000
    for order in itertools.islice(itertools.permutations(range(7)), 0, 5040, 97):
        result = normalize_row(2, 0, 0, gamma, 0, zero, zero, zero, [replies[i] for i in order])
        assert result.total == 0x3F800003
        assert result.scale == rsqrt(0x3F800003)


def test_group_agrees():
    rng = random.Random(14)
    lanes = 2
    shards = [_row(rng) for _ in range(8)]
    statistics = [peer_statistic(*shard, lanes) for shard in shards]
    scales = set()
    totals = set()
    for rank in range(8):
        model = Rank(lanes, rank, EPSILON)
        model.load_gamma(random_gamma(rng))
        peers = statistics[:rank] + statistics[rank + 1:]
        result = model.row(40, *shards[rank], peers)
        assert result.statistic == statistics[rank]
        assert split_stat_word(result.stat_word) == (statistics[rank], 40, rank)
        assert result.egress_headers[0] == 40 | (rank << 22)
        scales.add(result.scale)
        totals.add(result.total)
    assert len(scales) == 1 and len(totals) == 1

    exact = sum(to_fraction(value) for value in statistics) + to_fraction(EPSILON) * 8192
    assert abs(to_fraction(totals.pop()) - exact) <= exact * Fraction(1, 1 << 24)


def test_gamma_bank_across_layer_change():
    rng = random.Random(15)
    layer_a, layer_b, layer_c = (random_gamma(rng) for _ in range(3))
    rows = [_row(rng) for _ in range(4)]
    replies = [random_peer_stats(rng, 2) for _ in range(4)]
    model = Rank(2, 1, EPSILON)

    assert _raises(model.row, 0, *rows[0], replies[0])
    assert model.layer_register() == 0

    model.load_gamma(layer_a)
    assert model.layer_register() == 1 | (1 << 16)
    first = model.row(0, *rows[0], replies[0])

    # the last row of a layer starts before the next load completes
    last = model.row(1, *rows[1], replies[1])
    model.load_gamma(layer_b)
    assert model.layer_register() == 2
    second_layer = model.row(2, *rows[2], replies[2])
    model.load_gamma(layer_c)
    third_layer = model.row(3, *rows[3], replies[3])
    assert model.layer_register() == 3 | (1 << 16)

    assert (first.bank, last.bank, second_layer.bank, third_layer.bank) == (1, 1, 0, 1)
    for result, gamma, shard in ((first, layer_a, rows[0]), (last, layer_a, rows[1]),
                                 (second_layer, layer_b, rows[2]), (third_layer, layer_c, rows[3])):
        expected = [mul3(value, result.scale, g) for value, g in zip(result.y, gamma)]
        assert from_beats(result.egress) == expected
        other = normalize_row(2, 1, EPSILON, layer_b if gamma is not layer_b else layer_a,
                              result.row, *shard, replies[result.row])
        assert other.egress != result.egress
        assert other.scale == result.scale


def test_nan_and_inf_inputs():
    rng = random.Random(16)
    gamma = random_gamma(rng)
    replies = random_peer_stats(rng, 2)

    # nan in one element makes the whole row nan
    peer, partial, residual = _row(rng)
    peer[5] = 0x7FC1
    result = normalize_row(2, 0, EPSILON, gamma, 0, peer, partial, residual, replies)
    assert result.y[5] == 0x7FC00000
    assert from_beats(result.writeback)[5] == 0x7FC0
    assert result.slice_sums[1] == 0x7FC00000
    assert all(value & 0x7F800000 != 0x7F800000 for value in result.slice_sums[:1] + result.slice_sums[2:])
    assert result.stat_word & 0xFFFFFFFF == 0x7FC00000
    assert result.total == 0x7FC00000 and result.scale == 0x7FC00000
    assert set(from_beats(result.egress)) == {0x7FC0}

    # inf - inf is nan
    peer, partial, residual = _row(rng)
    peer[33] = 0x7F80
    residual[33] = 0xFF80
    result = normalize_row(2, 0, EPSILON, gamma, 0, peer, partial, residual, replies)
    assert result.y[33] == 0x7FC00000 and result.scale == 0x7FC00000

    # inf gives a zero scale, so finite elements become +0 and infinite ones nan
    peer, partial, residual = _row(rng)
    peer[17] = 0x7F80
    peer[40] = 0xFF80
    partial[40] = 0xFF80
    result = normalize_row(2, 0, EPSILON, gamma, 0, peer, partial, residual, replies)
    assert result.y[17] == 0x7F800000 and result.y[40] == 0xFF800000
    written = from_beats(result.writeback)
    assert written[17] == 0x7F80 and written[40] == 0xFF80
    assert result.slice_sums[0] == 0x7F800000 and result.slice_sums[2] == 0x7F800000
    assert result.statistic == 0x7F800000 and result.total == 0x7F800000 and result.scale == 0
    output = from_beats(result.egress)
    assert output[17] == 0x7FC0 and output[40] == 0x7FC0
    assert set(output[:17] + output[18:40] + output[41:]) == {0}

    # a zero row with zero epsilon gives an infinite scale and 0 x inf
    zero = [0] * 1024
    result = normalize_row(2, 0, 0, gamma, 0, zero, zero, zero, [0] * 7)
    assert result.total == 0 and result.scale == 0x7F800000
    assert set(from_beats(result.egress)) == {0x7FC0}
    result = normalize_row(2, 0, EPSILON, gamma, 0, zero, zero, zero, [0] * 7)
    assert set(from_beats(result.egress)) == {0}


def test_add3_cancellation():
    rng = random.Random(17)
    gamma = random_gamma(rng)

    # 2^24 + 1 - 2^24 in every element: a chain of two fp32 adds would give 0
    peer = [0x4B80] * 1024
    partial = [0x3F80] * 1024
    residual = [0xCB80] * 1024
    assert add(add(0x4B800000, 0x3F800000), 0xCB800000) == 0
    result = normalize_row(2, 0, 0, gamma, 0, peer, partial, residual, [0x44800000] * 7)
    assert set(result.y) == {0x3F800000}
    assert set(from_beats(result.writeback)) == {0x3F80}
    assert result.slice_sums == [0x43800000] * 4
    assert result.statistic == 0x44800000
    assert result.total == 0x46000000 and result.scale == 0x3F800000
    assert from_beats(result.egress) == gamma

    # cancellation keeps a small third term, and an exact zero is +0
    peer, partial, residual = _row(rng)
    peer[0], partial[0], residual[0] = 0x4B80, 0x3380, 0xCB80
    peer[1], partial[1], residual[1] = 0xC780, 0x4780, 0x0001
    peer[2], partial[2], residual[2] = 0x3F81, 0xBF80, 0x8000
    y = sums(peer, partial, residual)
    assert y[0] == 0x33800000 and y[1] == 0 and y[2] == 0x3C000000


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("passed", name)
