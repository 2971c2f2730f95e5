#!/usr/bin/env python3
"""Clock arrivals of scan chain neighbours in shift mode at FF, against the hold cells on their scan inputs."""

import argparse
import collections
import csv
import json
import os
import re
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_breakdown import shift_libraries  # noqa: E402
from clock_report import CheckError  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
NEIGHBOURS = os.path.join(ROOT, "scripts", "chain_neighbours.tcl")
SHIFT_SDC = os.path.join(ROOT, "constraints", "markhor_hpe_shift.sdc")
CHAIN_LINE = re.compile(r"^chain (\d+) length (\d+) .* first (\S+) last (\S+)$")
UNCERTAINTY = re.compile(r"^\s*set_clock_uncertainty\s+-hold\s+([\d.]+)\s+\[get_clocks clk_scan\]", re.MULTILINE)
# hold margin of the flow's hold step (HOLD_SLACK_MARGIN in flow/config.mk)
FLOW_MARGIN_PS = 10.0
BINS = (-20, -10, -5, 0, 5, 10, 15, 20, 30, 40)

TCL = """set_thread_count {threads}
set chain_odb {{{odb}}}
set chain_libs {{{libs}}}
set chain_spef {{{spef}}}
set chain_sdc {{{sdc}}}
set chain_records {{{records}}}
source {{{script}}}
"""


def number(text):
    return None if text == "-" else float(text)


def run_session(args, work):
    records = os.path.join(work, "neighbours.txt")
    script = os.path.join(work, "neighbours.tcl")
    log = os.path.join(work, "neighbours.log")
    for stale in (records, log):
        if os.path.exists(stale):
            os.remove(stale)
    with open(script, "w") as tcl:
        tcl.write(TCL.format(threads=args.threads, odb=os.path.abspath(args.odb),
                             libs=" ".join(shift_libraries("fast", work)), spef=os.path.abspath(args.spef),
                             sdc=SHIFT_SDC, records=records, script=NEIGHBOURS))
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], stdout=output,
                                    stderr=subprocess.STDOUT, cwd=ROOT, timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad ran past {args.timeout} s; log {log}")
    lines = open(records).read().splitlines() if os.path.exists(records) else []
    if result.returncode != 0 or lines[-1:] != ["DONE"]:
        causes = [line for line in open(log).read().splitlines() if line.startswith(("[ERROR", "Error"))]
        raise CheckError(f"openroad stopped (exit {result.returncode}): {'; '.join(causes[:3]) or 'no error message'}; "
                         f"log {log}")
    return lines[:-1], records


def parse(lines, source):
    found = {"registers": {}, "links": {}, "scan_out": {}, "holds": {}, "arrivals": {}, "nominal": {}, "worst": None}
    for index, line in enumerate(lines, 1):
        fields = line.split()
        key = fields[0] if fields else ""
        try:
            if key == "REGISTER" and len(fields) == 6:
                found["registers"][fields[1]] = dict(zip(("master", "leaf", "gate", "tree"), fields[2:]))
            elif key == "LINK" and len(fields) == 8:
                found["links"][fields[1]] = {"pin": fields[2], "kind": fields[3], "source": fields[4],
                                             "source_pin": fields[5], "holds": int(fields[6]),
                                             "repeaters": int(fields[7])}
            elif key == "SCANOUT" and len(fields) == 7:
                found["scan_out"][int(fields[1])] = fields[3]
            elif key == "HOLD" and len(fields) == 11:
                found["holds"][fields[1]] = {
                    "start": fields[2], "slack": float(fields[3]), "margin": float(fields[4]),
                    "capture_late": float(fields[5]), "required": float(fields[6]), "arrival": float(fields[7]),
                    "first_pin": fields[8], "first_arrival": float(fields[9]), "hold_delay": float(fields[10])}
            elif key == "ARRIVAL" and len(fields) == 4:
                found["arrivals"][fields[1]] = (number(fields[2]), number(fields[3]))
            elif key == "NOMINAL" and len(fields) == 3:
                found["nominal"][fields[1]] = number(fields[2])
            elif key == "WORST" and len(fields) == 2:
                found["worst"] = float(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{source}:{index}: unparsed line: {line[:200]}")
    return found


def read_chains(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = CHAIN_LINE.match(line.strip())
            if match:
                first, last = (name.replace("\\", "") for name in match.group(3, 4))
                chains[int(match.group(1))] = (int(match.group(2)), first, last)
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def build_chains(found, listed):
    successor = {}
    starts = {}
    for element, link in found["links"].items():
        if link["kind"] == "port":
            match = re.match(r"^scan_in\[(\d+)\]$", link["source"])
            if not match:
                raise CheckError(f"{element}/{link['pin']} is fed from the port {link['source']}")
            starts[int(match.group(1))] = element
        elif link["kind"] == "cell":
            if link["source"] in successor:
                raise CheckError(f"{link['source']} feeds two scan inputs ({successor[link['source']]}, {element})")
            successor[link["source"]] = element
        else:
            raise CheckError(f"{element}/{link['pin']} has no driver")
    chains = {}
    for number_, start in sorted(starts.items()):
        chain = [start]
        while chain[-1] in successor:
            chain.append(successor[chain[-1]])
            if len(chain) > len(found["links"]):
                raise CheckError(f"chain {number_} loops")
        chains[number_] = chain
    problems = []
    if sorted(chains) != sorted(listed):
        problems.append(f"chains {sorted(chains)} in the netlist, {sorted(listed)} in the report")
    for number_, chain in chains.items():
        flops = [element for element in chain if found["registers"][element]["master"].startswith("SDFH")]
        length, first, last = listed.get(number_, (None, None, None))
        if (len(flops), flops[0], flops[-1]) != (length, first, last):
            problems.append(f"chain {number_}: {len(flops)} flops from {flops[0]} to {flops[-1]} in the netlist, "
                            f"{length} from {first} to {last} in the report")
        if found["scan_out"].get(number_) != chain[-1]:
            problems.append(f"chain {number_} ends on {chain[-1]}, scan_out_gate_{number_} is fed by "
                            f"{found['scan_out'].get(number_)}")
    stray = set(found["links"]) - {element for chain in chains.values() for element in chain}
    if stray:
        problems.append(f"{len(stray)} scan elements on no chain, first {sorted(stray)[0]}")
    if problems:
        raise CheckError("; ".join(problems))
    return chains


def pairs_of(found, chains, uncertainty):
    rows = []
    for number_, chain in chains.items():
        for index, (launch, capture) in enumerate(zip(chain, chain[1:]), 1):
            link = found["links"][capture]
            end = f"{capture}/{link['pin']}"
            hold = found["holds"].get(end)
            launch_clock, capture_clock = f"{launch}/CLK", f"{capture}/CLK"
            early = found["arrivals"].get(launch_clock, (None, None))[0]
            late = found["arrivals"].get(capture_clock, (None, None))[1]
            nominal_launch, nominal_capture = found["nominal"].get(launch_clock), found["nominal"].get(capture_clock)
            if hold is None or None in (early, late, nominal_launch, nominal_capture):
                raise CheckError(f"no hold path or no clk_scan arrival for {launch} -> {end}")
            kinds = ["latch" if found["registers"][name]["master"].startswith("DLL") else "flop"
                     for name in (launch, capture)]
            crpr = hold["capture_late"] + uncertainty + hold["margin"] - hold["required"]
            registers = found["registers"]
            rows.append({
                "chain": number_, "index": index, "launch": launch, "capture": capture, "pair": "->".join(kinds),
                "arrival_difference_ps": nominal_capture - nominal_launch,
                "effective_skew_ps": hold["capture_late"] - crpr - early,
                "hold_slack_ps": hold["slack"], "hold_cells": link["holds"], "hold_delay_ps": hold["hold_delay"],
                "repeaters": link["repeaters"], "si_hold_time_ps": hold["margin"],
                "launch_to_output_ps": hold["first_arrival"] - early,
                "wire_ps": hold["arrival"] - hold["first_arrival"] - hold["hold_delay"],
                "crpr_ps": crpr, "worst_from_neighbour": hold["start"].rpartition("/")[0] == launch,
                "same_leaf": registers[launch]["leaf"] == registers[capture]["leaf"],
                "same_gate": registers[launch]["gate"] == registers[capture]["gate"] != "-",
                "launch_tree": registers[launch]["tree"], "capture_tree": registers[capture]["tree"]})
    return rows


def bin_name(value):
    for low, high in zip((None,) + BINS, BINS + (None,)):
        if (low is None or value >= low) and (high is None or value < high):
            return (f"< {high}" if low is None else f">= {low}" if high is None else f"{low} to {high}"), low
    raise ValueError(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True, help="parasitics for the fast corner")
    parser.add_argument("--chains", required=True, help="the flow's markhor_scan_chains.rpt")
    parser.add_argument("--out", required=True, help="folder for the pair table")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scripts", "chain_neighbours"))
    parser.add_argument("--json", help="file for the tables")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        for path in (args.odb, args.spef, args.chains):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        match = UNCERTAINTY.search(open(SHIFT_SDC).read())
        if not match:
            raise CheckError(f"{SHIFT_SDC} sets no hold uncertainty on clk_scan")
        uncertainty = float(match.group(1))
        listed = read_chains(args.chains)
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        os.makedirs(args.out, exist_ok=True)
        found = parse(*run_session(args, work))
        chains = build_chains(found, listed)
        rows = pairs_of(found, chains, uncertainty)
    except (CheckError, OSError) as error:
        print(f"FAIL chain neighbours: {error}")
        sys.exit(1)

    table = os.path.join(args.out, "chain_pairs.tsv")
    with open(table, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.2f}" if isinstance(value, float) else value for key, value in row.items()})

    flops = [row for row in rows if row["pair"] == "flop->flop"]
    print(f"shift mode at FF, {len(chains)} chains, {len(rows)} neighbour pairs ({len(flops)} flop to flop, "
          f"{len(rows) - len(flops)} through lockup latches); worst hold {found['worst']:+.2f} ps; table {table}")
    others = [row for row in rows if not row["worst_from_neighbour"]]
    if others:
        print(f"{len(others)} scan inputs have their worst hold path from elsewhere than the chain neighbour")

    summary = {}
    for key, title in (("arrival_difference_ps", "capture minus launch clk_scan arrival, nominal"),
                       ("effective_skew_ps", "effective skew of the hold check (derated, after CRPR)")):
        print()
        print(f"{title}, flop to flop pairs")
        print(f"{'ps':<14} {'pairs':>6} {'with hold cells':>15} {'mean cells':>10} {'mean slack':>10}")
        histogram = collections.defaultdict(list)
        for row in flops:
            histogram[bin_name(row[key])].append(row)
        summary[key] = []
        for (name, low), members in sorted(histogram.items(), key=lambda item: -1e9 if item[0][1] is None else item[0][1]):
            held = sum(1 for row in members if row["hold_cells"])
            mean_cells = statistics.mean(row["hold_cells"] for row in members)
            mean_slack = statistics.mean(row["hold_slack_ps"] for row in members)
            summary[key].append({"bin": name, "pairs": len(members), "with_hold_cells": held,
                                 "mean_hold_cells": mean_cells, "mean_slack_ps": mean_slack})
            print(f"{name:<14} {len(members):6d} {held:8d} ({100 * held / len(members):3.0f}%) {mean_cells:10.2f} "
                  f"{mean_slack:10.1f}")
    cells_total = sum(row["hold_cells"] for row in rows)
    print(f"hold cells on scan inputs: {cells_total} ({sum(row['hold_cells'] for row in flops)} between flops)")

    print()
    print(f"{'clock':<24} {'pairs':>6} {'mean |diff|':>11} {'mean eff.':>9} {'with hold cells':>15} "
          f"{'mean cells':>10}")
    groups = collections.defaultdict(list)
    for row in flops:
        groups["same leaf net" if row["same_leaf"] else "same gate, other leaf" if row["same_gate"]
               else "other gate or no gate"].append(row)
    for name in ("same leaf net", "same gate, other leaf", "other gate or no gate"):
        members = groups.get(name, [])
        if not members:
            print(f"{name:<24} {0:6d}")
            continue
        held = sum(1 for row in members if row["hold_cells"])
        print(f"{name:<24} {len(members):6d} "
              f"{statistics.mean(abs(row['arrival_difference_ps']) for row in members):11.1f} "
              f"{statistics.mean(row['effective_skew_ps'] for row in members):9.1f} "
              f"{held:8d} ({100 * held / len(members):3.0f}%) "
              f"{statistics.mean(row['hold_cells'] for row in members):10.2f}")

    clock_to_output = statistics.median(row["launch_to_output_ps"] for row in flops)
    wire = statistics.median(row["wire_ps"] for row in flops)
    hold_time = statistics.median(row["si_hold_time_ps"] for row in flops)
    offset = statistics.median(row["effective_skew_ps"] - row["arrival_difference_ps"] for row in flops)
    threshold = clock_to_output + wire - hold_time - uncertainty
    print()
    print(f"threshold: CLK to QN {clock_to_output:.1f} ps (early derate) + SI wire {wire:.1f} ps - SI hold "
          f"{hold_time:.1f} ps - uncertainty {uncertainty:.1f} ps = {threshold:.1f} ps of effective skew for zero "
          f"slack, {threshold - FLOW_MARGIN_PS:.1f} ps with the flow's {FLOW_MARGIN_PS:.0f} ps margin")
    measured = statistics.median(row["hold_slack_ps"] - row["hold_delay_ps"] + row["effective_skew_ps"] for row in flops)
    print(f"measured: slack without the hold-cell delay plus the effective skew, median {measured:.1f} ps")
    print(f"effective skew (derated, after CRPR) exceeds the nominal difference by {offset:.1f} ps (median), so "
          f"zero slack falls at {threshold - offset:.1f} ps and the flow's margin at "
          f"{threshold - offset - FLOW_MARGIN_PS:.1f} ps of nominal difference")
    for label, limit in (("zero slack", threshold - offset), ("flow margin", threshold - offset - FLOW_MARGIN_PS)):
        above = [row for row in flops if row["arrival_difference_ps"] > limit]
        below = [row for row in flops if row["arrival_difference_ps"] <= limit]
        print(f"  {label:<11} above {limit:5.1f} ps: {len(above)} pairs, {sum(1 for r in above if r['hold_cells'])} "
              f"with hold cells; at or below: {len(below)} pairs, {sum(1 for r in below if r['hold_cells'])} with")

    print()
    print("clk_scan arrival at the registers of each tree, shift mode at FF (ps)")
    print(f"{'tree':<34} {'registers':>9} {'nominal min':>11} {'max':>7} {'spread':>7} {'early min':>9} "
          f"{'late max':>8}")
    trees = collections.defaultdict(list)
    for name, register in found["registers"].items():
        nominal = found["nominal"].get(f"{name}/CLK")
        early, late = found["arrivals"].get(f"{name}/CLK", (None, None))
        if nominal is not None:
            trees[register["tree"]].append((nominal, early, late))
    spreads = {}
    for tree, values in sorted(trees.items(), key=lambda item: -len(item[1])):
        nominal = [value[0] for value in values]
        spreads[tree] = {"registers": len(values), "min_ps": min(nominal), "max_ps": max(nominal),
                         "early_min_ps": min(value[1] for value in values), "late_max_ps": max(value[2] for value in values)}
        print(f"{tree:<34} {len(values):9d} {min(nominal):11.1f} {max(nominal):7.1f} "
              f"{max(nominal) - min(nominal):7.1f} {spreads[tree]['early_min_ps']:9.1f} "
              f"{spreads[tree]['late_max_ps']:8.1f}")
    unclocked = [name for name in found["registers"] if found["nominal"].get(f"{name}/CLK") is None]
    if unclocked:
        print(f"{len(unclocked)} registers see no clk_scan in shift mode, first {sorted(unclocked)[0]}")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"worst_hold_ps": found["worst"], "uncertainty_ps": uncertainty, "histogram": summary,
                       "threshold_effective_ps": threshold, "nominal_offset_ps": offset, "trees": spreads,
                       "chains": chains}, out, indent=1)
    print(f"PASS chain neighbours: {len(rows)} pairs on {len(chains)} chains")


if __name__ == "__main__":
    main()
