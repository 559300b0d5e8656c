Arithmetic
==========

Every value the engine computes is defined here bit for bit. The reference
model (``model/fab_model.py``) follows this page, and the RTL matches the model.

Number formats
--------------

BF16 has 1 sign bit, 8 exponent bits (bias 127) and 7 fraction bits. FP32 is
IEEE binary32. The engine never produces or consumes a subnormal value:

* An input whose exponent field is 0 is read as zero with its sign.
* A result whose magnitude, rounded to the format's significand width with
  an unbounded exponent, is below 2^-126 becomes zero with the result's
  sign.

The only NaN the engine writes is the canonical quiet NaN (0x7FC0 in BF16,
0x7FC00000 in FP32). Any NaN on an input is read as a NaN, whatever its payload.

Products
--------

A product of two BF16 values a and b is exact. With significands
ma = 1.fa and mb = 1.fb as 8-bit integers (128 to 255), the product
significand is the 16-bit integer m = ma x mb and its exponent is the
biased sum e = ea + eb (9 bits, 2 to 508). Its value is

    (-1)^(sa xor sb) x m x 2^(e - 254 - 14)

A product with a zero operand (after flushing) is a zero product. It takes
no part in the exponent maximum and adds nothing to the sum.

Groups
------

A group is a set of up to 16 products that are summed before one rounding.
The group's exponent E is the largest e over its nonzero products. Each
nonzero product is placed in a window of W = 26 bits:

    a_i = floor(m_i x 2^10 / 2^(E - e_i))

that is, m_i shifted left by 10 and then right by E - e_i. Bits shifted
below the window are dropped, with no sticky bit. A product with
E - e_i >= 26 contributes 0. The signed terms t_i = +a_i or -a_i (by the
product's sign) are summed exactly as integers, T = sum of t_i, which fits
in 31 bits with sign. The group's value before rounding is

    T x 2^(E - 254 - 24)

and the group result is that value rounded once to FP32, round to nearest,
ties to even. Overflow gives an infinity of T's sign. T = 0 gives +0. A
group with no nonzero product gives +0.

Special values in a group are handled before the sum:

* any NaN operand, or an infinity multiplied by zero, gives NaN;
* otherwise, infinite products of both signs give NaN;
* otherwise, infinite products of one sign give that infinity.

Accumulation
------------

Group results are added in FP32 with IEEE semantics (round to nearest even,
inf + -inf = NaN, NaN in gives the canonical NaN), with the flushing rules
above on inputs and results. An exact zero sum of two operands of opposite
sign is +0.

The order of every sum is fixed:

* S and dP: ``(((0 + g0) + g1) + g2) + g3``, where +0 is the start and g0 to
  g3 are the four 16-product groups over head dimensions 0-15, 16-31,
  32-47 and 48-63.
* dV and dK: ``(((R + g0) + g1) + g2) + g3``, where R is the running sum read
  from the accumulator memory (+0 for the first query block of a key block)
  and g0 to g3 are the groups over query rows 0-15, 16-31, 32-47 and 48-63.
* dQ inside a tile: each output is one group of 4 products, over the tile's
  four keys in ascending order, rounded once. There is no accumulation.
* dQ across tiles: ``((t0 + t1) + (t2 + t3)) + ((t4 + t5) + (t6 + t7))``,
  where tn is tile n's partial.
* Running dQ: ``running + partial`` for key blocks after the first of a
  pass. For key block 0 (global number 0) the partial is sent unchanged.

Softmax gradient
----------------

Software writes the FP32 constant c = (softmax scale) x log2(e) into the
SCALE register and supplies L2 = L x log2(e), the row logsumexp in base 2,
and D = rowsum(dO x O) as FP32 values in the L/D block. The engine computes,
for each score S (FP32, the S-phase output):

    x  = fp32(fp32(S x c) - L2)
    P  = exp2 of x, from the table below, as BF16

and, for each dP (FP32, the dP-phase output) with P as stored:

    u  = fp32(dP - D)
    dS = bf16(P x u)

where fp32() and bf16() round to nearest even with the flushing rules, and
P x u is formed exactly before the one rounding to BF16. dQ and dK leave the
engine without the softmax scale. Software multiplies them by the scale.

exp2 table
~~~~~~~~~~

For x, the engine forms the fixed-point value X = floor(x x 256), rounding
toward minus infinity, then n = X >> 8 (arithmetic) and k = X mod 256. The
table holds 256 BF16 significands

    TABLE[k] = 7-bit fraction of bf16(2^(k / 256))   (round to nearest even)

and P has sign +, exponent field n + 127 and fraction TABLE[k]. No entry
rounds up to 2.0, since 2^(255/256) lies below the midpoint 1.99609375.

Ranges and specials:

* x is NaN: P is NaN.
* x >= 128 (including +inf): P is +inf.
* n + 127 < 1 (x < -126, including -inf): P is +0.

In dS, P is a BF16 value converted exactly to FP32. A NaN P or u gives NaN,
inf x 0 gives NaN, and an infinite product gives an infinity.
