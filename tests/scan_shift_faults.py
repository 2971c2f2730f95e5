#!/usr/bin/env python3
"""Break chains in copies of the stitched netlist and see scan_shift.py fail on each."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import scan_shift  # noqa: E402

CHECKER = os.path.join(ROOT, "scripts", "scan_shift.py")
ENDS = re.compile(r"^chain (\d+) .* first (\S+) last (\S+)$")


def chain_ends(report):
    ends = {}
    with open(report) as lines:
        for line in lines:
            match = ENDS.match(line.strip())
            if match:
                # The report writes names as Tcl does, with escaped brackets.
                first, last = (name.replace("\\[", "[").replace("\\]", "]") for name in match.group(2, 3))
                ends[int(match.group(1))] = (first, last)
    return ends


def pin_pattern(instance, pin):
    return re.compile(r"(^\s*\w+\s+\\?" + re.escape(instance) + r"\s+\([^;]*?\." + pin + r"\()\s*([^)]*?)\s*(\))",
                      re.DOTALL | re.MULTILINE)


def swap_inputs(text, ends):
    first_a, first_b = ends[2][0], ends[5][0]
    pattern_a, pattern_b = pin_pattern(first_a, "SI"), pin_pattern(first_b, "SI")
    net_a, net_b = pattern_a.search(text).group(2), pattern_b.search(text).group(2)
    text = pattern_a.sub(lambda match: match.group(1) + net_b + " " + match.group(3), text, count=1)
    text = pattern_b.sub(lambda match: match.group(1) + net_a + " " + match.group(3), text, count=1)
    return text, "scan_out[2] follows scan_in[5]", "SI of the first flops of chains 2 and 5 swapped"


def tie_input(text, ends):
    last = ends[4][1]
    text = pin_pattern(last, "SI").sub(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
    return text, "scan_out[4] is stuck", f"SI of {last}, the last flop of chain 4, tied low"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(scan_shift.BASE, "results", "asap7", "markhor_hpe", "base",
                                                      "3_place.odb"))
    parser.add_argument("--chains", default=os.path.join(scan_shift.BASE, "reports", "asap7", "markhor_hpe", "base",
                                                         "markhor_scan_chains.rpt"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scripts", "faults", "scan"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        netlist = scan_shift.write_netlist(args.odb, args.work, 600)
        with open(netlist) as source:
            original = source.read()
        ends = chain_ends(args.chains)
    except (scan_shift.CheckError, scan_shift.icarus.SimulationError, OSError) as error:
        print(f"FAIL scan_shift_faults: {error}")
        sys.exit(1)

    caught = 0
    faults = [swap_inputs, tie_input]
    for fault in faults:
        text, expected, what = fault(original, ends)
        if text == original:
            print(f"FAIL {fault.__name__}: {what}: the netlist did not change")
            continue
        copy = os.path.join(args.work, f"{fault.__name__}.v")
        with open(copy, "w") as target:
            target.write(text)
        result = subprocess.run([sys.executable, CHECKER, "--netlist", copy, "--chains", args.chains,
                                 "--work", os.path.join(args.work, fault.__name__)],
                                capture_output=True, text=True)
        verdict = result.stdout.strip().splitlines()[-1:] or ["(no output)"]
        seen = result.returncode == 1 and expected in result.stdout
        caught += seen
        print(f"{'PASS' if seen else 'FAIL'} {fault.__name__}: {what}, scan_shift "
              f"{'failed as expected' if seen else 'did not fail with ' + expected}: {verdict[0]}")

    print(f"scan_shift_faults: {caught} passed, {len(faults) - caught} failed")
    sys.exit(0 if caught == len(faults) else 1)


if __name__ == "__main__":
    main()
