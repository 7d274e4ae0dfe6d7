#!/usr/bin/env python3
"""Bit-exact model of the fit tile.

fit_layer() runs the assembled microprogram cycle by cycle as the engine issues it.
reference() evaluates the same operations in the same order as straight code, so the two
must agree bit for bit.
"""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fitasm  # noqa: E402
from fp32 import fma, rcp, rsq, gauss, int_to_float, float_to_bin, sgn  # noqa: E402

SIGN = 0x80000000
ONE = 0x3F800000
ITERATIONS = 3

_program = None


def program():
    global _program
    if _program is None:
        _program = fitasm.assemble()
    return _program


def constant(name):
    prog = program()
    return prog.constants[prog.constant_index(name)][1]


def cell_word(energy, x, y):
    return (energy & 0x3FFF) | ((x & 0x1FF) << 14) | ((y & 0x1FF) << 23)


def signed9(value):
    return value - 512 if value & 0x100 else value


def moments(cells, count):
    sums = [0] * 6
    for index, (energy, x, y) in enumerate(cells):
        if index >= count:
            continue
        sums[0] += energy
        sums[1] += energy * x
        sums[2] += energy * y
        sums[3] += energy * x * x
        sums[4] += energy * x * y
        sums[5] += energy * y * y
    return sums


class Engine:
    """The sequencer and datapath as seen at instruction issue."""

    def __init__(self, rom, constants, cells, count, sigma):
        self.rom = rom
        self.constants = constants
        self.buffer = [cell_word(*cell) if index < count else 0
                       for index, cell in enumerate(cells)]
        self.moments = moments(cells, count)
        self.sigma = sigma
        self.registers = [0] * 32
        self.bins = [0] * 8
        self.singular = False
        self.index = [0, 0, 0, 0]
        self.counter = [0, 0]
        self.fma_pending = {}
        self.slot_pending = {}
        self.fma_bus = {}
        self.slot_bus = {}
        self.bin_pending = {}
        self.store_pending = {}

    def land(self, cycle):
        for table, bus in ((self.fma_pending, self.fma_bus), (self.slot_pending, self.slot_bus)):
            if cycle in table:
                value, target = table.pop(cycle)
                bus[cycle] = value
                if target is not None:
                    self.registers[target] = value
        for address, value in self.store_pending.pop(cycle, []):
            self.buffer[address] = value
        for bin_number, energy in self.bin_pending.pop(cycle, []):
            self.bins[bin_number] += energy

    def operand(self, code, cycle, address):
        if code < 32:
            return self.registers[code]
        if code < 48:
            return self.constants[code - 32]
        if code < 51:
            return self.fma_bus[cycle - (code - 48)]
        if code < 54:
            return self.slot_bus[cycle - (code - 51)]
        word = self.buffer[address]
        if code == fitasm.OPND_X:
            return int_to_float(signed9((word >> 14) & 0x1FF))
        if code == fitasm.OPND_Y:
            return int_to_float(signed9((word >> 23) & 0x1FF))
        if code == fitasm.OPND_S:
            return word
        if code == fitasm.OPND_G:
            return self.sigma
        raise ValueError('reserved operand code %d' % code)

    def run(self):
        pc = 0
        cycle = fitasm.START_CYCLE
        landed = cycle - 1
        while True:
            for step in range(landed + 1, cycle + 1):
                self.land(step)
            landed = cycle
            fields = fitasm.decode(self.rom[pc])
            if fields['c_jmp'] == fitasm.JMP_END:
                return cycle
            address = (self.index[fields['b_idx']] + fields['b_off']) % 64
            if fields['f_en']:
                a = self.operand(fields['f_a'], cycle, address)
                b = self.operand(fields['f_b'], cycle, address)
                c = self.operand(fields['f_c'], cycle, address)
                if fields['f_negp']:
                    a ^= SIGN
                if fields['f_negc']:
                    c ^= SIGN
                target = fields['f_dst'] if fields['f_we'] else None
                self.fma_pending[cycle + fitasm.FMA_LATENCY] = (fma(a, b, c), target)
            self.second_slot(fields, cycle, address)
            for k in range(4):
                if fields['c_inc'] >> k & 1:
                    self.index[k] = (self.index[k] + 1) % 64
            if 1 <= fields['c_set'] <= 4:
                self.index[fields['c_set'] - 1] = fields['c_val']
            elif fields['c_set'] in (5, 6):
                self.counter[fields['c_set'] - 5] = fields['c_val']
            cycle += 1 + fields['c_delay']
            if fields['c_jmp'] in (fitasm.JNZ_C0, fitasm.JNZ_C1):
                number = fields['c_jmp'] - 1
                if self.counter[number]:
                    self.counter[number] -= 1
                    pc = fields['c_addr']
                    continue
            pc += 1

    def second_slot(self, fields, cycle, address):
        op = fields['s_op']
        if op == 0:
            return
        src = None
        if op in fitasm.SLOT_READS_SRC:
            src = self.operand(fields['s_src'], cycle, address)
        slot_address = (self.index[fields['s_idx']] + fields['s_off']) % 64
        if op == 1:
            value = rcp(src)
        elif op == 2:
            value = rcp(src)
            if (src >> 23) & 0xFF == 0:
                self.singular = True
        elif op == 3:
            value = rsq(src)
        elif op == 4:
            value = gauss(src)
        elif op == 5:
            value = int_to_float(self.moments[fields['s_off'] & 7])
        elif op == 6:
            value = int_to_float(self.bins[slot_address % 8])
        elif op == 7:
            energy = self.buffer[slot_address] & 0x3FFF
            self.bin_pending.setdefault(cycle + 2, []).append((float_to_bin(src), energy))
            return
        elif op == 8:
            value = sgn(src)
        elif op == 9:
            value = src
        elif op == 10:
            self.store_pending.setdefault(cycle + 1, []).append((slot_address, src))
            return
        else:
            raise ValueError('reserved second-slot operation %d' % op)
        target = fields['s_dst'] if fields['s_we'] else None
        self.slot_pending[cycle + fitasm.SLOT_LATENCY[op]] = (value, target)


def fit_layer(cells, count, sigma, degenerate):
    """Runs the microprogram on one layer. cells: 64 (E, x, y) tuples; sigma: binary32 bits."""
    prog = program()
    engine = Engine(prog.rom, [bits for _, bits in prog.constants], cells, count, sigma)
    end = engine.run()
    registers = engine.registers
    return dict(energy=engine.moments[0], px=registers[28], py=registers[29],
                chi2_1=registers[30], chi2_2=registers[31], singular=engine.singular,
                degenerate=bool(degenerate), cycles=end + 1, bins=list(engine.bins))


def reference(cells, count, sigma, degenerate):
    """The fit as straight code, in the program's order of operations."""
    k = constant

    def f(a, b, c):
        return fma(a, b, c)

    def neg(value):
        return value ^ SIGN

    singular = False

    def pivot(value):
        nonlocal singular
        if (value >> 23) & 0xFF == 0:
            singular = True
        return rcp(value)

    sums = moments(cells, count)
    s0, sx, sy, sxx, sxy, syy = [int_to_float(value) for value in sums]

    # centroid and covariance
    r0 = rcp(s0)
    mx = f(sx, r0, 0)
    my = f(sy, r0, 0)
    exx = f(sxx, r0, 0)
    exy = f(sxy, r0, 0)
    eyy = f(syy, r0, 0)
    ca = f(neg(mx), mx, exx)
    cb = f(neg(mx), my, exy)
    cc = f(neg(my), my, eyy)

    # principal axis by squaring
    def square(a, b, c, eps=None):
        bb = f(b, b, 0)
        s = f(a, ONE, c)
        bbe = f(b, b, eps) if eps is not None else bb
        return f(a, a, bbe), f(b, s, 0), f(c, c, bb)

    a2, b2, c2 = square(ca, cb, cc)
    trace = f(a2, ONE, c2)
    rt = rcp(trace)
    rr = f(rt, rt, 0)
    bb2 = f(b2, b2, 0)
    a4 = f(a2, a2, bb2)
    c4 = f(c2, c2, bb2)
    b4 = f(b2, trace, 0)
    na, nb, nc = f(a4, rr, 0), f(b4, rr, 0), f(c4, rr, 0)
    na, nb, nc = square(na, nb, nc)
    na, nb, nc = square(na, nb, nc)
    na, nb, nc = square(na, nb, nc, k('eps'))
    sg = sgn(nb)
    vx = f(sg, nb, na)
    vy = f(sg, nc, nb)
    vyy = f(vy, vy, 0)
    norm = f(vx, vx, vyy)
    y0 = rsq(norm)
    t = f(y0, y0, 0)
    hn = f(norm, k('half'), 0)
    e = f(neg(hn), t, k('threehalf'))
    w = f(sigma, k('kbin'), 0)
    iw = rcp(w)
    yi = f(y0, iw, 0)
    h = f(yi, e, 0)
    y1 = f(y0, e, 0)
    ux = f(vx, y1, 0)
    uy = f(vy, y1, 0)
    ax = f(vx, h, 0)
    ay = f(vy, h, 0)
    dvy = f(vy, my, 0)
    dv = f(vx, mx, dvy)
    off = f(neg(h), dv, k('four'))

    # projection and bins
    bins = [0] * 8
    for index in range(64):
        energy, x, y = cells[index] if index < count else (0, 0, 0)
        pa = f(ay, int_to_float(y), off)
        ub = f(ax, int_to_float(x), pa)
        bins[float_to_bin(ub)] += energy
    yb = [int_to_float(value) for value in bins]
    centre = [k('cen0')]
    for index in range(7):
        centre.append(f(k('kbin'), ONE, centre[-1]))

    # starting values
    amp = f(s0, k('ka'), 0)
    mean = 0
    amp1 = f(amp, k('half'), 0)
    amp2 = f(amp, k('half'), 0)
    mean1 = k('mhalf')
    mean2 = k('half')
    offset = 0

    for _ in range(ITERATIONS):
        r_amp = rcp(amp)
        r_amp1 = rcp(amp1)
        r_amp2 = rcp(amp2)
        one_photon = dict(gg=0, gq=0, qq=0, gy=0, qy=0)
        two = {}
        for index in range(8):
            z1 = f(neg(mean1), ONE, centre[index])
            z2 = f(neg(mean2), ONE, centre[index])
            z = f(neg(mean), ONE, centre[index])
            g1 = gauss(z1)
            g2 = gauss(z2)
            g = gauss(z)
            q1 = f(z1, g1, 0)
            q2 = f(z2, g2, 0)
            q = f(z, g, 0)
            y = yb[index]
            products = [
                ('a10', g1, ONE), ('a11', g1, g1), ('a30', g2, ONE), ('a20', q1, ONE),
                ('a21', g1, q1), ('a22', q1, q1), ('a31', g1, g2), ('a32', q1, g2),
                ('a33', g2, g2), ('a40', q2, ONE), ('a41', g1, q2), ('a42', q1, q2),
                ('a43', g2, q2), ('a44', q2, q2), ('y1', g1, y), ('y2', q1, y),
                ('y3', g2, y), ('y4', q2, y)]
            for name, left, right in products:
                two[name] = f(left, right, two.get(name, 0))
            one_photon['gg'] = f(g, g, one_photon['gg'])
            one_photon['gq'] = f(g, q, one_photon['gq'])
            one_photon['qq'] = f(q, q, one_photon['qq'])
            one_photon['gy'] = f(g, y, one_photon['gy'])
            one_photon['qy'] = f(q, y, one_photon['qy'])

        # one photon, 2 x 2
        d1 = one_photon['gg']
        p1 = pivot(d1)
        l21 = f(one_photon['gq'], p1, 0)
        d2 = f(neg(l21), one_photon['gq'], one_photon['qq'])
        p2 = pivot(d2)
        b2 = f(neg(l21), one_photon['gy'], one_photon['qy'])
        x2 = f(b2, p2, 0)
        z1 = f(one_photon['gy'], p1, 0)
        x1 = f(neg(l21), x2, z1)
        mean = f(x2, r_amp, mean)
        amp = x1

        # two photons, 5 x 5, order c, A1, m1, A2, m2
        a = [[None] * 5 for _ in range(5)]
        for i in range(1, 5):
            a[i][0] = two['a%d0' % i]
            for j in range(1, i + 1):
                a[i][j] = two['a%d%d' % (i, j)]
        rhs = [s0] + [two['y%d' % i] for i in range(1, 5)]
        # damping: the amplitude rows keep the step of the damped normal equations
        rhs[1] = f(a[1][1], f(amp1, k('eighth'), 0), rhs[1])
        rhs[3] = f(a[3][3], f(amp2, k('eighth'), 0), rhs[3])
        for i in range(1, 5):
            a[i][i] = f(a[i][i], k('damp'), 0)
        lower = [[None] * 5 for _ in range(5)]
        for i in range(1, 5):
            lower[i][0] = f(a[i][0], k('eighth'), 0)
        for i in range(1, 5):
            for j in range(1, i + 1):
                a[i][j] = f(neg(lower[i][0]), a[j][0], a[i][j])
            rhs[i] = f(neg(lower[i][0]), rhs[0], rhs[i])
        scaled = [None] * 5
        scaled[0] = f(rhs[0], k('eighth'), 0)
        reciprocal = [None] * 5

        # column 1: the entries on the pivot chain by products, the rest by multipliers
        reciprocal[1] = pivot(a[1][1])
        r1 = reciprocal[1]
        a[2][2] = f(neg(f(a[2][1], a[2][1], 0)), r1, a[2][2])
        a[3][2] = f(neg(f(a[3][1], a[2][1], 0)), r1, a[3][2])
        a[3][3] = f(neg(f(a[3][1], a[3][1], 0)), r1, a[3][3])
        a[4][2] = f(neg(f(a[4][1], a[2][1], 0)), r1, a[4][2])
        for i in range(2, 5):
            lower[i][1] = f(a[i][1], r1, 0)
        a[4][3] = f(neg(lower[3][1]), a[4][1], a[4][3])
        a[4][4] = f(neg(lower[4][1]), a[4][1], a[4][4])
        for i in range(2, 5):
            rhs[i] = f(neg(lower[i][1]), rhs[1], rhs[i])
        scaled[1] = f(rhs[1], r1, 0)

        # column 2
        reciprocal[2] = pivot(a[2][2])
        r2 = reciprocal[2]
        a[3][3] = f(neg(f(a[3][2], a[3][2], 0)), r2, a[3][3])
        a[4][3] = f(neg(f(a[4][2], a[3][2], 0)), r2, a[4][3])
        lower[3][2] = f(a[3][2], r2, 0)
        lower[4][2] = f(a[4][2], r2, 0)
        a[4][4] = f(neg(lower[4][2]), a[4][2], a[4][4])
        rhs[3] = f(neg(lower[3][2]), rhs[2], rhs[3])
        rhs[4] = f(neg(lower[4][2]), rhs[2], rhs[4])
        scaled[2] = f(rhs[2], r2, 0)

        # column 3 and the last pivot
        reciprocal[3] = pivot(a[3][3])
        r3 = reciprocal[3]
        a[4][4] = f(neg(f(a[4][3], a[4][3], 0)), r3, a[4][4])
        lower[4][3] = f(a[4][3], r3, 0)
        rhs[4] = f(neg(lower[4][3]), rhs[3], rhs[4])
        scaled[3] = f(rhs[3], r3, 0)
        reciprocal[4] = pivot(a[4][4])
        x = [None] * 5
        x[4] = f(rhs[4], reciprocal[4], 0)
        for j in range(3, -1, -1):
            value = scaled[j]
            for m in range(4, j, -1):
                value = f(neg(lower[m][j]), x[m], value)
            x[j] = value
        offset = x[0]
        amp1 = x[1]
        mean1 = f(x[2], r_amp1, mean1)
        amp2 = x[3]
        mean2 = f(x[4], r_amp2, mean2)

    # residual sums after the last iteration
    chi1 = 0
    chi2 = 0
    for index in range(8):
        z = f(neg(mean), ONE, centre[index])
        z1 = f(neg(mean1), ONE, centre[index])
        z2 = f(neg(mean2), ONE, centre[index])
        level = f(neg(offset), ONE, yb[index])
        g = gauss(z)
        g1 = gauss(z1)
        g2 = gauss(z2)
        r1 = f(neg(amp), g, yb[index])
        chi1 = f(r1, r1, chi1)
        part = f(neg(amp1), g1, level)
        r2 = f(neg(amp2), g2, part)
        chi2 = f(r2, r2, chi2)
    shift = f(mean, sigma, 0)
    px = f(shift, ux, mx)
    py = f(shift, uy, my)
    return dict(energy=sums[0], px=px, py=py, chi2_1=chi1, chi2_2=chi2, singular=singular,
                degenerate=bool(degenerate), bins=bins,
                detail=dict(mx=mx, my=my, ux=ux, uy=uy, amp=amp, mean=mean, amp1=amp1,
                            mean1=mean1, amp2=amp2, mean2=mean2, offset=offset))


def as_float(bits):
    import struct
    return struct.unpack('<f', struct.pack('<I', bits & 0xFFFFFFFF))[0]


def shower(photons, width=2.0):
    """Cells of one or more Gaussian showers: photons are (energy, x, y)."""
    grid = {}
    for energy, x0, y0 in photons:
        for x in range(int(math.floor(x0)) - 6, int(math.floor(x0)) + 8):
            for y in range(int(math.floor(y0)) - 6, int(math.floor(y0)) + 8):
                d2 = (x - x0) ** 2 + (y - y0) ** 2
                value = energy * math.exp(-d2 / (2 * width * width)) / (2 * math.pi * width * width)
                grid[(x, y)] = grid.get((x, y), 0.0) + value
    cells = sorted(((min(int(v), 16383), x, y) for (x, y), v in grid.items() if v >= 1),
                   reverse=True)[:64]
    count = len(cells)
    return cells + [(0, 0, 0)] * (64 - count), count


def cases():
    """Directed layers: (name, cells, count, sigma)."""
    two = 0x40000000
    empty = [(0, 0, 0)] * 64
    line = [(1000 + 37 * i, i % 20 - 10, (i % 20 - 10) // 2) for i in range(40)] + empty[:24]
    yield 'zero cells', empty, 0, two
    yield 'all E zero', [(0, i - 32, 3) for i in range(64)], 64, two
    yield 'one cell at (0, 0)', [(5000, 0, 0)] + empty[:63], 1, two
    yield '64 cells on one point', [(1234, 17, -9)] * 64, 64, two
    yield '64 cells of 16383 at (-256, -256)', [(16383, -256, -256)] * 64, 64, two
    yield '40 cells on one line', line, 40, two
    yield 'cells in two bins, sigma 100', [(300 + i, 5, 5 + (i % 2)) for i in range(64)], 64, \
        0x42c80000
    yield 'stale cells past the count', [(9999, 200, -200)] * 64, 3, two
    yield 'two cells 400 apart, zero pivot', [(8000, -200, 5), (100, 200, 0)] + empty[:62], 2, two
    yield 'sigma zero', [(1000, i % 8, i // 8) for i in range(64)], 64, 0
    yield 'sigma huge', [(1000, i % 8, i // 8) for i in range(64)], 64, 0x7f000000
    cells, count = shower([(20000, 10.3, 5.2)])
    yield 'one photon at (10.3, 5.2)', cells, count, two
    cells, count = shower([(30000, -120.6, 44.1)])
    yield 'one photon at (-120.6, 44.1)', cells, count, two
    cells, count = shower([(20000, 3.0, 1.0), (15000, 7.0, 1.0)])
    yield 'two photons 4 cells apart', cells, count, two
    cells, count = shower([(25000, -50.0, -30.0), (25000, -47.0, -27.0)])
    yield 'two photons 4.2 cells apart, diagonal', cells, count, two


def finite(bits):
    return (bits >> 23) & 0xFF != 0xFF


def self_test(randoms=40):
    import random
    failures = 0
    print('%-36s %8s %9s %9s %11s %11s %s' % ('layer', 'energy', 'px', 'py', 'chi2_1',
                                              'chi2_2', 'singular'))
    for name, cells, count, sigma in cases():
        got = fit_layer(cells, count, sigma, False)
        want = reference(cells, count, sigma, False)
        keys = ('energy', 'px', 'py', 'chi2_1', 'chi2_2', 'singular')
        same = all(got[key] == want[key] for key in keys)
        clean = all(finite(got[key]) for key in ('px', 'py', 'chi2_1', 'chi2_2'))
        if not same or not clean:
            failures += 1
        print('%-36s %8d %9.3f %9.3f %11.5g %11.5g %-5s %s' % (
            name, got['energy'], as_float(got['px']), as_float(got['py']),
            as_float(got['chi2_1']), as_float(got['chi2_2']), got['singular'],
            '' if same and clean else 'FAIL (%s)' % ('mismatch' if not same else 'not finite')))
    rng = random.Random(11)
    for trial in range(randoms):
        count = rng.randrange(0, 65)
        spread = rng.choice([1, 4, 256])
        cells = [(rng.randrange(0, 16384), max(-256, min(255, rng.randrange(-spread, spread))),
                  max(-256, min(255, rng.randrange(-spread, spread)))) for _ in range(64)]
        sigma = rng.choice([0x3f000000, 0x40000000, 0x40400000])
        got = fit_layer(cells, count, sigma, False)
        want = reference(cells, count, sigma, False)
        for key in ('energy', 'px', 'py', 'chi2_1', 'chi2_2', 'singular'):
            if got[key] != want[key] or (key in ('px', 'py', 'chi2_1', 'chi2_2')
                                         and not finite(got[key])):
                failures += 1
                print('random layer %d: %s differs or is not finite' % (trial, key))
    print('random layers: %d, program against reference' % randoms)
    print('fit_cycles %d' % got['cycles'])
    print('%d passed, %d failed' % (len(list(cases())) + randoms - failures, failures))
    return failures


if __name__ == '__main__':
    sys.exit(1 if self_test() else 0)
