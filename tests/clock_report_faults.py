#!/usr/bin/env python3
"""Show clock_report.py failing on tightened limits, on a missing database and on a loosened limit."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CHECKER = os.path.join(ROOT, "scripts", "clock_report.py")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    parasitics = ["--spef", args.spef] if args.spef else []

    # name, arguments, the words the verdict must hold
    cases = [
        ("tight skew", ["--odb", args.odb, "--corners", "slow", "--skew-limit", "5", "--crossing-limit", "5"]
         + parasitics, "skew"),
        ("tight insertion", ["--odb", args.odb, "--corners", "fast", "--insertion-scale", "0.2"] + parasitics,
         "insertion"),
        ("missing database", ["--odb", os.path.join(args.work, "none.odb")], "no file"),
        ("loosened limit", ["--odb", args.odb, "--skew-limit", "200"], "never loosened"),
    ]
    passed = 0
    for index, (name, arguments, expected) in enumerate(cases):
        work = os.path.join(args.work, str(index))
        result = subprocess.run([sys.executable, CHECKER, "--work", work] + arguments, capture_output=True, text=True)
        misses = [line for line in result.stdout.splitlines() if line.startswith("FAIL") and expected in line]
        seen = result.returncode == 1 and bool(misses)
        passed += seen
        first = misses[0] if misses else (result.stdout.strip().splitlines() or ["(no output)"])[-1]
        print(f"{'PASS' if seen else 'FAIL'} {name}: exit {result.returncode}, {first}")
    print(f"clock_report_faults: {passed} passed, {len(cases) - passed} failed")
    sys.exit(0 if passed == len(cases) else 1)


if __name__ == "__main__":
    main()
