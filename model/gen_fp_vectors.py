"""Write the arithmetic unit vectors in tests/cases/fp/ from the model in fp32.py.

Each file starts with a comment line and the vector count on its own line, then one vector a line in
hexadecimal, fields separated by spaces, as $readmemh reads them.

    python3 model/gen_fp_vectors.py [output folder]
    python3 model/gen_fp_vectors.py --check     compares the committed files instead
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402

SPECIAL = [0x00000000, 0x00000001, 0x007FFFFF, 0x00800000, 0x00800001, 0x3F800000,
           0x3F7FFFFF, 0x3F800001, 0x7F7FFFFF, 0x7F000000, 0x7F800000, 0x7FC00000,
           0x7FFFFFFF, 0x40000000, 0x3F000000, 0x33800000, 0x34000000]


def operand(rng):
    kind = rng.randrange(10)
    sign = rng.randrange(2) << 31
    if kind == 0:
        return rng.getrandbits(32)
    if kind == 1:
        return sign | rng.choice(SPECIAL)
    if kind == 2:
        return sign | fp32.to_bits(float(rng.randrange(1, 1 << 13)))
    if kind == 3:
        return sign | (rng.randrange(1, 12) << 23) | rng.getrandbits(23)
    if kind == 4:
        return sign | (rng.randrange(244, 255) << 23) | rng.getrandbits(23)
    if kind == 5:
        return sign | (rng.randrange(58, 70) << 23) | rng.getrandbits(23)
    return sign | (rng.randrange(100, 155) << 23) | rng.getrandbits(23)


def fma_vectors(rng, count):
    vectors = []
    for a in SPECIAL[:9]:
        for b in (0x3F800000, 0xBF800000, 0x00000000, 0x80000000, 0x7F7FFFFF):
            for c in (0x00000000, 0x80000000, 0x3F800000, 0xBF800000, a ^ 0x80000000):
                vectors.append((a, b, c))
    while len(vectors) < count:
        a = operand(rng)
        b = operand(rng)
        style = rng.randrange(8)
        if style == 0:
            # cancellation against the rounded product
            c = ((fp32.fma(a, b, 0) ^ 0x80000000) + rng.randrange(-3, 4)) & 0xFFFFFFFF
        elif style == 1:
            # addend near half a unit of the product's last place
            exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 - 24 + rng.randrange(-3, 4)
            exponent = max(1, min(254, exponent))
            c = (rng.randrange(2) << 31) | (exponent << 23) | rng.choice(
                [0, 1, 0x400000, 0x7FFFFF, rng.getrandbits(23)])
        elif style == 2:
            # product near the underflow threshold
            a = (rng.randrange(2) << 31) | (rng.randrange(60, 68) << 23) | rng.getrandbits(23)
            b = (rng.randrange(2) << 31) | (rng.randrange(60, 68) << 23) | rng.getrandbits(23)
            c = rng.choice([0, 0x80000000, 0x00800000 | rng.randrange(2) << 31, operand(rng)])
        elif style == 3:
            # addend exponent within the alignment window edges
            exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randrange(-80, 60)
            exponent = max(1, min(254, exponent))
            c = (rng.randrange(2) << 31) | (exponent << 23) | rng.getrandbits(23)
        else:
            c = operand(rng)
        vectors.append((a, b, c))
    return [(a, b, c, fp32.fma(a, b, c)) for a, b, c in vectors[:count]]


def reciprocal_vectors(rng, count):
    inputs = []
    for special in SPECIAL:
        for sign in (0, 0x80000000):
            inputs.append((0, special | sign))
            inputs.append((1, special | sign))
    for exponent in range(256):
        for op in (0, 1):
            inputs.append((op, (exponent << 23) | rng.getrandbits(23)))
            inputs.append((op, exponent << 23))
            inputs.append((op, (exponent << 23) | 0x7FFFFF))
    while len(inputs) < count:
        op = rng.randrange(2)
        index = rng.randrange(128)
        # the ends of every table interval, and random places inside
        fraction = (index << 16) | rng.choice([0, 1, 0xFFFF, 0xFFFE, rng.getrandbits(16)])
        exponent = rng.choice([rng.randrange(1, 255), rng.randrange(120, 135), 253, 254, 1, 2])
        inputs.append((op, (rng.randrange(2) << 31) | (exponent << 23) | fraction))
    vectors = []
    for op, a in inputs[:count]:
        vectors.append((op, a, fp32.rsq(a) if op else fp32.rcp(a)))
    return vectors


def gauss_vectors(rng, count):
    inputs = list(SPECIAL) + [s | 0x80000000 for s in SPECIAL]
    for k in range(129):
        inputs.append(fp32.to_bits(k / 16.0))
        inputs.append(fp32.to_bits(-k / 16.0))
        inputs.append(fp32.to_bits(k / 16.0 + 2.0 ** -20))
        inputs.append(fp32.to_bits(k / 16.0 + 2.0 ** -21))
    inputs += [fp32.to_bits(8.0) - 1, fp32.to_bits(8.0), fp32.to_bits(2.0 ** -20), fp32.to_bits(2.0 ** -21)]
    while len(inputs) < count:
        if rng.randrange(4):
            inputs.append(fp32.to_bits(rng.uniform(-8.5, 8.5)))
        else:
            inputs.append(operand(rng))
    return [(z, fp32.gauss(z)) for z in inputs[:count]]


def int_to_float_vectors(rng, count, width=40):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    inputs = [0, 1, -1, high, low, low + 1, (1 << 24) + 1, (1 << 24) + 3, -(1 << 24) - 1,
              (1 << 25) + 2, (1 << 25) + 6, 16383, -16383]
    while len(inputs) < count:
        value = rng.randrange(low, high + 1) >> rng.randrange(width)
        if rng.randrange(4) == 0:
            # ties at the rounding place
            length = rng.randrange(25, width - 1)
            value = (1 << length) | (1 << (length - 24)) | (rng.randrange(2) << (length - 23))
            value = -value if rng.randrange(2) else value
        inputs.append(value)
    return [(value & ((1 << width) - 1), fp32.int_to_float(value, width)) for value in inputs[:count]]


def conversion_vectors(rng, count):
    inputs = list(SPECIAL) + [s | 0x80000000 for s in SPECIAL]
    for k in range(-600, 600):
        inputs.append(fp32.to_bits(k / 64.0))
        inputs.append(fp32.to_bits(k / 64.0 + 2.0 ** -12))
        inputs.append(fp32.to_bits(k / 64.0 - 2.0 ** -12))
    for value in (511.984375, 511.99, 512.0, -512.0, -512.015625, -512.01, 8.0, 7.9999995, 1.0, 0.99999994):
        inputs.append(fp32.to_bits(value))
        inputs.append(fp32.to_bits(-value))
    while len(inputs) < count:
        choice = rng.randrange(3)
        if choice == 0:
            inputs.append(fp32.to_bits(rng.uniform(-600.0, 600.0)))
        elif choice == 1:
            inputs.append(fp32.to_bits(rng.uniform(-1.0, 9.0)))
        else:
            inputs.append(operand(rng))
    vectors = []
    for v in inputs[:count]:
        fixed, saturated = fp32.float_to_fixed(v)
        vectors.append((v, fp32.float_to_bin(v), fixed & 0xFFFF, int(saturated)))
    return vectors


def write(path, vectors, widths):
    with open(path, 'w') as handle:
        handle.write('// generated by model/gen_fp_vectors.py from model/fp32.py, do not edit\n')
        handle.write('%x\n' % len(vectors))
        for vector in vectors:
            handle.write(' '.join('%0*x' % (width, field) for width, field in zip(widths, vector)) + '\n')


def main():
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases', 'fp')
    arguments = [word for word in sys.argv[1:] if word != '--check']
    if '--check' in sys.argv:
        import filecmp
        import tempfile
        folder = tempfile.mkdtemp()
    else:
        folder = arguments[0] if arguments else committed
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, 'fma.hex'), fma_vectors(random.Random(11), 12000), (8, 8, 8, 8))
    write(os.path.join(folder, 'rcp.hex'), reciprocal_vectors(random.Random(12), 8000), (1, 8, 8))
    write(os.path.join(folder, 'gauss.hex'), gauss_vectors(random.Random(13), 4000), (8, 8))
    write(os.path.join(folder, 'int_to_float.hex'), int_to_float_vectors(random.Random(14), 4000), (10, 8))
    write(os.path.join(folder, 'conversions.hex'), conversion_vectors(random.Random(15), 6000), (8, 1, 4, 1))
    if '--check' not in sys.argv:
        return True
    stale = 0
    for name in sorted(os.listdir(folder)):
        if not filecmp.cmp(os.path.join(folder, name), os.path.join(committed, name), shallow=False):
            print('tests/cases/fp/%s differs from the model' % name)
            stale += 1
    return stale == 0


if __name__ == '__main__':
    sys.exit(0 if main() else 1)
