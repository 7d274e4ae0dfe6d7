#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan rules of its level.

Checks utilization, macro keep-outs and channels, pin edges, macro orientations, scan chains
and pin layers against the settings in the level's flow configuration. Exits 1 on any fault.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

from cell_kinds import Fault, config_lines, kind_of

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# pin edges by port prefix, as the interface and the plan place them
PIN_EDGES = {
    "fit_tile": [("clk", "south"), ("db_", "south"), ("rb_", "south"), ("tile_idle", "south"),
                 ("rst_n", "south"), ("scan_", "south")],
    "emsplit": [("clk", "north"), ("cs_", "north"), ("res_", "south"), ("frame_", "west"),
                ("rst_n", "west"), ("scan_", "west")],
}
CHAIN_PLANNED = 360
CHAIN_LIMIT = 400

# what the tile's outline is sized for, and what the utilization leaves out
OUTLINE_KINDS = ["synthesized flip-flops", "synthesized logic", "clock gates"]
TAP_KINDS = ["taps", "row ends"]
FILLERS = re.compile(r"(FILLER|DECAP)")
SPARE = re.compile(r"spare_\d+_(\d+|tie)$")


def read_config(path):
    settings = {}
    for line in config_lines(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def statements(path, section):
    """The statements (split at ';') of one DEF section."""
    text = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not inside and re.match(rf"{section}\s+\d+\s*;", stripped):
                inside = True
                continue
            if inside:
                if stripped.startswith(f"END {section}"):
                    break
                text.append(line)
    return [s.strip() for s in " ".join(text).split(";") if s.strip()]


def read_def(path, connections=True):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                units = design["units"]
                design["rows"].append((x / units, y / units, (x + count * step) / units, y / units + 0.27))
            elif line.startswith("COMPONENTS"):
                break
    for statement in statements(path, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    if not connections:
        return design
    for statement in statements(path, "PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ USE POWER" in statement or "+ USE GROUND" in statement
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "supply": special,
        }
    for statement in statements(path, "NETS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        head = statement.split("+")[0]
        design["nets"][name] = {
            "pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head),
            "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement)),
        }
    return design


def unescape(name):
    return name.replace("\\", "")


def used_area(design, sizes, faults):
    areas = Counter()
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            faults.append(f"no LEF size for {master}")
            return None
        if not FILLERS.match(master):
            areas[master] += sizes[master][0] * sizes[master][1]
    return areas


def core_area(design, settings):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    margin = float(settings.get("TILE_MARGIN", "1.08"))
    return (x1 - x0) / units - 2 * margin, (y1 - y0) / units - 2 * margin


def routed_utilization(path, settings, sizes):
    design = read_def(path, connections=False)
    faults = []
    areas = used_area(design, sizes, faults)
    if areas is None:
        raise Fault(f"{path}: {faults[0]}")
    core_width, core_height = core_area(design, settings)
    return 100 * sum(areas.values()) / (core_width * core_height)


def tile_shares(design, sizes, core, faults):
    shares = Counter()
    for name, component in design["components"].items():
        master = component["master"]
        if FILLERS.match(master):
            continue
        try:
            kind = kind_of(unescape(name), master)
        except Fault as fault:
            faults.append(str(fault))
            return None
        group = ("outline" if kind in OUTLINE_KINDS else "taps" if kind in TAP_KINDS
                 else "spares" if kind == "spares" else "added")
        shares[group] += 100 * sizes[master][0] * sizes[master][1] / core
    return shares


def hold_tile_utilization(design, settings, sizes, core_height, core, faults, notes):
    shares = tile_shares(design, sizes, core, faults)
    row_ys = sorted({row[1] for row in design["rows"]})
    if shares is None or len(row_ys) < 2:
        faults.append("the tile's utilization cannot be split into its parts")
        return

    # the outline rounds its height up to an even number of rows, so rounding only lowers the figure
    target = float(settings["TILE_UTILIZATION"])
    pitch = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    low = target * (1 - 2 * pitch / core_height) + shares["taps"]
    high = target + shares["taps"]
    held = shares["outline"] + shares["taps"]
    notes.append(f"synthesized cells {shares['outline']:.2f}% and taps {shares['taps']:.2f}%, "
                 f"together {held:.2f}% against {low:.2f}% to {high:.2f}%")
    notes.append(f"cells added in layout {shares['added']:.2f}% and spares {shares['spares']:.2f}%, not judged")
    if not low <= held <= high:
        faults.append(f"synthesized cells and taps take {held:.2f}% of the core, outside "
                      f"{low:.2f}% to {high:.2f}% for the tile's {target:g}%")


def check(level, tile, design, settings, sizes, legal, faults, notes):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    components = design["components"]
    macros = {name: c for name, c in components.items() if c["master"] in (tile, "fakeram_256x64")}

    # utilization over the core, cells and macros, with taps, as sign-off counts it
    core_width, core_height = core_area(design, settings)
    core = core_width * core_height
    areas = used_area(design, sizes, faults)
    if areas is not None:
        notes.append(f"utilization {100 * sum(areas.values()) / core:.1f}% of a "
                     f"{core_width:.2f} x {core_height:.2f} um core")
    if level == "fit_tile":
        notes.append(f"tile {width:.2f} x {height:.2f} um")
        if areas is not None:
            hold_tile_utilization(design, settings, sizes, core_height, core, faults, notes)
    else:
        ratio = width / height
        if abs(ratio - 5.0) > 0.05:
            faults.append(f"outline {width:.1f} x {height:.1f} um is {ratio:.2f}:1, not 5:1")

    # every component placed, and no cell inside a macro's keep-out
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    if unplaced:
        faults.append(f"{len(unplaced)} components unplaced, such as {unescape(unplaced[0])}")
    halo = float(settings.get("MACRO_ROWS_HALO_X", "2"))
    boxes = []
    for name, macro in macros.items():
        w, h = sizes[macro["master"]]
        if macro["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        boxes.append((name, macro["x"] / units, macro["y"] / units, macro["x"] / units + w, macro["y"] / units + h))
    rows = 0
    for rx0, ry0, rx1, ry1 in design["rows"]:
        for _, bx0, by0, bx1, by1 in boxes:
            if rx0 < bx1 + halo - 1e-6 and bx0 - halo + 1e-6 < rx1 and ry0 < by1 + halo - 1e-6 and by0 - halo + 1e-6 < ry1:
                rows += 1
                break
    if rows:
        faults.append(f"{rows} rows reach into a macro or its {halo} um keep-out")
    intruders = 0
    for name, component in components.items():
        if name in macros or component["x"] is None or not legal:
            continue
        cx, cy = component["x"] / units, component["y"] / units
        for _, bx0, by0, bx1, by1 in boxes:
            if bx0 - halo < cx < bx1 + halo and by0 - halo < cy < by1 + halo and not component["master"].startswith("TAPCELL"):
                intruders += 1
                break
    if intruders:
        faults.append(f"{intruders} cells inside a macro or its {halo} um keep-out")

    # channels between tiles and the rows' orientation
    tiles = sorted((b for b in boxes if components[b[0]]["master"] == tile), key=lambda b: (b[2], b[1]))
    if tiles:
        channel_limit = 10.0
        rows = defaultdict(list)
        for box in tiles:
            rows[round(box[2], 2)].append(box)
        if len(rows) != 2:
            faults.append(f"tiles stand in {len(rows)} rows, not 2")
        south, north = min(rows), max(rows)
        gap = north - (south + (rows[south][0][4] - rows[south][0][2]))
        notes.append(f"centre channel {gap:.2f} um")
        if gap > channel_limit:
            faults.append(f"centre channel {gap:.2f} um exceeds {channel_limit} um")
        for y, row in rows.items():
            row.sort(key=lambda b: b[1])
            expected = "N" if y == north else "FS"
            for box in row:
                if components[box[0]]["orient"] != expected:
                    faults.append(f"tile {unescape(box[0])} is {components[box[0]]['orient']}, not {expected}")
            gaps = [b[1] - a[3] for a, b in zip(row, row[1:])]
            wide = [g for g in gaps if g > channel_limit + 1e-6 and g < 100]
            if wide:
                faults.append(f"a channel of {max(wide):.2f} um between tiles exceeds {channel_limit} um")
            notes.append(f"row at y {y:.2f}: channels {min(gaps):.2f} to {max(g for g in gaps if g < 100):.2f} um")
    memories = sorted((b for b in boxes if components[b[0]]["master"] == "fakeram_256x64"), key=lambda b: (b[2], b[1]))
    for first, second in zip(memories[0::2], memories[1::2]):
        pair = (components[first[0]]["orient"], components[second[0]]["orient"])
        if pair != ("FN", "N"):
            faults.append(f"memories {unescape(first[0])} and {unescape(second[0])} are {pair}, not facing (FN, N)")

    # pin edges and layers
    top_layer = settings.get("MAX_ROUTING_LAYER", "M7")
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(top_layer):
            faults.append(f"pin {name} is on {pin['layer']}, above {top_layer}")
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        edge = min(distances, key=distances.get)
        bare = re.sub(r"\[\d+\]$", "", name)
        for prefix, wanted in PIN_EDGES[level]:
            if bare == prefix or (prefix.endswith("_") and bare.startswith(prefix)):
                if edge != wanted:
                    faults.append(f"pin {name} is on the {edge} edge, not the {wanted}")
                break
        else:
            faults.append(f"pin {name} has no edge in the plan")
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_layer)]
        if high:
            faults.append(f"net {unescape(name)} is routed on {high[0]}, above {top_layer}")
            break

    # scan chains from scan_in[k] through SI and QN to scan_out[k]
    driver = {}
    loads = defaultdict(list)
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    loads[name].append(("PIN", pin))
                continue
            if pin == "QN":
                driver[name] = inst
            if pin == "SI":
                loads[name].append((inst, pin))
    # a chain may pass buffers and inverters: those behind ports, and on a routed layout the hold
    # buffers and the inverter pairs of repair
    buffer_out = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if pin == "Y" and re.match(r"(BUF|INV|CKINV|HB)", components.get(inst, {}).get("master", "")):
                buffer_out[inst] = name
    buffer_in = defaultdict(list)
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if pin == "A" and inst in buffer_out:
                buffer_in[name].append(inst)
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if pin == "A" and inst in buffer_out:
                ports = [p for i, p in design["nets"][buffer_out[inst]]["pins"] if i == "PIN" and p.startswith("scan_out")]
                loads[name].extend(("PIN", port) for port in ports)
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    spare_flops = {n for n in flops if SPARE.match(unescape(n))}
    plain = [n for n, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    if plain:
        faults.append(f"{len(plain)} flops or latches without scan, such as {unescape(plain[0])}")
    net_of_pin = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                net_of_pin[pin] = name
    qn_net = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if pin == "QN" and inst in flops:
                qn_net[inst] = name
    chained = set()
    lengths = []
    for port in sorted(p for p in design["pins"] if p.startswith("scan_in")):
        net = net_of_pin.get(port)
        length = 0
        ends = None
        while net is not None:
            # through the buffers that placement puts behind ports
            reached = []
            pending = list(loads.get(net, [])) + [(inst, "A") for inst in buffer_in.get(net, [])]
            while pending:
                load = pending.pop()
                if load[0] in buffer_out and load[1] == "A":
                    output = buffer_out[load[0]]
                    pending.extend(loads.get(output, []))
                    pending.extend((inst, "A") for inst in buffer_in.get(output, []))
                else:
                    reached.append(load)
            nexts = [l for l in reached if l[0] == "PIN" or l[0] in flops]
            flop_loads = [l for l in nexts if l[0] != "PIN"]
            if flop_loads:
                inst = flop_loads[0][0]
                if inst in chained:
                    faults.append(f"chain from {port} loops at {unescape(inst)}")
                    break
                chained.add(inst)
                length += 1
                net = qn_net.get(inst)
                continue
            ends = [l[1] for l in nexts if l[0] == "PIN"]
            break
        if length == 0:
            continue
        lengths.append(length)
        if not ends:
            faults.append(f"chain from {port} ends on no scan_out")
        if length > CHAIN_LIMIT:
            faults.append(f"chain from {port} holds {length} flops, over {CHAIN_LIMIT}")
    if flops and not lengths:
        faults.append("no scan chain is stitched")
    elif lengths:
        notes.append(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
        if max(lengths) > CHAIN_PLANNED:
            notes.append(f"the longest chain is over the planned {CHAIN_PLANNED}")
    linked = sorted(unescape(n) for n in spare_flops & chained)
    if linked:
        notes.append(f"spare flip-flops linked into chains by a change: {', '.join(linked)}")
    missing = flops - chained - spare_flops
    if lengths and missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {unescape(sorted(missing)[0])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", choices=sorted(PIN_EDGES), help="the level whose rules hold, the level itself by default")
    parser.add_argument("--tile", default="fit_tile", help="the tile's macro in a top")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--legal", action="store_true", help="cells are legalized, so none may stand in a keep-out")
    parser.add_argument("--routed-def", help="a routed DEF of the level, whose utilization is printed")
    args = parser.parse_args()

    design = read_def(args.def_file)
    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    faults, notes = [], []
    check(args.base or args.level, args.tile, design, settings, sizes, args.legal, faults, notes)
    if args.routed_def:
        try:
            routed = routed_utilization(args.routed_def, settings, sizes)
            notes.append(f"routed utilization {routed:.1f}% without fill and decap, not judged")
        except (Fault, OSError) as fault:
            faults.append(f"no routed utilization: {fault}")
    for note in notes:
        print(f"floorplan: {note}")
    for fault in faults:
        print(f"floorplan: FAIL {fault}")
    print(f"floorplan: {args.level} {'fails' if faults else 'passes'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
