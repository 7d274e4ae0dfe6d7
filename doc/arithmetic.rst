Arithmetic of emsplit
=====================

The fit tiles and the collector compute in IEEE 754 binary32 with a reduced set of values: every
operand and result is a normal number or a signed zero. Subnormals are flushed, infinities and
NaNs are never produced, and every unit rounds once, to nearest with ties to even. These rules
make the arithmetic total, so a fit runs the same number of cycles whatever its data, and the
reference model in model/fp32.py reproduces every result bit for bit.

Common rules
------------

Every value is a 32-bit binary32 pattern. The rules below apply to every unit.

.. list-table::
   :header-rows: 1

   * - Case
     - Treatment
   * - input with exponent field 0 (zero or subnormal)
     - taken as zero of its sign
   * - input with exponent field 255 (infinity or NaN)
     - taken as the largest finite value of its sign (0x7F7FFFFF with the sign bit)
   * - rounding
     - to nearest, ties to even, at 24 significant bits, once per operation
   * - rounded result below 2\ :sup:`-126` in magnitude
     - zero with the sign of the exact result
   * - rounded result above 0x7F7FFFFF in magnitude
     - the largest finite value of its sign
   * - exact zero result of a sum
     - +0, except -0 when the product and the addend are both negative zeros

Rounding takes place with an unbounded exponent, and the flush and saturation rules are applied
to the rounded value. A result that rounds up to exactly 2\ :sup:`-126` is therefore kept.

Units
-----

.. list-table::
   :header-rows: 1

   * - Function
     - Module
     - Latency (cycles)
     - Throughput
   * - fma(a, b, c)
     - fma
     - 6
     - one operation a cycle
   * - rcp(a), rsq(a)
     - rcp
     - 6
     - one operation a cycle
   * - gauss(z)
     - gauss
     - 4
     - one operation a cycle
   * - int_to_float(i)
     - int_to_float
     - 2
     - one operation a cycle
   * - float_to_bin(u)
     - float_to_bin
     - combinational
     -
   * - float_to_fixed(v)
     - float_to_fixed
     - combinational
     -
   * - sgn(a)
     - none (model function)
     -
     -

The model functions take and return Python integers in the range 0 to 2\ :sup:`32` - 1, except
where a section says otherwise.

Pipelined units
---------------

The pipelined units share one timing contract. Operands presented with in_valid in cycle t are
captured by the unit's input registers at the end of cycle t, so the logic in front of them can
be the register file read and bypass multiplexers. The result is on a register output during
cycle t + L for a latency L, together with out_valid, and can be taken through the bypass into
an operation issued in that cycle. The units have no stall. Their data registers have no reset,
and only the valid pipe is reset, so result is defined only while out_valid is high. A unit's
clock can be gated off whenever no valid operation is in its pipe.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk
     - in
     - 1
     - clock
   * - rst_n
     - in
     - 1
     - synchronous reset of the valid pipe, active low
   * - in_valid
     - in
     - 1
     - an operation is presented this cycle
   * - a
     - in
     - 32
     - fma and rcp operand
   * - b, c
     - in
     - 32
     - fma operands
   * - square_root
     - in
     - 1
     - rcp only: 0 selects rcp(a), 1 selects rsq(a)
   * - z
     - in
     - 32
     - gauss operand
   * - value
     - in
     - WIDTH
     - int_to_float operand, two's complement
   * - out_valid
     - out
     - 1
     - result holds the result of an operation presented L cycles earlier
   * - result
     - out
     - 32
     - binary32 result, from a register

Fused multiply-add
------------------

fma(a, b, c) is the exact value of a * b + c rounded once under the common rules. The product is
never rounded on its own.

The unit has six register stages. The first holds the operands. In the second cycle the
multiplier significand is recoded in radix-4 Booth digits, and the thirteen partial products,
with a constant that absorbs their sign extension, are reduced to two carry-save rows modulo
2\ :sup:`49`. In the same cycle the addend significand is placed in a 75-bit window whose least
significant place is that of the product, at the distance given by the exponents. Addend bits
below the window's last place leave only a sticky bit (the tail). A product that lies wholly
below the addend's last place is replaced by a tail in the same way, and the addend is then
placed at the top of the window. For an effective subtraction the addend is inverted, and a
carry is added unless the addend has a tail. The third cycle adds the rows and the addend into a
75-bit two's complement sum. The fourth takes the magnitude and counts its leading zeros, the
fifth normalises and collects the guard and sticky bits, and the sixth rounds, applies flush and
saturation, and packs.

Reciprocal
----------

rcp(a) approximates 1/a. The significand 1.f of a (f the 23-bit fraction) is handled as the
integer M = 2\ :sup:`23` + f, and the algorithm below is exact integer arithmetic in which
``>>`` is an arithmetic shift to the right (a floor) and ``&`` a bitwise and.

1. index = f >> 16 (7 bits), offset = (f >> 9) & 127.
2. x0 = B[index] - ((S[index] * offset) >> 6), the seed with 16 fraction bits.
3. r = 2\ :sup:`39` - M * x0, the residual 1 - m * x0 with 39 fraction bits. It lies within
   +-2\ :sup:`26`.
4. x1 = x0 * 2\ :sup:`12` + (((x0 >> 4) * (r >> 12)) >> 11), the refined value
   x0 + x0 * (1 - m * x0) with 28 fraction bits. It lies in [2\ :sup:`27`, 2\ :sup:`28`).
5. The result is x1 * 2\ :sup:`-28` * 2\ :sup:`127-e`, with e the biased exponent of a and
   the sign of a, rounded under the common rules.

A zero fraction is taken apart, because its reciprocal 2\ :sup:`127-e` is exact. rcp(+-0) is +-0,
so a zero pivot drops its parameter, and a result that rounds below 2\ :sup:`-126` becomes zero
of the sign of a. An input of exponent field 255 is the largest finite value, whose reciprocal is
flushed.

The seed tables hold, for each interval [p, q) with p = 1 + index/128 and q = p + 1/128, the
line that equalises the error of the secant against 1/x at both ends and at the point of
contact sqrt(p q):

* s = (1/q - 1/p) * 128, the secant slope,
* g = 1/p + s * (sqrt(p q) - p) - 1/sqrt(p q),
* B[index] = round((1/p - g/2) * 2\ :sup:`16`), S[index] = round(-s * 2\ :sup:`8`),

where round(x) = floor(x + 1/2), computed in binary64. B holds 17-bit and S 8-bit unsigned
integers.

The worst error of the rounded result is 0.759 ulp of the exact reciprocal. It was measured
over all 2\ :sup:`23` - 1 nonzero fractions, by comparing the rounded significand with 2\ :sup:`47`/M
in exact integer arithmetic, and 94.2% of the results are correctly rounded. The exponent does
not change the significand, so the figure holds for every normal input whose reciprocal is not
flushed. The measurement is part of the model's self-test (``python3 model/fp32.py``).

Reciprocal square root
----------------------

rsq(a) approximates 1/sqrt(\|a\|) from a seed alone. The sign of a is ignored and rsq(+-0) is +0.
Let e be the biased exponent of a and d = e & 1. For d = 1 the unbiased exponent is even and
the seed approximates 1/sqrt(m) with m = 1.f, and for d = 0 it approximates 1/sqrt(2m).

1. index = (d << 7) + (f >> 16), offset = (f >> 4) & 4095.
2. y = R[index] - ((T[index] * offset) >> 9), with 24 fraction bits, held at 2\ :sup:`23`
   if it falls below it.
3. The result is y * 2\ :sup:`-24` * 2\ :sup:`-h`, with h = (e - 127)/2 for d = 1 and
   h = (e - 128)/2 for d = 0. y has 24 significant bits, so no rounding takes place.

A zero fraction with d = 1 (a power of four) gives the exact result 2\ :sup:`-h`. The result
always lies between 2\ :sup:`-64` and 2\ :sup:`63`, so it is never flushed or saturated.

The tables use the same equal-error line as the reciprocal, on the interval [p, q) of x = m
(d = 1) or x = 2m (d = 0), with the point of contact where the derivative of 1/sqrt(x) equals the
secant slope s, that is at (-2s)\ :sup:`-2/3`. R[index] = round((1/sqrt(p) - g/2) *
2\ :sup:`24`) and T[index] = round(-s * k * 2\ :sup:`14`), with k = 1 for d = 1 and k = 2 for
d = 0, so that both halves of the table take the offset in units of the fraction.

The worst relative error is 2\ :sup:`-17.98`, which is at most 64.2 ulp of the result,
measured over all 2\ :sup:`23` fractions for both values of d by the model's self-test. A
Newton-Raphson step on the fused multiply-add, y1 = y + y * (1 - a * y * y) / 2, squares the
relative error, apart from the roundings of its own operations. A refinement inside the unit does not fit in its six cycles, because it takes
three dependent multiplications after the seed.

Gaussian
--------

gauss(z) approximates exp(-z\ :sup:`2`/2) by a table and linear interpolation:

1. a = floor(\|z\| * 2\ :sup:`20`), with z flushed and saturated by the common rules.
2. If a >= 8 * 2\ :sup:`20` the result is +0.
3. i = a >> 16 (0 to 127), f = a & 0xFFFF.
4. g = T[i] + floor(f * (T[i+1] - T[i]) / 2\ :sup:`16`). The product is negative or zero and
   the floor is toward minus infinity.
5. The result is g * 2\ :sup:`-24`, exact because g < 2\ :sup:`24`. g = 0 gives +0.

T[k] = round(exp(-(k/16)\ :sup:`2`/2) * 2\ :sup:`24`) for k = 0 to 127, with round(x) =
floor(x + 1/2), clamped to 2\ :sup:`24` - 1, and T[128] = 0. No entry lies within 10\ :sup:`-4`
of a rounding tie, so any correct exp function gives the same table. The interpolation error is
at most 4.9 * 10\ :sup:`-4` in absolute value, the bound h\ :sup:`2`/8 for a step h of 1/16.
The result is never negative, and the sign of z does not matter.

Conversions
-----------

int_to_float(i) converts a signed integer of WIDTH bits (40 unless set otherwise) to binary32,
rounded to nearest with ties to even. Every such integer is in range, and zero gives +0. The
model function is int_to_float(i, width=40) on a Python integer.

float_to_bin(u) is the 3-bit bin index clamp(floor(u), 0, 7). Zeros, negative values and values
below 1 give 0, and values of 8 and above, including a saturated infinity, give 7.

float_to_fixed(v) is floor(v * 64) as a signed 16-bit integer, saturated to the range -32768 to
32767, with a flag that is set when the floor lies outside that range. The flag is clear for
v = -512, which gives -32768 exactly. The model function returns the pair (integer, flag), with
the integer in Python's signed form.

sgn(a) is +1.0 (0x3F800000) when a is zero of either sign or positive, else -1.0 (0xBF800000).
A negative subnormal is a zero and gives +1.0. sgn exists only as a model function, because the
tile forms it from the sign bit.

Verification
------------

``python3 model/fp32.py`` checks fma against exact rational arithmetic on 60,000 random and
directed operand triples (cancellation, ties, overflow, flush and the underflow threshold),
measures rcp and rsq over every fraction, and checks gauss and the conversions against direct
evaluation. ``python3 model/gen_fp_vectors.py`` writes the unit vectors in tests/cases/fp/, and
``python3 model/gen_tables.py`` writes the table modules rcp_table and gauss_table. Each unit has
a self-checking testbench in tests/unit/ that compares every result, in order and at the stated
latency, with the vectors, and ``bash tests/unit/run_arith.sh`` runs all of them. The
int_to_float testbench also checks a 20-bit instance on every vector that fits 20 bits.
