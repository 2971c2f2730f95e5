#!/usr/bin/env python3
"""Clock insertion delay of a routed markhor_hpe database, stage by stage, and the flops that set each crossing skew.

    python3 scripts/clock_breakdown.py --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \\
        --work $(WORK)/clock_breakdown [--corners slow fast] [--modes func shift] [--what-if slvt-root]
"""

import argparse
import gzip
import json
import os
import re
import statistics
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_report import CheckError, crossing_skew, libraries  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
WALK = os.path.join(ROOT, "scripts", "clock_breakdown.tcl")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

MODES = {
    "func": {"sdc": "markhor_hpe_func.sdc", "clocks": ["clk_core", "clk_half", "clk_qtr", "clk_reg"],
             "crossings": ["clk_core", "clk_half", "clk_half", "clk_core",
                           "clk_core", "clk_qtr", "clk_qtr", "clk_core"]},
    "shift": {"sdc": "markhor_hpe_shift.sdc", "clocks": ["clk_scan"], "crossings": []},
}

# Stages each clock's breakdown must contain. A walk that misses one has
# stopped short of the port or taken another route.
REQUIRED = {
    "clk_core": ["port wire", "trunk buffer", "clock mux", "gate feed", "clock gate", "level 1", "memory tap"],
    "clk_half": ["port wire", "trunk buffer", "divider", "clock mux", "gate feed", "clock gate", "level 1"],
    "clk_qtr": ["port wire", "trunk buffer", "divider", "clock mux", "gate feed", "clock gate", "level 1",
                "memory tap"],
    "clk_reg": ["port wire", "clock mux", "level 1"],
    "clk_scan": ["port wire", "trunk buffer", "scan delay", "clock mux", "gate feed", "clock gate", "level 1",
                 "memory tap"],
}
CROSSINGS = ("clk_half", "clk_qtr")
CROSSING_LIMIT = 80.0

# The sequential libraries lose the 'when' on the ICG clock arc in shift mode,
# as in the flow, or no gated register sees clk_scan with scan_en at 1.
ICG_WHEN = 'when : "(ENA) + (!ENA * SE)";'


def shift_libraries(corner, work):
    found = []
    for path in libraries(corner):
        if "_SEQ_" not in os.path.basename(path):
            found.append(path)
            continue
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as source:
                text = source.read()
        else:
            with open(path) as source:
                text = source.read()
        if ICG_WHEN not in text:
            raise CheckError(f"no ICG 'when' in {path}")
        target = os.path.join(work, "lib", os.path.basename(path).removesuffix(".gz"))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as copy:
            copy.write("\n".join(line for line in text.splitlines() if line.strip() != ICG_WHEN) + "\n")
        found.append(target)
    return found


OPENROAD = r"""
foreach lib {%(libs)s} {
  read_liberty $lib
}
read_db {%(odb)s}
read_spef {%(spef)s}
set ::clock_tree_built 1
read_sdc {%(sdc)s}
set_propagated_clock [all_clocks]
%(what_if)s
set breakdown_clocks {%(clocks)s}
set breakdown_crossings {%(crossings)s}
source {%(walk)s}
"""


# In-memory cell swaps for a what-if run. ASAP7 cells of every threshold
# voltage share one footprint, so the extracted parasitics still hold.
WHAT_IF = {
    "slvt-buffers": "set what_if_cells [clock_buffers]",
    "slvt-root": "set what_if_cells [clock_root_cells]",
    "slvt-both": "set what_if_cells [concat [clock_buffers] [clock_root_cells]]",
}

WHAT_IF_TCL = r"""
proc clock_buffers {} {
  set found {}
  foreach inst [get_cells -quiet {clkbuf_* markhor_trunk markhor_scan_trunk markhor_*_delay_* markhor_gate_feed_*
                                   markhor_memory_clock_* markhor_useful_skew_*}] {
    lappend found $inst
  }
  return $found
}
# The four muxes, the dividers and the cells from each divider to its mux
proc clock_root_cells {} {
  set found [get_cells u_clock_reset.u_*_mux.u_ao22]
  foreach flop [get_cells u_clock_reset.divider_*] {
    lappend found $flop
    set pins [get_pins -of_objects $flop -filter "direction==output"]
    while {[llength $pins]} {
      set next {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pins] -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {![regexp {^(INV|BUF)} [get_name [get_lib_cells -of_objects $cell]]]} continue
        lappend found $cell
        lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
      }
      set pins $next
    }
  }
  return $found
}
%(select)s
set swapped 0
foreach inst $what_if_cells {
  set master [get_name [get_lib_cells -of_objects $inst]]
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster]} continue
  replace_cell $inst [lindex [get_lib_cells */$faster] 0]
  incr swapped
}
puts "WHATIF $swapped cells to SLVT"
if {!$swapped} { puts "MISSING cells for the what-if" }
"""


def run_openroad(odb, spef, sdc, corner, mode, work, threads, what_if=None):
    libs = shift_libraries(corner, work) if mode == "shift" else libraries(corner)
    stem = f"breakdown_{mode}_{corner}" + (f"_{what_if}" if what_if else "")
    script = os.path.join(work, f"{stem}.tcl")
    with open(script, "w") as tcl:
        tcl.write(OPENROAD % {"libs": " ".join(libs), "odb": odb, "spef": spef, "sdc": sdc, "walk": WALK,
                             "what_if": WHAT_IF_TCL % {"select": WHAT_IF[what_if]} if what_if else "",
                             "clocks": " ".join(MODES[mode]["clocks"]),
                             "crossings": " ".join(MODES[mode]["crossings"])})
    log = os.path.join(work, f"{stem}.log")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-threads", str(threads), "-no_init", "-no_splash", "-exit", script],
                                stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, timeout=3600)
    with open(log) as output:
        lines = output.read().splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        causes = [line for line in lines if line.startswith(("[ERROR", "Error"))
                  or re.search(r"\b(port|pin|net|instance|clock) '\S+' not found", line)]
        tail = "\n".join(lines[-15:])
        raise CheckError(f"openroad stopped in {mode} mode at the {corner} corner (exit {result.returncode}): "
                         f"{'; '.join(causes[:3]) or 'no error message'}; log {log}:\n{tail}")
    return parse(lines, mode, corner)


def parse(lines, mode, corner):
    nodes = {}
    sinks = {}
    counts = {}
    timer = {}
    crossings = {}
    fanin = []
    notes = []
    missing = []
    shapes = {"NODE": 9, "SINK": 5, "SINKS": 3, "CROSSING": 5, "CROSSINGS": 4, "FANIN": 4}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "MISSING":
            missing.append(" ".join(fields[1:]))
            continue
        if key == "WHATIF":
            notes.append(" ".join(fields[1:]))
            continue
        if key == "TIMER":
            if len(fields) < 4:
                raise CheckError(f"{mode} {corner}: unreadable line: {line}")
            timer[(fields[1], fields[2])] = fields[3:]
            continue
        if key not in shapes:
            continue
        if len(fields) != shapes[key] and not (key == "NODE" and len(fields) == 8):
            raise CheckError(f"{mode} {corner}: unreadable line: {line}")
        try:
            if key == "NODE":
                if fields[5] == "-":
                    clock, pin, edge, arrival, _, role, cell = fields[1:8]
                    parent = None
                else:
                    clock, pin, edge, arrival, parent_pin, parent_edge, role, cell = fields[1:9]
                    parent = (parent_pin, parent_edge)
                nodes.setdefault(clock, {})[(pin, edge)] = (float(arrival), parent, role, cell)
            elif key == "SINK":
                sinks.setdefault(fields[1], {})[fields[2]] = (float(fields[3]), fields[4])
            elif key == "SINKS":
                counts[fields[1]] = int(fields[2])
            elif key == "CROSSING":
                crossings.setdefault((fields[1], fields[2]), []).append((fields[3], fields[4]))
            elif key == "FANIN":
                fanin.append(f"{fields[1]} {fields[2]} ({fields[3]} clock arcs)")
        except ValueError:
            raise CheckError(f"{mode} {corner}: unreadable line: {line}")
    for clock in MODES[mode]["clocks"]:
        if counts.get(clock, 0) == 0:
            raise CheckError(f"{mode} {corner}: {clock} has no sinks")
    if missing:
        more = f" and {len(missing) - 1} more" if len(missing) > 1 else ""
        raise CheckError(f"{mode} {corner}: no {missing[0]}{more}")
    for clock in MODES[mode]["clocks"]:
        if len(sinks.get(clock, {})) != counts[clock]:
            raise CheckError(f"{mode} {corner}: {clock} has {counts[clock]} sinks, "
                             f"{len(sinks.get(clock, {}))} measured")
    if fanin:
        raise CheckError(f"{mode} {corner}: more than one clock arc into {', '.join(fanin[:5])}")
    return {"nodes": nodes, "sinks": sinks, "timer": timer, "crossings": crossings, "notes": notes}


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def classify(instance, cell, after_divider):
    if re.match(r"markhor(_scan)?_trunk$", instance):
        return "trunk buffer"
    if instance.startswith("markhor_scan_delay_"):
        return "scan delay"
    if instance.startswith("markhor_root_delay_"):
        return "root delay"
    if re.match(r"u_clock_reset\.u_\w+_mux\.u_ao22$", instance):
        return "clock mux"
    if re.match(r"u_clock_reset\.divider_", instance):
        return "divider"
    if after_divider:
        return "divider output"
    if instance.startswith("markhor_branch_delay_"):
        return "branch delay"
    if instance.startswith("markhor_gate_feed_"):
        return "gate feed"
    if cell.startswith("ICG"):
        return "clock gate"
    if instance.startswith("markhor_useful_skew_"):
        return "useful skew"
    if instance.startswith("markhor_memory_clock_"):
        return "memory tap"
    if re.match(r"(BUF|CKINV|INV)", cell):
        return "level"
    raise CheckError(f"clock path through {instance} ({cell}), which no stage names")


def sink_path(clock, sink, measured):
    """Pins from the port to the sink, each as (pin, arrival, role, cell)."""
    nodes = measured["nodes"].get(clock, {})
    key = (sink, "rise")
    path = []
    while key is not None:
        if key not in nodes:
            raise CheckError(f"{clock}: the walk from {sink} stops at {key[0]}")
        arrival, parent, role, cell = nodes[key]
        path.append((key[0], arrival, role, cell))
        key = parent
        if len(path) > 200:
            raise CheckError(f"{clock}: the walk from {sink} does not end")
    path.reverse()
    if path[0][2] != "port":
        raise CheckError(f"{clock}: the walk from {sink} does not start at a port")

    # The timer's own latest path, from the sink back to the clock's root, must be the walk's tail.
    timer = measured["timer"].get((clock, sink))
    if not timer:
        raise CheckError(f"{clock}: no timer path to {sink}")
    walked = [pin for pin, _, _, _ in reversed(path)][:len(timer)]
    if walked != timer:
        apart = next((a for a, b in zip(walked, timer) if a != b), walked[-1])
        raise CheckError(f"{clock}: the walk to {sink} leaves the timer's path at {apart}")
    return path


def stages(path):
    """The path as (stage, instance, cell delay, wire delay) in order, with the port as a stage of its own."""
    found = [["port wire", path[0][0], path[0][1], 0.0]]
    after_divider = False
    level = 0
    previous = path[0][1]
    for pin, arrival, role, cell in path[1:]:
        delay = arrival - previous
        previous = arrival
        if role == "wire":
            found[-1][3] += delay
            continue
        instance = instance_of(pin)
        stage = classify(instance, cell, after_divider)
        if re.match(r"u_clock_reset\.divider_", instance):
            after_divider = True
        if stage == "clock mux":
            after_divider = False
        if stage in ("clock mux", "clock gate"):
            level = 0
        if stage == "level":
            level += 1
            stage = f"level {level}"
        found.append([stage, instance, delay, 0.0])
    return found


def summary(values):
    return min(values), statistics.fmean(values), max(values)


def breakdown(clock, measured):
    """Sections of a clock's tree, keyed by (root, branch kind), each with its stage rows."""
    sinks = measured["sinks"][clock]
    paths = {}
    sections = {}
    for sink, (arrival, cell) in sinks.items():
        path = sink_path(clock, sink, measured)
        if abs(path[-1][1] - arrival) > 0.01:
            raise CheckError(f"{clock}: the walk reaches {sink} at {path[-1][1]:.2f} ps, the timer at {arrival:.2f}")
        rows = stages(path)
        names = [row[0] for row in rows]
        root = next((row[1] for row in rows if row[0] == "clock mux"), None)
        if root is None:
            raise CheckError(f"{clock}: no clock mux on the way to {sink}")
        root = re.sub(r"u_clock_reset\.u_(\w+)_mux\.u_ao22", r"\1 mux", root)
        kind = "memories" if "memory tap" in names else "gated" if "clock gate" in names else "registers"
        paths[sink] = rows
        merged = {}
        order = []
        for stage, instance, cell_delay, wire_delay in rows:
            if stage not in merged:
                merged[stage] = [0.0, 0.0, 0]
                order.append(stage)
            merged[stage][0] += cell_delay
            merged[stage][1] += wire_delay
            merged[stage][2] += 1
        section = sections.setdefault((root, kind), {"sinks": [], "rows": {}})
        section["sinks"].append(arrival)
        for stage in order:
            row = section["rows"].setdefault(stage, {"cell": [], "wire": [], "count": []})
            row["cell"].append(merged[stage][0])
            row["wire"].append(merged[stage][1])
            row["count"].append(merged[stage][2])
    names = {row for section in sections.values() for row in section["rows"]}
    missing = [stage for stage in REQUIRED.get(clock, []) if stage not in names]
    if missing:
        raise CheckError(f"{clock}: no {', '.join(missing)} on any path, so its breakdown can't be computed")
    return sections, paths


ORDER = ["port wire", "trunk buffer", "scan delay", "divider", "divider output", "root delay", "clock mux",
         "gate feed", "branch delay", "clock gate", "level", "useful skew", "memory tap"]


def stage_order(stage):
    if stage.startswith("level "):
        return ORDER.index("level"), int(stage.split()[1])
    return ORDER.index(stage), 0


def format_sections(clock, sections):
    lines = []
    for (root, kind), section in sorted(sections.items()):
        times = section["sinks"]
        low, mean, high = summary(times)
        lines.append(f"  {clock} {root}, {kind}: {len(times)} sinks, arrival {low:.1f} / {mean:.1f} / {high:.1f}")
        lines.append(f"    {'stage':<14} {'sinks':>5} {'cells':>5}  {'cell min/mean/max':>20}  "
                     f"{'wire min/mean/max':>20}  {'mean after':>10}")
        after = 0.0
        rows = sorted(section["rows"].items(), key=lambda item: stage_order(item[0]))
        for stage, row in rows:
            cell = summary(row["cell"])
            wire = summary(row["wire"])
            # rows on part of the sinks add their mean times the share of sinks
            share = len(row["cell"]) / len(times)
            after += (cell[1] + wire[1]) * share
            lines.append(f"    {stage:<14} {len(row['cell']):>5} {statistics.fmean(row['count']):>5.1f}  "
                         f"{cell[0]:>6.1f} {cell[1]:>6.1f} {cell[2]:>6.1f}  "
                         f"{wire[0]:>6.1f} {wire[1]:>6.1f} {wire[2]:>6.1f}  {after:>10.1f}")
    return lines


def path_text(rows):
    """The path from the clock mux on, each stage with its cell and wire delay."""
    start = next(index for index, row in enumerate(rows) if row[0] == "clock mux")
    return " > ".join(f"{instance} ({stage}) {cell + wire:.1f}" for stage, instance, cell, wire in rows[start:])


def extremes(clock, measured, paths, count):
    sinks = measured["sinks"][clock]
    ranked = sorted(sinks.items(), key=lambda item: item[1][0])
    lines = []
    for label, chosen in (("latest", list(reversed(ranked[-count:]))), ("earliest", ranked[:count])):
        for sink, (arrival, cell) in chosen:
            lines.append(f"  {label:<8} {arrival:7.1f}  {sink} ({cell})")
            lines.append(f"           {path_text(paths[sink])}")
    return lines


def memory_taps(clock, measured, paths):
    lines = []
    mean = statistics.fmean(arrival for arrival, _ in measured["sinks"][clock].values())
    for sink, rows in sorted(paths.items()):
        names = [row[0] for row in rows]
        if "memory tap" not in names:
            continue
        first = names.index("memory tap")
        tapped = rows[first - 1]
        tap = [row for row in rows if row[0] == "memory tap"]
        cells = sum(row[2] for row in tap)
        wires = sum(row[3] for row in tap)
        ahead = sum(row[2] + row[3] for row in rows[:first])
        arrival = measured["sinks"][clock][sink][0]
        lines.append(f"  {sink:<34} {arrival:7.1f} {arrival - mean:+7.1f}  tap after {tapped[1]} ({tapped[0]}) "
                     f"at {ahead:.1f}, {len(tap)} buffers {cells:.1f} + wires {wires:.1f}")
    return lines


def branches(clock, measured, paths):
    """Arrivals behind each clock gate and on the ungated trees, with the branch delay ahead of them."""
    found = {}
    for sink, rows in paths.items():
        names = [row[0] for row in rows]
        if "memory tap" in names:
            continue
        gate = next((row[1] for row in rows if row[0] == "clock gate"), None)
        if gate is None:
            first = next(row[1] for row in rows if row[0].startswith("level "))
            gate = f"{first} (ungated)"
        entry = found.setdefault(gate, {"times": [], "delays": set()})
        entry["times"].append(measured["sinks"][clock][sink][0])
        entry["delays"].add(sum(1 for row in rows if row[0] == "branch delay"))
    lines = []
    for gate, entry in sorted(found.items(), key=lambda item: -max(item[1]["times"])):
        low, mean, high = summary(entry["times"])
        delays = "/".join(str(count) for count in sorted(entry["delays"]))
        lines.append(f"  {gate:<58} {len(entry['times']):>5} sinks  {delays:>3} BUFx2  "
                     f"{low:6.1f} {mean:6.1f} {high:6.1f}")
    return lines


def best_window(times, limit):
    """The window of width limit that holds the most flops, as (first, last) in times' sorted order."""
    ordered = sorted(times)
    best = (0, 0)
    start = 0
    for end in range(len(ordered)):
        while ordered[end] - ordered[start] > limit:
            start += 1
        if end - start > best[1] - best[0]:
            best = (start, end)
    return ordered[best[0]], ordered[best[1]]


def crossing_detail(measured, paths_by_clock, divided, count):
    sinks = {clock: {sink.rsplit("/", 1)[0]: arrival for sink, (arrival, _) in pins.items()}
             for clock, pins in measured["sinks"].items()}
    pins = {clock: {sink.rsplit("/", 1)[0]: sink for sink in entries} for clock, entries in measured["sinks"].items()}
    paths, apart, skew = crossing_skew(sinks, measured["crossings"], divided)
    flops = {}
    for (launch, capture) in (("clk_core", divided), (divided, "clk_core")):
        for start, finish in measured["crossings"].get((launch, capture), []):
            if start in sinks[launch] and finish in sinks[capture]:
                flops.setdefault((launch, start), set()).add(f"{'to' if launch == 'clk_core' else 'from'} {finish}")
                flops.setdefault((capture, finish), set()).add(f"{'from' if launch == 'clk_core' else 'to'} {start}")
    ranked = sorted(flops, key=lambda key: sinks[key[0]][key[1]])
    times = [sinks[clock][flop] for clock, flop in ranked]
    low, high = best_window(times, CROSSING_LIMIT)
    outside = [(clock, flop) for clock, flop in ranked if not low <= sinks[clock][flop] <= high]
    lines = [f"  clk_core/{divided}: {paths} paths ({apart} not at flops), {len(ranked)} flops, "
             f"skew {skew:.1f} ps; {len(outside)} flops lie outside the best {CROSSING_LIMIT:.0f} ps window "
             f"({low:.1f} to {high:.1f})"]
    for clock in ("clk_core", divided):
        names = [flop for key, flop in outside if key == clock]
        if names:
            more = " ..." if len(names) > 4 else ""
            lines.append(f"  outside, {clock}: {len(names)}, {', '.join(names[:4])}{more}")
    for clock in ("clk_core", divided):
        own = [sinks[clock][flop] for key, flop in ranked if key == clock]
        lines.append(f"  {clock} side: {len(own)} flops, {min(own):.1f} to {max(own):.1f}")

    # skew if every divided-clock flop moved by the same amount, as a change at its root would
    def spread(shift):
        moved = [sinks[clock][flop] + (shift if clock == divided else 0.0) for clock, flop in ranked]
        return max(moved) - min(moved)
    best = min(range(-150, 51), key=lambda shift: (spread(shift), abs(shift)))
    steps = ", ".join(f"{shift:+d} {spread(shift):.1f}" for shift in (-20, -40, -60))
    lines.append(f"  {divided} root moved by: {steps}; best {best:+d} ps for {spread(best):.1f}")
    for label, chosen in (("latest", list(reversed(ranked[-count:]))), ("earliest", ranked[:count])):
        for clock, flop in chosen:
            partners = sorted(flops[(clock, flop)])
            more = f" and {len(partners) - 2} more" if len(partners) > 2 else ""
            lines.append(f"  {label:<8} {sinks[clock][flop]:7.1f}  {clock:<8} {flop}, {', '.join(partners[:2])}{more}")
            lines.append(f"           {path_text(paths_by_clock[clock][pins[clock][flop]])}")
    return lines, skew


def figures(sections):
    """Mean of each stage over a clock's sinks, weighted by the sinks that pass it."""
    total = sum(len(section["sinks"]) for section in sections.values())
    found = {}
    for section in sections.values():
        for stage, row in section["rows"].items():
            found[stage] = found.get(stage, 0.0) + sum(c + w for c, w in zip(row["cell"], row["wire"])) / total
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="its extracted parasitics")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(CORNER_NAMES))
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"), help="folder of the SDC files")
    parser.add_argument("--sinks", type=int, default=3, help="latest and earliest sinks to show")
    parser.add_argument("--threads", type=int, default=4, help="for all openroad runs together")
    parser.add_argument("--what-if", choices=list(WHAT_IF), help="swap clock cells to SLVT in memory first")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--work", help="folder for the scripts and logs")
    args = parser.parse_args()

    work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="clock_breakdown_"))
    os.makedirs(work, exist_ok=True)
    report = {}
    try:
        sdcs = {mode: os.path.join(args.constraints, MODES[mode]["sdc"]) for mode in args.modes}
        for path in [args.odb, args.spef, WALK] + list(sdcs.values()):
            if not os.path.exists(path):
                raise CheckError(f"no file {path}")
        runs = [(corner, mode) for corner in args.corners for mode in args.modes]
        parallel = min(len(args.modes), max(1, args.threads))
        threads = max(1, args.threads // parallel)
        # Each corner's modes run side by side, the slow corner first.
        results = {}
        for corner in args.corners:
            with ThreadPoolExecutor(max_workers=parallel) as pool:
                futures = {mode: pool.submit(run_openroad, os.path.abspath(args.odb), os.path.abspath(args.spef),
                                             os.path.abspath(sdcs[mode]), corner, mode, work, threads,
                                             args.what_if)
                           for mode in args.modes}
                for mode, future in futures.items():
                    results[(corner, mode)] = future.result()

        for corner, mode in runs:
            measured = results[(corner, mode)]
            name = CORNER_NAMES[corner]
            print(f"== {mode} mode at {name}" + (f", what-if {args.what_if}" if args.what_if else "") + " ==")
            for note in measured["notes"]:
                print(f"what-if: {note}")
            paths_by_clock = {}
            for clock in MODES[mode]["clocks"]:
                sections, paths = breakdown(clock, measured)
                paths_by_clock[clock] = paths
                times = [arrival for arrival, _ in measured["sinks"][clock].values()]
                print(f"{clock} at {name}: {len(times)} sinks, insertion {max(times):.1f}, earliest {min(times):.1f}, "
                      f"mean {statistics.fmean(times):.1f}, skew {max(times) - min(times):.1f} ps")
                print("\n".join(format_sections(clock, sections)))
                print("\n".join(extremes(clock, measured, paths, args.sinks)))
                print(f"  branches of {clock} (sinks, branch delay buffers, arrival min/mean/max)")
                print("\n".join(branches(clock, measured, paths)))
                taps = memory_taps(clock, measured, paths)
                if taps:
                    print(f"  memory taps of {clock} (arrival, against the clock's mean)")
                    print("\n".join(taps))
                report.setdefault(name, {})[clock] = {
                    "sinks": len(times), "insertion": max(times), "earliest": min(times),
                    "mean": statistics.fmean(times), "stages": figures(sections)}
            if mode == "func":
                print(f"crossings at {name} (flop arrivals)")
                for divided in CROSSINGS:
                    lines, skew = crossing_detail(measured, paths_by_clock, divided, args.sinks)
                    print("\n".join(lines))
                    report[name][f"clk_core/{divided}"] = skew
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL clock breakdown: {error}")
        sys.exit(1)

    if args.json:
        with open(args.json, "w") as output:
            json.dump(report, output, indent=1)
    print("PASS clock breakdown: every section computed")


if __name__ == "__main__":
    main()
