#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

BUFFER = r"(BUFx|HB\d)"
INVERTER = r"(INVx|CKINVDC)"
REPEATER = rf"({BUFFER}|{INVERTER})"
FLOP = r"(SDF|DFF|DHL|DLL|ASYNC_DFF)"

# repair's own names for what it inserts, in the order of the table
REPAIR_PREFIXES = ["input", "output", "load_slew", "max_cap", "max_length", "fanout", "wire", "split",
                   "rebuffer", "clone", "remap"]
LOGIC_REPAIRS = {"clone", "remap"}

# (kind, instance name, master); the first rule whose name matches decides, and its master must match
RULES = [
    ("taps", r"TAP_TAPCELL_ROW_\d+(_\d+)*", r"TAPCELL"),
    ("row ends", r"PHY_EDGE_ROW_\d+(_\d+)*_(Left|Right)_\d+", r"TAPCELL"),
    ("fill", r"FILLER_\d+_\d+", r"FILLER"),
    ("decap", r"FILLER_\d+_\d+", r"DECAP"),
    ("tiles", r"u_tile\[\d+\]\.u_fit", r"fit_tile\w*$"),
    ("memories", r"u_mem\[\d+\]\.u_layer\.u_ram", r"fakeram_"),
    ("spares", r"spare_\d+_(\d+|tie)", r"."),
    ("tie cells", r".*", r"TIE(HI|LO)"),
    ("clock gates", r".*", r"ICG"),
    ("clock buffers", r"clkbuf_.*", REPEATER),
    ("hold buffers", r"hold\d+", BUFFER),
    ("ECO buffers", r"eco_buffer_\d+", BUFFER),
    ("scan output buffers", r"scan_out_buffer_\d+", BUFFER),
    ("planned repeaters", r"long_wire_\d+_\d+", BUFFER),
] + [
    (f"repair: {prefix}", rf"{prefix}\d+", r"." if prefix in LOGIC_REPAIRS else REPEATER)
    for prefix in REPAIR_PREFIXES
] + [
    ("synthesized flip-flops", r".*\$_\w+_", FLOP),
    ("synthesized flip-flops", r"_\d+_", FLOP),
    ("synthesized logic", r"_\d+_", r"[A-Z]"),
]
RULES = [(kind, re.compile(name), re.compile(master)) for kind, name, master in RULES]

PHYSICAL = ["taps", "row ends", "fill", "decap"]
MACROS = ["tiles", "memories"]
ORDER = ["synthesized flip-flops", "synthesized logic", "clock buffers", "clock gates"] + \
    [f"repair: {prefix}" for prefix in REPAIR_PREFIXES] + \
    ["hold buffers", "ECO buffers", "planned repeaters", "scan output buffers", "tie cells", "spares"] + MACROS + PHYSICAL


class Fault(Exception):
    pass


def config_lines(path):
    """Lines of a flow configuration, with the files that it includes from the flow folder in place."""
    flow = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*include\s+\$\(FLOW_DIR\)/(\S+)\s*$", line)
            if match:
                yield from config_lines(os.path.join(flow, match.group(1)))
            else:
                yield line


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Fault(f"cannot read {path}: {error}")
        macro = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"outputs": set(), "area": 0.0}
                elif macro and words[:1] == ["SIZE"] and len(words) >= 4 and pin is None:
                    masters[macro]["area"] = float(words[1]) * float(words[3])
                elif macro and words[:1] == ["PIN"] and len(words) >= 2:
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    masters[macro]["outputs"].add(pin)
                elif macro and words[:1] == ["END"] and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters


# statements of COMPONENTS, PINS and NETS, without the nets' wiring
def sections(path):
    wanted = {"COMPONENTS", "PINS", "NETS"}
    section = None
    words = []
    wiring = False
    declared = found = 0
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            head = line.split(None, 2)
            if not head:
                continue
            if section is None:
                if head[0] in wanted and len(head) > 1 and head[1].isdigit():
                    section, declared, found = head[0], int(head[1]), 0
                elif head[0] == "DESIGN" and len(head) > 1:
                    yield "DESIGN", head[1:2]
                continue
            if head[0] == "END" and len(head) > 1 and head[1].strip() == section:
                if found != declared:
                    raise Fault(f"{path}: {section} declares {declared} and holds {found}")
                section = None
                continue
            if head[0] == "-":
                words = []
                wiring = False
            if not wiring:
                for word in line.split():
                    if word == ";":
                        break
                    if section == "NETS" and word == "+" and words and words[-1] == ")":
                        wiring = True
                        break
                    words.append(word)
            if line.rstrip().endswith(";"):
                if words:
                    found += 1
                    yield section, words
                words = []
                wiring = True
    if section:
        raise Fault(f"{path} ends inside {section}")


def read_def(path):
    design = {"name": None, "instances": {}, "ports": {}, "nets": {}}
    for section, words in sections(path):
        if section == "DESIGN":
            design["name"] = words[0]
        elif section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
            design["instances"][name] = (master, status)
        elif section == "PINS":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            design["ports"][unescape(words[1])] = direction
        elif section == "NETS":
            terminals = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                if words[index + 1] != "*":
                    terminals.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            design["nets"][unescape(words[1])] = terminals
    if design["name"] is None or not design["instances"]:
        raise Fault(f"{path} holds no design or no components")
    return design


def kind_of(name, master):
    named = None
    for kind, name_rule, master_rule in RULES:
        if name_rule.fullmatch(name):
            if master_rule.match(master):
                return kind
            if named is None and name_rule.pattern != ".*":
                named = kind
    if named:
        raise Fault(f"{name} is named as one of the {named} but is an instance of {master}")
    raise Fault(f"no kind for {name} ({master})")


def kinds(design, masters, path):
    counts = Counter()
    areas = Counter()
    of = {}
    faults = []
    for name, (master, status) in design["instances"].items():
        if status not in ("PLACED", "FIXED"):
            faults.append(f"{name} is {status or 'without a status'}")
            continue
        try:
            of[name] = kind_of(name, master)
        except Fault as fault:
            faults.append(str(fault))
            continue
        if master not in masters:
            faults.append(f"{name} is an instance of {master}, which no LEF holds")
            continue
        counts[of[name]] += 1
        areas[of[name]] += masters[master]["area"]
    if faults:
        shown = "\n  ".join(faults[:12])
        raise Fault(f"{path}: placed instances without a kind: {len(faults)}, for example\n  {shown}")
    return counts, areas, of


class Graph:
    def __init__(self, design, masters):
        self.design = design
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        missing = set()
        for net, terminals in design["nets"].items():
            for instance, pin in terminals:
                if instance == "PIN":
                    if design["ports"].get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = design["instances"][instance][0]
                if master not in masters:
                    missing.add(master)
                    continue
                self.pins[instance][pin] = net
                if pin in masters[master]["outputs"]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        if missing:
            raise Fault(f"no LEF for {', '.join(sorted(missing))}")

    def repeater(self, instance):
        return instance != "PIN" and re.match(REPEATER, self.design["instances"][instance][0])

    def root(self, instance):
        seen = {instance}
        while True:
            net = self.pins[instance].get("A")
            source = self.driver.get(net)
            if source is None:
                return (None, None, net)
            if not self.repeater(source[0]) or source[0] in seen:
                return source + (net,)
            instance = source[0]
            seen.add(instance)

    def sinks(self, instance):
        found = []
        stack = [instance]
        seen = {instance}
        while stack:
            for load in self.loads.get(self.pins[stack.pop()].get("Y"), []):
                if self.repeater(load[0]):
                    if load[0] not in seen:
                        seen.add(load[0])
                        stack.append(load[0])
                else:
                    found.append(load)
        return found


def source_structure(source, pin, masters, last_stage):
    if source == "PIN":
        if pin == "scan_en":
            return "scan enable tree"
        if pin.startswith("scan_"):
            return "scan chains"
        return "reset" if pin == "rst_n" else "ports"
    if source.startswith("u_tile["):
        return "tile scan chains to and from the ports" if pin.startswith("scan_out") \
            else "return bus, tiles to the group stage"
    if source.startswith("u_reset.") or "tile_rst_n" in source:
        return "reset"
    if last_stage and source.startswith(last_stage):
        return "dispatch bus, last stage to the tiles"
    if source.startswith(("u_db_pipe[", "u_dispatch.")):
        return "dispatch unit and earlier bus stages"
    if source.startswith(("u_rb_group.", "u_rb_join.")):
        return "return bus, group and join stages"
    if source.startswith("u_mem["):
        return "memories"
    if masters[source][0].startswith("TIE"):
        return "ties"
    return None


def sink_structure(name, pin):
    if name == "PIN":
        return "scan chains" if pin.startswith("scan_out") else "ports"
    if name.startswith("u_tile["):
        if pin.startswith("scan_in"):
            return "tile scan chains to and from the ports"
        if pin == "scan_en":
            return "scan enable tree"
        return "reset" if pin == "rst_n" else "dispatch bus, last stage to the tiles"
    if pin == "SE":
        return "scan enable tree"
    if pin == "SI":
        return "scan chains"
    if name.startswith("u_rb_group."):
        return "return bus, tiles to the group stage"
    if name.startswith("u_rb_join."):
        return "return bus, group and join stages"
    if name.startswith("u_db_pipe["):
        return "dispatch unit and earlier bus stages"
    if name.startswith("u_mem[") and name.endswith("u_ram"):
        return "memories"
    return None


def structure(graph, instance, last_stage):
    source, pin, net = graph.root(instance)
    if source is None:
        raise Fault(f"{instance} has no driver on {net}")
    sinks = {sink_structure(name, port) for name, port in graph.sinks(instance)}
    scan = {"scan enable tree", "scan chains", "tile scan chains to and from the ports"}

    # scan first, because a chain's hold buffers hang off functional flops
    if "tile scan chains to and from the ports" in sinks or \
            (source.startswith("u_tile[") and pin.startswith("scan_")):
        return "tile scan chains to and from the ports"
    if len(sinks) == 1 and sinks & scan:
        return sinks.pop()
    from_source = source_structure(source, pin, graph.design["instances"], last_stage)
    if from_source:
        return from_source
    if len(sinks) == 1 and None not in sinks:
        return sinks.pop()
    return "other logic"


def attribute(design, masters, of):
    graph = Graph(design, masters)
    stages = sorted({int(match.group(1)) for match in
                     (re.match(r"u_db_pipe\[(\d+)\]\.", name) for name in design["instances"]) if match})
    last_stage = f"u_db_pipe[{stages[-1]}]." if stages else None
    table = defaultdict(Counter)
    for instance, kind in of.items():
        if kind == "hold buffers":
            column = "hold"
        elif kind == "planned repeaters":
            column = "planned"
        elif kind.startswith("repair: ") and kind[len("repair: "):] not in LOGIC_REPAIRS:
            column = "repair"
        else:
            continue
        row = table[structure(graph, instance, last_stage)]
        row[column] += 1
        row["area"] += masters[design["instances"][instance][0]]["area"]
    return table


# a chain link's flip-flops are on one leaf when their clock pins share a net
def scan_links(design, masters):
    graph = Graph(design, masters)
    instances = design["instances"]
    links = Counter()
    leaves = set()
    for name, (master, _) in instances.items():
        if not re.match(FLOP, master) or "SI" not in graph.pins[name]:
            continue
        leaves.add(graph.pins[name].get("CLK"))
        holds = 0
        source = graph.driver.get(graph.pins[name]["SI"])
        while source and source[0] != "PIN" and graph.repeater(source[0]):
            holds += source[0].startswith("hold")
            source = graph.driver.get(graph.pins[source[0]].get("A"))
        if not source or source[0] == "PIN" or not re.match(FLOP, instances[source[0]][0]):
            continue
        where = "within a leaf" if graph.pins[source[0]].get("CLK") == graph.pins[name].get("CLK") \
            else "between leaves"
        links[where] += 1
        links[f"{where}, held"] += holds > 0
        links[f"{where}, hold buffers"] += holds
    links["leaves"] = len(leaves)
    return links


# spares count apart from the placed cells
def placed(counts):
    return sum(count for kind, count in counts.items() if kind not in PHYSICAL + MACROS + ["spares"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's final DEF")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json")
    parser.add_argument("--names", nargs=2, default=["fit_tile", "emsplit"], metavar=("TILE", "TOP"))
    args = parser.parse_args()
    tile_name, top_name = args.names

    try:
        masters = read_lef(args.lef)
        tile = read_def(args.tile)
        top = read_def(args.top)
        tile_counts, tile_areas, tile_of = kinds(tile, masters, args.tile)
        top_counts, top_areas, top_of = kinds(top, masters, args.top)
        tiles = top_counts["tiles"]
        if tiles == 0:
            raise Fault(f"no {tile_name} instance in {args.top}")
        block_counts = Counter({kind: tiles * tile_counts[kind] + top_counts[kind] for kind in ORDER})
        block_areas = Counter({kind: tiles * tile_areas[kind] + top_areas[kind] for kind in ORDER})
        block_counts["tiles"] = block_areas["tiles"] = 0
        counts = {tile_name: tile_counts, top_name: top_counts, "block": block_counts}
        areas = {tile_name: tile_areas, top_name: top_areas, "block": block_areas}
        for level in counts:
            unknown = set(counts[level]) - set(ORDER)
            if unknown:
                raise Fault(f"kinds outside the table: {sorted(unknown)}")
        structures = {tile_name: attribute(tile, masters, tile_of),
                      top_name: attribute(top, masters, top_of)}
        links = {tile_name: scan_links(tile, masters), top_name: scan_links(top, masters)}
    except Fault as fault:
        print(f"cell kinds: FAIL {fault}")
        return 1

    levels = (tile_name, top_name, "block")
    print(f"cell kinds: {args.tile} and {args.top}, block of {tiles} tiles and the top")
    print(f"cell kinds: {'':<28} {'cells':>29}   {'area (um2)':>29}")
    print(f"cell kinds: {'kind':<28}" + "".join(f" {level:>9}" for level in levels) + "  " +
          "".join(f" {level:>9}" for level in levels))

    def line(kind, numbers, sizes):
        print(f"cell kinds: {kind:<28}" + "".join(f" {number:>9}" for number in numbers) + "  " +
              "".join(f" {size:>9.1f}" for size in sizes))

    for kind in ORDER:
        if any(counts[level][kind] for level in levels):
            line(kind, [counts[level][kind] for level in levels], [areas[level][kind] for level in levels])
        if kind == "tie cells":
            line("placed cells", [placed(counts[level]) for level in levels],
                 [placed(areas[level]) for level in levels])
    line("placed instances", [sum(counts[level].values()) for level in levels],
         [sum(areas[level].values()) for level in levels])
    for level, table in structures.items():
        print(f"cell kinds: {level}, planned repeaters, repair's buffers and inverters and hold buffers by structure")
        for name, columns in sorted(table.items(), key=lambda item: -item[1]["repair"] - item[1]["hold"]):
            print(f"cell kinds:   {name:<40} planned {columns['planned']:>5}  repair {columns['repair']:>6}  "
                  f"hold {columns['hold']:>6}  {columns['area']:8.1f} um2")
    for level, counted in links.items():
        print(f"cell kinds: {level}, scan chain links on {counted['leaves']} clock leaves: "
              + ", ".join(f"{where} {counted[where]} ({counted[where + ', held']} with "
                          f"{counted[where + ', hold buffers']} hold buffers)"
                          for where in ("within a leaf", "between leaves")))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"inputs": {tile_name: args.tile, top_name: args.top}, "tiles": tiles,
                       "cells": {level: {kind: counts[level][kind] for kind in ORDER} for level in levels},
                       "area_um2": {level: {kind: round(areas[level][kind], 3) for kind in ORDER}
                                    for level in levels},
                       "placed_cells": {level: placed(counts[level]) for level in levels},
                       "structures": {level: {name: {column: round(value, 3)
                                                     for column, value in columns.items()}
                                              for name, columns in table.items()}
                                      for level, table in structures.items()},
                       "scan_links": links}, handle, indent=1)
    print("cell kinds: pass, every placed instance has exactly one kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
