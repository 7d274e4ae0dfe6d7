#!/usr/bin/env python3
"""Supply feed points for sign-off's drop analysis, from a routed DEF.

Each rail has its bumps on a square grid (VSS offset by half a pitch in both directions). A bump's
pad covers a square of --pad um, and feeds every strap of its rail under it at points one strap
width apart along the strap (the nearest strap alone where none lies under the pad). Prints the
[power] sources lines.
"""
import argparse
import re


def stripes(path, layer):
    found = {}
    net = None
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            match = re.search(rf"{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
            if match and net:
                width = int(match.group(1))
                x0, y0 = int(match.group(2)), int(match.group(3))
                x1 = x0 if match.group(4) == "*" else int(match.group(4))
                y1 = y0 if match.group(5) == "*" else int(match.group(5))
                found.setdefault(net, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--units", type=int, default=1000)
    args = parser.parse_args()

    rails = stripes(args.def_file, args.layer)
    with open(args.def_file) as design:
        for line in design:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                width, height = max(numbers[0::2]), max(numbers[1::2])
                break
    pitch = round(args.pitch * args.units)
    for net, offset in (("VDD", pitch // 4), ("VSS", pitch // 4 + pitch // 2)):
        points = []
        for y in range(offset, height, pitch):
            for x in range(offset, width, pitch):
                candidates = [s for s in rails[net] if s[1] <= y <= s[3]]
                if not candidates:
                    continue
                half = round(args.pad * args.units / 2)
                under = [s for s in candidates if abs((s[0] + s[2]) / 2 - x) <= half]
                if not under:
                    under = [min(candidates, key=lambda s: abs((s[0] + s[2]) / 2 - x))]
                for stripe in under:
                    step = stripe[4]
                    for y_point in range(max(y - half, stripe[1]), min(y + half, stripe[3]) + 1, step):
                        points.append(f'["{args.layer}", {(stripe[0] + stripe[2]) / 2 / args.units:.3f}, {y_point / args.units:.3f}]')
        print(f"sources.{net} = [")
        for point in points:
            print(f"    {point},")
        print("]")


if __name__ == "__main__":
    main()
