#!/usr/bin/env python3
"""Memory power against the specification's budgets, and the IR drop counted with them."""

import argparse
import csv
import json
import os
import sys
import tomllib

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# full-rate budgets of the specification, in mW (estimates, no characterized power)
BUDGETS = {
    "fakeram_256x128": 3.0,
    "fakeram_256x64": 2.0,
    "fakeregfile_128x64": 2.0,
}
MACROS = 13


class CheckError(Exception):
    pass


def figure(report, name):
    for check in report.get("checks", {}).values():
        if name in check.get("figures", {}):
            value = check["figures"][name].get("value")
            if isinstance(value, (int, float)):
                return float(value)
    figures = report.get("figures", {})
    if name in figures and isinstance(figures[name], (int, float)):
        return float(figures[name])
    if name in figures and isinstance(figures[name], dict) and isinstance(figures[name].get("value"), (int, float)):
        return float(figures[name]["value"])
    raise CheckError(f"the sign-off report has no figure {name}")


def check(args):
    with open(args.config, "rb") as source:
        added = tomllib.load(source).get("power", {}).get("macro_mw", {})
    problems = []
    for master, budget in BUDGETS.items():
        if added.get(master) != budget:
            problems.append(f"[power] macro_mw.{master} is {added.get(master)}, not the budget of {budget} mW")

    table = os.path.join(args.signoff, "power", "instances.tsv")
    if not os.path.isfile(table):
        raise CheckError(f"{table} is missing; the sign-off power check did not run")
    rows = []
    with open(table) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            if row["cell"] in BUDGETS:
                rows.append((row["instance"], row["cell"], float(row["total_w"]) * 1e3))
    if len(rows) != MACROS:
        problems.append(f"{len(rows)} memory instances in {table}, not {MACROS}")

    with open(os.path.join(args.signoff, "report.json")) as source:
        report = json.load(source)
    total = figure(report, "power_mw")
    macro = figure(report, "macro_power_mw")
    drop_pct = figure(report, "ir_drop_pct")
    drop_mv = figure(report, "ir_drop_mv")

    print(f"{'instance':<28} {'cell':<20} {'Liberty':>8} {'budget':>7} {'counted':>8}  (mW, estimates)")
    print("Liberty is the view the sign-off read (leakage only, once make has removed the placeholder energies)")
    counted = 0.0
    for name, cell, liberty in sorted(rows):
        budget = BUDGETS[cell]
        counted += liberty + budget
        print(f"{name:<28} {cell:<20} {liberty:8.3f} {budget:7.1f} {liberty + budget:8.3f}")
    print(f"memories counted {counted:.2f} mW of {total:.2f} mW (sign-off macro figure {macro:.2f} mW)")
    print(f"static IR drop {drop_pct:.3f}% ({drop_mv:.2f} mV) with every memory at its budget plus what its "
          f"Liberty view still states")
    if abs(counted - macro) > 0.01 * max(macro, 1.0):
        problems.append(f"the memories add up to {counted:.2f} mW, but sign-off counted {macro:.2f} mW")
    if problems:
        print("FAIL macro power: " + "; ".join(problems))
        return False
    print(f"PASS macro power: {len(rows)} memories at their budgets, all figures estimates")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "markhor_hpe.project.toml"))
    args = parser.parse_args()
    try:
        passed = check(args)
    except (CheckError, OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL macro power: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
