#!/usr/bin/env python3
"""Design file of a patched copy of the sources, with its paths taken from the project's root.

The copy's own design.json names its files relative to the copy. The sign-off command and the
bench run from the project's root, so the sources, the bench and the model are taken from the
copy. A data folder or a bench argument of the form +NAME=tests/... names the project's own folder
where the project holds one (the release's vectors, which the bench reads as they stand), and the
copy's where only the copy has it.
"""

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        full = os.path.join(arguments.copy, path)
        if not os.path.exists(full):
            sys.exit("eco_copy: %s is not in the copy" % full)
        return full

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    def data(path):
        return path if os.path.exists(path) else moved(path)

    bench["data"] = [data(path) for path in bench["data"]]
    pattern = re.compile(r"(\+\w+=)(tests/\S*)")
    for name, arguments_line in bench["plusargs"].items():
        bench["plusargs"][name] = pattern.sub(lambda match: match.group(1) + data(match.group(2)), arguments_line)
    design["model"] = moved(design["model"])

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
