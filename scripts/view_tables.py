#!/usr/bin/env python3
"""Prints the pin, port timing and insertion delay tables of the Integration notes, in RST, from the
block's LEF and Liberty views.

Port timing is read from each table at the given clock and data transitions and output load,
interpolated between the table's points.
"""
import argparse
import bisect
import re
from pathlib import Path

from check_views import liberty_groups


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = [[float(v) for v in index.split(",")] for index in re.findall(r'index_\d\("([^"]+)"\)', body)]
        found[match.group(1)] = list(zip(variables, indices))
    return found


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[position], axis[position + 1]
    return position, position + 1, (value - low) / (high - low)


def lookup(template, values, point):
    """The table's value at point, a dict from variable name to value, bilinear between entries."""
    if len(template) == 1:
        variable, axis = template[0]
        first, second, fraction = interpolate(axis, point[variable])
        return values[first] + fraction * (values[second] - values[first])
    (row_variable, rows), (column_variable, columns) = template
    row_a, row_b, row_fraction = interpolate(rows, point[row_variable])
    column_a, column_b, column_fraction = interpolate(columns, point[column_variable])

    def at(row, column):
        return values[row * len(columns) + column]

    top = at(row_a, column_a) + column_fraction * (at(row_a, column_b) - at(row_a, column_a))
    bottom = at(row_b, column_a) + column_fraction * (at(row_b, column_b) - at(row_b, column_a))
    return top + row_fraction * (bottom - top)


def group_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def timing_tables(path, clock, point):
    text = path.read_text()
    shapes = templates(text)
    groups = {}
    clock_tree = {}
    for name, direction, timings in liberty_groups(text):
        for timing in timings:
            kind = timing["type"]
            for table, values in timing["tables"].items():
                if table.endswith("transition"):
                    continue
                template = shapes.get(timing["templates"][table])
                value = lookup(template, values, point) if template else values[0]
                if name == clock and kind.endswith("clock_tree_path"):
                    clock_tree.setdefault(kind, []).append(value)
                elif timing["related"] == clock:
                    key = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind)
                    if kind == "rising_edge":
                        key = "early" if timing["early"] else "late"
                    if key:
                        entry = groups.setdefault(group_name(name), {"direction": direction, "width": set()})
                        entry["width"].add(name)
                        entry.setdefault(key, []).append(value)
    return groups, clock_tree


def rst_table(header, rows, title=None):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def pin_table(lef):
    text = lef.read_text()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    groups = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER\s+(\S+)\s*;", body).group(1)
        x0, y0, x1, y1 = map(float, re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body).groups())
        if y1 >= height - 1e-3:
            edge, along = "north", (x0 + x1) / 2
        elif y0 <= 1e-3:
            edge, along = "south", (x0 + x1) / 2
        elif x0 <= 1e-3:
            edge, along = "west", (y0 + y1) / 2
        else:
            edge, along = "east", (y0 + y1) / 2
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
        entry = groups.setdefault((group_name(name), edge, layer), {"direction": direction, "count": 0, "along": []})
        entry["count"] += 1
        entry["along"].append(along)
    rows = []
    for (name, edge, layer), entry in sorted(groups.items(), key=lambda item: (item[0][1], min(item[1]["along"]), item[0][0])):
        axis = "x" if edge in ("north", "south") else "y"
        span = f"{min(entry['along']):.1f}" if entry["count"] == 1 else f"{min(entry['along']):.1f} to {max(entry['along']):.1f}"
        rows.append([name, entry["direction"], str(entry["count"]), edge, layer, f"{axis} = {span}"])
    return rst_table(["Port", "Direction", "Pins", "Edge", "Layer", "Position (um)"], rows), (width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--top", default="emsplit")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="ps")
    parser.add_argument("--data-slew", type=float, default=20.0, help="ps")
    parser.add_argument("--load", type=float, default=5.0, help="fF")
    args = parser.parse_args()

    point = {
        "related_pin_transition": args.clock_slew,
        "constrained_pin_transition": args.data_slew,
        "input_net_transition": args.clock_slew,
        "total_output_net_capacitance": args.load,
    }
    table, (width, height) = pin_table(args.dir / f"{args.top}.lef")
    print(f"block {width} x {height} um\n")
    print(table)

    insertion_rows = []
    port_rows = {}
    for corner, label in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        groups, tree = timing_tables(args.dir / f"{args.top}_{corner}.lib", args.clock, point)
        low, high = min(tree["min_clock_tree_path"]), max(tree["max_clock_tree_path"])
        insertion_rows.append([label, f"{low:.0f}", f"{high:.0f}", f"{high - low:.0f}"])
        for name, entry in groups.items():
            row = port_rows.setdefault(name, {"direction": entry["direction"], "width": len(entry["width"])})
            if entry["direction"] == "input":
                row[label] = (f"{max(entry['setup']):.0f}", f"{max(entry['hold']):.0f}")
            else:
                row[label] = (f"{min(entry['early']):.0f} to {max(entry['late']):.0f}",)
    print(rst_table(["Corner", "Earliest (ps)", "Latest (ps)", "Spread (ps)"], insertion_rows))
    inputs = [[name, str(row["width"]), *row["SS"], *row["FF"]] for name, row in sorted(port_rows.items()) if row["direction"] == "input"]
    outputs = [[name, str(row["width"]), *row["SS"], *row["FF"]] for name, row in sorted(port_rows.items()) if row["direction"] == "output"]
    print(rst_table(["Input", "Pins", "Setup SS (ps)", "Hold SS (ps)", "Setup FF (ps)", "Hold FF (ps)"], inputs))
    print(rst_table(["Output", "Pins", "Clock to output SS (ps)", "Clock to output FF (ps)"], outputs))


if __name__ == "__main__":
    main()
