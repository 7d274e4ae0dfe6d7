#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT = 32.0

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"fakeram_")
DECLARATION = re.compile(r"\s*(input|output|inout|wire|reg|assign|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


class Fault(Exception):
    pass


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Fault(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise Fault(f"{path} holds {len(modules)} whole modules, not one")
    name, body = modules[0]

    masters = Counter()
    # the port list runs to the first semicolon
    for statement in body.split(";")[1:]:
        if not statement.strip() or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Fault(f"{path}: cannot read the statement '{statement.strip()[:80]}'")
        masters[match.group(1)] += 1
    if not masters:
        raise Fault(f"{path} has no cell instances")
    return name, masters


def count(path, blocks=()):
    name, masters = read_netlist(path)
    flavours = Counter()
    physical = 0
    instances = Counter()
    for master, number in masters.items():
        match = FLAVOUR.search(master)
        if master in blocks or MACROS.match(master):
            instances[master] += number
        elif PHYSICAL.match(master):
            physical += number
        elif match:
            flavours[match.group(1)] += number
        else:
            raise Fault(f"{path}: {number} instances of {master}, neither a kit cell nor a known block")
    cells = sum(flavours.values())
    if cells == 0:
        raise Fault(f"{path} has no standard cells")
    return name, cells, flavours, physical, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's final netlist")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    args = parser.parse_args()

    try:
        tile_name, tile_cells, tile_flavours, tile_physical, tile_blocks = count(args.tile)
        if tile_blocks and any(not MACROS.match(master) for master in tile_blocks):
            raise Fault(f"{args.tile} holds blocks {sorted(tile_blocks)}")
        top_name, top_cells, top_flavours, top_physical, top_blocks = count(args.top, blocks=(tile_name,))
        tiles = top_blocks[tile_name]
        if tiles == 0:
            raise Fault(f"no {tile_name} instance in {args.top}")
    except Fault as fault:
        print(f"slvt share: FAIL {fault}")
        return 1

    block_flavours = Counter({flavour: tiles * tile_flavours[flavour] + top_flavours[flavour]
                              for flavour in ("L", "R", "SL")})
    rows = [(tile_name, tile_cells, tile_flavours),
            (f"{top_name} (own cells)", top_cells, top_flavours),
            (f"block ({tiles} tiles and the top)", tiles * tile_cells + top_cells, block_flavours)]
    print(f"slvt share: {args.tile} ({tile_physical} physical-only cells left out), "
          f"{args.top} ({top_physical} left out)")
    faults = []
    for name, cells, flavours in rows:
        shares = {flavour: 100.0 * flavours[flavour] / cells for flavour in ("L", "R", "SL")}
        print(f"slvt share: {name:<28} {cells:>9} cells, LVT {shares['L']:5.1f}%, RVT {shares['R']:5.1f}%, "
              f"SLVT {shares['SL']:5.1f}% ({flavours['SL']} cells)")
        if shares["SL"] > LIMIT:
            faults.append(f"{name} has {shares['SL']:.1f}% SLVT cells, over {LIMIT:.0f}%")
    for fault in faults:
        print(f"slvt share: FAIL {fault}")
    if faults:
        return 1
    print("slvt share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
