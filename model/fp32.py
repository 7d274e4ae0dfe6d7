"""Bit-exact model of the binary32 arithmetic units.

Every value is a binary32 bit pattern held in a Python int (0 .. 2**32 - 1).
Run this file to execute the self-test.
"""

import math

MAX_FINITE = 0x7F7FFFFF
ONE = 0x3F800000
MINUS_ONE = 0xBF800000
SIGN = 0x80000000


# operand decoding

def unpack(x):
    """Return (sign, biased exponent, 24-bit significand) after flush and saturation.

    A zero or subnormal gives significand 0. Infinity and NaN become the largest
    finite value of their sign.
    """
    sign = (x >> 31) & 1
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 0:
        return sign, 0, 0
    if exponent == 255:
        return sign, 254, 0xFFFFFF
    return sign, exponent, 0x800000 | fraction


def pack_zero(sign):
    return SIGN if sign else 0


def round_pack(sign, integer, scale):
    """Round sign * integer * 2**scale to binary32.

    Rounding is to nearest, ties to even, at 24 significant bits with an unbounded
    exponent. A result below 2**-126 is flushed to zero of the given sign and a
    result above the largest finite value saturates.
    """
    if integer == 0:
        return pack_zero(sign)
    length = integer.bit_length()
    if length > 24:
        shift = length - 24
        kept = integer >> shift
        rest = integer & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        scale += shift
    else:
        kept = integer << (24 - length)
        scale -= 24 - length
    biased = scale + 23 + 127
    if biased < 1:
        return pack_zero(sign)
    if biased > 254:
        return (SIGN if sign else 0) | MAX_FINITE
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# fused multiply-add

def fma(a, b, c):
    """round(a * b + c) with one rounding."""
    sign_a, exp_a, sig_a = unpack(a)
    sign_b, exp_b, sig_b = unpack(b)
    sign_c, exp_c, sig_c = unpack(c)
    sign_p = sign_a ^ sign_b
    product = sig_a * sig_b
    if product == 0 and sig_c == 0:
        return pack_zero(sign_p & sign_c)
    if product == 0:
        return round_pack(sign_c, sig_c, exp_c - 150)
    if sig_c == 0:
        return round_pack(sign_p, product, exp_a + exp_b - 300)
    scale_p = exp_a + exp_b - 300
    scale_c = exp_c - 150
    scale = min(scale_p, scale_c)
    total = (product << (scale_p - scale)) * (-1 if sign_p else 1)
    total += (sig_c << (scale_c - scale)) * (-1 if sign_c else 1)
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), scale)


# reciprocal and reciprocal square root

RCP_INDEX_BITS = 7
RCP_SEED_BITS = 16       # fraction bits of the seed x0
RCP_SLOPE_BITS = 8       # fraction bits of the slope magnitude
RCP_OFFSET_BITS = 7      # fraction bits below the index that the seed uses
RCP_ERROR_DROP = 12      # low bits of the residual dropped before the correction
RCP_SEED_DROP = 4        # low bits of x0 dropped before the correction
RCP_RESULT_BITS = 28     # fraction bits of the refined x1

RSQ_INDEX_BITS = 7
RSQ_SEED_BITS = 24
RSQ_SLOPE_BITS = 14
RSQ_OFFSET_BITS = 12


def _round_table(value):
    """floor(value + 1/2), refused near a tie so that every libm builds the same table."""
    assert abs(value - math.floor(value) - 0.5) > 1e-4, value
    return int(math.floor(value + 0.5))


def _rcp_tables():
    base = []
    slope = []
    step = 2.0 ** -RCP_INDEX_BITS
    for index in range(1 << RCP_INDEX_BITS):
        low = 1.0 + index * step
        high = low + step
        secant = (1.0 / high - 1.0 / low) / step
        touch = math.sqrt(low * high)
        gap = (1.0 / low + secant * (touch - low)) - 1.0 / touch
        start = 1.0 / low - gap / 2.0
        base.append(_round_table(start * 2.0 ** RCP_SEED_BITS))
        slope.append(_round_table(-secant * 2.0 ** RCP_SLOPE_BITS))
    return base, slope


def _rsq_tables():
    base = []
    slope = []
    step = 2.0 ** -RSQ_INDEX_BITS
    for odd in range(2):
        for index in range(1 << RSQ_INDEX_BITS):
            # an even unbiased exponent (odd biased field) takes m, an odd one 2m
            factor = 1.0 if odd else 2.0
            low = factor * (1.0 + index * step)
            high = factor * (1.0 + (index + 1) * step)
            width = high - low

            def f(x):
                return 1.0 / math.sqrt(x)

            secant = (f(high) - f(low)) / width
            touch = (-2.0 * secant) ** (-2.0 / 3.0)
            gap = (f(low) + secant * (touch - low)) - f(touch)
            start = f(low) - gap / 2.0
            base.append(_round_table(start * 2.0 ** RSQ_SEED_BITS))
            # slope per unit of the mantissa fraction, so that both halves share the offset
            slope.append(_round_table(-secant * factor * 2.0 ** RSQ_SLOPE_BITS))
    return base, slope


RCP_BASE, RCP_SLOPE = _rcp_tables()
RSQ_BASE, RSQ_SLOPE = _rsq_tables()


def rcp_mantissa(fraction, base=RCP_BASE, slope=RCP_SLOPE):
    """Refined reciprocal of 1.fraction as an integer with RCP_RESULT_BITS fraction bits.

    Works on ints and on numpy int64 arrays (tables passed as arrays).
    """
    index = fraction >> (23 - RCP_INDEX_BITS)
    offset = (fraction >> (23 - RCP_INDEX_BITS - RCP_OFFSET_BITS)) & ((1 << RCP_OFFSET_BITS) - 1)
    # seed: offset weighs 2**-(RCP_INDEX_BITS + RCP_OFFSET_BITS)
    drop = RCP_INDEX_BITS + RCP_OFFSET_BITS + RCP_SLOPE_BITS - RCP_SEED_BITS
    seed = base[index] - ((slope[index] * offset) >> drop)
    significand = fraction + (1 << 23)
    residual = (1 << (23 + RCP_SEED_BITS)) - significand * seed
    residual_short = residual >> RCP_ERROR_DROP
    seed_short = seed >> RCP_SEED_DROP
    correction_shift = 23 + 2 * RCP_SEED_BITS - RCP_ERROR_DROP - RCP_SEED_DROP - RCP_RESULT_BITS
    correction = (seed_short * residual_short) >> correction_shift
    return (seed << (RCP_RESULT_BITS - RCP_SEED_BITS)) + correction


def rsq_mantissa(odd, fraction, base=RSQ_BASE, slope=RSQ_SLOPE):
    """Seed of 1/sqrt as an integer with RSQ_SEED_BITS fraction bits.

    odd is the lowest bit of the biased exponent.
    """
    index = (odd << RSQ_INDEX_BITS) | (fraction >> (23 - RSQ_INDEX_BITS))
    offset = (fraction >> (23 - RSQ_INDEX_BITS - RSQ_OFFSET_BITS)) & ((1 << RSQ_OFFSET_BITS) - 1)
    drop = RSQ_INDEX_BITS + RSQ_OFFSET_BITS + RSQ_SLOPE_BITS - RSQ_SEED_BITS
    seed = base[index] - ((slope[index] * offset) >> drop)
    return seed


def rcp(a):
    """Reciprocal: seed table, one Newton-Raphson step, one rounding."""
    sign, exponent, significand = unpack(a)
    if significand == 0:
        return pack_zero(sign)
    fraction = significand & 0x7FFFFF
    if fraction == 0:
        return round_pack(sign, 1, 127 - exponent)
    refined = rcp_mantissa(fraction)
    return round_pack(sign, refined, 127 - exponent - RCP_RESULT_BITS)


def rsq(a):
    """Reciprocal square root of |a| from the seed table alone."""
    _, exponent, significand = unpack(a)
    if significand == 0:
        return 0
    fraction = significand & 0x7FFFFF
    odd = exponent & 1
    # unbiased exponent e - 127; an odd field means an even power
    if odd:
        half_power = (exponent - 127) // 2
    else:
        half_power = (exponent - 128) // 2
    if fraction == 0 and odd:
        return round_pack(0, 1, -half_power)
    seed = rsq_mantissa(odd, fraction)
    floor = 1 << (RSQ_SEED_BITS - 1)
    if seed < floor:
        seed = floor
    return round_pack(0, seed, -half_power - RSQ_SEED_BITS)


# gaussian

GAUSS_TABLE = []


def _gauss_table():
    table = []
    for k in range(129):
        if k == 128:
            table.append(0)
            continue
        value = _round_table(math.exp(-((k / 16.0) ** 2) / 2.0) * 2.0 ** 24)
        table.append(min(value, (1 << 24) - 1))
    return table


GAUSS_TABLE = _gauss_table()


def gauss_fixed(z):
    """|z| as a fixed-point number with 20 fraction bits, truncated."""
    _, exponent, significand = unpack(z)
    if exponent >= 130:
        return significand << (exponent - 130)
    return significand >> (130 - exponent)


def gauss(z):
    """exp(-z*z/2) by table and linear interpolation."""
    position = gauss_fixed(z)
    if position >= 8 << 20:
        return 0
    index = position >> 16
    offset = position & 0xFFFF
    low = GAUSS_TABLE[index]
    high = GAUSS_TABLE[index + 1]
    value = low + ((offset * (high - low)) >> 16)
    return round_pack(0, value, -24)


# conversions

def int_to_float(i, width=40):
    """Signed integer of width bits (a Python int) to binary32, nearest even."""
    assert -(1 << (width - 1)) <= i < (1 << (width - 1))
    return round_pack(1 if i < 0 else 0, abs(i), 0)


def float_to_bin(u):
    """clamp(floor(u), 0, 7)."""
    sign, exponent, significand = unpack(u)
    if sign or significand == 0:
        return 0
    if exponent < 127:
        return 0
    if exponent >= 130:
        return 7
    return significand >> (150 - exponent)


def float_to_fixed(v):
    """floor(v * 64) saturated to a signed 16-bit integer, and the saturation flag."""
    sign, exponent, significand = unpack(v)
    # v * 64 = significand * 2**(exponent - 144)
    shift = exponent - 144
    if significand == 0:
        return 0, False
    if shift >= 0:
        magnitude_floor = significand << shift
        exact = True
    else:
        magnitude_floor = significand >> -shift
        exact = (significand & ((1 << -shift) - 1)) == 0
    if sign:
        value = -magnitude_floor if exact else -magnitude_floor - 1
    else:
        value = magnitude_floor
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def sgn(a):
    sign, _, significand = unpack(a)
    if sign and significand != 0:
        return MINUS_ONE
    return ONE


# bit patterns of Python floats

def to_bits(value):
    import struct
    return struct.unpack('<I', struct.pack('<f', value))[0]


def from_bits(bits):
    import struct
    return struct.unpack('<f', struct.pack('<I', bits & 0xFFFFFFFF))[0]


# self-test

def _exact(x):
    from fractions import Fraction
    sign, exponent, significand = unpack(x)
    value = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def _reference_round(value, zero_sign):
    """Independent rounding of a Fraction to binary32 under the project's rules."""
    from fractions import Fraction
    if value == 0:
        return pack_zero(zero_sign)
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    if exponent < -126:
        return pack_zero(sign)
    if exponent > 127:
        return pack_zero(sign) | MAX_FINITE
    return (sign << 31) | ((exponent + 127) << 23) | (whole & 0x7FFFFF)


def _reference_fma(a, b, c):
    product = _exact(a) * _exact(b)
    addend = _exact(c)
    both_negative_zero = (product == 0 and (a >> 31) ^ (b >> 31) == 1
                          and addend == 0 and (c >> 31) == 1)
    return _reference_round(product + addend, 1 if both_negative_zero else 0)


def _random_operand(rng):
    kind = rng.randrange(10)
    sign = rng.randrange(2) << 31
    if kind == 0:
        return rng.getrandbits(32)
    if kind == 1:
        return sign | rng.choice([0, 0x7F800000, 0x7FC00000, 0x7F7FFFFF, 0x00800000,
                                  0x00000001, 0x007FFFFF, 0x3F800000, 0x00800001])
    if kind == 2:
        # small integers give exact ties in the product
        return to_bits(float(rng.randrange(1, 1 << 13))) ^ sign
    if kind == 3:
        return sign | (rng.randrange(1, 12) << 23) | rng.getrandbits(23)
    if kind == 4:
        return sign | (rng.randrange(244, 255) << 23) | rng.getrandbits(23)
    if kind == 5:
        return sign | (rng.randrange(58, 70) << 23) | rng.getrandbits(23)
    return sign | (rng.randrange(100, 155) << 23) | rng.getrandbits(23)


def _fma_cases(rng, count):
    for _ in range(count):
        a = _random_operand(rng)
        b = _random_operand(rng)
        style = rng.randrange(6)
        if style == 0:
            # cancellation: c close to -(a*b)
            near = fma(a, b, 0)
            c = (near ^ SIGN) + rng.randrange(-3, 4)
            c &= 0xFFFFFFFF
        elif style == 1:
            # addend at a half unit of the product, or around it
            p_sign, p_exp, _ = unpack(a)
            q_sign, q_exp, _ = unpack(b)
            shift = p_exp + q_exp - 127 - 24 + rng.randrange(-2, 3)
            c = (rng.randrange(2) << 31) | (max(1, min(254, shift)) << 23) | rng.choice([0, 1, 0x400000, rng.getrandbits(23)])
        elif style == 2:
            # product near the underflow threshold
            a = (rng.randrange(2) << 31) | (rng.randrange(60, 68) << 23) | rng.getrandbits(23)
            b = (rng.randrange(2) << 31) | (rng.randrange(60, 68) << 23) | rng.getrandbits(23)
            c = rng.choice([0, SIGN, 0x00800000 | rng.randrange(2) << 31, _random_operand(rng)])
        else:
            c = _random_operand(rng)
        yield a, b, c


def _self_test():
    import random
    rng = random.Random(1)
    failures = 0

    # fused multiply-add against exact rational arithmetic
    checked = 0
    for a, b, c in _fma_cases(rng, 60000):
        got = fma(a, b, c)
        want = _reference_fma(a, b, c)
        checked += 1
        if got != want:
            failures += 1
            if failures < 10:
                print('fma mismatch %08x %08x %08x got %08x want %08x' % (a, b, c, got, want))
    directed = [
        (ONE, ONE, MINUS_ONE, 0),
        (SIGN, ONE, SIGN, SIGN),
        (0, ONE, SIGN, 0),
        (MINUS_ONE, 0, SIGN, SIGN),
        (0x3F800001, ONE, 0x33800000, 0x3F800002),
        (0x3F800000, ONE, 0x33800000, 0x3F800000),
        (0x7F7FFFFF, 0x40000000, 0, 0x7F7FFFFF),
        (0x7F800000, ONE, 0, 0x7F7FFFFF),
        (0x00800000, 0x3F000000, 0, 0),
        (0x00800000, 0xBF000000, 0, SIGN),
        (0x00800000, 0x3F7FFFFF, 0, 0),
        (0x20000000, 0x20000000, 0, 0x00800000),
        (0x20000000, 0x1F800000, 0, 0),
    ]
    for a, b, c, want in directed:
        got = fma(a, b, c)
        checked += 1
        if got != want or _reference_fma(a, b, c) != want:
            failures += 1
            print('fma directed %08x %08x %08x got %08x want %08x' % (a, b, c, got, want))
    print('fma: %d cases against exact arithmetic' % checked)

    # reciprocal over every significand
    import numpy
    fraction = numpy.arange(1, 1 << 23, dtype=numpy.int64)
    refined = rcp_mantissa(fraction, numpy.array(RCP_BASE), numpy.array(RCP_SLOPE))
    if refined.min() < 1 << (RCP_RESULT_BITS - 1) or refined.max() >= 1 << RCP_RESULT_BITS:
        failures += 1
        print('rcp refined value out of [0.5, 1)')
    index = fraction >> (23 - RCP_INDEX_BITS)
    offset = (fraction >> (23 - RCP_INDEX_BITS - RCP_OFFSET_BITS)) & ((1 << RCP_OFFSET_BITS) - 1)
    drop = RCP_INDEX_BITS + RCP_OFFSET_BITS + RCP_SLOPE_BITS - RCP_SEED_BITS
    seed = numpy.array(RCP_BASE)[index] - ((numpy.array(RCP_SLOPE)[index] * offset) >> drop)
    residual = (1 << (23 + RCP_SEED_BITS)) - (fraction + (1 << 23)) * seed
    if numpy.abs(residual).max() >= 1 << 26:
        # the unit forms only 27 bits of the residual
        failures += 1
        print('rcp residual beyond 26 bits')
    shift = RCP_RESULT_BITS - 24
    kept = refined >> shift
    rest = refined & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    rounded = kept + ((rest > half) | ((rest == half) & ((kept & 1) == 1)))
    # exact error in units of 2**-24: rounded/2**24 - 2**23/s, times 2**24 * s
    significand = fraction + (1 << 23)
    error_scaled = rounded * significand - (1 << 47)
    worst = numpy.abs(error_scaled).max() / float(1 << 23) / 2.0
    # ulp of 1/s in [0.5, 1) is 2**-24, so error in ulp = error_scaled / s
    ulps = numpy.abs(error_scaled).astype(numpy.float64) / significand.astype(numpy.float64)
    worst = float(ulps.max())
    nearest = (((1 << 48) // significand) + 1) >> 1
    correct = int((nearest == rounded).sum())
    print('rcp: worst error %.4f ulp over all 2**23 significands, %d of %d correctly rounded'
          % (worst, correct, len(fraction)))
    if worst >= 2.0:
        failures += 1

    # reciprocal square root over every significand and both exponent parities
    worst_rsq = 0.0
    for odd in range(2):
        seed = rsq_mantissa(odd, numpy.arange(0, 1 << 23, dtype=numpy.int64),
                            numpy.array(RSQ_BASE), numpy.array(RSQ_SLOPE))
        seed = numpy.maximum(seed, 1 << (RSQ_SEED_BITS - 1))
        if seed.max() >= 1 << 24:
            failures += 1
            print('rsq seed above 24 bits')
        x = (numpy.arange(0, 1 << 23) + (1 << 23)).astype(numpy.longdouble) / 2 ** 23
        if not odd:
            x = 2 * x
        exact = 1 / numpy.sqrt(x)
        error = numpy.abs(seed.astype(numpy.longdouble) / 2 ** RSQ_SEED_BITS - exact)
        if odd:
            error[0] = 0
        worst_rsq = max(worst_rsq, float((error * 2 ** 24).max()))
        relative = float((error / exact).max())
        print('rsq: %s exponent, worst relative error 2**%.2f' % ('even' if odd else 'odd', math.log2(relative)))
    print('rsq: worst error %.1f ulp' % worst_rsq)

    # unit-level checks of rcp and rsq against the exact value
    for _ in range(20000):
        a = _random_operand(rng)
        got = rcp(a)
        value = _exact(a)
        if value == 0:
            if got != (a & SIGN):
                failures += 1
            continue
        want = _reference_round(1 / value, a >> 31)
        if want & 0x7FFFFFFF == 0:
            ok = got == want
        elif got & 0x7FFFFFFF == 0:
            # flushed: allowed only next to the threshold
            ok = abs(want & 0x7FFFFFFF) <= 0x00800002
        else:
            ok = abs((got & 0x7FFFFFFF) - (want & 0x7FFFFFFF)) <= 1 and (got ^ want) & SIGN == 0
        if not ok:
            failures += 1
            if failures < 10:
                print('rcp %08x got %08x want %08x' % (a, got, want))
        r = rsq(a)
        if r >> 31:
            failures += 1
    for exponent in range(1, 255):
        power = exponent << 23
        if rcp(power) != _reference_round(1 / _exact(power), 0):
            failures += 1
            print('rcp of a power of two %08x' % power)
        if exponent & 1 and rsq(power) != to_bits(2.0 ** (-(exponent - 127) // 2)):
            failures += 1
            print('rsq of a power of four %08x' % power)
    if rcp(0) != 0 or rcp(SIGN) != SIGN or rsq(SIGN) != 0 or rsq(0) != 0:
        failures += 1

    # gaussian
    worst_gauss = 0.0
    for _ in range(20000):
        z = _random_operand(rng) if rng.randrange(4) == 0 else to_bits(rng.uniform(-9.0, 9.0))
        got = from_bits(gauss(z))
        value = float(_exact(z))
        want = math.exp(-value * value / 2.0) if abs(value) < 8.0 else 0.0
        worst_gauss = max(worst_gauss, abs(got - want))
        if gauss(z) >> 31 or (gauss(z) >> 23) == 0 and gauss(z) != 0:
            failures += 1
    print('gauss: worst absolute error %.2e against exp' % worst_gauss)
    if worst_gauss > 5e-4 or gauss(0) != 0x3F7FFFFF or gauss(to_bits(8.0)) != 0:
        failures += 1

    # conversions
    from fractions import Fraction
    for _ in range(20000):
        width = rng.choice([40, 40, 32, 24])
        i = rng.randrange(-(1 << (width - 1)), 1 << (width - 1)) >> rng.randrange(width)
        if int_to_float(i, width) != _reference_round(Fraction(i), 0):
            failures += 1
            print('int_to_float %d' % i)
    for i in [0, 1, -1, (1 << 39) - 1, -(1 << 39), (1 << 24) + 1, (1 << 24) + 3, -(1 << 24) - 1]:
        if int_to_float(i) != _reference_round(Fraction(i), 0):
            failures += 1
            print('int_to_float %d' % i)
    for _ in range(20000):
        u = _random_operand(rng) if rng.randrange(3) == 0 else to_bits(rng.uniform(-2.0, 10.0))
        value = _exact(u)
        floor = math.floor(value)
        if float_to_bin(u) != min(max(floor, 0), 7):
            failures += 1
            print('float_to_bin %08x' % u)
        floor = math.floor(value * 64)
        want = (min(max(floor, -32768), 32767), not -32768 <= floor <= 32767)
        if float_to_fixed(u) != want:
            failures += 1
            print('float_to_fixed %08x' % u)
        want = MINUS_ONE if value < 0 else ONE
        if sgn(u) != want:
            failures += 1
            print('sgn %08x' % u)

    print('%d passed, %d failed' % (1 if failures == 0 else 0, 1 if failures else 0))
    return failures == 0


if __name__ == '__main__':
    import sys
    sys.exit(0 if _self_test() else 1)
