#!/usr/bin/env python3
"""Show clock_breakdown.py failing on a missing SPEF, a database without the clk_core net, a clk_core port that
reaches nothing and a tree without its trunk buffer."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CHECKER = os.path.join(ROOT, "scripts", "clock_breakdown.py")

# database edits, made in memory and written to the work folder
# Destroying the net takes its port with it, so the SDC can't be read.
NO_CLOCK_NET = """
read_db {%(odb)s}
odb::dbNet_destroy [[ord::get_db_block] findNet clk_core]
write_db {%(out)s}
"""

# The port stays, since the SDC names it, but its net reaches nothing.
PORT_CUT = """
read_db {%(odb)s}
[[[ord::get_db_block] findInst markhor_trunk] findITerm A] disconnect
write_db {%(out)s}
"""

NO_TRUNK = """
read_db {%(odb)s}
set block [ord::get_db_block]
set trunk [$block findInst markhor_trunk]
set input [[$trunk findITerm A] getNet]
set output [[$trunk findITerm Y] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] eq $trunk} continue
  $iterm disconnect
  $iterm connect $input
}
odb::dbInst_destroy $trunk
odb::dbNet_destroy $output
write_db {%(out)s}
"""


def edited(odb, work, name, script):
    out = os.path.join(work, f"{name}.odb")
    tcl = os.path.join(work, f"{name}.tcl")
    with open(tcl, "w") as handle:
        handle.write(script % {"odb": os.path.abspath(odb), "out": out})
    result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", tcl],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out):
        raise RuntimeError(f"could not write {out}: {result.stdout[-500:]}{result.stderr[-500:]}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    quick = ["--corners", "slow", "--modes", "func", "--threads", args.threads]

    # name, arguments, the words the verdict must hold
    cases = [
        ("missing SPEF", ["--odb", args.odb, "--spef", os.path.join(args.work, "none.spef")] + quick, "no file"),
        ("no clock net", ["--odb", edited(args.odb, args.work, "no_clock_net", NO_CLOCK_NET), "--spef", args.spef]
         + quick, "clk_core"),
        ("clk_core port cut off", ["--odb", edited(args.odb, args.work, "port_cut", PORT_CUT), "--spef", args.spef]
         + quick, "clk_core has no sinks"),
        ("no trunk buffer", ["--odb", edited(args.odb, args.work, "no_trunk", NO_TRUNK), "--spef", args.spef]
         + quick, "no trunk buffer"),
    ]
    passed = 0
    for index, (name, arguments, expected) in enumerate(cases):
        work = os.path.join(args.work, str(index))
        result = subprocess.run([sys.executable, CHECKER, "--work", work] + arguments, capture_output=True, text=True)
        misses = [line for line in result.stdout.splitlines() if line.startswith("FAIL") and expected in line]
        seen = result.returncode == 1 and bool(misses)
        passed += seen
        first = misses[0] if misses else (result.stdout.strip().splitlines() or ["(no output)"])[-1]
        print(f"{'PASS' if seen else 'FAIL'} {name}: exit {result.returncode}, {first[:300]}")
    print(f"clock_breakdown_faults: {passed} passed, {len(cases) - passed} failed")
    sys.exit(0 if passed == len(cases) else 1)


if __name__ == "__main__":
    main()
