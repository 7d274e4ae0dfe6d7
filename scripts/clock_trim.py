#!/usr/bin/env python3
"""Pick a delay buffer for each leaf of the clock distribution from measured arrivals.

The base tables and the probe tables come from scripts/clock_report.tcl (CLOCK_TABLE) at SS and FF,
on the routed layout and on probe layouts that put one buffer on every leaf net. The shift that a
cell gives on a leaf is fitted as the leaf's part plus the cell's part, over every probe.
"""
import argparse
import itertools
import json
import sys


def read_table(path):
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.replace("{", "").replace("}", "").split()
                if not words:
                    continue
                kind, name = words[0], words[1]
                if kind == "tile":
                    rows[(kind, name)] = {"pin": float(words[2]), "low": float(words[3]),
                                          "high": float(words[4]), "leaf": words[5], "slew": float(words[6])}
                elif kind == "port":
                    rows[(kind, name)] = {"time": float(words[2]), "branch": words[3], "leaf": "none"}
                elif kind == "branch":
                    rows[(kind, name)] = {"mean": float(words[2]), "low": float(words[3]),
                                          "high": float(words[4]), "leaf": words[5]}
                else:
                    raise ValueError(f"unknown row {line.strip()}")
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"clock trim: cannot read {path}: {error}")
    if not rows:
        sys.exit(f"clock trim: {path} is empty")
    return rows


def read_edits(path):
    edits = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 3 and words[0] == "buffer":
                edits[words[1]] = words[2]
    return edits


# least squares of shift = leaf part + cell part, by a few rounds of alternating means
def fit(observations, leaves, cells):
    leaf_part = {leaf: 0.0 for leaf in leaves}
    cell_part = {cell: 0.0 for cell in cells}
    for _ in range(200):
        for cell in cells:
            values = [shift - leaf_part[leaf] for leaf, used, shift in observations if used == cell]
            cell_part[cell] = sum(values) / len(values)
        for leaf in leaves:
            values = [shift - cell_part[used] for used_leaf, used, shift in observations if used_leaf == leaf]
            leaf_part[leaf] = sum(values) / len(values)
    worst = max(abs(shift - leaf_part[leaf] - cell_part[used]) for leaf, used, shift in observations)
    return leaf_part, cell_part, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--probe", nargs=3, action="append", metavar=("EDITS", "SS", "FF"))
    parser.add_argument("--write-probes", metavar="DIR", help="write the probes' edit lists and stop")
    parser.add_argument("--cells", nargs="+", action="append", help="a set of cells that the probes put on the leaves")
    parser.add_argument("--rotations", nargs="+", type=int, default=[0, 2, 4])
    parser.add_argument("--verify", nargs=3, metavar=("PREDICTED", "SS", "FF"),
                        help="hold the trimmed layout's tables to the figures that the pick predicted")
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--aim", type=float, default=0.0, help="share of the limits under which fewer cells win")
    parser.add_argument("--skew", type=float, default=75.0)
    parser.add_argument("--spread", type=float, default=10.0)
    parser.add_argument("--latest", type=float, default=550.0)
    parser.add_argument("--slew", type=float, default=60.0, help="largest tile clock pin slew at SS")
    parser.add_argument("--port-skew", type=float, default=52.0, help="largest distance of a port register from their mean")
    parser.add_argument("--pad", nargs=2, metavar=("NET", "CELL"), help="a further buffer that a probe tried on a branch head")
    parser.add_argument("--out", help="the edit list of the trim")
    args = parser.parse_args()

    corners = ("SS", "FF")
    base = dict(zip(corners, (read_table(path) for path in args.base)))

    # the trimmed layout against the prediction: flat skew and the leaves' spread at each corner
    if args.verify:
        with open(args.verify[0]) as handle:
            predicted = json.load(handle)
        faults = 0
        for corner, path in zip(corners, args.verify[1:]):
            rows = read_table(path)
            lows = [row["low"] for key, row in rows.items() if key[0] != "port"]
            highs = [row["high"] for key, row in rows.items() if key[0] != "port"]
            pins = [row["pin"] for key, row in rows.items() if key[0] == "tile"]
            measured = {"skew": max(highs) - min(lows), "spread": max(pins) - min(pins)}
            for name, value in measured.items():
                miss = abs(value - predicted[corner][name])
                faults += miss > args.tolerance
                print(f"clock trim check {corner}: {name} {value:.1f} ps against {predicted[corner][name]:.1f} predicted"
                      f"{'' if miss <= args.tolerance else ', FAIL'}")
        return 1 if faults else 0

    # probes: each leaf with tiles gets a cell of a set, rotated from probe to probe, and the first
    # probe of each set puts the pad on its branch too
    if args.write_probes:
        leaves = sorted({row["leaf"] for key, row in base["SS"].items() if key[0] == "tile" and row["leaf"] != "none"})
        if not leaves or not args.cells:
            sys.exit("clock trim: no leaf with tiles in the base table, or no cells for the probes")
        for number, cells in enumerate(args.cells):
            for rotation in args.rotations:
                path = f"{args.write_probes}/probe_{number}_{rotation}.edits"
                with open(path, "w") as handle:
                    for index, leaf in enumerate(leaves):
                        handle.write(f"buffer {leaf} {cells[(index + rotation) % len(cells)]}\n")
                    if args.pad and rotation == args.rotations[0]:
                        handle.write(f"buffer {args.pad[0]} {args.pad[1]}\n")
                print(path)
        return 0
    if not args.probe or not args.out:
        sys.exit("clock trim: no probe tables or no output")
    probes = []
    for edits, *tables in args.probe:
        probes.append((read_edits(edits), dict(zip(corners, (read_table(path) for path in tables)))))
    leaves = sorted({row["leaf"] for row in base["SS"].values() if row.get("leaf", "none") != "none"
                     and any(row["leaf"] in edits for edits, _ in probes)})
    cells = sorted({cell for edits, _ in probes for net, cell in edits.items() if net in leaves})

    # measured shifts, fitted per corner and per quantity as a part of each row and a part of each cell
    fields = {"tile": ("pin", "low", "high", "slew"), "branch": ("low", "high")}
    model = {}
    for corner in corners:
        for kind, names in fields.items():
            for field in names:
                observations = []
                rows = [key for key, row in base[corner].items() if key[0] == kind and row["leaf"] in leaves]
                for key in rows:
                    leaf = base[corner][key]["leaf"]
                    for edits, tables in probes:
                        if key in tables[corner] and leaf in edits:
                            observations.append((key, edits[leaf], tables[corner][key][field] - base[corner][key][field]))
                if not observations:
                    continue
                row_part, cell_part, worst = fit(observations, rows, cells)
                for key in rows:
                    model[(corner, key, field)] = (row_part[key], cell_part)
                print(f"clock trim: {corner} {kind} {field}: fit within {worst:.1f} ps over {len(observations)} measurements")
    pad_shift = None
    if args.pad:
        net, cell = args.pad
        for edits, tables in probes:
            if edits.get(net) == cell:
                pad_shift = {corner: {key: (tables[corner][key]["low"] - row["low"], tables[corner][key]["high"] - row["high"])
                                      for key, row in base[corner].items()
                                      if key[0] == "branch" and "clknet_branch_" + key[1] == net}
                             for corner in corners}
        if pad_shift is None:
            sys.exit(f"clock trim: no probe put {cell} on {net}")

    def shift(corner, key, field, cell):
        if cell is None:
            return 0.0
        leaf_part, cell_part = model[(corner, key, field)]
        return leaf_part + cell_part[cell]

    def evaluate(choice, pad):
        figures = {}
        for corner in corners:
            pins, lows, highs, slews = [], [], [], []
            for key, row in base[corner].items():
                if key[0] == "port":
                    continue
                cell = choice.get(row["leaf"])
                low = row["low"] + shift(corner, key, "low", cell) if row["leaf"] in leaves else row["low"]
                high = row["high"] + shift(corner, key, "high", cell) if row["leaf"] in leaves else row["high"]
                if pad and key in pad_shift[corner]:
                    low += pad_shift[corner][key][0]
                    high += pad_shift[corner][key][1]
                lows.append(low)
                highs.append(high)
                if key[0] == "tile":
                    pins.append(row["pin"] + (shift(corner, key, "pin", cell) if row["leaf"] in leaves else 0.0))
                    slews.append(row["slew"] + (shift(corner, key, "slew", cell) if row["leaf"] in leaves else 0.0))
            branch_shift = {}
            for key, row in base[corner].items():
                if key[0] != "branch":
                    continue
                moved = shift(corner, key, "low", choice.get(row["leaf"])) if row["leaf"] in leaves else 0.0
                if pad and key in pad_shift[corner]:
                    moved += pad_shift[corner][key][0]
                branch_shift[key[1]] = moved
            ports = [row["time"] + branch_shift.get(row["branch"], 0.0) for key, row in base[corner].items() if key[0] == "port"]
            port_skew = max(abs(time - sum(ports) / len(ports)) for time in ports) if ports else 0.0
            figures[corner] = (max(highs) - min(lows), max(pins) - min(pins), max(highs), max(slews), port_skew)
        return figures

    # local search from every uniform start: one or two leaves, or the pad, changed at a time while that
    # helps
    def score_of(choice, pad):
        figures = evaluate(choice, pad)
        if figures["SS"][2] > args.latest or figures["SS"][3] > args.slew or \
                max(figures[c][4] for c in corners) > args.port_skew:
            return None, figures
        score = max(max(figures[c][0] / args.skew, figures[c][1] / args.spread) for c in corners)
        count = sum(cell is not None for cell in choice.values()) + pad
        # within a tenth of the limits, fewer cells come first: every buffer moves hold and setup
        return (max(round(score, 4), args.aim), count, round(score, 4)), figures

    options = [None] + cells
    best = None
    starts = [{leaf: option for leaf in leaves} for option in options]
    starts += [{leaf: options[(index + shift_by) % len(options)] for index, leaf in enumerate(leaves)}
               for shift_by in range(len(options))]
    for start in starts:
        for pad in ([False, True] if args.pad else [False]):
            choice = dict(start)
            current, figures = score_of(choice, pad)
            if current is None:
                choice = {leaf: None for leaf in leaves}
                current, figures = score_of(choice, pad)
            improved = True
            while improved:
                improved = False
                singles = [((leaf, option),) for leaf in leaves for option in options]
                pairs = [((first, one), (second, other)) for first, second in itertools.combinations(leaves, 2)
                         for one in options for other in options]
                moves = singles + pairs + ([(("pad", None),)] if args.pad else [])
                for move in moves:
                    trial = dict(choice)
                    trial_pad = pad
                    for leaf, option in move:
                        if leaf == "pad":
                            trial_pad = not pad
                        else:
                            trial[leaf] = option
                    score, trial_figures = score_of(trial, trial_pad)
                    if score is not None and (current is None or score < current):
                        choice, pad, current, figures = trial, trial_pad, score, trial_figures
                        improved = True
            if current is not None and (best is None or current < best[0]):
                best = (current, choice, pad, figures)
    if best is None:
        sys.exit("clock trim: no choice keeps the latest register in its limit")

    (aimed, cost, score), choice, pad, figures = best
    before = evaluate({}, False)
    with open(args.out, "w") as handle:
        handle.write("# clock trim (scripts/clock_trim.py): " + ", ".join(
            f"{c} skew {before[c][0]:.1f} to {figures[c][0]:.1f} ps, leaves {before[c][1]:.1f} to {figures[c][1]:.1f} ps"
            for c in corners) + "\n")
        for leaf in leaves:
            if choice[leaf]:
                handle.write(f"buffer {leaf} {choice[leaf]}\n")
        if pad:
            handle.write(f"buffer {args.pad[0]} {args.pad[1]}\n")
    with open(args.out + ".json", "w") as handle:
        json.dump({corner: {"skew": figures[corner][0], "spread": figures[corner][1]} for corner in corners}, handle)
    for corner in corners:
        print(f"clock trim {corner}: flat skew {before[corner][0]:.1f} to {figures[corner][0]:.1f} ps, leaves "
              f"{before[corner][1]:.1f} to {figures[corner][1]:.1f} ps apart, latest {before[corner][2]:.1f} to "
              f"{figures[corner][2]:.1f} ps, tile pin slew up to {figures[corner][3]:.1f} ps, port registers "
              f"{before[corner][4]:.1f} to {figures[corner][4]:.1f} ps from their mean")
    print(f"clock trim: {cost} buffers, written to {args.out}")
    return 0 if score <= 1.0 else 1


if __name__ == "__main__":
    sys.exit(main())
