#!/usr/bin/env python3
import argparse
import bisect
import json
import math
import re
import sys
from collections import Counter, defaultdict

from cell_kinds import Fault, config_lines, kind_of, read_def, read_lef, unescape

SPARE = re.compile(r"spare_(\d+)_(tie|\d+)")
MACROS = re.compile(r"(fit_tile\w*$|fakeram_)")
FILLERS = re.compile(r"(FILLER|DECAP)")
# cells that a metal change rewires: the synthesized ones and the planned stages, and not the
# buffers that repair, hold repair and the tree builder put on wires
LOGIC_KINDS = {"synthesized flip-flops", "synthesized logic", "clock gates",
               "repair: clone", "repair: remap"}
SUPPLIES = {"VDD", "VSS"}
SETTINGS = ["SPARE_CELLS", "SPARE_TIE", "SPARE_UNITS", "SPARE_REACH", "SPARE_AREA_SHARE"]
CATEGORIES = ["count", "wiring", "area share", "reach"]
BAND = 5.0
SHOWN = 12


def read_plan(path):
    settings = {}
    try:
        for line in config_lines(path):
            match = re.match(r"\s*export\s+(SPARE_\w+)\s*\??=\s*([^#]*?)\s*(#.*)?$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    missing = [name for name in SETTINGS if not settings.get(name)]
    if missing:
        raise Fault(f"{path} sets no {', '.join(missing)}")
    try:
        plan = {"cells": settings["SPARE_CELLS"].split(), "tie": settings["SPARE_TIE"],
                "units": int(settings["SPARE_UNITS"]), "reach": float(settings["SPARE_REACH"]),
                "share": float(settings["SPARE_AREA_SHARE"])}
    except ValueError:
        raise Fault(f"{path}: SPARE_UNITS, SPARE_REACH and SPARE_AREA_SHARE must be plain numbers")
    if plan["units"] < 1 or len(plan["tie"].split()) != 1:
        raise Fault(f"{path}: SPARE_UNITS must be 1 or more and SPARE_TIE a single master")
    return plan


# sizes and signal pins, which read_lef does not keep
def read_shapes(paths):
    shapes = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    shapes[macro] = {"size": None, "pins": set()}
                elif macro is None:
                    continue
                elif words[:1] == ["SIZE"] and len(words) >= 4 and pin is None:
                    shapes[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"] and len(words) >= 2:
                    pin = words[1]
                    if pin not in SUPPLIES:
                        shapes[macro]["pins"].add(pin)
                elif pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                    shapes[macro]["pins"].discard(pin)
                elif words[:1] == ["END"] and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return shapes


def read_places(path):
    scale = None
    places = {}
    words = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                head = line.split()
                if head[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(head) > 3:
                    scale = float(head[3])
                inside = head[:1] == ["COMPONENTS"]
                continue
            if line.lstrip().startswith("END COMPONENTS"):
                break
            words += line.split()
            if not words or words[-1] != ";":
                continue
            for index, word in enumerate(words[:-5]):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    places[unescape(words[1])] = (float(words[index + 2]), float(words[index + 3]),
                                                  words[index + 5])
                    break
            words = []
    if not scale:
        raise Fault(f"{path} gives no UNITS DISTANCE MICRONS")
    return scale, places


def centre(place, size, scale):
    x, y, orient = place
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return x / scale + width / 2, y / scale + height / 2


class Nearest:
    def __init__(self, points):
        self.points = sorted(points)
        self.xs = [point[0] for point in self.points]

    def find(self, x, y):
        start = bisect.bisect_left(self.xs, x)
        best, found = math.inf, None
        for index in range(start, len(self.points)):
            if self.xs[index] - x >= best:
                break
            distance = self.xs[index] - x + abs(self.points[index][1] - y)
            if distance < best:
                best, found = distance, self.points[index]
        for index in range(start - 1, -1, -1):
            if x - self.xs[index] >= best:
                break
            distance = x - self.xs[index] + abs(self.points[index][1] - y)
            if distance < best:
                best, found = distance, self.points[index]
        return best, found


# a cell can only raise the worst distance if the spare nearest to the cell before it is farther
# away than that, so the search runs for few cells when they come in bands across the level
def farthest(cells, spares):
    nearest = Nearest(spares)
    worst, where, guess = -1.0, None, nearest.points[0]
    for cell in cells:
        if abs(cell[0] - guess[0]) + abs(cell[1] - guess[1]) <= worst:
            continue
        distance, guess = nearest.find(cell[0], cell[1])
        if distance > worst:
            worst, where = distance, cell
    return worst, where


def read_used(path):
    try:
        with open(path) as handle:
            lines = [line.split()[2:] for line in handle if line.startswith("# spares ")]
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    if len(lines) != 1 or not lines[0]:
        raise Fault(f"{path} has no single '# spares' line naming the spares that it takes")
    return set(lines[0])


def survey(level, def_path, config_path, lefs, used_path=None):
    plan = read_plan(config_path)
    used = read_used(used_path) if used_path else set()
    masters = read_lef(lefs)
    shapes = read_shapes(lefs)
    for master in plan["cells"] + [plan["tie"]]:
        if master not in masters:
            raise Fault(f"no LEF holds {master}, which {config_path} names")
    design = read_def(def_path)
    if design["name"] != level:
        raise Fault(f"{def_path} holds {design['name']}, not {level}")
    if not design["nets"]:
        raise Fault(f"{def_path} holds no nets")
    scale, places = read_places(def_path)
    faults = defaultdict(list)

    # standard cells, spares and logic
    cells = area = spare_cells = 0
    spare_area = 0.0
    units = defaultdict(dict)
    spares = defaultdict(list)
    logic = []
    for name, (master, status) in design["instances"].items():
        if MACROS.match(master) or FILLERS.match(master):
            continue
        spare = SPARE.fullmatch(name)
        if status not in ("PLACED", "FIXED") or name not in places:
            if spare:
                faults["count"].append(f"{name} is not placed")
            continue
        if master not in masters or not shapes.get(master, {}).get("size"):
            raise Fault(f"{name} is an instance of {master}, which no LEF gives a size")
        point = centre(places[name], shapes[master]["size"], scale) + (name,)
        cells += 1
        area += masters[master]["area"]
        if not spare:
            if kind_of(name, master) in LOGIC_KINDS:
                logic.append(point)
            continue
        unit, member = int(spare.group(1)), spare.group(2)
        if member != "tie":
            member = str(int(member))
            wanted = plan["cells"][int(member)] if int(member) < len(plan["cells"]) else None
        else:
            wanted = plan["tie"]
        if wanted is None:
            faults["count"].append(f"{name} is past the {len(plan['cells'])} cells of a unit")
        elif master != wanted:
            faults["count"].append(f"{name} is {master}, not {wanted}")
        units[unit][member] = name
        spares[master].append(point)
        spare_cells += 1
        spare_area += masters[master]["area"]
    if not units:
        raise Fault(f"{def_path} holds no placed spare_<unit>_<index> or spare_<unit>_tie instances")
    if not logic:
        raise Fault(f"{def_path} holds no placed logic cells")

    # counts and units
    planned = Counter({master: plan["units"] * times for master, times in Counter(plan["cells"]).items()})
    planned[plan["tie"]] += plan["units"]
    placed = Counter({master: len(points) for master, points in spares.items()})
    kinds = list(dict.fromkeys(plan["cells"] + [plan["tie"]])) + sorted(set(placed) - set(planned))
    for master in kinds:
        if placed[master] != planned[master]:
            faults["count"].append(f"{placed[master]} {master} placed, {planned[master]} planned")
    if len(units) != plan["units"]:
        faults["count"].append(f"{len(units)} units placed, SPARE_UNITS is {plan['units']}")
    members = ["tie"] + [str(index) for index in range(len(plan["cells"]))]
    for unit, names in sorted(units.items()):
        missing = [f"spare_{unit}_{member}" for member in members if member not in names]
        if missing:
            faults["count"].append(f"unit {unit} lacks {', '.join(missing)}")

    # wiring
    connections = defaultdict(dict)
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if SPARE.fullmatch(instance):
                connections[instance][pin] = net
    for unit, names in sorted(units.items()):
        tie = names.get("tie")
        if tie is None:
            continue
        tie_master = design["instances"][tie][0]
        # the kit's TIELO gives its pin L no direction, so a tie cell's output is its one signal pin
        outputs = masters[tie_master]["outputs"] or shapes[tie_master]["pins"]
        if len(outputs) != 1:
            faults["wiring"].append(f"{tie} ({tie_master}) has {len(outputs)} output pins, not one")
            continue
        tie_pin = next(iter(outputs))
        tie_net = connections[tie].get(tie_pin)
        if tie_net is None:
            faults["wiring"].append(f"{tie} pin {tie_pin} is open")
        expected = {(tie, tie_pin)}
        for member, name in names.items():
            if member == "tie":
                continue
            master = design["instances"][name][0]
            if name in used:
                tied = [pin for pin in shapes[master]["pins"] if connections[name].get(pin) == tie_net]
                if not any(connections[name].get(pin) for pin in masters[master]["outputs"]) \
                        and len(tied) == len(shapes[master]["pins"] - masters[master]["outputs"]):
                    faults["wiring"].append(f"{name} is named as used but is still wired as a spare")
                expected.update((name, pin) for pin in tied)
                continue
            for pin in sorted(shapes[master]["pins"]):
                net = connections[name].get(pin)
                if pin in masters[master]["outputs"]:
                    if net is not None:
                        faults["wiring"].append(f"{name} output {pin} is on net {net}")
                elif tie_net is None or net != tie_net:
                    where = "open" if net is None else f"on net {net}"
                    faults["wiring"].append(f"{name} input {pin} is {where}, not on {tie}'s net")
                else:
                    expected.add((name, pin))
        if tie_net is not None:
            others = [f"{instance} {pin}" for instance, pin in design["nets"][tie_net]
                      if (instance, pin) not in expected]
            if others:
                faults["wiring"].append(f"{tie}'s net {tie_net} also reaches {', '.join(others[:4])}"
                                        + (f" and {len(others) - 4} more" if len(others) > 4 else ""))

    spare_names = {name for names in units.values() for name in names.values()}
    for name in sorted(used - spare_names):
        faults["wiring"].append(f"{name} is named as used but is no spare of this layout")

    # shares
    count_share = 100.0 * spare_cells / cells
    area_share = 100.0 * spare_area / area
    if area_share > plan["share"]:
        faults["area share"].append(f"spares take {area_share:.3f}% of the standard-cell area, "
                                    f"SPARE_AREA_SHARE is {plan['share']:g}%")

    # reach
    logic.sort(key=lambda point: (int(point[1] // BAND), point[0]))
    reach = {}
    for master in kinds:
        if not spares[master]:
            continue
        distance, cell = farthest(logic, spares[master])
        reach[master] = {"um": round(distance, 3), "cell": cell[2], "at": [round(cell[0], 3), round(cell[1], 3)]}
        if distance > plan["reach"]:
            faults["reach"].append(f"{cell[2]} is {distance:.1f} um from the nearest {master}, "
                                   f"SPARE_REACH is {plan['reach']:g} um")

    # after a change: the reach that the free spares still give, as a figure for the next change;
    # the spares stand where they were placed, so the reach above is the release's
    free_reach = {}
    if used:
        for master in kinds:
            free = [point for point in spares[master] if point[2] not in used]
            if free and len(free) != len(spares[master]):
                distance, cell = farthest(logic, free)
                free_reach[master] = {"um": round(distance, 3), "cell": cell[2], "used": len(spares[master]) - len(free)}

    return {"level": level, "def": def_path, "config": config_path, "plan": plan,
            "used": sorted(used), "free_reach": free_reach,
            "units": len(units), "logic_cells": len(logic),
            "kinds": {master: {"placed": placed[master], "planned": planned[master],
                               "area_um2": round(placed[master] * masters[master]["area"], 3),
                               "farthest": reach.get(master)} for master in kinds},
            "standard_cells": cells, "standard_area_um2": round(area, 3),
            "spare_cells": spare_cells, "spare_area_um2": round(spare_area, 3),
            "count_share_percent": round(count_share, 4), "area_share_percent": round(area_share, 4),
            "faults": {category: faults[category] for category in CATEGORIES if faults[category]}}


def show(figures):
    prefix = f"spares {figures['level']}:"
    plan = figures["plan"]
    print(f"{prefix} {figures['def']} against {figures['config']}, SPARE_UNITS {plan['units']}, "
          f"each of {len(plan['cells'])} cells and a {plan['tie']}")
    print(f"{prefix}   {'master':<24} {'placed':>7} {'planned':>8} {'area um2':>9} {'farthest um':>12}")
    for master, kind in figures["kinds"].items():
        farthest_um = f"{kind['farthest']['um']:.1f}" if kind["farthest"] else "-"
        print(f"{prefix}   {master:<24} {kind['placed']:>7} {kind['planned']:>8} {kind['area_um2']:>9.2f} "
              f"{farthest_um:>12}")
    print(f"{prefix} {figures['units']} units, {figures['spare_cells']} of {figures['standard_cells']} standard "
          f"cells ({figures['count_share_percent']:.2f}%), {figures['spare_area_um2']:.1f} of "
          f"{figures['standard_area_um2']:.1f} um2 ({figures['area_share_percent']:.3f}%, "
          f"SPARE_AREA_SHARE {plan['share']:g}%)")
    reached = [(kind["farthest"], master) for master, kind in figures["kinds"].items() if kind["farthest"]]
    worst, master = max(reached, key=lambda item: item[0]["um"])
    print(f"{prefix} farthest of {figures['logic_cells']} logic cells: {worst['cell']} at "
          f"({worst['at'][0]:.1f}, {worst['at'][1]:.1f}), {worst['um']:.1f} um from the nearest {master} "
          f"(SPARE_REACH {plan['reach']:g} um)")
    if figures.get("used"):
        print(f"{prefix} {len(figures['used'])} spares used by a change, counted apart: {' '.join(figures['used'])}")
        for master, free in figures["free_reach"].items():
            print(f"{prefix}   {master:<24} {free['used']} used, farthest logic cell {free['um']:.1f} um "
                  f"from a free one ({free['cell']})")
    for category, messages in figures["faults"].items():
        for message in messages[:SHOWN]:
            print(f"{prefix} {category} fault: {message}")
        if len(messages) > SHOWN:
            print(f"{prefix} {category} fault: {len(messages) - SHOWN} more")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json")
    parser.add_argument("--used", help="a change's edit list, whose '# spares' line names the spares that it took")
    args = parser.parse_args()

    try:
        figures = survey(args.level, args.def_file, args.config, args.lef, args.used)
    except (Fault, OSError, ValueError, IndexError) as fault:
        print(f"spares {args.level}: FAIL (cannot run: {fault})")
        figures = {"level": args.level, "def": args.def_file, "config": args.config,
                   "faults": {"cannot run": [str(fault)]}}
    else:
        show(figures)
        if figures["faults"]:
            print(f"spares {args.level}: FAIL ({', '.join(figures['faults'])})")
        else:
            print(f"spares {args.level}: pass")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures | {"pass": not figures["faults"]}, handle, indent=1)
    return 1 if figures["faults"] else 0


if __name__ == "__main__":
    sys.exit(main())
