#!/usr/bin/env python3
"""Power of a markhor_hpe database on the sign-off's workload activity, split by the kind of cell and by VT."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_breakdown import shift_libraries  # noqa: E402
from clock_report import LIB_DIR, LIBRARY_KINDS, MACROS, CheckError  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SPLIT = os.path.join(ROOT, "scripts", "power_split.tcl")
SDC = {"func": os.path.join(ROOT, "constraints", "markhor_hpe_func.sdc"),
       "shift": os.path.join(ROOT, "constraints", "markhor_hpe_shift.sdc")}
CLASSES = ("clock network", "registers", "hold cells", "other logic", "memories", "physical")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# the sign-off's power figures that the split must add up to, in mW
SIGNOFF_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                   "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TOLERANCE_MW = 0.001

TCL = """set_thread_count {threads}
set split_task {task}
set split_odb {{{odb}}}
set split_libs {{{libs}}}
set split_spef {{{spef}}}
set split_sdc {{{sdc}}}
set split_activity {{{activity}}}
set split_records {{{records}}}
source {{{split}}}
"""


def kit_libraries(corner, macro_libs):
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for kind, date in LIBRARY_KINDS:
            stem = os.path.join(LIB_DIR, f"asap7sc7p5t_{kind}_{vt}_{corner}_nldm_{date}.lib")
            path = stem + ".gz" if os.path.exists(stem + ".gz") else stem
            if not os.path.exists(path):
                raise CheckError(f"no Liberty file {stem}[.gz]")
            found.append(path)
    return found + macro_libs


def memory_views(source_dir, work):
    """Copies of the memories' views (without placeholder energies) whose clocked arcs are combinational.

    OpenSTA takes a clocked output's activity from its clock, and this session
    has none, so it drops the workload's activity on every net behind a memory
    output unless the arc is combinational.
    """
    found = []
    os.makedirs(os.path.join(work, "lib"), exist_ok=True)
    for macro in MACROS:
        path = os.path.join(source_dir, f"{macro}.lib")
        if not os.path.isfile(path):
            raise CheckError(f"no memory view {path} (make builds it with scripts/macro_power_libs.py)")
        with open(path) as view:
            text = view.read()
        if "internal_power" in text:
            raise CheckError(f"{path} still holds the placeholder energies")
        text, edges = re.subn(r'timing_type\s*:\s*"?(rising|falling)_edge"?', "timing_type : combinational", text)
        if not edges:
            raise CheckError(f"{path} has no clocked arc")
        target = os.path.join(work, "lib", f"{macro}.lib")
        with open(target, "w") as copy:
            copy.write(text)
        found.append(target)
    return found


def run_session(task, stem, libs, args, work, spef="", sdc=SDC["func"]):
    records = os.path.join(work, f"{stem}.txt")
    script = os.path.join(work, f"{stem}.tcl")
    log = os.path.join(work, f"{stem}.log")
    for stale in (records, log):
        if os.path.exists(stale):
            os.remove(stale)
    with open(script, "w") as tcl:
        tcl.write(TCL.format(threads=args.threads, task=task, odb=os.path.abspath(args.odb), libs=" ".join(libs),
                             spef=spef, sdc=sdc, activity=os.path.abspath(args.activity), records=records,
                             split=SPLIT))
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], stdout=output,
                                    stderr=subprocess.STDOUT, cwd=ROOT, timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad ran past {args.timeout} s ({stem}); log {log}")
    lines = open(records).read().splitlines() if os.path.exists(records) else []
    if result.returncode != 0 or lines[-1:] != ["DONE"]:
        causes = [line for line in open(log).read().splitlines() if line.startswith(("[ERROR", "Error"))]
        raise CheckError(f"openroad stopped ({stem}, exit {result.returncode}): "
                         f"{'; '.join(causes[:3]) or 'no error message'}; log {log}")
    return lines[:-1], records


def parse_groups(lines, source):
    clocks, registers = {}, set()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "CLOCK":
            clocks[fields[1]] = fields[2].split(",")
        elif len(fields) == 2 and fields[0] == "REGISTER":
            registers.add(fields[1])
        else:
            raise CheckError(f"{source}:{number}: unparsed line: {line[:200]}")
    if not clocks or not registers:
        raise CheckError(f"{source}: no clock cells or no registers")
    return clocks, registers


def parse_power(lines, source):
    cells, pins = {}, None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if len(fields) == 8 and fields[0] == "POWER":
                cells[fields[1]] = {"master": fields[2], "area": float(fields[3]),
                                    "watts": [float(value) for value in fields[4:8]]}
            elif len(fields) == 4 and fields[0] == "NOLIB":
                cells[fields[1]] = {"master": fields[2], "area": float(fields[3]), "watts": None}
            elif len(fields) == 3 and fields[0] == "PINS":
                pins = (int(fields[1]), int(fields[2]))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{source}:{number}: unparsed line: {line[:200]}")
    if pins is None:
        raise CheckError(f"{source}: no pin count")
    return cells, pins


def classify(name, master, clock_cells, registers):
    if master in MACROS:
        return "memories"
    if name.startswith("hold"):
        return "hold cells"
    if name in clock_cells:
        return "clock network"
    if name in registers:
        return "registers"
    if PHYSICAL.match(master):
        return "physical"
    return "other logic"


def signoff_group(name, master, func_clocks, registers):
    if master in MACROS:
        return "macro"
    if name in func_clocks:
        return "clock"
    if name in registers:
        return "sequential"
    return "combinational"


def signoff_figures(path):
    with open(path) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    found = {name: float(figures[name]) for name in SIGNOFF_FIGURES if isinstance(figures.get(name), (int, float))}
    missing = [name for name in SIGNOFF_FIGURES if name not in found]
    if missing:
        raise CheckError(f"{path} has no figure {', '.join(missing)}")
    return found


def mw(watts):
    return 1e3 * watts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-tt", required=True, help="parasitics for the typical corner")
    parser.add_argument("--spef-ff", required=True, help="parasitics for the fast corner")
    parser.add_argument("--activity", required=True, help="the sign-off's activity annotation (activity.tcl)")
    parser.add_argument("--memory-views", default=os.path.join(ROOT, "build", "markhor_hpe", "lib"),
                        help="folder of the memory views without placeholder energies")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "markhor_hpe.project.toml"))
    parser.add_argument("--signoff", help="the sign-off's report.json, to check the totals against")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scripts", "power_split"))
    parser.add_argument("--json", help="file for the tables and every instance")
    parser.add_argument("--threads", type=int, default=2, help="per session; two sessions run side by side")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        for path in (args.odb, args.spef_tt, args.spef_ff, args.activity, args.config):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        with open(args.config, "rb") as source:
            budgets = tomllib.load(source).get("power", {}).get("macro_mw", {})
        if sorted(budgets) != sorted(MACROS):
            raise CheckError(f"{args.config} gives [power] macro_mw for {sorted(budgets)}, not {list(MACROS)}")
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        views = memory_views(args.memory_views, work)
        timing_libs = shift_libraries("fast", work)
        jobs = {
            "groups_func": ("groups", timing_libs, "", SDC["func"]),
            "groups_shift": ("groups", timing_libs, "", SDC["shift"]),
            "power_tt": ("power", kit_libraries("TT", views), os.path.abspath(args.spef_tt), SDC["func"]),
            "power_ff": ("power", kit_libraries("FF", views), os.path.abspath(args.spef_ff), SDC["func"]),
        }
        with ThreadPoolExecutor(2) as pool:
            futures = {stem: pool.submit(run_session, task, stem, libs, args, work, spef, sdc)
                       for stem, (task, libs, spef, sdc) in jobs.items()}
            results = {stem: future.result() for stem, future in futures.items()}
        func_clocks, registers = parse_groups(*results["groups_func"])
        shift_clocks, shift_registers = parse_groups(*results["groups_shift"])
        typical, typical_pins = parse_power(*results["power_tt"])
        fast, fast_pins = parse_power(*results["power_ff"])
        if typical.keys() != fast.keys():
            raise CheckError("the TT and FF sessions list different instances")
        for corner, pins in (("TT", typical_pins), ("FF", fast_pins)):
            if pins[1]:
                raise CheckError(f"{pins[1]} of {pins[0]} pins at {corner} have no workload activity")
        unpowered = sorted(name for name, cell in typical.items()
                           if cell["watts"] is None and not PHYSICAL.match(cell["master"]))
        if unpowered:
            raise CheckError(f"{len(unpowered)} cells have no Liberty view, first {unpowered[0]}")
        figures = signoff_figures(args.signoff) if args.signoff else None
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL power split: {error}")
        sys.exit(1)

    clock_cells = set(func_clocks) | set(shift_clocks)
    rows = {}
    for name, cell in typical.items():
        watts = cell["watts"] or [0.0] * 4
        budget = budgets.get(cell["master"], 0.0) / 1e3
        vt = THRESHOLD.search(cell["master"])
        rows[name] = {"master": cell["master"], "area_um2": cell["area"],
                      "class": classify(name, cell["master"], clock_cells, registers | shift_registers),
                      "signoff_group": signoff_group(name, cell["master"], func_clocks, registers),
                      "vt": VT_NAMES[vt.group(1)] if vt and not PHYSICAL.match(cell["master"]) and
                      cell["master"] not in MACROS else "-",
                      "internal_w": watts[0], "switching_w": watts[1], "leakage_w": watts[2], "total_w": watts[3],
                      "budget_w": budget, "leakage_ff_w": (fast[name]["watts"] or [0.0] * 4)[2]}

    def sums(key):
        table = collections.defaultdict(lambda: collections.Counter())
        for row in rows.values():
            entry = table[row[key]]
            entry["cells"] += 1
            for field in ("area_um2", "internal_w", "switching_w", "leakage_w", "total_w", "budget_w", "leakage_ff_w"):
                entry[field] += row[field]
        return table

    by_class = sums("class")
    cells_total = sum(by_class[name]["total_w"] for name in CLASSES if name != "memories")
    print("TT, workload activity of the sign-off (mW); memories at their Liberty view plus the budget")
    print(f"{'class':<15} {'cells':>7} {'area um2':>9} {'internal':>9} {'switching':>9} {'leakage':>8} "
          f"{'total':>8} {'share':>6} {'leak FF':>8}")
    for name in CLASSES:
        entry = by_class[name]
        total = entry["total_w"] + entry["budget_w"]
        share = f"{100 * entry['total_w'] / cells_total:5.1f}%" if name != "memories" else "     -"
        print(f"{name:<15} {entry['cells']:7d} {entry['area_um2']:9.2f} {mw(entry['internal_w']):9.4f} "
              f"{mw(entry['switching_w']):9.4f} {mw(entry['leakage_w']):8.4f} {mw(total):8.4f} {share} "
              f"{mw(entry['leakage_ff_w']):8.4f}")
    everything = {field: sum(entry[field] for entry in by_class.values())
                  for field in ("internal_w", "switching_w", "leakage_w", "total_w", "budget_w", "leakage_ff_w")}
    print(f"{'all':<15} {len(rows):7d} {sum(e['area_um2'] for e in by_class.values()):9.2f} "
          f"{mw(everything['internal_w']):9.4f} {mw(everything['switching_w']):9.4f} "
          f"{mw(everything['leakage_w']):8.4f} {mw(everything['total_w'] + everything['budget_w']):8.4f} "
          f"{'':6} {mw(everything['leakage_ff_w']):8.4f}")
    print(f"standard cells {mw(cells_total):.4f} mW, memory budgets {mw(everything['budget_w']):.1f} mW "
          f"({', '.join(f'{name} {value}' for name, value in sorted(budgets.items()))} mW a copy)")

    print()
    print("VT mix of the standard cells (physical-only cells and memories left out)")
    print(f"{'VT':<6} {'cells':>7} {'share':>6} {'area um2':>9} {'share':>6} {'leak TT':>8} {'leak FF':>8} "
          f"{'FF/TT':>6}")
    by_vt = sums("vt")
    logic = [name for name in ("SLVT", "LVT", "RVT")]
    count_all = sum(by_vt[name]["cells"] for name in logic)
    area_all = sum(by_vt[name]["area_um2"] for name in logic)
    for name in logic:
        entry = by_vt[name]
        ratio = entry["leakage_ff_w"] / entry["leakage_w"] if entry["leakage_w"] else 0.0
        print(f"{name:<6} {entry['cells']:7d} {100 * entry['cells'] / count_all:5.1f}% {entry['area_um2']:9.2f} "
              f"{100 * entry['area_um2'] / area_all:5.1f}% {mw(entry['leakage_w']):8.4f} "
              f"{mw(entry['leakage_ff_w']):8.4f} {ratio:6.2f}")

    print()
    print("clock network by cell (TT, mW)")
    families = collections.defaultdict(lambda: collections.Counter())
    for row in rows.values():
        if row["class"] != "clock network":
            continue
        family = re.sub(r"x\w*_ASAP7_75t_\w+$", "", row["master"])
        families[family]["cells"] += 1
        families[family]["total_w"] += row["total_w"]
        families[family]["area_um2"] += row["area_um2"]
    for family, entry in sorted(families.items(), key=lambda item: -item[1]["total_w"]):
        print(f"  {family:<12} {entry['cells']:5d} cells {entry['area_um2']:8.2f} um2 {mw(entry['total_w']):8.4f}")
    scan_only = sorted(set(shift_clocks) - set(func_clocks))
    print(f"  {len(scan_only)} of them carry a clock in shift mode alone "
          f"({mw(sum(rows[name]['total_w'] for name in scan_only if name in rows)):.4f} mW)")

    failed = False
    if figures:
        print()
        groups = sums("signoff_group")
        mine = {"power_mw": mw(everything["total_w"] + everything["budget_w"]),
                "internal_power_mw": mw(everything["internal_w"]),
                "switching_power_mw": mw(everything["switching_w"]),
                "leakage_power_mw": mw(everything["leakage_w"]),
                "clock_power_mw": mw(groups["clock"]["total_w"]),
                "sequential_power_mw": mw(groups["sequential"]["total_w"]),
                "combinational_power_mw": mw(groups["combinational"]["total_w"]),
                "macro_power_mw": mw(groups["macro"]["total_w"] + groups["macro"]["budget_w"])}
        print("the sign-off's groups from this run against its report (mW)")
        for name in SIGNOFF_FIGURES:
            difference = mine[name] - figures[name]
            failed |= abs(difference) > TOLERANCE_MW
            print(f"  {name:<24} {mine[name]:9.4f} {figures[name]:9.4f} {difference:+.5f}")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"by_class": {name: dict(by_class[name]) for name in CLASSES},
                       "by_vt": {name: dict(by_vt[name]) for name in by_vt},
                       "budgets_mw": budgets, "clock_only_in_shift": scan_only, "instances": rows}, out, indent=0)

    if failed:
        print(f"FAIL power split: the sign-off's groups differ from its report by more than {TOLERANCE_MW} mW")
        sys.exit(1)
    print(f"PASS power split: {mw(everything['total_w'] + everything['budget_w']):.4f} mW at TT"
          + (", the sign-off's figures within 0.001 mW" if figures else ""))


if __name__ == "__main__":
    main()
