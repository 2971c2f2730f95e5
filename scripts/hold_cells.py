#!/usr/bin/env python3
"""Hold cells of a markhor_hpe database, by the sinks they serve, clock pair and mode."""

import argparse
import collections
import json
import math
import os
import statistics
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_breakdown import shift_libraries  # noqa: E402
from clock_report import SETRC, CheckError  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
WALK = os.path.join(ROOT, "scripts", "hold_cells.tcl")
MODES = {"func": "markhor_hpe_func.sdc", "shift": "markhor_hpe_shift.sdc"}
CLASSES = ("scan input", "functional D", "memory pin", "port", "other")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
MEMORY = re.compile(r"^fake(ram|regfile)")

# margins kept when counting the hold cells that an endpoint's slack could spare
SURPLUS_KEEP_PS = (5, 10)

# Below this difference the two modes time the same path through the same
# tree (an SI check has no scan-enable condition in the library), and the pin
# decides: an SI or lockup D belongs to shift, anything else to func.
TIE_PS = 0.5

TCL = """set_thread_count {threads}
set hold_odb {{{odb}}}
set hold_records {{{records}}}
set hold_libs {{{libs}}}
set hold_spef {{{spef}}}
set hold_setrc {{{setrc}}}
set hold_sdc {{{sdc}}}
set hold_mode {mode}
source {{{walk}}}
"""

RECORD_SHAPES = {"HOLD": 4, "DELAY": 4, "SINK": 5, "WALKED": 3, "WORST": 3, "END": 10, "THROUGH": 10,
                 "UNTIMED": 3, "LOST": 3, "DONE": 1}


def sink_class(kind, name, master):
    if kind == "port":
        return "port"
    instance, _, pin = name.rpartition("/")
    if MEMORY.match(master):
        return "memory pin"
    if (master.startswith("SDFH") and pin == "SI") or (instance.startswith("scan_lockup_") and pin == "D"):
        return "scan input"
    if SEQUENTIAL.match(master) and pin == "D":
        return "functional D"
    return "other"


def run_session(odb, mode, libs, spef, work, threads, timeout):
    stem = mode or "walk"
    for stale in (f"{stem}.txt", f"{stem}.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    records = os.path.join(work, f"{stem}.txt")
    script = os.path.join(work, f"{stem}.tcl")
    with open(script, "w") as tcl:
        tcl.write(TCL.format(threads=threads, odb=odb, records=records, libs=" ".join(libs), spef=spef or "",
                             setrc=SETRC, sdc=os.path.join(ROOT, "constraints", MODES[mode]) if mode else "",
                             mode=mode or "-", walk=WALK))
    log = os.path.join(work, f"{stem}.log")
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], stdout=output,
                                    stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad ran past {timeout} s ({stem}); log {log}")
    with open(log) as output:
        text = output.read()
    lines = open(records).read().splitlines() if os.path.exists(records) else []
    if result.returncode != 0 or lines[-1:] != ["DONE"]:
        causes = [line for line in text.splitlines() if line.startswith(("[ERROR", "Error"))]
        raise CheckError(f"openroad stopped ({stem}, exit {result.returncode}): "
                         f"{'; '.join(causes[:3]) or 'no error message'}; log {log}")
    return parse(lines, records)


def parse(lines, source):
    found = {"cells": {}, "delay_cells": {}, "sinks": collections.defaultdict(list), "ends": {}, "through": {},
             "untimed": [], "lost": [], "worst": None, "walked": None}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] not in RECORD_SHAPES or len(fields) != RECORD_SHAPES[fields[0]]:
            raise CheckError(f"{source}:{number}: unparsed line: {line[:200]}")
        key = fields[0]
        try:
            if key in ("HOLD", "DELAY"):
                found["cells" if key == "HOLD" else "delay_cells"][fields[1]] = (fields[2], float(fields[3]))
            elif key == "SINK":
                found["sinks"][fields[1]].append((fields[2], fields[3], fields[4]))
            elif key == "WALKED":
                found["walked"] = (int(fields[1]), int(fields[2]))
            elif key == "WORST":
                found["worst"] = float(fields[2])
            elif key in ("END", "THROUGH"):
                _, mode, sink, end, master, slack, launch, capture, delay, count = fields
                found["ends" if key == "END" else "through"][sink] = {
                    "mode": mode, "endpoint": end, "endpoint_cell": master, "slack_ps": float(slack),
                    "launch": launch, "capture": capture, "hold_delay_ps": float(delay), "hold_cells_on_path": int(count)}
            elif key == "UNTIMED":
                found["untimed"].append(fields[2])
            elif key == "LOST":
                found["lost"].append(fields[2])
        except ValueError:
            raise CheckError(f"{source}:{number}: unparsed line: {line[:200]}")
    if found["walked"] is None or found["walked"][0] != len(found["cells"]):
        raise CheckError(f"{source}: the walk line does not match the {len(found['cells'])} hold cells listed")
    if found["lost"]:
        raise CheckError(f"{source}: {len(found['lost'])} sinks not found by the timer, first {found['lost'][0]}")
    return found


def decide(timings):
    """The mode that needs the cell, with the reason, from {mode: timing} of its worst endpoint."""
    timed = {mode: timing for mode, timing in timings.items() if timing}
    if not timed:
        return None, "untimed"
    if len(timed) == 1:
        return next(iter(timed)), "one mode times it"
    func, shift = timed["func"]["slack_ps"], timed["shift"]["slack_ps"]
    if abs(func - shift) >= TIE_PS:
        return ("func" if func < shift else "shift"), "smaller slack"
    return None, "tie"


def classify(walk, timings):
    rows = []
    for name, (master, area) in sorted(walk["cells"].items()):
        sinks = walk["sinks"].get(name, [])
        classes = sorted({sink_class(kind, pin, cell) for kind, pin, cell in sinks}, key=CLASSES.index)
        row = {"cell": name, "master": master, "area_um2": area, "sinks": [pin for _, pin, _ in sinks],
               "class": " + ".join(classes) or "none",
               "sink_classes": classes}
        if timings:
            # the served endpoint with the smallest slack in either mode
            worst = None
            for kind, pin, cell in sinks:
                per_mode = {mode: found["ends"].get(pin) or found["through"].get(pin) for mode, found in timings.items()}
                slacks = [timing["slack_ps"] for timing in per_mode.values() if timing]
                if slacks and (worst is None or min(slacks) < worst[0]):
                    worst = (min(slacks), pin, sink_class(kind, pin, cell), per_mode)
            if worst:
                _, pin, pin_class, per_mode = worst
                mode, basis = decide(per_mode)
                if basis == "tie":
                    mode, basis = ("shift" if pin_class == "scan input" else "func"), "tie, by pin"
                timing = per_mode[mode]
                row.update({"endpoint_sink": pin, "mode": mode, "mode_basis": basis,
                            "endpoint": timing["endpoint"], "endpoint_class": sink_class(
                                "port" if timing["endpoint_cell"] == "-" else "pin", timing["endpoint"],
                                timing["endpoint_cell"]),
                            "clock_pair": f"{timing['launch']}->{timing['capture']}",
                            "slack_ps": timing["slack_ps"], "hold_delay_ps": timing["hold_delay_ps"],
                            "hold_cells_on_path": timing["hold_cells_on_path"],
                            "slack_by_mode": {key: value["slack_ps"] if value else None for key, value in per_mode.items()}})
            else:
                row.update({"mode": None, "mode_basis": "untimed", "clock_pair": "-"})
        else:
            row.update({"mode": "shift" if "scan input" in classes else "func", "mode_basis": "pin rule",
                        "clock_pair": "-"})
        rows.append(row)
    return rows


def tally(rows, key):
    counts = collections.Counter()
    areas = collections.Counter()
    for row in rows:
        counts[row.get(key) or "-"] += 1
        areas[row.get(key) or "-"] += row["area_um2"]
    return [(name, counts[name], areas[name]) for name in sorted(counts, key=lambda name: -counts[name])]


def print_table(title, entries, total):
    print(f"{title:<34} {'cells':>6} {'share':>7} {'area um2':>9}")
    for name, count, area in entries:
        print(f"  {name:<32} {count:6d} {100 * count / total:6.1f}% {area:9.2f}")


def print_surplus(rows):
    """Hold cells that each endpoint's slack could spare, the cells on its worst path taken as equal."""
    ends = {}
    for row in rows:
        if row.get("endpoint") and row["hold_cells_on_path"]:
            ends[(row["endpoint"], row["mode"])] = row
    print(f"{'endpoint class':<14} {'endpoints':>9} {'cells on path':>13} {'median slack':>12} "
          + " ".join(f"{'spare at ' + str(keep) + ' ps':>15}" for keep in SURPLUS_KEEP_PS))
    for name in CLASSES:
        members = [row for row in ends.values() if row["endpoint_class"] == name]
        if not members:
            continue
        spare = []
        for keep in SURPLUS_KEEP_PS:
            spare.append(sum(min(row["hold_cells_on_path"], max(0, math.floor(
                (row["slack_ps"] - keep) / (row["hold_delay_ps"] / row["hold_cells_on_path"]))))
                for row in members))
        print(f"{name:<14} {len(members):9d} {sum(row['hold_cells_on_path'] for row in members):13d} "
              f"{statistics.median(row['slack_ps'] for row in members):12.1f} "
              + " ".join(f"{count:15d}" for count in spare))


def print_single_mode(rows):
    """Cells that the other mode would not need: its slack less their delay keeps the margin, or it has no path."""
    keep = max(SURPLUS_KEEP_PS)
    counts = collections.Counter()
    for row in rows:
        if not row.get("mode"):
            continue
        other = "func" if row["mode"] == "shift" else "shift"
        slack = row["slack_by_mode"].get(other)
        if slack is None or slack - row["hold_delay_ps"] >= keep:
            counts[(row["endpoint_class"], row["mode"])] += 1
    for (name, mode), count in sorted(counts.items()):
        print(f"{name} cells that only {mode} mode needs (the other mode keeps {keep} ps without them, "
              f"or does not time the endpoint): {count}")


def print_comparison(rows, path):
    with open(path) as source:
        other = {row["cell"]: row for row in json.load(source)["cells"]}
    print(f"slack here minus slack in {os.path.basename(path)}, at each cell's worst endpoint (ps)")
    print(f"{'endpoint class':<14} {'cells':>6} {'median':>7} {'10%':>6} {'90%':>6} {'same endpoint':>13}")
    for name in CLASSES:
        pairs = [(row, other[row["cell"]]) for row in rows if row.get("endpoint_class") == name
                 and other.get(row["cell"], {}).get("slack_ps") is not None]
        if not pairs:
            continue
        differences = sorted(row["slack_ps"] - theirs["slack_ps"] for row, theirs in pairs)
        print(f"{name:<14} {len(pairs):6d} {statistics.median(differences):7.1f} "
              f"{differences[len(differences) // 10]:6.1f} {differences[9 * len(differences) // 10]:6.1f} "
              f"{sum(1 for row, theirs in pairs if row['endpoint'] == theirs['endpoint']):13d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", help="parasitics for the fast corner; without it and --estimate, no timing")
    parser.add_argument("--estimate", action="store_true", help="time on the flow's placement wire estimate")
    parser.add_argument("--max", type=int, help="fail when the count exceeds this")
    parser.add_argument("--json", help="file for the cells and the tables")
    parser.add_argument("--compare", help="the --json of another timed run, to set its slacks against these")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scripts", "hold_cells"))
    parser.add_argument("--threads", type=int, default=2, help="per session; the two modes run side by side")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.odb) or not os.access(args.odb, os.R_OK):
            raise CheckError(f"{args.odb} is missing or unreadable")
        with open(args.odb, "rb") as database:
            if not database.read(16):
                raise CheckError(f"{args.odb} is empty")
        if args.spef and args.estimate:
            raise CheckError("give --spef or --estimate, not both")
        if args.spef and not os.path.isfile(args.spef):
            raise CheckError(f"{args.spef} is missing")
        os.makedirs(args.work, exist_ok=True)
        odb = os.path.abspath(args.odb)
        work = os.path.abspath(args.work)
        walk = run_session(odb, None, [], None, work, args.threads, args.timeout)
        timings = {}
        if args.spef or args.estimate:
            libs = shift_libraries("fast", work)
            spef = os.path.abspath(args.spef) if args.spef else None
            with ThreadPoolExecutor(len(MODES)) as pool:
                futures = {mode: pool.submit(run_session, odb, mode, libs, spef, work, args.threads, args.timeout)
                           for mode in MODES}
                timings = {mode: future.result() for mode, future in futures.items()}
            for mode, found in timings.items():
                if found["walked"] != walk["walked"]:
                    raise CheckError(f"the {mode} session walked {found['walked']}, the netlist walk {walk['walked']}")
        rows = classify(walk, timings)
        if not rows:
            raise CheckError(f"{args.odb} holds no cell named hold*")
    except (CheckError, OSError) as error:
        print(f"FAIL hold cells: {error}")
        sys.exit(1)

    total = len(rows)
    area = sum(row["area_um2"] for row in rows)
    masters = collections.Counter(row["master"] for row in rows)
    print(f"hold cells (hold*): {total}, {area:.1f} um2; "
          + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    others = walk["delay_cells"]
    if others:
        print(f"delay cells under other names: {len(others)}, {sum(a for _, a in others.values()):.2f} um2 "
              f"({', '.join(sorted(others)[:3])}{', ...' if len(others) > 3 else ''}), not counted")
    if timings:
        source = "placement estimate" if args.estimate else os.path.basename(args.spef)
        print(f"timed at FF on {source}: worst hold " + ", ".join(
            f"{mode} {found['worst']:+.2f} ps" for mode, found in timings.items()))
    else:
        print("no timing: mode by pin rule (scan inputs shift, every other sink func), no clock pairs")
    print_table("sink class", tally(rows, "class"), total)
    print_table("mode", tally(rows, "mode"), total)
    if timings:
        print_table("mode decided by", tally(rows, "mode_basis"), total)
        print_table("clock pair", tally(rows, "clock_pair"), total)
        print_table("endpoint class (through logic)", tally(rows, "endpoint_class"), total)
        untimed = sum(1 for row in rows if row["mode"] is None)
        if untimed:
            print(f"{untimed} hold cells serve no endpoint that either mode times")
        print_surplus(rows)
        print_single_mode(rows)
    if args.compare:
        print_comparison(rows, args.compare)

    if args.json:
        summary = {"odb": odb, "count": total, "area_um2": area, "masters": dict(masters),
                   "delay_cells_other_names": {name: {"master": m, "area_um2": a} for name, (m, a) in others.items()},
                   "timing": ("estimate" if args.estimate else args.spef) if timings else None,
                   "worst_hold_ps": {mode: found["worst"] for mode, found in timings.items()},
                   "by_class": {name: [count, size] for name, count, size in tally(rows, "class")},
                   "by_mode": {name: [count, size] for name, count, size in tally(rows, "mode")},
                   "by_clock_pair": {name: [count, size] for name, count, size in tally(rows, "clock_pair")},
                   "cells": rows}
        with open(args.json, "w") as out:
            json.dump(summary, out, indent=1)

    if args.max is not None and total > args.max:
        print(f"FAIL hold cells: {total}, more than {args.max}")
        sys.exit(1)
    print(f"PASS hold cells: {total}" + (f" (at most {args.max})" if args.max is not None else ""))


if __name__ == "__main__":
    main()
