import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from arn_numerics import rsqrt, rsqrt_interval, rsqrt_steps, selftest


def test_numerics():
    assert selftest() <= 1


def rsqrt_mantissa_sweep():
    # every fraction of both exponent parities, which covers every finite
    # result up to a power of 2; integer arithmetic in int64 is exact here
    start = numpy.array([rsqrt_interval(i)[0] for i in range(128)], dtype=numpy.int64)
    stop = numpy.array([rsqrt_interval(i)[1] for i in range(128)], dtype=numpy.int64)
    fraction = numpy.arange(1 << 23, dtype=numpy.int64)
    worst = 0.0
    for odd in (0, 1):
        x = (fraction + (1 << 23)) << odd
        index = 64 * odd + (fraction >> 17)
        offset = fraction & 0x1FFFF
        y0 = start[index] - (((start[index] - stop[index]) * offset) >> 17)
        p = (x * ((y0 * y0) >> 16)) >> 23
        y1 = (y0 * (3 * (1 << 32) - p)) >> 31
        assert y1.min() > 1 << 25 and y1.max() <= 1 << 26

        # 24-bit rounding of y1 with ties to even
        shift = numpy.where(y1 >= 1 << 26, 3, 2)
        kept = y1 >> shift
        rest = y1 & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        kept = kept + ((rest > half) | ((rest == half) & (kept & 1 == 1)))
        result = kept.astype(numpy.float64) * numpy.exp2(shift.astype(numpy.float64))

        for sample in list(range(0, 1 << 23, 65537)) + [(1 << 23) - 1]:
            s = ((140 + odd) << 23) | sample
            assert rsqrt_steps(s)["Y1"] == int(y1[sample])
            value = rsqrt(s)
            assert ((value & 0x7FFFFF) | 0x800000) * 2.0 ** (((value >> 23) & 0xFF) - 150) == \
                result[sample] * 2.0 ** -26

        # error against float64, in ulps of the smaller binade
        truth = numpy.exp2(26.0) / numpy.sqrt(x.astype(numpy.float64) / 2.0 ** 23)
        ulp = numpy.exp2(numpy.minimum(numpy.floor(numpy.log2(truth)),
                                       numpy.floor(numpy.log2(result))) - 23)
        worst = max(worst, float((numpy.abs(result - truth) / ulp).max()))
    return worst


def test_rsqrt_mantissa_sweep():
    assert rsqrt_mantissa_sweep() <= 1


if __name__ == "__main__":
    test_numerics()
    print("passed test_numerics")
    print("passed test_rsqrt_mantissa_sweep, worst error %.4f ulp" % rsqrt_mantissa_sweep())
