#!/usr/bin/env python3
"""Fail the flow on unmatched constraints, unconstrained endpoints, illegal placement or a loose supply."""

import argparse
import os
import re
import sys


def read(path, failures):
    if not os.path.exists(path):
        failures.append(f"{path} is missing")
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    args = parser.parse_args()

    results = []

    def check(ok, name, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    # names in the committed SDC, as read against the synthesized netlist and
    # again against the placed one
    for log_name in ("1_synth.log", "3_5_place_dp.log"):
        problems = []
        text = read(os.path.join(args.logs, log_name), problems)
        if text is not None:
            if "read_sdc" not in text:
                problems.append("no read_sdc in the log")
            problems += [line for line in text.splitlines()
                         if re.search(r"STA-\d+\].*\bnot found\b", line) and "STA-1111" not in line]
        check(not problems, f"sdc names ({log_name})",
              "every name matches" if not problems else f"{len(problems)} misses, first: {problems[0]}")

    # check_setup on the placed design
    problems = []
    text = read(os.path.join(args.logs, "3_5_place_dp.log"), problems)
    if text is not None:
        section = re.search(r"markhor check_setup begin\n(.*?)markhor check_setup end", text, re.S)
        if section is None:
            problems.append("no check_setup section")
        else:
            problems += [line for line in section.group(1).splitlines()
                         if line.startswith(("Warning", "[WARNING", "[ERROR", "Error"))
                         and "STA-1140" not in line]
    check(not problems, "constrained", "check_setup is clean" if not problems else "; ".join(problems[:4]))

    # legal placement
    problems = []
    if text is not None:
        match = re.search(r"^markhor placement (.*)$", text, re.M)
        if match is None:
            problems.append("no check_placement result in 3_5_place_dp.log")
        elif match.group(1) != "clean":
            problems.append(match.group(1))
    check(not problems, "placement", "check_placement is clean" if not problems else problems[0])

    # supply
    problems = []
    report = read(os.path.join(args.reports, "markhor_supply.rpt"), problems)
    if report is not None:
        if not re.search(r"^unconnected supply pins 0$", report, re.M):
            problems.append("supply pins unconnected")
        for net in ("VDD", "VSS"):
            if not re.search(rf"^check_power_grid {net} PASS$", report, re.M):
                problems.append(f"{net} fails check_power_grid")
    check(not problems, "supply", "every supply pin on a passing grid" if not problems else "; ".join(problems))

    passed = sum(results)
    print(f"check_flow: {passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
