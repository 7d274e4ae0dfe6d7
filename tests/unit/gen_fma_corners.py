#!/usr/bin/env python3
"""Directed fma vectors for tests/unit/fma_tb.sv, with the results of model/fp32.py.

    python3 tests/unit/gen_fma_corners.py            writes tests/unit/fma_corners.hex
    python3 tests/unit/gen_fma_corners.py --check    compares the committed file instead
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fp32  # noqa: E402

SIGN = 0x80000000
HIDDEN = 1 << 23
OUTPUT = os.path.join(ROOT, "tests", "unit", "fma_corners.hex")


def pack(sign, exponent, significand):
    assert 1 <= exponent <= 254 and HIDDEN <= significand < 2 * HIDDEN
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


def normal(rng, low, high):
    """A normal value of random sign and significand, its exponent field in [low, high)."""
    return pack(rng.randrange(2), rng.randrange(low, high), rng.randrange(HIDDEN, 2 * HIDDEN))


def fields(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, HIDDEN | (x & 0x7FFFFF)


def leading_place(a, b, c):
    """Place of the leading one of the exact a * b + c, in units of the product's last place."""
    sign_a, exp_a, sig_a = fields(a)
    sign_b, exp_b, sig_b = fields(b)
    sign_c, exp_c, sig_c = fields(c)
    offset = exp_c - exp_a - exp_b + 127 + 23
    product = sig_a * sig_b * (-1 if sign_a ^ sign_b else 1)
    addend = sig_c * (-1 if sign_c else 1) if exp_c else 0
    if offset >= 0:
        total = abs(product + (addend << offset))
        return total.bit_length() - 1 if total else None
    total = abs((product << -offset) + addend)
    return total.bit_length() - 1 + offset if total else None


def cancellation(rng):
    """Sums whose leading one falls at every place from the product's last place up to 73.

    Below place 44, (1 + d u)(1 + e u) - (1 + (d + e) u) leaves exactly d e u^2 (u = 2^-23), so the
    leading-zero count of a deep cancellation is met at each place. Up to the product's top, the
    addend takes away all but a chosen part of the product, and above it the addend is raised in
    steps until it lies above the product.
    """
    vectors = []
    for place in range(74):
        for trial in range(12):
            sign = rng.randrange(2)
            exp_a = rng.randrange(100, 160)
            exp_b = rng.randrange(max(1, 180 - exp_a), min(254, 330 - exp_a))
            if trial == 11:
                exp_b = max(1, 170 - exp_a)
            if place <= 43:
                low = 1 << place
                while True:
                    d = rng.randrange(1, 1 << min(23, place + 1))
                    e = rng.randrange(max(1, low // d), max(2, (2 * low) // d + 1))
                    if low <= d * e < 2 * low and d + e < HIDDEN:
                        break
                a = pack(sign, exp_a, HIDDEN + d)
                b = pack(rng.randrange(2), exp_b, HIDDEN + e)
                sign_p = ((a ^ b) >> 31) & 1
                c = pack(sign_p ^ 1, exp_a + exp_b - 127, HIDDEN + d + e)
            elif place <= 47:
                sig_a = rng.randrange(HIDDEN, 2 * HIDDEN)
                sig_b = rng.randrange(HIDDEN, 2 * HIDDEN)
                rest = sig_a * sig_b - rng.randrange(1 << place, 2 << place)
                if place == 47 or rest <= 0:
                    low = max(1, exp_a + exp_b - 187)
                    c = normal(rng, low, low + 1)
                else:
                    shift = max(0, rest.bit_length() - 24)
                    c = pack(0, exp_a + exp_b - 150 + shift, rest >> shift) if rest >= HIDDEN else 0
                a = pack(sign, exp_a, sig_a)
                b = pack(rng.randrange(2), exp_b, sig_b)
                if c and place < 47:
                    c |= (((a ^ b) >> 31) ^ 1) << 31
            else:
                a = pack(sign, exp_a, rng.randrange(HIDDEN, 2 * HIDDEN))
                b = pack(rng.randrange(2), exp_b, rng.randrange(HIDDEN, 2 * HIDDEN))
                exp_c = place - 46 + exp_a + exp_b - 127
                if not 1 <= exp_c <= 254:
                    continue
                c = pack(rng.randrange(2), exp_c, rng.randrange(HIDDEN, 2 * HIDDEN))
            found = leading_place(a, b, c)
            if found is not None and place - 1 <= found <= place + 1:
                vectors.append((a, b, c))
    return vectors


def zero_operands(rng):
    """Products with a zero or subnormal factor, which are exactly zero, against all kinds of
    addend."""
    zeros = [0x00000000, SIGN, 0x00000001, 0x807FFFFF, 0x00400000]
    factors = [0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF000000, 0x00800000, 0x71800000, 0x8C123456]
    addends = zeros + [0x00800001, 0x80800000, 0x3F800001, 0xBF800000, 0x1F3ABCDE, 0x9A000001]
    vectors = []
    for zero in zeros:
        for other in factors:
            for c in addends:
                vectors.append((other, zero, c))
                vectors.append((zero, other, c))
    # addends far below a large factor, where only the zero factor keeps them whole
    for _ in range(200):
        exp_a = rng.randrange(200, 255)
        a = pack(rng.randrange(2), exp_a, rng.randrange(HIDDEN, 2 * HIDDEN))
        exp_c = rng.randrange(1, max(2, exp_a - 140))
        c = pack(rng.randrange(2), exp_c, rng.randrange(HIDDEN, 2 * HIDDEN))
        zero = rng.choice(zeros)
        vectors.append((a, zero, c))
        vectors.append((zero, a, c))
    return vectors


def booth_digits(rng):
    """Every three-bit multiplier group at every digit place of the second factor."""
    vectors = []
    for digit in range(13):
        for group in range(8):
            for _ in range(6):
                significand = rng.randrange(HIDDEN, 2 * HIDDEN)
                for k in range(3):
                    place = 2 * digit - 1 + k
                    if 0 <= place < 23:
                        significand = (significand & ~(1 << place)) | (((group >> k) & 1) << place)
                b = pack(rng.randrange(2), rng.randrange(100, 155), significand)
                a = rng.choice([normal(rng, 100, 155), pack(0, 127, 2 * HIDDEN - 1), pack(1, 127, HIDDEN)])
                c = rng.choice([0, SIGN, normal(rng, 80, 180)])
                vectors.append((a, b, c))
    return vectors


def ties(rng):
    """Sums exactly half a unit above a representable value, and one addend unit either side."""
    vectors = []
    for _ in range(300):
        exp_a = rng.randrange(110, 145)
        exp_b = rng.randrange(110, 145)
        sig_b = rng.randrange(HIDDEN, 2 * HIDDEN)
        a = pack(rng.randrange(2), exp_a, HIDDEN)
        b = pack(rng.randrange(2), exp_b, sig_b)
        sign_p = ((a ^ b) >> 31) & 1
        exp_p = exp_a + exp_b - 127
        half = pack(sign_p ^ rng.randrange(2), exp_p - 24, HIDDEN)
        vectors.append((a, b, half))
        vectors.append((a, b, pack(sign_p, exp_p - 24, HIDDEN + 1)))
        vectors.append((a, b, pack(sign_p, exp_p - 25, 2 * HIDDEN - 1)))
    for _ in range(100):
        # a tie inside the product: an odd 13-bit factor times an odd 12-bit one, 25 bits long
        while True:
            x = rng.randrange(1 << 12, 1 << 13) | 1
            y = rng.randrange(1 << 11, 1 << 12) | 1
            if (x * y).bit_length() == 25 and (x * y) & 1:
                break
        a = pack(rng.randrange(2), rng.randrange(120, 135), x << 11)
        b = pack(rng.randrange(2), rng.randrange(120, 135), y << 12)
        vectors.append((a, b, 0))
    return vectors


def range_ends(rng):
    """Overflow to the largest finite value, and results at the underflow threshold."""
    vectors = []
    top = pack(0, 254, 2 * HIDDEN - 1)
    for _ in range(150):
        a = normal(rng, 190, 255)
        b = normal(rng, 379 - ((a >> 23) & 0xFF), 255)
        vectors.append((a, b, rng.choice([0, top, top | SIGN, normal(rng, 250, 251)])))
    # half a unit of the largest finite value added to it, either way
    for c in (top, top | SIGN):
        vectors.append((pack(0, 127, HIDDEN), pack(0, 230, HIDDEN), c))
        vectors.append((pack(0, 127, HIDDEN), pack(0, 230, HIDDEN + 1), c))
        vectors.append((pack(1, 127, HIDDEN), pack(0, 230, HIDDEN), c))
    for _ in range(300):
        exp_a = rng.randrange(40, 90)
        exp_b = 127 + 1 - exp_a + rng.randrange(-2, 2)
        if not 1 <= exp_b <= 254:
            continue
        a = pack(rng.randrange(2), exp_a, rng.randrange(HIDDEN, 2 * HIDDEN))
        significand = rng.choice([2 * HIDDEN - 1, HIDDEN, rng.randrange(HIDDEN, 2 * HIDDEN)])
        b = pack(rng.randrange(2), exp_b, significand)
        c = rng.choice([0, SIGN, 0x00800000, 0x80800000, 0x00000001, normal(rng, 1, 2)])
        vectors.append((a, b, c))
    # just below the smallest normal: rounded up to it, and exactly representable but flushed
    vectors.append((pack(0, 64, HIDDEN + 1), pack(0, 63, 2 * HIDDEN - 2), 0))
    vectors.append((pack(1, 64, HIDDEN + 1), pack(0, 63, 2 * HIDDEN - 2), 0))
    vectors.append((pack(0, 1, HIDDEN), pack(0, 126, 2 * HIDDEN - 1), 0))
    return vectors


def vectors():
    rng = random.Random(20261225)
    groups = [cancellation(rng), zero_operands(rng), booth_digits(rng), ties(rng), range_ends(rng)]
    return [(a, b, c, fp32.fma(a, b, c)) for group in groups for a, b, c in group]


def text():
    rows = vectors()
    lines = ["// generated by tests/unit/gen_fma_corners.py from model/fp32.py, do not edit",
             "%x" % len(rows)]
    lines.extend("%08x %08x %08x %08x" % row for row in rows)
    return "\n".join(lines) + "\n"


def main():
    content = text()
    if "--check" in sys.argv:
        with open(OUTPUT) as handle:
            if handle.read() != content:
                print("tests/unit/fma_corners.hex differs from the model")
                return 1
        return 0
    with open(OUTPUT, "w") as handle:
        handle.write(content)
    print("%s: %d vectors" % (OUTPUT, content.count("\n") - 2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
