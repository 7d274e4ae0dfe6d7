#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT = 32.0

# the line that the flow's checks print for each placed stage
SHARES = re.compile(r"^checks: (\d+) cells, LVT ([\d.]+)%, RVT ([\d.]+)%, SLVT ([\d.]+)%\s*$")
TILE_INSTANCE = re.compile(r"^\s*fit_tile\s+\S+\s*\(", re.M)


def shares(path):
    try:
        with open(path) as handle:
            found = [SHARES.match(line) for line in handle]
    except OSError as error:
        raise SystemExit(f"slvt share: FAIL cannot read {path}: {error}")
    found = [match for match in found if match]
    if len(found) != 1:
        raise SystemExit(f"slvt share: FAIL {path} holds {len(found)} cell share lines, not one")
    cells = int(found[0].group(1))
    percent = [float(found[0].group(index)) for index in (2, 3, 4)]
    if cells == 0 or abs(sum(percent) - 100.0) > 0.2:
        raise SystemExit(f"slvt share: FAIL {path}: {cells} cells with shares {percent}")
    return cells, percent[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's checks log")
    parser.add_argument("--top", required=True, help="the top's checks log")
    parser.add_argument("--top-netlist", required=True, help="the top's netlist of the same stage")
    args = parser.parse_args()

    try:
        with open(args.top_netlist) as handle:
            tiles = len(TILE_INSTANCE.findall(handle.read()))
    except OSError as error:
        raise SystemExit(f"slvt share: FAIL cannot read {args.top_netlist}: {error}")
    if tiles == 0:
        raise SystemExit(f"slvt share: FAIL no fit_tile instance in {args.top_netlist}")

    tile_cells, tile_share = shares(args.tile)
    top_cells, top_share = shares(args.top)

    # the logs give shares to 0.1%, so the cell counts below are good to half of that
    block_cells = tiles * tile_cells + top_cells
    block_slvt = tiles * tile_cells * tile_share / 100.0 + top_cells * top_share / 100.0
    block_share = 100.0 * block_slvt / block_cells

    rows = [("fit_tile", tile_cells, tile_share), ("emsplit (own cells)", top_cells, top_share),
            (f"block ({tiles} tiles and the top)", block_cells, block_share)]
    faults = []
    for name, cells, share in rows:
        print(f"slvt share: {name:<28} {cells:>9} cells, SLVT {share:5.1f}%")
        if share > LIMIT:
            faults.append(f"{name} has {share:.1f}% SLVT cells, over {LIMIT:.0f}%")
    for fault in faults:
        print(f"slvt share: FAIL {fault}")
    if faults:
        return 1
    print("slvt share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
