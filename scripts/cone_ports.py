#!/usr/bin/env python3
"""Registers of one unit brought out as ports, for an equivalence run that compares them.

The sign-off RTL comparison lists the registers whose next state it left to random cycles
(points.txt). `ports` gives the reference and each netlist one more output bus, cone_point, whose
bits are those registers in the same order, so that an equivalence proof of the level also proves
each of them. `summary` prints the results of the units of a level.
"""

import argparse
import os
import re
import sys

PORT = "cone_point"


def read_points(path, unit):
    points = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[0] != "undecided" or words[1] != "registers":
                sys.exit(f"cone_ports: {path}: a line of another kind: {line.strip()}")
            if unit is None or words[2].startswith(unit + "."):
                points.append(words[2])
    return points


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def add_port(text, width, body):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("cone_ports: no module header")
    if re.search(r"\b" + PORT + r"\b", text):
        sys.exit(f"cone_ports: the netlist already has {PORT}")
    ports = header.group(1).rstrip()
    text = text[:header.start(1)] + ports + f",\n    {PORT}" + text[header.end(1):]
    declaration = f"\n  output [{width - 1}:0] {PORT};\n"
    at = text.index(";", header.start()) + 1
    text = text[:at] + declaration + text[at:]
    end = text.rindex("endmodule")
    return text[:end] + body + text[end:]


def golden_bits(text, points):
    wires = {}
    for match in re.finditer(r"^\s*(?:wire|reg)\s+(?:\[(-?\d+):(-?\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M):
        name = match.group(3).lstrip("\\")
        bounds = (int(match.group(1)), int(match.group(2))) if match.group(1) else None
        wires[name] = bounds

    bits, missing = [], []
    for point in points:
        if point in wires and wires[point] is None:
            bits.append(escaped(point))
            continue
        split = re.fullmatch(r"(.*)\[(\d+)\]", point)
        base, index = (split.group(1), int(split.group(2))) if split else (None, None)
        bounds = wires.get(base) if base else None
        if bounds is None or not min(bounds) <= index <= max(bounds):
            missing.append(point)
            continue
        bits.append(f"{escaped(base)}[{index}]")
    return bits, missing


def netlist_bits(text, points, inverter):
    cells = {}
    for match in re.finditer(r"^\s*\S+\s+\\(\S+?)\$\S*\s*\((.*?)\);", text, re.M | re.S):
        cells.setdefault(match.group(1), []).append(match)

    lines, missing, edits = [], [], []
    for number, point in enumerate(points):
        found = cells.get(point, [])
        if len(found) != 1:
            missing.append(point)
            continue
        match = found[0]
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]*)\s*\)", match.group(2)))
        pin = "Q" if "Q" in pins else "QN" if "QN" in pins else None
        if pin is None:
            missing.append(point)
            continue
        net = pins[pin].strip()
        if not net:
            net = f"{PORT}_{pin.lower()}_{number}"
            lines.append(f"  wire {net};")
            edits.append((match.start(2), match.end(2), re.sub(r"\." + pin + r"\(\s*\)", f".{pin}({net})", match.group(2))))
        if net.startswith("\\"):
            net += " "
        # the scan flip-flops have QN alone, so the register's own value comes through an inverter
        if pin == "Q":
            lines.append(f"  assign {PORT}[{number}] = {net};")
        else:
            lines.append(f"  {inverter[0]} {PORT}_inverter_{number} (.{inverter[1]}({net}), .{inverter[2]}({PORT}[{number}]));")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, lines, missing


def ports(arguments):
    points = read_points(arguments.points, arguments.unit)
    if not points:
        sys.exit(f"cone_ports: no point of {arguments.unit} in {arguments.points}")

    source, target = arguments.golden
    with open(source) as handle:
        golden = handle.read()
    bits, missing = golden_bits(golden, points)
    if missing:
        sys.exit(f"cone_ports: {len(missing)} points have no register in {source}: {' '.join(missing[:8])}")
    body = "".join(f"  assign {PORT}[{number}] = {bit};\n" for number, bit in enumerate(bits))
    with open(target, "w") as handle:
        handle.write(add_port(golden, len(points), body))

    for source, target in arguments.netlist:
        with open(source) as handle:
            netlist = handle.read()
        netlist, lines, missing = netlist_bits(netlist, points, arguments.inverter)
        if missing:
            sys.exit(f"cone_ports: {len(missing)} points have no single flip-flop in {source}: {' '.join(missing[:8])}")
        with open(target, "w") as handle:
            handle.write(add_port(netlist, len(points), "".join(line + "\n" for line in lines)))

    with open(arguments.map, "w") as handle:
        handle.writelines(f"{PORT}[{number}] {point}\n" for number, point in enumerate(points))
    print(f"{arguments.unit}: {len(points)} points on {PORT}[{len(points) - 1}:0]")


def read_result(path):
    result = {"status": "failed", "seconds": "-", "reason": "", "outputs": "-", "through": "", "differ": []}
    if not os.path.exists(path):
        return result
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(" ")
            if key == "differ":
                result["differ"].append(value)
            elif key == "reason":
                result["reason"] += ("; " if result["reason"] else "") + value
            elif key in result:
                result[key] = value
    return result


def summary(arguments):
    points = read_points(arguments.points, None)
    outside = [point for point in points if not any(point.startswith(unit + ".") for unit in arguments.units)]
    rows, failed = [], bool(outside)
    for unit in arguments.units:
        count = len([point for point in points if point.startswith(unit + ".")])
        result = read_result(os.path.join(arguments.dir, unit, "result.txt"))
        names = {}
        map_path = os.path.join(arguments.dir, unit, "points.map")
        if os.path.exists(map_path):
            with open(map_path) as handle:
                names = dict(line.split() for line in handle if line.strip())
        differ = [names.get(name, name) for name in result["differ"]]
        if result["status"] == "proved":
            text = f"{count} of {count} points proved, {result['outputs']} outputs compared"
        elif result["status"] == "failed" and differ:
            shown = " ".join(differ[:6]) + (f" and {len(differ) - 6} more" if len(differ) > 6 else "")
            text = f"differs at {shown}, {count} points not proved"
        else:
            text = f"{count} points not proved ({result['reason'] or 'no result'})"
        if result["through"]:
            text += f", through {result['through']}"
        failed = failed or result["status"] != "proved"
        rows.append((unit, result["status"], count, result["seconds"], text))

    print(f"cones of {arguments.level} on {arguments.netlist}")
    print(f"{'unit':<16} {'result':<10} {'points':>6} {'wall s':>7}  detail")
    for unit, status, count, seconds, text in rows:
        print(f"{unit:<16} {status:<10} {count:>6} {seconds:>7}  {text}")
    if outside:
        print(f"{len(outside)} points lie outside these units: {' '.join(outside[:6])}")
    proved = sum(1 for row in rows if row[1] == "proved")
    print(f"{arguments.level}: {proved} of {len(rows)} units proved")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    bring_out = commands.add_parser("ports")
    bring_out.add_argument("--points", required=True)
    bring_out.add_argument("--unit", required=True)
    bring_out.add_argument("--golden", nargs=2, metavar=("IN", "OUT"), required=True)
    bring_out.add_argument("--netlist", nargs=2, metavar=("IN", "OUT"), action="append", required=True)
    bring_out.add_argument("--map", required=True)
    bring_out.add_argument("--inverter", nargs=3, metavar=("CELL", "IN", "OUT"), default=["INVx1_ASAP7_75t_R", "A", "Y"])

    table = commands.add_parser("summary")
    table.add_argument("--level", required=True)
    table.add_argument("--netlist", required=True)
    table.add_argument("--points", required=True)
    table.add_argument("--dir", required=True)
    table.add_argument("--units", nargs="+", required=True)

    arguments = parser.parse_args()
    if arguments.command == "ports":
        ports(arguments)
        return 0
    return summary(arguments)


if __name__ == "__main__":
    sys.exit(main())
