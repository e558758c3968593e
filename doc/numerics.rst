Numeric formats
===============

Every result in Leoben-ARN is defined bit for bit, so that the reference model
and the RTL agree exactly and every rank of a group computes the same scale.

Formats
-------

BF16 has a sign, an 8-bit exponent and 7 fraction bits. FP32 has a sign, an
8-bit exponent and 23 fraction bits. A BF16 value becomes FP32 by appending 16
zero bits, which is exact.

These rules hold for every operation below:

* An operand whose exponent field is 0 is zero, whatever its fraction
  (denormals are flushed on input).
* A NaN operand gives the quiet NaN (FP32 0x7FC00000, BF16 0x7FC0). So do
  inf - inf in a sum and 0 x inf in a product.
* Otherwise an operation forms its exact result, rounds it once to the
  precision of the result format (24 or 8 significant bits) with round to
  nearest, ties to even, and an unbounded exponent. A rounded magnitude of
  2^128 or more gives infinity of the result's sign. A rounded magnitude
  below 2^-126 gives +0 (denormals are flushed on output).
* An exact zero result, and any result flushed to zero, is +0.
* An infinite operand that is not cancelled gives infinity of its sign.

Operations
----------

``add3(p, q, r)``
   BF16 x 3 to FP32: the exact sum of the three elements, rounded once.

``bf16(x)``
   FP32 to BF16: x rounded to 8 significant bits. Used for the write-back.

``square(x)``
   FP32 to FP32: x times x, rounded once.

``add(a, b)``
   FP32 to FP32: a + b, rounded once. Used by the accumulator.

``sum(x1 .. xn)``
   n FP32 operands, all of them non-negative or NaN, to FP32, rounded once.
   The sign bit of every operand is taken as 0. Used with n = 4 x ``LANES``
   for a slice's partials, n = 4 for the slice sums and n = 9 for the group
   sum. For n up to 4 the result is the exact sum, rounded once. For n above
   4 every operand keeps, below the least significant bit of the operand with
   the largest exponent, only the next 32 places, and is cut below them. The
   cut operands are added exactly, and the sum is rounded once with any cut
   bit acting as a sticky bit below all kept places. The rule is symmetric in
   the operands, so the result does not depend on their order. It differs
   from the exact rounding only where two or more cut operands carry into a
   run of ones that reaches the rounding place. An exact sum of more operands would need about 24 more
   places per operand and twice the cells.

``mul3(x, s, g)``
   FP32 x FP32 x BF16 to BF16: the exact product x s g, rounded once to 8
   significant bits.

``rsqrt(S)``
   FP32 to FP32, defined in Reciprocal square root below.

Slice accumulation
------------------

For element i of a slice's row, with peer, partial and residual inputs
p_i, q_i and r_i:

* y_i = add3(p_i, q_i, r_i) is written to the row buffer;
* bf16(y_i) is the write-back element;
* square(y_i) is accumulated.

Element i of the slice's row is element e = i mod 4 of quarter k = i / 4.
Lane l takes the elements with e mod ``LANES`` = l, in increasing order of i,
and gives its j-th element (j from 0) to partial j mod 4. Each partial starts
at +0 and takes P = add(P, square(y_i)) in that order. At the end of the row
the slice forms Q = sum of the 4 x ``LANES`` partials.

Statistic and scale
-------------------

The top forms the rank's statistic T = sum(Q0, Q1, Q2, Q3) of the four slices
and sends it. With the seven peer statistics T_r and E, the EPSILON register
with its sign bit taken as 0:

* E' = E x 2^13, exact (infinity if it overflows, +0 if E is zero or a
  denormal, the quiet NaN if E is a NaN);
* S = sum(T, T_r for the seven peers, E'), one sum of nine operands;
* the scale is c = rsqrt(S).

Each output element is z_i = mul3(y_i, c, g_i), with g_i the gamma of the
element from the bank that the row took.

Reciprocal square root
----------------------

rsqrt(S) approximates 1/sqrt(S x 2^-13), the reciprocal root of the mean plus
epsilon over 8,192 elements. The sign bit of S is taken as 0, since S is a
sum of non-negative operands. Special values come first:

* S is NaN: the result is the quiet NaN;
* S x 2^-13 is below 2^-126 (including S = 0): the result is +infinity;
* S is infinite: the result is +0.

Otherwise let the mean be m = S x 2^-13 = 2^e x (1 + f / 2^23), with e from
-126 to 114 and f the 23-bit fraction of S. With o = e mod 2 (0 or 1) and
e' = e - o, the mean is 2^e' x X / 2^23 where X = (2^23 + f) x 2^o, so X / 2^23
lies in [1, 4). All quantities below are unsigned integers; ``>>`` truncates.

1. Seed. The index is i = 64 o + (f >> 17), from 0 to 127, and the offset is
   u = f mod 2^17. The table holds T(n) = round(2^24 / sqrt(1 + n/64)) for
   n = 0 to 64, and T2(n) = round(2^24 / sqrt(2 + 2n/64)) for n = 0 to 64,
   where round adds 1/2 and truncates, computed exactly. For an even index
   (o = 0, n = i) the interval runs from A = T(n) to B = T(n+1); for an odd
   index (n = i - 64) from A = T2(n) to B = T2(n+1). The seed is
   Y0 = A - (((A - B) x u) >> 17).
2. Newton-Raphson. Q = (Y0 x Y0) >> 16, P = (X x Q) >> 23,
   V = 3 x 2^32 - P, Y1 = (Y0 x V) >> 31. Y1 approximates 2^26 / sqrt(X / 2^23)
   and lies close to (2^25, 2^26].
3. Result. The result is Y1 x 2^-26 x 2^(-e'/2), rounded once to 24 significant
   bits with ties to even, treating Y1 as exact. Its exponent always lies
   within the normal range.

The seed's linear interpolation is accurate to about 2^-15, and the
Newton-Raphson step squares that error, so the result lies within about one
unit in the last place of the true reciprocal root. The two tables are
generated by ``model/gen_rsqrt_table.py`` into ``rtl/arn_rsqrt_table.sv``.
