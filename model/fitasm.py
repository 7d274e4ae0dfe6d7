#!/usr/bin/env python3
"""Assembler and schedule checker of the fit tile's microprogram.

python3 model/fitasm.py [program] [-o rtl/fit_rom.v] [--listing FILE]
"""

import argparse
import os
import re
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_PROGRAM = os.path.join(HERE, 'fit_program.txt')
DEFAULT_ROM = os.path.join(HERE, '..', 'rtl', 'fit_rom.v')

ROM_DEPTH = 512
WORD_BITS = 86
START_CYCLE = 36
FMA_LATENCY = 6

FIELDS = [
    ('f_en', 0, 1), ('f_a', 1, 6), ('f_b', 7, 6), ('f_c', 13, 6), ('f_negp', 19, 1),
    ('f_negc', 20, 1), ('f_we', 21, 1), ('f_dst', 22, 5), ('b_idx', 27, 2), ('b_off', 29, 6),
    ('s_op', 35, 4), ('s_src', 39, 6), ('s_we', 45, 1), ('s_dst', 46, 5), ('s_idx', 51, 2),
    ('s_off', 53, 6), ('c_set', 59, 3), ('c_val', 62, 6), ('c_jmp', 68, 2), ('c_addr', 70, 9),
    ('c_inc', 79, 4), ('c_delay', 83, 3),
]

# operand codes
REG0 = 0
CONST0 = 32
TAP_P = 48
TAP_Q = 51
OPND_X = 54
OPND_Y = 55
OPND_S = 56
OPND_G = 57

SLOT_OPS = {
    'nop': 0, 'rcp': 1, 'rcpp': 2, 'rsq': 3, 'gauss': 4, 'cvm': 5, 'cvb': 6, 'bin': 7,
    'sgn': 8, 'mov': 9, 'sts': 10,
}
SLOT_LATENCY = {1: 6, 2: 6, 3: 6, 4: 4, 5: 2, 6: 2, 8: 1, 9: 1}
SLOT_READS_SRC = {1, 2, 3, 4, 7, 8, 9, 10}
MOMENTS = ['s0', 'sx', 'sy', 'sxx', 'sxy', 'syy']

JMP_NONE, JNZ_C0, JNZ_C1, JMP_END = 0, 1, 2, 3
OUTPUT_REGISTERS = {28: 'px', 29: 'py', 30: 'chi2_1', 31: 'chi2_2'}


def encode(fields):
    word = 0
    for name, lsb, width in FIELDS:
        value = fields.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word |= value << lsb
    return word


def decode(word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in FIELDS}


def float_bits(text):
    value = float.fromhex(text) if 'p' in text.lower() or text.lower().startswith(('0x', '-0x')) \
        else float(text)
    bits = struct.unpack('<I', struct.pack('<f', value))[0]
    if struct.unpack('<f', struct.pack('<I', bits))[0] != value:
        raise ValueError('constant %s is not exact in binary32' % text)
    return bits


class AsmError(Exception):
    pass


class Operand:
    """One operand as written: kind is reg, const, tap, cell, array or sigma."""

    def __init__(self, kind, code, name=None, index=None, offset=None, field=None):
        self.kind = kind
        self.code = code
        self.name = name
        self.index = index
        self.offset = offset
        self.field = field


class Word:
    def __init__(self, line):
        self.line = line
        self.fields = {}
        self.fma = None          # dict: dst, write, a, b, c (Operands)
        self.slot = None         # dict: op, dst, write, src, address
        self.control = []
        self.label = None
        self.cycle = None


class Program:
    def __init__(self):
        self.constants = [('zero', 0), ('one', 0x3F800000)]
        self.registers = {}      # name -> register number
        self.arrays = {}         # name -> (base, size)
        self.fixed_index = None
        self.words = []
        self.labels = {}

    def constant_index(self, name):
        for index, (known, _) in enumerate(self.constants):
            if known == name:
                return index
        raise AsmError('unknown constant #%s' % name)


OPERAND_RE = re.compile(r"^(?P<neg>-)?(?P<body>.+)$")
ADDRESS_RE = re.compile(r"^(?P<array>[a-z_][a-z0-9_]*)\[(?P<inner>[^\]]*)\]$")
TAP_RE = re.compile(r"^(?P<bus>[pq])(?P<age>[0-2])\((?P<name>[a-z_][a-z0-9_]*)\)$")


def parse_address(program, inner, where):
    inner = inner.replace(' ', '')
    match = re.match(r"^(i[0-3])?([+-]?\d+)?$", inner)
    if not match or (match.group(1) is None and match.group(2) is None):
        raise AsmError('%s: bad address [%s]' % (where, inner))
    if match.group(1) is None:
        if program.fixed_index is None:
            raise AsmError('%s: an address without an index needs .fixed' % where)
        index = program.fixed_index
    else:
        index = int(match.group(1)[1])
    offset = int(match.group(2) or 0)
    return index, offset


def parse_operand(program, text, where):
    text = text.strip()
    if text.startswith('#'):
        return Operand('const', CONST0 + program.constant_index(text[1:]))
    if text == 'sigma':
        return Operand('sigma', OPND_G)
    match = TAP_RE.match(text)
    if match:
        base = TAP_P if match.group('bus') == 'p' else TAP_Q
        return Operand('tap', base + int(match.group('age')), name=match.group('name'),
                       field=match.group('bus'), offset=int(match.group('age')))
    match = ADDRESS_RE.match(text)
    if match:
        array = match.group('array')
        index, offset = parse_address(program, match.group('inner'), where)
        if array in ('x', 'y'):
            return Operand('cell', OPND_X if array == 'x' else OPND_Y, index=index,
                           offset=offset % 64, field=array)
        if array not in program.arrays:
            raise AsmError('%s: unknown array %s' % (where, array))
        base, _ = program.arrays[array]
        return Operand('array', OPND_S, name=array, index=index, offset=(base + offset) % 64)
    if text not in program.registers:
        raise AsmError('%s: unknown value %s' % (where, text))
    return Operand('reg', REG0 + program.registers[text], name=text)


def parse_destination(program, text, where):
    text = text.strip()
    if text.startswith('(') and text.endswith(')'):
        return text[1:-1].strip(), False
    if text not in program.registers:
        raise AsmError('%s: no register bound to %s' % (where, text))
    return text, True


def parse_fma(program, word, text, where):
    match = re.match(r"^fma\s+(?P<dst>\S+)\s*=\s*(?P<expr>.+)$", text)
    if not match:
        raise AsmError('%s: bad fma' % where)
    expr = match.group('expr').replace(' ', '')
    negp = expr.startswith('-')
    if negp:
        expr = expr[1:]
    product, addend, negc = expr, '#zero', False
    split = re.search(r"(?<=[^\[+\-(])([+-])(?![^\[]*\])", expr)
    if split:
        product = expr[:split.start()]
        addend = expr[split.end():]
        negc = split.group(1) == '-'
    factors = product.split('*')
    if len(factors) != 2:
        raise AsmError('%s: fma needs a * b' % where)
    dst, write = parse_destination(program, match.group('dst'), where)
    word.fma = dict(dst=dst, write=write, a=parse_operand(program, factors[0], where),
                    b=parse_operand(program, factors[1], where),
                    c=parse_operand(program, addend, where), negp=negp, negc=negc)


def parse_slot(program, word, text, where):
    op = text.split()[0]
    rest = text[len(op):].strip()
    slot = dict(op=op, dst=None, write=False, src=None, address=None, moment=None)
    if op in ('rcp', 'rcpp', 'rsq', 'gauss', 'sgn', 'mov'):
        dst, src = [part.strip() for part in rest.split('=', 1)]
        slot['dst'], slot['write'] = parse_destination(program, dst, where)
        slot['src'] = parse_operand(program, src, where)
    elif op == 'cvm':
        dst, src = [part.strip() for part in rest.split('=', 1)]
        slot['dst'], slot['write'] = parse_destination(program, dst, where)
        if src not in MOMENTS:
            raise AsmError('%s: unknown moment %s' % (where, src))
        slot['moment'] = MOMENTS.index(src)
    elif op == 'cvb':
        dst, src = [part.strip() for part in rest.split('=', 1)]
        slot['dst'], slot['write'] = parse_destination(program, dst, where)
        match = re.match(r"^bin\[([^\]]*)\]$", src.replace(' ', ''))
        if not match:
            raise AsmError('%s: cvb needs bin[...]' % where)
        slot['address'] = parse_address(program, match.group(1), where)
    elif op == 'bin':
        src, cell = [part.strip() for part in rest.split(',', 1)]
        slot['src'] = parse_operand(program, src, where)
        match = re.match(r"^e\[([^\]]*)\]$", cell.replace(' ', ''))
        if not match:
            raise AsmError('%s: bin needs e[...]' % where)
        slot['address'] = parse_address(program, match.group(1), where)
    elif op == 'sts':
        dst, src = [part.strip() for part in rest.split('=', 1)]
        match = ADDRESS_RE.match(dst.replace(' ', ''))
        if not match or match.group('array') not in program.arrays:
            raise AsmError('%s: sts needs an array element' % where)
        index, offset = parse_address(program, match.group('inner'), where)
        base, _ = program.arrays[match.group('array')]
        slot['array'] = match.group('array')
        slot['address'] = (index, base + offset)
        slot['src'] = parse_operand(program, src, where)
    else:
        raise AsmError('%s: unknown operation %s' % (where, op))
    word.slot = slot


def parse_control(program, word, text, where):
    parts = text.split()
    op = parts[0]
    if op == 'seti' or op == 'setc':
        match = re.match(r"^set[ic]\s+([ic])([0-3])\s*=\s*(\d+)$", text)
        if not match or (op == 'seti') != (match.group(1) == 'i'):
            raise AsmError('%s: bad %s' % (where, op))
        number = int(match.group(2))
        code = 1 + number if op == 'seti' else 5 + number
        if op == 'setc' and number > 1:
            raise AsmError('%s: only c0 and c1 exist' % where)
        word.control.append(('set', code, int(match.group(3))))
    elif op == 'inc':
        mask = 0
        for name in parts[1:]:
            if not re.match(r"^i[0-3]$", name):
                raise AsmError('%s: bad index %s' % (where, name))
            mask |= 1 << int(name[1])
        word.control.append(('inc', mask))
    elif op == 'jnz':
        if len(parts) != 3 or parts[1] not in ('c0', 'c1'):
            raise AsmError('%s: bad jnz' % where)
        word.control.append(('jnz', JNZ_C0 if parts[1] == 'c0' else JNZ_C1, parts[2]))
    elif op == 'end':
        word.control.append(('end',))
    else:
        raise AsmError('%s: unknown control %s' % (where, op))


CONTROL_OPS = ('seti', 'setc', 'inc', 'jnz', 'end')


def parse(text):
    program = Program()
    blocks = []
    block = None
    for number, raw in enumerate(text.splitlines(), 1):
        where = 'line %d' % number
        line = raw.split(';')[0].strip()
        if not line:
            continue
        if line.startswith('.'):
            parts = line.split()
            if parts[0] == '.const':
                if len(program.constants) >= 16:
                    raise AsmError('%s: constant table full' % where)
                program.constants.append((parts[1], float_bits(parts[2])))
            elif parts[0] == '.reg':
                number_text = parts[1]
                if not re.match(r"^r([0-9]|[12][0-9]|3[01])$", number_text):
                    raise AsmError('%s: bad register %s' % (where, number_text))
                for name in parts[2:]:
                    if name in program.registers:
                        raise AsmError('%s: %s bound twice' % (where, name))
                    program.registers[name] = int(number_text[1:])
            elif parts[0] == '.array':
                program.arrays[parts[1]] = (int(parts[2]), int(parts[3]))
            elif parts[0] == '.fixed':
                program.fixed_index = int(parts[1][1])
            else:
                raise AsmError('%s: unknown directive %s' % (where, parts[0]))
            continue
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*):$", line)
        if match:
            block = dict(label=match.group(1), ops={}, line=number)
            blocks.append(block)
            continue
        match = re.match(r"^@(\d+)\s+(.+)$", line)
        if not match or block is None:
            raise AsmError('%s: expected @cycle and an operation inside a block' % where)
        cycle = int(match.group(1))
        block['ops'].setdefault(cycle, []).append((number, match.group(2).strip()))
    for block in blocks:
        emit_block(program, block)
    layout(program)
    return program


def emit_block(program, block):
    cycles = sorted(block['ops'])
    if not cycles:
        raise AsmError('block %s is empty' % block['label'])
    last = cycles[-1]
    words = []
    for cycle in cycles:
        lines = block['ops'][cycle]
        word = Word(lines[0][0])
        word.cycle = cycle
        for number, text in lines:
            where = 'line %d' % number
            head = text.split()[0]
            if head == 'fma':
                if word.fma is not None:
                    raise AsmError('%s: two FMAs in cycle %d of %s' % (where, cycle, block['label']))
                parse_fma(program, word, text, where)
            elif head in CONTROL_OPS:
                parse_control(program, word, text, where)
            else:
                if word.slot is not None:
                    raise AsmError('%s: two second-slot operations in cycle %d of %s'
                                   % (where, cycle, block['label']))
                parse_slot(program, word, text, where)
        words.append(word)
    if words[0].cycle != 0:
        empty = Word(block['line'])
        empty.cycle = 0
        words.insert(0, empty)
    # a bare jnz merges into the word before it as that word's delay
    if len(words) > 1:
        tail = words[-1]
        kinds = [item[0] for item in tail.control]
        previous = words[-2]
        if tail.fma is None and tail.slot is None and kinds == ['jnz'] \
                and not any(item[0] in ('jnz', 'end') for item in previous.control) \
                and tail.cycle - previous.cycle - 1 <= 7:
            previous.control.append(tail.control[0])
            previous.merged_end = tail.cycle
            words.pop()
    placed = []
    for position, word in enumerate(words):
        end = getattr(word, 'merged_end', word.cycle)
        following = words[position + 1].cycle if position + 1 < len(words) else last + 1
        gap = following - end - 1
        if getattr(word, 'merged_end', None) is not None:
            gap = word.merged_end - word.cycle
        else:
            gap = following - word.cycle - 1
        word.delay = min(gap, 7)
        placed.append(word)
        remaining = gap - word.delay
        cycle = word.cycle + word.delay + 1
        while remaining > 0:
            filler = Word(word.line)
            filler.cycle = cycle
            filler.delay = min(remaining - 1, 7)
            placed.append(filler)
            cycle += filler.delay + 1
            remaining -= filler.delay + 1
    placed[0].label = block['label']
    if block['label'] in program.labels:
        raise AsmError('label %s defined twice' % block['label'])
    program.labels[block['label']] = len(program.words)
    program.words.extend(placed)


def layout(program):
    if len(program.words) > ROM_DEPTH:
        raise AsmError('program has %d words, ROM holds %d' % (len(program.words), ROM_DEPTH))
    program.rom = []
    for word in program.words:
        fields = {'c_delay': word.delay}
        buffer_use = None

        def use_buffer(operand):
            nonlocal buffer_use
            if operand.kind in ('cell', 'array'):
                address = (operand.index, operand.offset)
                if buffer_use is not None and buffer_use != address:
                    raise AsmError('line %d: two buffer addresses in one word' % word.line)
                buffer_use = address

        if word.fma:
            fma = word.fma
            fields.update(f_en=1, f_a=fma['a'].code, f_b=fma['b'].code, f_c=fma['c'].code,
                          f_negp=int(fma['negp']), f_negc=int(fma['negc']),
                          f_we=int(fma['write']))
            if fma['write']:
                fields['f_dst'] = program.registers[fma['dst']]
            for key in 'abc':
                use_buffer(fma[key])
        if word.slot:
            slot = word.slot
            fields['s_op'] = SLOT_OPS[slot['op']]
            if slot['src'] is not None:
                fields['s_src'] = slot['src'].code
                use_buffer(slot['src'])
            if slot['write']:
                fields['s_we'] = 1
                fields['s_dst'] = program.registers[slot['dst']]
            if slot['moment'] is not None:
                fields['s_off'] = slot['moment']
            if slot['address'] is not None:
                fields['s_idx'] = slot['address'][0]
                fields['s_off'] = slot['address'][1] % 64
        if buffer_use is not None:
            fields['b_idx'], fields['b_off'] = buffer_use
        for item in word.control:
            if item[0] == 'set':
                if fields.get('c_set'):
                    raise AsmError('line %d: two loads in one word' % word.line)
                fields['c_set'], fields['c_val'] = item[1], item[2]
            elif item[0] == 'inc':
                fields['c_inc'] = fields.get('c_inc', 0) | item[1]
            elif item[0] == 'jnz':
                if item[2] not in program.labels:
                    raise AsmError('line %d: unknown label %s' % (word.line, item[2]))
                fields['c_jmp'], fields['c_addr'] = item[1], program.labels[item[2]]
            elif item[0] == 'end':
                if word.fma or word.slot or word.delay:
                    raise AsmError('line %d: END is a bare word' % word.line)
                fields['c_jmp'] = JMP_END
        if fields.get('c_jmp') in (JNZ_C0, JNZ_C1) and fields.get('c_set') == 4 + fields['c_jmp']:
            raise AsmError('line %d: jnz on the counter the word loads' % word.line)
        word.fields = fields
        program.rom.append(encode(fields))


def control_trace(rom, limit=4000):
    """Issue sequence of the program: (cycle, address, index registers at issue)."""
    pc = 0
    cycle = START_CYCLE
    index = [0, 0, 0, 0]
    counter = [0, 0]
    trace = []
    while True:
        if len(trace) > limit:
            raise AsmError('program does not reach END')
        fields = decode(rom[pc])
        trace.append((cycle, pc, tuple(index)))
        if fields['c_jmp'] == JMP_END:
            return trace
        for k in range(4):
            if fields['c_inc'] >> k & 1:
                index[k] = (index[k] + 1) % 64
        if 1 <= fields['c_set'] <= 4:
            index[fields['c_set'] - 1] = fields['c_val']
        elif fields['c_set'] in (5, 6):
            counter[fields['c_set'] - 5] = fields['c_val']
        cycle += 1 + fields['c_delay']
        if fields['c_jmp'] in (JNZ_C0, JNZ_C1):
            number = fields['c_jmp'] - 1
            if counter[number]:
                counter[number] -= 1
                pc = fields['c_addr']
                continue
        pc += 1
        if pc >= len(rom):
            raise AsmError('program runs past its last word')


class Instance:
    def __init__(self, name, serial, issue, arrival, register, line):
        self.name = name
        self.serial = serial
        self.issue = issue
        self.arrival = arrival
        self.register = register
        self.line = line
        self.reads = 0
        self.last_read = None


def check(program, trace):
    """Checks the schedule on the issue sequence. Returns (errors, statistics)."""
    errors = []
    instances = {}               # name -> list of Instance in issue order
    register = [None] * 32       # Instance held, as of the end of the previous cycle
    in_flight = {}               # register -> writes issued and not yet landed
    arrivals = {}                # cycle -> list of (port, Instance)
    fma_bus = {}                 # cycle -> Instance on the FMA result bus
    slot_bus = {}                # cycle -> Instance on the second-slot result bus
    buffer = ['cell'] * 64       # tag of every buffer word
    buffer_written = [None] * 64
    scratch_live = {}
    last_bin = None
    serial = 0
    live_peak = 0
    scratch_peak = 0
    reads_peak = 0
    register_history = []
    processed = trace[0][0] - 1

    def error(line, cycle, message):
        if len(errors) < 200:
            errors.append('line %d, cycle %d: %s' % (line, cycle, message))

    def resolve(operand, cycle, line):
        history = instances.get(operand.name, [])
        issued = [item for item in history if item.issue < cycle]
        if not issued:
            error(line, cycle, 'read of %s before any write' % operand.name)
            return
        target = issued[-1]
        if target.arrival > cycle:
            error(line, cycle, 'read of %s before the producer\'s latency (issued %d, ready %d)'
                  % (operand.name, target.issue, target.arrival))
            return
        number = operand.code - REG0
        flight = [item for item in in_flight.get(number, []) if item.issue < cycle < item.arrival]
        if flight:
            error(line, cycle, 'r%d read while a write of %s (issued %d) is in flight'
                  % (number, flight[0].name, flight[0].issue))
        held = register[number]
        if held is not target:
            what = 'nothing' if held is None else '%s (issued %d)' % (held.name, held.issue)
            error(line, cycle, 'register r%d holds %s, not %s (issued %d): overwritten before '
                  'a scheduled read' % (operand.code, what, operand.name, target.issue))
            return
        target.reads += 1
        target.last_read = cycle

    for cycle, address, index in trace:
        word = program.words[address]
        line = word.line

        # results up to this cycle, those of this cycle forwarded to its reads
        for step in range(processed + 1, cycle + 1):
            landing = arrivals.pop(step, [])
            ports = {}
            for port, item in landing:
                if port in ports:
                    error(item.line, step, 'two results on write port %d (%s, %s)'
                          % (port, ports[port].name, item.name))
                ports[port] = item
            written = {}
            for port, item in landing:
                if item.register is None:
                    continue
                if item.register in written:
                    error(item.line, step, 'both write ports write r%d' % item.register)
                written[item.register] = item
                register[item.register] = item
        processed = cycle

        # operands
        register_reads = 0
        operands = []
        if word.fma:
            operands += [('f_a', word.fma['a']), ('f_b', word.fma['b']), ('f_c', word.fma['c'])]
        if word.slot and SLOT_OPS[word.slot['op']] in SLOT_READS_SRC:
            operands.append(('s_src', word.slot['src']))
        for field, operand in operands:
            if operand.kind == 'reg':
                register_reads += 1
                resolve(operand, cycle, line)
            elif operand.kind == 'tap':
                bus = fma_bus if operand.field == 'p' else slot_bus
                item = bus.get(cycle - operand.offset)
                if item is None or item.name != operand.name:
                    have = 'nothing' if item is None else item.name
                    error(line, cycle, 'tap %s%d holds %s, not %s' % (operand.field,
                                                                     operand.offset, have,
                                                                     operand.name))
                else:
                    item.reads += 1
                    item.last_read = max(item.last_read or 0, cycle)
            elif operand.kind in ('cell', 'array'):
                where = (index[operand.index] + operand.offset) % 64
                if operand.kind == 'cell':
                    if buffer[where] != 'cell':
                        error(line, cycle, 'cell %d read after it was overwritten' % where)
                else:
                    base, size = program.arrays[operand.name]
                    if not base <= where < base + size:
                        error(line, cycle, 'address %d outside array %s' % (where, operand.name))
                    if buffer[where] != operand.name:
                        error(line, cycle, 'buffer word %d holds %s, not %s'
                              % (where, buffer[where], operand.name))
                    else:
                        scratch_live[where] = cycle
        if word.fma and word.slot and SLOT_OPS[word.slot['op']] in SLOT_READS_SRC:
            if word.fma['c'].kind == 'reg' and word.slot['src'].kind == 'reg':
                error(line, cycle, 'FMA c and second-slot operand both need read port 2')
        reads_peak = max(reads_peak, register_reads)
        if register_reads > 3:
            error(line, cycle, '%d register reads' % register_reads)

        # issue
        if word.fma:
            serial += 1
            target = program.registers[word.fma['dst']] if word.fma['write'] else None
            item = Instance(word.fma['dst'], serial, cycle, cycle + FMA_LATENCY, target, line)
            instances.setdefault(item.name, []).append(item)
            if target is not None:
                in_flight.setdefault(target, []).append(item)
            arrivals.setdefault(item.arrival, []).append((0, item))
            fma_bus[item.arrival] = item
        if word.slot:
            code = SLOT_OPS[word.slot['op']]
            if code in SLOT_LATENCY:
                serial += 1
                target = program.registers[word.slot['dst']] if word.slot['write'] else None
                item = Instance(word.slot['dst'], serial, cycle, cycle + SLOT_LATENCY[code],
                                target, line)
                instances.setdefault(item.name, []).append(item)
                if target is not None:
                    in_flight.setdefault(target, []).append(item)
                if item.arrival in slot_bus:
                    error(line, cycle, 'second-slot result bus already carries %s in cycle %d'
                          % (slot_bus[item.arrival].name, item.arrival))
                arrivals.setdefault(item.arrival, []).append((1, item))
                slot_bus[item.arrival] = item
            if code == SLOT_OPS['bin']:
                where = (index[word.slot['address'][0]] + word.slot['address'][1]) % 64
                if buffer[where] != 'cell':
                    error(line, cycle, 'BIN of cell %d after it was overwritten' % where)
                last_bin = cycle
            if code == SLOT_OPS['cvb'] and last_bin is not None and cycle - last_bin < 2:
                error(line, cycle, 'CVB %d cycles after a BIN' % (cycle - last_bin))
            if code == SLOT_OPS['sts']:
                where = (index[word.slot['address'][0]] + word.slot['address'][1]) % 64
                base, size = program.arrays[word.slot['array']]
                if not base <= where < base + size:
                    error(line, cycle, 'store outside array %s' % word.slot['array'])
                previous = buffer[where]
                buffer[where] = word.slot['array']
                buffer_written[where] = cycle
        if word.fields.get('c_jmp') == JMP_END:
            for number, name in OUTPUT_REGISTERS.items():
                held = register[number]
                if written.get(number) is not None:
                    held = written[number]
                if held is None or held.name != name:
                    error(line, cycle, 'r%d holds %s at END, not %s'
                          % (number, None if held is None else held.name, name))
                else:
                    held.reads += 1
                    held.last_read = cycle
            pending = [item for items in arrivals.values() for _, item in items]
            if pending:
                error(line, cycle, '%d results still in flight at END' % len(pending))
        register_history.append((cycle, list(register)))
        scratch_peak = max(scratch_peak, sum(1 for tag in buffer if tag != 'cell'))

    # live register values: from arrival to last read
    events = []
    dead = []
    for items in instances.values():
        for item in items:
            if item.register is None:
                continue
            if item.reads == 0:
                dead.append(item)
                continue
            events.append((item.arrival, 1))
            events.append((item.last_read + 1, -1))
    live = 0
    for _, step in sorted(events):
        live += step
        live_peak = max(live_peak, live)
    if live_peak > 32:
        errors.append('%d live register values' % live_peak)
    end_cycle = trace[-1][0]
    statistics = dict(end=end_cycle, fit_cycles=end_cycle + 1, words=len(program.words),
                      live_peak=live_peak, scratch_peak=scratch_peak, reads_peak=reads_peak,
                      dead=len(dead), dead_names=sorted({item.name for item in dead}),
                      fma=sum(1 for c, a, i in trace if program.words[a].fma),
                      slot=sum(1 for c, a, i in trace if program.words[a].slot))
    return errors, statistics


def write_rom(program, path, source_name):
    lines = ['// generated by model/fitasm.py from %s, do not edit' % source_name,
             'module fit_rom (',
             '    input  wire [8:0]  rom_addr,',
             '    output reg  [85:0] rom_word,',
             '    input  wire [3:0]  const_index,',
             '    output reg  [31:0] const_value',
             ');',
             '',
             '    always @* begin',
             '        case (rom_addr)']
    for address, word in enumerate(program.rom):
        lines.append("            9'd%d: rom_word = 86'h%022x;" % (address, word))
    lines += ["            default: rom_word = 86'h0;",
              '        endcase',
              '    end',
              '',
              '    always @* begin',
              '        case (const_index)']
    for index, (name, bits) in enumerate(program.constants):
        lines.append("            4'd%d: const_value = 32'h%08x;" % (index, bits))
    lines += ["            default: const_value = 32'h0;",
              '        endcase',
              '    end',
              '',
              'endmodule',
              '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def assemble(path=DEFAULT_PROGRAM):
    with open(path) as handle:
        return parse(handle.read())


def listing(program, trace):
    rows = []
    for cycle, address, index in trace:
        rows.append('%5d  %3d  %s' % (cycle, address, program.words[address].line))
    return '\n'.join(rows)


DIRECTED_HEAD = """
.reg r1 a n
.reg r2 b
.reg r3 c
.reg r28 px
.reg r29 py
.reg r30 chi2_1
.reg r31 chi2_2
main:
@0  cvm a = s0
@1  cvm b = sx
@2  cvm c = sy
"""

DIRECTED_TAIL = """
@30 mov px = #one
@31 mov py = #one
@32 mov chi2_1 = #one
@33 mov chi2_2 = #one
@34 end
"""

DIRECTED = [
    ('a clean program', '', None),
    ('rcp and gauss two cycles apart', '@10 rcp (r) = a\n@12 gauss (g) = b\n',
     'two results on write port 1'),
    ('read before the producer\'s latency', '@10 fma c = a * b\n@14 fma (d) = c * #one\n',
     "read of c before the producer's latency"),
    ('overwrite before a scheduled read', '@10 fma n = b * c\n@20 fma (d) = a * #one\n',
     'overwritten before a scheduled read'),
    ('read while a write is in flight', '@10 fma n = b * c\n@12 fma (d) = a * #one\n',
     'in flight'),
    ('four register reads', '@10 fma (d) = a * b + c\n@10 rcp (e) = a\n',
     'both need read port 2'),
    ('stale tap', '@10 fma (d) = a * b\n@19 rcp (e) = p0(d)\n', 'tap p0 holds'),
]


def self_test():
    failures = 0
    for name, body, expected in DIRECTED:
        program = parse(DIRECTED_HEAD + body + DIRECTED_TAIL)
        errors, _ = check(program, control_trace(program.rom))
        if expected is None:
            good = not errors
        else:
            good = any(expected in message for message in errors)
        failures += not good
        print('%-40s %s' % (name, 'caught' if good and expected else 'clean' if good
                            else 'MISSED: %s' % errors))
    print('%d passed, %d failed' % (len(DIRECTED) - failures, failures))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument('program', nargs='?', default=DEFAULT_PROGRAM)
    parser.add_argument('-o', '--rom', help='write the ROM module to this file')
    parser.add_argument('--self-test', action='store_true',
                        help='check that the checker catches directed faults')
    parser.add_argument('--compare', metavar='ROM',
                        help='fail unless this ROM module is the one the program assembles to')
    args = parser.parse_args(argv)
    if args.self_test:
        return 1 if self_test() else 0
    try:
        program = assemble(args.program)
        trace = control_trace(program.rom)
    except (AsmError, ValueError) as failure:
        print('error: %s' % failure)
        return 1
    errors, stats = check(program, trace)
    for message in errors:
        print('error: %s' % message)
    print('words: %d of %d, constants: %d of 16' % (stats['words'], ROM_DEPTH,
                                                   len(program.constants)))
    print('issued: %d FMA, %d second-slot operations' % (stats['fma'], stats['slot']))
    print('peaks: %d live registers, %d scratch words, %d register reads a cycle'
          % (stats['live_peak'], stats['scratch_peak'], stats['reads_peak']))
    if stats['dead']:
        print('unread results: %d (%s)' % (stats['dead'], ', '.join(stats['dead_names'])))
    print('schedule: %d cycles' % stats['fit_cycles'])
    if errors:
        print('schedule check FAILED: %d errors' % len(errors))
        return 1
    source = os.path.relpath(os.path.abspath(args.program),
                             os.path.join(HERE, '..')).replace(os.sep, '/')
    if args.rom:
        write_rom(program, args.rom, source)
    if args.compare:
        import tempfile
        with tempfile.TemporaryDirectory() as folder:
            fresh = os.path.join(folder, 'fit_rom.v')
            write_rom(program, fresh, source)
            with open(fresh) as handle, open(args.compare) as committed:
                if handle.read() != committed.read():
                    print('%s differs from the assembled program' % args.compare)
                    return 1
        print('%s matches the assembled program' % args.compare)
    print('schedule check passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
