#!/usr/bin/env python3
"""Print a structural netlist with one output port of its first module turned into a plain wire."""
import re
import sys


def drop_port(text, port):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("drop_port: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"drop_port: {port} is not a port")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
    if count != 1:
        raise SystemExit(f"drop_port: no output declaration of {port}")
    return text


if __name__ == "__main__":
    port, path = sys.argv[1], sys.argv[2]
    with open(path) as netlist:
        sys.stdout.write(drop_port(netlist.read(), port))
