#!/usr/bin/env python3
import argparse
import json
import re
import sys
import types

LIMIT = 400
PATTERN_BITS = 64

# pins that drive a net, on the kit's cells and the memory
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
# spare flops stay off the chains until a metal change takes one
SPARE = re.compile(r"^spare_\d+_\d+$")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDFL)")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w+_ASAP7_75t_(L|R|SL)$")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, sized, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif sized is not None:
            tokens.append(("const", sized))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("mark", mark))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        if any(c in "xXzZ?" for c in digits):
            raise NetlistError(f"constant {text} is not binary")
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in digits]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.at = 0
        self.source = source

    def peek(self, offset=0):
        index = self.at + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise NetlistError(f"{self.source}: expected {value or kind}, found {token[1]!r} "
                               f"at token {self.at}")
        self.at += 1
        return token[1]

    def is_mark(self, value):
        return self.peek() == ("mark", value)

    def number(self):
        return int(self.take("num"))

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek() != ("id", "module"):
                raise NetlistError(f"{self.source}: text outside a module: {self.peek()[1]!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("id", "module")
        module = Module(self.take("id"))
        if self.is_mark("("):
            self.take()
            while not self.is_mark(")"):
                module.ports.append(self.take("id"))
                if self.is_mark(","):
                    self.take()
            self.take()
        self.take("mark", ";")
        while self.peek() != ("id", "endmodule"):
            keyword = self.peek()
            if keyword[0] == "end":
                raise NetlistError(f"{self.source}: module {module.name} has no end")
            if keyword[1] in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif keyword[1] == "assign":
                self.take()
                left = self.expression(module)
                self.take("mark", "=")
                right = self.expression(module)
                self.take("mark", ";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif keyword[0] == "id":
                self.instance(module)
            else:
                raise NetlistError(f"{self.source}: unexpected {keyword[1]!r} in {module.name}")
        self.take()
        return module

    def declaration(self, module):
        kind = self.take("id")
        span = None
        if self.is_mark("["):
            self.take()
            msb = self.number()
            self.take("mark", ":")
            lsb = self.number()
            self.take("mark", "]")
            span = (msb, lsb)
        while True:
            name = self.take("id")
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if not self.is_mark(","):
                break
            self.take()
        self.take("mark", ";")

    def instance(self, module):
        cell = self.take("id")
        if self.is_mark("#"):
            raise NetlistError(f"{self.source}: parameters on an instance of {cell}")
        name = self.take("id")
        self.take("mark", "(")
        pins = {}
        while not self.is_mark(")"):
            self.take("mark", ".")
            pin = self.take("id")
            self.take("mark", "(")
            pins[pin] = [] if self.is_mark(")") else self.expression(module)
            self.take("mark", ")")
            if self.is_mark(","):
                self.take()
        self.take()
        self.take("mark", ";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        if self.is_mark("{"):
            self.take()
            if self.peek()[0] == "num" and self.peek(1) == ("mark", "{"):
                count = self.number()
                self.take()
                inner = self.expression(module)
                self.take("mark", "}")
                self.take("mark", "}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if not self.is_mark(","):
                    break
                self.take()
            self.take("mark", "}")
            return bits
        kind, value = self.peek()
        if kind == "const":
            self.take()
            return constant_bits(value)
        name = self.take("id")
        if self.is_mark("["):
            self.take()
            msb = self.number()
            if self.is_mark(":"):
                self.take()
                lsb = self.number()
                self.take("mark", "]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("mark", "]")
            return [f"{name}[{msb}]"]
        return module.bits(name)


def read_module(path, name=None):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = Parser(tokenize(text), path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    if name is None:
        if len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, name the level")
        return next(iter(modules.values()))
    if name not in modules:
        raise NetlistError(f"{path}: no module {name}")
    return modules[name]


def port_bits(module, name):
    if name not in module.direction:
        return []
    # bit i of a port is its element i, whatever order the range is declared in
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        return [f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
    return [name]


# a connection lists its bits from the top one down
def pin_bits(pins, pin, width):
    bits = pins.get(pin, [])
    if len(bits) != width:
        raise NetlistError(f"pin {pin} has {len(bits)} bits connected, the block has {width}")
    return list(reversed(bits))


class Chains:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.scan_flops = set()
        self.plain_sequential = []
        self.block_instances = {}
        for left, right in module.assigns:
            self.drive(left, ("assign", right))
        for cell, name, pins in module.instances:
            if cell in blocks:
                self.block_instances[name] = (cell, pins)
                block = blocks[cell]
                for pin, bits in pins.items():
                    if block.module.direction.get(pin) != "output":
                        continue
                    width = len(port_bits(block.module, pin))
                    for index, net in enumerate(pin_bits(pins, pin, width)):
                        self.drive(net, ("block", name, pin, index))
                continue
            if SCAN_FLOP.match(cell) and not SPARE.match(name):
                self.scan_flops.add(name)
            elif PLAIN_SEQUENTIAL.match(cell):
                self.plain_sequential.append(name)
            for pin, bits in pins.items():
                if pin in CELL_OUTPUTS:
                    for net in bits:
                        self.drive(net, ("cell", cell, name, pin, pins))

    def drive(self, net, source):
        if net.startswith("1'b"):
            return
        if net in self.drivers:
            raise NetlistError(f"{self.module.name}: net {net} has two drivers")
        self.drivers[net] = source

    # back from a scan output to its scan input
    def trace(self, net):
        inputs = set(port_bits(self.module, "scan_in"))
        flops = []
        blocks = []
        invert = 0
        seen = set()
        while net not in inputs:
            if net in seen:
                raise NetlistError(f"{self.module.name}: the chain loops at {net}")
            seen.add(net)
            source = self.drivers.get(net)
            if source is None:
                raise NetlistError(f"{self.module.name}: net {net} on a chain has no driver")
            if source[0] == "assign":
                net = source[1]
                continue
            if source[0] == "block":
                _, name, pin, index = source
                cell, pins = self.block_instances[name]
                block = self.blocks[cell]
                if pin != "scan_out":
                    raise NetlistError(f"{self.module.name}: a chain leaves {name} on {pin}")
                inner = block.chains[index]
                blocks.append(f"{name}/{inner['out']}")
                invert ^= inner["invert"]
                flops.extend(f"{name}/{flop}" for flop in inner["flops"])
                width = len(port_bits(block.module, "scan_in"))
                source_index = int(re.search(r"\[(\d+)\]$", inner["in"]).group(1)) if "[" in inner["in"] else 0
                net = pin_bits(pins, "scan_in", width)[source_index]
                continue
            _, cell, name, pin, pins = source
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(name)
                invert ^= 1
                net = self.single(pins, "SI", name)
            elif BUFFER.match(cell):
                net = self.single(pins, "A", name)
            elif INVERTER.match(cell):
                invert ^= 1
                net = self.single(pins, "A", name)
            else:
                raise NetlistError(f"{self.module.name}: the chain to {net} passes through {cell} {name}")
        flops.reverse()
        blocks.reverse()
        return net, flops, invert, blocks

    # the input port that clocks a net, through buffers, inverters and clock gates
    def clock_root(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if self.module.direction.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                return net
            source = self.drivers.get(net)
            if source is None:
                return None
            if source[0] == "assign":
                net = source[1]
                continue
            if source[0] != "cell":
                return None
            _, cell, name, pin, pins = source
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins.get("A", [""])[0]
            elif cell.startswith("ICG") and pin == "GCLK":
                net = pins.get("CLK", [""])[0]
            else:
                return None
        return None

    @staticmethod
    def single(pins, pin, name):
        bits = pins.get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{name} has no single net on {pin}")
        if bits[0].startswith("1'b"):
            raise NetlistError(f"{name}/{pin} is tied to {bits[0]}")
        return bits[0]


def analyse(path, name, blocks):
    module = read_module(path, name)
    if "scan_in" not in module.direction or "scan_out" not in module.direction:
        raise NetlistError(f"{path}: {module.name} has no scan_in and scan_out ports")
    chains = Chains(module, blocks)
    found = []
    for out in port_bits(module, "scan_out"):
        source, flops, invert, crossed = chains.trace(out)
        found.append({"in": source, "out": out, "flops": flops, "length": len(flops),
                      "invert": invert, "blocks": crossed})
    cells = {name: pins for _, name, pins in module.instances}
    unclocked = [flop for chain in found for flop in chain["flops"] if "/" not in flop
                 and chains.clock_root(cells[flop].get("CLK", [""])[0]) != "clk"]
    return types.SimpleNamespace(module=module, chains=found, scan_flops=chains.scan_flops,
                                 plain_sequential=chains.plain_sequential,
                                 block_instances=chains.block_instances, unclocked=unclocked)


def write_bench(path, level, module, chains, netlist):
    inputs = port_bits(module, "scan_in")
    index_of = {net: index for index, net in enumerate(inputs)}
    longest = max(chain["length"] for chain in chains)
    cycles = longest + PATTERN_BITS
    lines = [f"// generated by scripts/scan_chains.py from {netlist}", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    lines.append(f"    localparam CHAINS = {len(chains)};")
    lines.append(f"    localparam INPUTS = {len(inputs)};")
    lines.append(f"    localparam CYCLES = {cycles};")
    lines.append(f"    localparam PATTERN_BITS = {PATTERN_BITS};")
    lines.append("    localparam real PERIOD_NS = 10.0;")
    lines.append("")

    def table(name, values):
        lines.append(f"    int {name} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};")

    table("length", [chain["length"] for chain in chains])
    table("invert", [chain["invert"] for chain in chains])
    table("source", [index_of[chain["in"]] for chain in chains])
    table("sink", [int(re.search(r"(\d+)\]$", chain["out"]).group(1)) if "[" in chain["out"] else 0
                   for chain in chains])
    lines.append("")
    lines.append("    reg clk = 1'b1;")
    lines.append("    reg [INPUTS-1:0] scan_in = '0;")
    lines.append(f"    wire [{len(port_bits(module, 'scan_out')) - 1}:0] scan_out;")
    lines.append("    reg [INPUTS-1:0] applied [0:CYCLES];")
    lines.append("    integer edges = 0;")
    lines.append("    integer errors = 0;")
    lines.append("    integer compared = 0;")
    lines.append("")
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port == "clk":
            connections.append(".clk (clk)")
        elif port == "scan_en":
            connections.append(".scan_en (1'b1)")
        elif port == "rst_n":
            connections.append(".rst_n (1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in (scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out (scan_out)")
        elif direction == "input":
            connections.append(f".{port} ('0)")
        else:
            connections.append(f".{port} ()")
    lines.append(f"    {level} dut (")
    lines.append(",\n".join(f"        {connection}" for connection in connections))
    lines.append("    );")
    lines.append("""
    always #(PERIOD_NS / 2.0) clk = ~clk;

    // a new random bit on every input before each edge
    always @(negedge clk) begin
        if (edges < CYCLES) begin
            scan_in = {INPUTS{1'b0}};
            for (int bit_index = 0; bit_index < INPUTS; bit_index++)
                scan_in[bit_index] = $urandom & 1;
            applied[edges + 1] = scan_in;
        end
    end

    always @(posedge clk) begin
        edges <= edges + 1;
    end

    // after edge m a chain of n flops shows the bit applied before edge m - n + 1, and nothing
    // known before its first bit has arrived
    always @(negedge clk) begin
        if (edges >= 1) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int first = edges - length[chain] + 1;
                automatic logic seen = scan_out[sink[chain]];
                if (first < 1) begin
                    if (!$isunknown(seen) && errors < 20) begin
                        errors++;
                        $error("chain %0d (scan_out[%0d]): known after %0d edges, its length is %0d",
                               chain, sink[chain], edges, length[chain]);
                    end
                end else if (first <= PATTERN_BITS) begin
                    compared++;
                    if (seen !== (applied[first][source[chain]] ^ invert[chain][0])) begin
                        errors++;
                        if (errors <= 20)
                            $error("chain %0d (scan_in[%0d] to scan_out[%0d]): bit %0d arrived as %b after %0d edges",
                                   chain, source[chain], sink[chain], first, seen, edges);
                    end
                end
            end
        end
    end

    initial begin
        wait (edges == CYCLES);
        @(negedge clk);
        #(PERIOD_NS / 4.0);
        if (compared != CHAINS * PATTERN_BITS) begin
            errors++;
            $error("%0d bits compared, %0d expected", compared, CHAINS * PATTERN_BITS);
        end
        if (errors == 0)
            $display("scan shift: PASS, %0d chains, %0d bits each, %0d edges", CHAINS, PATTERN_BITS, CYCLES);
        else
            $display("scan shift: FAIL, %0d errors", errors);
        $finish;
    end

endmodule""")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--level", help="module name, if the file holds several")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="a hardened block's own netlist, whose chains the level's pass through")
    parser.add_argument("--bench", help="write the shift testbench here")
    parser.add_argument("--json", help="write the chains here")
    args = parser.parse_args()

    try:
        blocks = {}
        for entry in args.block:
            name, _, path = entry.partition("=")
            if not path:
                raise NetlistError(f"--block {entry}: give NAME=NETLIST")
            blocks[name] = analyse(path, name, {})
        level = analyse(args.netlist, args.level, blocks)
    except NetlistError as error:
        print(f"scan chains: FAIL {error}")
        return 1

    faults = []
    chains = level.chains
    print(f"scan chains of {level.module.name} in {args.netlist}")
    print(f"{'chain':>5}  {'scan_in':<14} {'scan_out':<14} {'flops':>6}  {'inverts':<7} through")
    for number, chain in enumerate(chains):
        through = ", ".join(chain["blocks"]) or "-"
        print(f"{number:>5}  {chain['in']:<14} {chain['out']:<14} {chain['length']:>6}  "
              f"{'yes' if chain['invert'] else 'no':<7} {through}")
        if chain["length"] == 0:
            faults.append(f"{chain['out']} is wired straight to {chain['in']}")
        if chain["length"] > LIMIT:
            faults.append(f"{chain['out']} holds {chain['length']} flops, over {LIMIT}")

    # a spare flip-flop that a metal change linked into a chain, and what it did to that chain
    for number, chain in enumerate(chains):
        for flop in chain["flops"]:
            if SPARE.match(flop):
                print(f"scan chains: chain {number} ({chain['in']} to {chain['out']}) holds the spare {flop}, "
                      f"linked in by a change: {chain['length']} flops, {'inverting' if chain['invert'] else 'not inverting'}")

    sources = [chain["in"] for chain in chains]
    for source in sorted(set(sources)):
        if sources.count(source) > 1:
            faults.append(f"{source} feeds {sources.count(source)} scan outputs")

    own = {flop for chain in chains for flop in chain["flops"] if "/" not in flop}
    off = level.scan_flops - own
    if off:
        faults.append(f"{len(off)} scan flops on no chain, such as {sorted(off)[0]}")
    if level.unclocked:
        faults.append(f"{len(level.unclocked)} flops on chains get no clock from clk, such as "
                      f"{level.unclocked[0]}")
    if level.plain_sequential:
        faults.append(f"{len(level.plain_sequential)} sequential cells without scan, such as "
                      f"{level.plain_sequential[0]}")
    used = {crossed for chain in chains for crossed in chain["blocks"]}
    for instance, (cell, _) in sorted(level.block_instances.items()):
        missing = [chain["out"] for chain in blocks[cell].chains if f"{instance}/{chain['out']}" not in used]
        if missing:
            faults.append(f"{len(missing)} chains of {instance} reach no scan output, such as {missing[0]}")

    lengths = [chain["length"] for chain in chains]
    total = sum(lengths)
    print(f"scan chains: {len(chains)} chains, {total} flops on them ({len(own)} the level's own), "
          f"longest {max(lengths)}, shortest {min(lengths)}")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump([{key: chain[key] for key in ("in", "out", "length", "invert", "blocks")}
                       for chain in chains], handle, indent=1)
    if args.bench:
        write_bench(args.bench, level.module.name, level.module, chains, args.netlist)

    for fault in faults:
        print(f"scan chains: FAIL {fault}")
    if faults:
        return 1
    print("scan chains: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
