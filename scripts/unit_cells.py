#!/usr/bin/env python3
"""Cells and area of a flat netlist by unit.

A register belongs to the unit in its instance name (u_seq.u_fma, u_moments and so on). A
combinational cell belongs to the unit of the registers that its output reaches first; where it
reaches several units it counts for the one with most of them, so shared logic goes to its main
user. Cell areas are read from the LEF files.
"""
import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def lef_areas(paths):
    areas = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 3 and words[0] == "SIZE":
                    areas[name] = float(words[1]) * float(words[3])
    return areas


def unit_of(instance):
    parts = instance.lstrip("\\").split(".")
    units = [part for part in parts[:-1] if part.startswith("u_")]
    return ".".join(units) if units else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=3, help="unit names kept, u_seq.u_fma is two")
    arguments = parser.parse_args()

    areas = lef_areas(arguments.lef)
    text = open(arguments.netlist).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells[name] = (master, pins)
    if not cells:
        sys.exit("unit_cells: no cells in %s" % arguments.netlist)

    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS and net:
                loads[net].append(name)

    def is_register(master):
        return master.startswith(("DFF", "SDF", "ICG", "fakeram"))

    memo = {}

    def reached(name):
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()
        master, pins = cells[name]
        found = collections.Counter()
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                for load in loads[net]:
                    load_master = cells[load][0]
                    if is_register(load_master):
                        found[unit_of(load)] += 1
                    else:
                        found.update(reached(load))
        memo[name] = found
        return found

    sys.setrecursionlimit(100000)
    count = collections.Counter()
    area = collections.Counter()
    missing = set()
    for name, (master, pins) in cells.items():
        if master not in areas:
            missing.add(master)
            continue
        if is_register(master):
            unit = unit_of(name)
        else:
            found = reached(name)
            unit = found.most_common(1)[0][0] if found else "top"
        unit = ".".join(unit.split(".")[: arguments.depth])
        count[unit] += 1
        area[unit] += areas[master]
    if missing:
        sys.exit("unit_cells: no LEF size for %s" % ", ".join(sorted(missing)))
    for unit in sorted(count, key=lambda key: -area[key]):
        print("%-24s %7d cells %10.1f um2" % (unit, count[unit], area[unit]))
    print("%-24s %7d cells %10.1f um2" % ("total", sum(count.values()), sum(area.values())))


if __name__ == "__main__":
    main()
