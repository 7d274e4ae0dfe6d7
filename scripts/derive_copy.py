#!/usr/bin/env python3
"""Sources of a derivative block: a copy of a source tree with its modules renamed.

The copy takes rtl/, model/ and tests/ of the source tree (the split rule's patched copy), renames
the modules given by --rename in every Verilog file of rtl/ and tests/, gives each renamed module's
file and bench the new name, and writes a design file for each level with paths from the project's
root. The derivative's own patches are applied afterwards, to the renamed files.
"""

import argparse
import json
import os
import re
import shutil
import sys


def rename_words(text, names):
    for old, new in names.items():
        text = re.sub(r"\b%s\b" % re.escape(old), new, text)
    return text


# strings that hold a path (the release's vectors) keep their names
def rename_text(text, names):
    parts = re.split(r'("(?:[^"\\\n]|\\.)*")', text)
    return "".join(part if part.startswith('"') and "/" in part else rename_words(part, names) for part in parts)


def renamed_path(path, names):
    folder, base = os.path.split(path)
    stem, suffix = os.path.splitext(base)
    return os.path.join(folder, names.get(stem, stem) + suffix)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy of the sources")
    parser.add_argument("--out", required=True, help="folder of the derivative's copy")
    parser.add_argument("--rename", nargs="+", required=True, metavar="OLD=NEW")
    parser.add_argument("--design", nargs="+", required=True, metavar="JSON=LEVEL",
                        help="a design file of the source tree and the level that it becomes")
    parser.add_argument("--flow", nargs="+", default=[], metavar="LEVEL=CONFIG")
    arguments = parser.parse_args()

    names = dict(item.split("=", 1) for item in arguments.rename)
    benches = {old + "_tb": new + "_tb" for old, new in names.items()}
    benches.update({"reset_x_%s_tb" % old: "reset_x_%s_tb" % new for old, new in names.items()})
    names.update(benches)
    flows = dict(item.split("=", 1) for item in arguments.flow)

    # copy and rename
    for folder in ("rtl", "model", "tests"):
        source = os.path.join(arguments.source, folder)
        if not os.path.isdir(source):
            sys.exit("derive_copy: %s is missing" % source)
        shutil.copytree(source, os.path.join(arguments.out, folder))

    moves = {}
    for folder in ("rtl", "tests"):
        for base in sorted(os.listdir(os.path.join(arguments.out, folder))):
            path = os.path.join(arguments.out, folder, base)
            if not base.endswith((".v", ".sv")):
                continue
            with open(path) as handle:
                text = handle.read()
            new_path = renamed_path(path, names)
            with open(new_path, "w") as handle:
                handle.write(rename_text(text, names))
            if new_path != path:
                os.remove(path)
                moves[os.path.join(folder, base)] = os.path.relpath(new_path, arguments.out)

    for old, new in sorted(moves.items()):
        print("derive_copy: %s -> %s" % (old, new))

    # design files, paths from the project's root
    def in_copy(path):
        relative = path
        if path.startswith(arguments.source + "/"):
            relative = os.path.relpath(path, arguments.source)
        relative = moves.get(relative, relative)
        full = os.path.join(arguments.out, relative)
        return full if os.path.exists(full) else None

    def source_file(path):
        full = in_copy(path)
        if full is None:
            sys.exit("derive_copy: %s has no place in the copy" % path)
        return full

    def data(path):
        full = in_copy(path)
        if full is not None and not os.path.exists(path):
            return full
        if path.startswith(arguments.source + "/"):
            return full
        return path

    for item in arguments.design:
        source_json, level = item.split("=", 1)
        with open(source_json) as handle:
            design = json.load(handle)
        design["top"] = names.get(design["top"], design["top"])
        design["files"] = [source_file(path) for path in design["files"]]
        bench = design["bench"]
        bench["top"] = names.get(bench["top"], bench["top"])
        bench["files"] = [source_file(path) for path in bench["files"]]
        bench["data"] = [data(path) for path in bench["data"]]
        pattern = re.compile(r"(\+\w+=)(\S*tests/\S*)")
        for name, line in bench["plusargs"].items():
            bench["plusargs"][name] = pattern.sub(lambda match: match.group(1) + data(match.group(2)), line)
        design["model"] = source_file(design["model"])
        design["macros"] = [names.get(macro, macro) for macro in design["macros"]]
        if level in flows:
            design["flow"]["config"] = flows[level]
        if design["top"] != level:
            sys.exit("derive_copy: %s names top %s, not %s" % (source_json, design["top"], level))
        with open(os.path.join(arguments.out, level + ".json"), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        with open(os.path.join(arguments.out, level + ".files"), "w") as handle:
            handle.write("\n".join(design["files"]) + "\n")


if __name__ == "__main__":
    main()
