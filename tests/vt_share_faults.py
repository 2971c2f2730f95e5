#!/usr/bin/env python3
"""Run vt_share.py on small netlists on each side of the SLVT limit."""

import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CHECKER = os.path.join(ROOT, "scripts", "vt_share.py")

# netlist in tests/cases, exit code expected, and the words the verdict must hold
CASES = [
    ("vt_share_slvt_heavy.v", 1, "FAIL SLVT share: 3 of 8 cells SLVT (37.5%"),
    ("vt_share_at_limit.v", 0, "PASS SLVT share: 2 of 8 cells SLVT (25.0%"),
]


def main():
    passed = 0
    for name, code, expected in CASES:
        result = subprocess.run([sys.executable, CHECKER, os.path.join(ROOT, "tests", "cases", name)],
                                capture_output=True, text=True)
        verdict = result.stdout.strip().splitlines()[-1:] or ["(no output)"]
        seen = result.returncode == code and expected in result.stdout
        passed += seen
        print(f"{'PASS' if seen else 'FAIL'} {name}: exit {result.returncode}, {verdict[0]}")
    print(f"vt_share_faults: {passed} passed, {len(CASES) - passed} failed")
    sys.exit(0 if passed == len(CASES) else 1)


if __name__ == "__main__":
    main()
