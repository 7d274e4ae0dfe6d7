#!/usr/bin/env python3
"""Checks the hand-off views of a hardened block before they leave the project.

Each check prints one line, "check NAME: pass" or "check NAME: FAIL ...", and the script exits 1
when any check fails or has nothing to read.
"""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

CORNERS = ("slow", "typical", "fast")


def liberty_groups(text):
    """(pin name, direction, [timing groups]) of every pin of the one cell in a Liberty file."""
    pins = []
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        timings = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            inner_depth = 1
            inner = timing.end()
            while inner_depth:
                brace = re.compile(r"[{}]").search(body, inner)
                inner_depth += 1 if brace.group() == "{" else -1
                inner = brace.end()
            group = body[timing.end():inner]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            shapes = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);", group):
                tables[table.group(1)] = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.group(3))]
                shapes[table.group(1)] = table.group(2)
            timings.append({
                "related": related.group(1) if related else None,
                "type": kind.group(1) if kind else "combinational",
                "early": "sdf_cond" in group,
                "tables": tables,
                "templates": shapes,
            })
        pins.append((match.group(1), direction, timings))
    return pins


def check_liberty(folder, top, clock, faults):
    views = {}
    for corner in CORNERS:
        path = folder / f"{top}_{corner}.lib"
        if not path.is_file():
            faults.append(f"liberty: {path} is missing")
            continue
        views[corner] = {name: (direction, timings) for name, direction, timings in liberty_groups(path.read_text())}
    if len(views) != len(CORNERS):
        return {}

    summary = {}
    for corner, pins in views.items():
        if clock not in pins:
            faults.append(f"liberty {corner}: no pin {clock}")
            continue
        tree = {t["type"]: t["tables"] for t in pins[clock][1] if t["type"].endswith("clock_tree_path")}
        if set(tree) != {"min_clock_tree_path", "max_clock_tree_path"}:
            faults.append(f"liberty {corner}: {clock} has no insertion delay (min and max_clock_tree_path)")
            continue
        insertion_min = min(min(values) for values in tree["min_clock_tree_path"].values())
        insertion_max = max(values[0] for values in tree["max_clock_tree_path"].values())
        missing = []
        early_out = []
        figures = {"setup": [], "hold": [], "output": []}
        for name, (direction, timings) in pins.items():
            if name == clock:
                continue
            kinds = {t["type"] for t in timings if t["related"] == clock}
            wanted = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
            if not wanted <= kinds:
                missing.append(f"{name} ({', '.join(sorted(wanted - kinds))})")
            for timing in timings:
                if timing["related"] != clock:
                    continue
                values = [v for table in timing["tables"].values() for v in table]
                if not values:
                    continue
                if timing["type"] == "rising_edge":
                    delays = [v for key, table in timing["tables"].items() if key.startswith("cell_") for v in table]
                    if min(delays) < insertion_min:
                        early_out.append(f"{name} {min(delays):.1f} ps")
                    figures["output"].append((name, min(delays), max(delays)))
                elif timing["type"] == "setup_rising":
                    figures["setup"].append((name, min(values), max(values)))
                elif timing["type"] == "hold_rising":
                    figures["hold"].append((name, min(values), max(values)))
        if missing:
            faults.append(f"liberty {corner}: {len(missing)} ports lack arcs against {clock}: {', '.join(missing[:6])}")
        if early_out:
            faults.append(f"liberty {corner}: clock-to-output below the insertion delay of {insertion_min:.1f} ps "
                          f"(insertion left out): {', '.join(early_out[:6])}")
        summary[corner] = (insertion_min, insertion_max, figures)
        print(f"liberty {corner}: insertion {insertion_min:.1f} to {insertion_max:.1f} ps, "
              f"{len(figures['setup'])} setup, {len(figures['hold'])} hold, {len(figures['output'])} output arcs")

    # each corner's own delays: a view written with the slow corner loaded carries slow delays
    if {"slow", "fast"} <= set(summary):
        slow_out = {name: high for name, _, high in summary["slow"][2]["output"]}
        same = sorted({name for name, _, high in summary["fast"][2]["output"] if name in slow_out and high >= 0.9 * slow_out[name]})
        if same:
            faults.append(f"liberty fast: {len(same)} outputs have clock-to-output within 10% of the slow view's: {', '.join(same[:6])}")
        if summary["fast"][1] >= 0.9 * summary["slow"][1]:
            faults.append("liberty fast: insertion delay within 10% of the slow view's")
    return summary


def check_lef(path, top, used_layers, faults):
    if not path.is_file():
        faults.append(f"lef: {path} is missing")
        return
    text = path.read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        faults.append("lef: no SIZE")
        return
    width, height = float(size.group(1)), float(size.group(2))
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    covered = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    uncovered = [layer for layer in used_layers if layer not in covered]
    if uncovered:
        faults.append(f"lef: no obstruction on {', '.join(uncovered)}, which the block uses")
    off_edge = []
    supply_layers = set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        layers = re.findall(r"LAYER\s+(\S+)\s*;", body)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            supply_layers.update(layers)
            continue
        for x0, y0, x1, y1 in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body):
            x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
            if not (x0 <= 1e-3 or y0 <= 1e-3 or abs(x1 - width) <= 1e-3 or abs(y1 - height) <= 1e-3):
                off_edge.append(name)
    if off_edge:
        faults.append(f"lef: {len(off_edge)} signal pin shapes not on an edge: {', '.join(off_edge[:6])}")
    if not supply_layers:
        faults.append("lef: no supply pins")
    print(f"lef: {width} x {height} um, obstructions on {', '.join(sorted(covered))}, supply pins on {', '.join(sorted(supply_layers))}")


def check_sdc(paths, faults):
    for path in paths:
        if not path.is_file():
            faults.append(f"sdc: {path} is missing")
            continue
        text = path.read_text()
        for number, line in enumerate(text.splitlines(), 1):
            if re.search(r"/opt/|/work/|/var/|build/|/tmp/|/home/|/root/", line):
                faults.append(f"sdc {path.name}:{number}: names a path of this machine: {line.strip()[:80]}")
            if re.match(r"\s*source\b", line) or "at_mean_arrival" in line or "mean_clock_arrival" in line:
                faults.append(f"sdc {path.name}:{number}: calls the project's helper: {line.strip()[:80]}")
        delays = re.findall(r"^set_(?:input|output)_delay\b.*$", text, re.M)
        if not delays:
            faults.append(f"sdc {path.name}: no port delays")
        elif not all("-reference_pin" in line for line in delays):
            faults.append(f"sdc {path.name}: port delays without -reference_pin")
        print(f"sdc {path.name}: {len(delays)} port delays")


def differing_cells(layout, cell, reference, reference_cell):
    """Cells under a cell whose shapes or instances differ from those of the same cell in a reference.
    Shapes are compared as merged regions, because the merge doubles the shapes of standard cells
    that both levels use."""
    differing = []
    for index in [cell.cell_index()] + list(cell.called_cells()):
        ours = layout.cell(index)
        theirs = reference.cell(ours.name)
        if theirs is None or ours.child_instances() != theirs.child_instances():
            differing.append(ours.name)
            continue
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            other = reference.find_layer(info.layer, info.datatype)
            region = db.Region(ours.shapes(layer))
            if other is None:
                if not region.is_empty():
                    differing.append(ours.name)
                    break
                continue
            if not (region ^ db.Region(theirs.shapes(other))).is_empty():
                differing.append(ours.name)
                break
    return differing


def check_gds(path, top, tile, tile_gds, allowed_empty, faults):
    if not path.is_file():
        faults.append(f"gds: {path} is missing")
        return
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        faults.append(f"gds: top cells {tops}, not {top} alone")
        return
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() or all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()) and not cell.child_cells():
            if not any(re.fullmatch(pattern, cell.name) for pattern in allowed_empty):
                empty.append(cell.name)
    if empty:
        faults.append(f"gds: cells without layout: {', '.join(empty[:6])}")
    if tile:
        placed = layout.cell(tile)
        if placed is None:
            faults.append(f"gds: no cell {tile}")
        elif tile_gds:
            reference = db.Layout()
            reference.read(str(tile_gds))
            differing = differing_cells(layout, placed, reference, reference.cell(tile))
            if differing:
                faults.append(f"gds: {len(differing)} cells under {tile} differ from {tile_gds}: {', '.join(differing[:6])}")
    instances = {}
    for instance in layout.cell(top).each_inst():
        name = layout.cell(instance.cell_index).name
        instances[name] = instances.get(name, 0) + 1
    print(f"gds: top {top}, {len(list(layout.each_cell()))} cells, "
          + ", ".join(f"{count} x {name}" for name, count in sorted(instances.items()) if not name.startswith("VIA")
                      and "ASAP7" not in name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path, help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7 M8 M9", help="layers that the block uses")
    parser.add_argument("--sdc", nargs="*", default=[], help="constraints files in the folder")
    parser.add_argument("--gds", action="store_true", help="check the GDS too")
    parser.add_argument("--tile", help="hardened block that the GDS must hold")
    parser.add_argument("--tile-gds", type=Path)
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout (patterns)")
    args = parser.parse_args()

    faults = []
    check_liberty(args.dir, args.top, args.clock, faults)
    check_lef(args.dir / f"{args.top}.lef", args.top, args.layers.split(), faults)
    if args.sdc:
        check_sdc([args.dir / name for name in args.sdc], faults)
    if args.gds:
        check_gds(args.dir / f"{args.top}.gds", args.top, args.tile, args.tile_gds, args.allow_empty, faults)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"views {args.dir}: {'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
