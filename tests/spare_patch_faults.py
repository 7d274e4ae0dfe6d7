#!/usr/bin/env python3
"""scripts/spare_patch.py on a small change that it must take and on one that it must refuse.

Both changes add a rule register that selects an extension of a released AND. In the refused one
the extension holds a 16-input AND, which is 0 on every random value that the script simulates, so
the script cannot tell it from a constant and must stop rather than build a constant.
"""

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "spare_patch")


def cone(new, liberty, work):
    command = [sys.executable, os.path.join(ROOT, "scripts", "spare_patch.py"), "cone",
               "--old", os.path.join(CASES, "released.v"), "--new", os.path.join(CASES, new),
               "--liberty", *liberty, "--work", work]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    failed = 0
    with tempfile.TemporaryDirectory() as work:
        taken = cone("changed_common.v", arguments.liberty, os.path.join(work, "common"))
        if taken.returncode == 0 and "1 new registers" in taken.stdout:
            print("spare patch faults: a common extension is taken")
        else:
            print("spare patch faults: FAIL, a common extension was not taken:", (taken.stdout + taken.stderr).strip())
            failed += 1
        refused = cone("changed.v", arguments.liberty, os.path.join(work, "rare"))
        if refused.returncode != 0 and "is refused" in refused.stdout + refused.stderr:
            print("spare patch faults: a rare term is refused:", (refused.stdout + refused.stderr).strip())
        else:
            print("spare patch faults: FAIL, a rare term was not refused:", (refused.stdout + refused.stderr).strip())
            failed += 1
    print("spare patch faults: %d failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
