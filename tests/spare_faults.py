#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPORT = os.path.join(ROOT, "scripts", "spare_report.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from cell_kinds import Fault, read_def, read_lef  # noqa: E402
from spare_report import SPARE, read_plan  # noqa: E402


def run(level, def_file, config, lefs, json_file):
    command = [sys.executable, REPORT, "--level", level, "--def", def_file, "--config", config,
               "--json", json_file, "--lef"] + lefs
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(path, text):
    with open(path, "w") as copy:
        copy.write(text)


def remove_spare(text, design, path):
    units = {}
    for name in design["instances"]:
        match = SPARE.fullmatch(name)
        if match and match.group(2) != "tie":
            units.setdefault(int(match.group(1)), []).append(name)
    name = sorted(units[max(units)], key=lambda spare: int(spare.rsplit("_", 1)[1]))[-1]
    master = design["instances"][name][0]
    text = re.sub(rf"^\s*-\s+{name}\s[^;]*;\n", "", text, count=1, flags=re.MULTILINE)
    count = int(re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE).group(1))
    text = re.sub(r"^COMPONENTS\s+\d+\s*;", f"COMPONENTS {count - 1} ;", text, count=1, flags=re.MULTILINE)
    text = re.sub(rf"\(\s*{name}\s+\S+\s*\)\s*", "", text)
    write(path, text)
    return f"{name} ({master}) taken out of the components and nets"


def corner(text, design, plan, path):
    master = plan["cells"][0]
    rows = [(int(y), int(x)) for x, y in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.MULTILINE)]
    y, x = min(rows)
    names = [name for name, (cell, _) in design["instances"].items() if SPARE.fullmatch(name) and cell == master]
    for name in names:
        text = re.sub(rf"^(\s*-\s+{name}\s[^;]*?(PLACED|FIXED)\s*\()\s*-?\d+\s+-?\d+\s*\)",
                      rf"\g<1> {x} {y} )", text, count=1, flags=re.MULTILINE)
    write(path, text)
    return f"{len(names)} {master} moved to the core's corner at ({x}, {y})"


def lower_share(config, share, path):
    with open(config) as source:
        text = source.read()
    lowered = share / 2
    text = re.sub(r"(export\s+SPARE_AREA_SHARE\s*\??=\s*)\S+", rf"\g<1>{lowered:.6g}", text)
    write(path, text)
    return f"SPARE_AREA_SHARE {lowered:.6g}, half the measured {share:.4g}%"


def connect_output(text, design, masters, path):
    name = min((name for name in design["instances"] if SPARE.fullmatch(name) and not name.endswith("_tie")),
               key=lambda spare: [int(part) for part in spare.split("_")[1:]])
    output = sorted(masters[design["instances"][name][0]]["outputs"])[0]
    net = next(net for net, terminals in design["nets"].items()
               if re.fullmatch(r"\w+", net) and terminals and not any(SPARE.fullmatch(cell) for cell, _ in terminals))
    nets = re.search(r"^NETS\s+\d+\s*;", text, re.MULTILINE).end()
    statement = re.compile(rf"^(\s*-\s+{re.escape(net)})(?=\s)", re.MULTILINE).search(text, nets)
    text = text[:statement.end()] + f" ( {name} {output} )" + text[statement.end():]
    write(path, text)
    return f"{name} output {output} added to net {net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        plan = read_plan(args.config)
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except Fault as fault:
        print(f"spare faults: FAIL {fault}")
        return 1
    with open(args.def_file) as source:
        text = source.read()

    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        def path(name):
            return os.path.join(folder, name)

        code, output = run(args.level, args.def_file, args.config, args.lef, path("as_built.json"))
        with open(path("as_built.json")) as handle:
            share = json.load(handle).get("area_share_percent", 0.0)
        cases = [("as built", "unchanged", None, code, output)]
        for name, case_def, case_config, change, wanted in [
            ("spare removed", path("removed.def"), args.config,
             remove_spare(text, design, path("removed.def")), "count"),
            ("kind in a corner", path("corner.def"), args.config,
             corner(text, design, plan, path("corner.def")), "reach"),
            ("area share", args.def_file, path("config.mk"),
             lower_share(args.config, share, path("config.mk")), "area share"),
            ("output connected", path("connected.def"), args.config,
             connect_output(text, design, masters, path("connected.def")), "wiring"),
        ]:
            code, output = run(args.level, case_def, case_config, args.lef, path("case.json"))
            cases.append((name, change, wanted, code, output))

        for name, change, wanted, code, output in cases:
            verdict = output.strip().splitlines()[-1] if output.strip() else ""
            failed = re.fullmatch(rf"spares {re.escape(args.level)}: FAIL \((.*)\)", verdict)
            if wanted is None:
                good = code == 0 and verdict == f"spares {args.level}: pass"
            else:
                good = code == 1 and failed is not None and wanted in failed.group(1).split(", ")
            failures += not good
            print(f"{name}: {change}; exit {code}, {'as expected' if good else 'NOT as expected'}")
            shown = [line for line in output.splitlines() if "fault:" in line or "farthest of" in line
                     or "standard cells" in line]
            for line in shown[:4] + [verdict]:
                print(f"  {line}")
    print(f"spare faults: {len(cases) - failures} of {len(cases)} as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
