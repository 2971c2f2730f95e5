#!/usr/bin/env python3
"""Patch a reset out of a copy of the RTL and see reset_xcheck.py fail on it."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CHECKER = os.path.join(ROOT, "scripts", "reset_xcheck.py")

# patch in tests/cases, and the words the check must fail with
FAULTS = [
    ("xcheck_no_write_count_reset.patch", "ig_ready unknown"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scripts", "faults", "xcheck"))
    args = parser.parse_args()

    caught = 0
    for patch_name, expected in FAULTS:
        name = patch_name.removesuffix(".patch")
        copy = os.path.join(args.work, name)
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
        patched = subprocess.run(["patch", "-p1", "--forward", "-d", copy,
                                  "-i", os.path.join(ROOT, "tests", "cases", patch_name)],
                                 capture_output=True, text=True)
        if patched.returncode != 0:
            print(f"FAIL {name}: the patch no longer applies: {patched.stdout.strip()}")
            continue

        result = subprocess.run([sys.executable, CHECKER, "--rtl", os.path.join(copy, "rtl"),
                                 "--work", os.path.join(copy, "work")],
                                capture_output=True, text=True)
        verdict = result.stdout.strip().splitlines()[-1:] or ["(no output)"]
        seen = result.returncode == 1 and expected in result.stdout
        caught += seen
        print(f"{'PASS' if seen else 'FAIL'} {name}: reset_xcheck "
              f"{'failed as expected' if seen else 'did not fail with ' + expected}: {verdict[0]}")

    print(f"reset_xcheck_faults: {caught} passed, {len(FAULTS) - caught} failed")
    sys.exit(0 if caught == len(FAULTS) else 1)


if __name__ == "__main__":
    main()
