#!/usr/bin/env python3
"""Run the flow's ASAP7 KLayout deck over a whole GDS, for the vias and metals above M4.

The deck written into the work folder keeps the original's XML wrapper, its
header (input and report, run switches, tiling and deep mode, layer
definitions and helper functions) and these rule sections, every line as it
stands: V4, V5, V6, V7, V8, V9 and M5, M6, M7, M8, M9. It leaves out the
construction layers, the sections from WELL to M4 and the grid section, which
the original runs only with OFFGRID set. The one line changed is the deck's
threads() setting, which takes --threads.

The deck runs in deep mode, so a marker inside a cell (a via array, say) is
counted once in the report however often that cell is placed.

Every rule is reported. The verdict judges the rules that --judge matches,
by default the cut width, spacing and enclosure rules and V*.AUX.1 (a cut
inside both metals). The AUX.2 rules ask a cut to be as wide as the strap
above it, which no cut under a power strap can be, and the M5.S.5, M8.S.8
and M9.S.8 markers lie between the grid's own straps; stock blocks break all
of them.
"""

import argparse
import html
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

KEPT = ["M5", "V4", "V5", "M6", "M7", "V6", "V7", "M8", "M9", "V8", "V9"]
HEADER_END = 'info("DRC section")'
SECTION = re.compile(r"^###\s+(\S.*?)\s*$")
GRID_SECTION = re.compile(r"^#\s+ONGRID\b")
THREADS = re.compile(r"^threads\(\d+\)\s*$")
OUTPUT = re.compile(r'\.output\(\s*((?:"[^"]*"\s*)+)[,)]')


class CheckError(Exception):
    pass


def default_deck():
    flow = os.environ.get("FLOW_HOME")
    return os.path.join(flow, "platforms", "asap7", "drc", "asap7.lydrc") if flow else None


def cut_deck(text, threads):
    lines = text.splitlines(keepends=True)
    bare = [line.rstrip("\r\n") for line in lines]
    newline = "\r\n" if lines and lines[0].endswith("\r\n") else "\n"

    try:
        opening = next(index for index, line in enumerate(bare) if line.strip() == "<text>")
        closing = max(index for index, line in enumerate(bare) if line.strip() == "</text>")
        header_end = bare.index(HEADER_END, opening)
    except (StopIteration, ValueError):
        raise CheckError(f"the deck has no <text> body or no {HEADER_END} line")

    header = lines[:header_end + 1]
    setting = [index for index, line in enumerate(header) if THREADS.match(line)]
    if len(setting) != 1:
        raise CheckError(f"the deck header holds {len(setting)} threads() settings, expected exactly 1")
    header[setting[0]] = f"threads({threads}){newline}"

    # section bodies, from each ### header to the next or to the grid section
    sections = {}
    name = None
    grid_found = False
    for index in range(header_end + 1, closing):
        if GRID_SECTION.match(bare[index]):
            grid_found = True
            break
        found = SECTION.match(bare[index])
        if found:
            name = found.group(1)
            if name in sections:
                raise CheckError(f"the deck has two sections named {name}")
            sections[name] = []
        if name is not None:
            sections[name].append(lines[index])
    if not grid_found:
        raise CheckError("the deck has no ONGRID section, so the end of its rule sections is unknown")
    missing = [name for name in KEPT if name not in sections]
    if missing:
        raise CheckError(f"the deck has no section {', '.join(missing)}")

    kept = [line for name in sections if name in KEPT for line in sections[name]]
    deck = "".join(header) + newline + "".join(kept) + "".join(lines[closing:])
    return deck, rules_of(kept)


def rules_of(lines):
    # A missing comma in output("A" "A : text") joins the two literals into
    # one category name, so the report is keyed by the joined string.
    rules = {}
    for line in lines:
        if ".output(" not in line:
            continue
        calls = OUTPUT.findall(line)
        if len(calls) != line.count(".output("):
            raise CheckError(f"cannot read the rule name in: {line.strip()}")
        for call in calls:
            literals = [html.unescape(literal) for literal in re.findall(r'"([^"]*)"', call)]
            rules.setdefault("".join(literals), literals[0])
    if not rules:
        raise CheckError("the kept sections hold no rule")
    return rules


def unquote(name):
    if len(name) >= 2 and name[0] == name[-1] == "'":
        return re.sub(r"\\(.)", r"\1", name[1:-1])
    return name


def read_report(path, rules):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the report {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise CheckError(f"{path} is not a KLayout report database")

    listed = {unquote(node.findtext("name", "")) for node in root.find("categories").iter("category")}
    counts = dict.fromkeys(rules, 0)
    for item in root.find("items").iter("item"):
        category = unquote(item.findtext("category", ""))
        if category not in counts:
            raise CheckError(f"the report holds markers of an unknown category {category}")
        counts[category] += 1
    absent = sorted(rules[category] for category in rules if category not in listed)
    if absent:
        raise CheckError(f"the report has no category for {', '.join(absent)}")
    return counts


def run(args):
    deck_path = args.deck
    if not deck_path or not os.path.isfile(deck_path):
        raise CheckError(f"no deck at {deck_path} (is FLOW_HOME set?)")
    if not os.path.isfile(args.gds):
        raise CheckError(f"no GDS at {args.gds}")
    # newline="" keeps the deck's own line ends
    with open(deck_path, newline="") as source:
        deck, rules = cut_deck(source.read(), args.threads)

    os.makedirs(args.work, exist_ok=True)
    work_deck = os.path.join(args.work, "via_drc.lydrc")
    report = os.path.join(args.work, "via_drc.lyrdb")
    log = os.path.join(args.work, "via_drc.log")
    with open(work_deck, "w", newline="") as target:
        target.write(deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", work_deck,
               "-rd", f"in_gds={os.path.abspath(args.gds)}", "-rd", f"report_file={os.path.abspath(report)}"]
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"klayout ran past {args.timeout} s, log in {log}")
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        raise CheckError(f"klayout exited with {result.returncode}, log in {log}")

    counts = read_report(report, rules)
    return rules, counts, elapsed, report


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--deck", default=default_deck())
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--judge", default=r"^V\d\.(W\.|S\.|M\d\.EN\.|AUX\.1(?!\d))",
                        help="regular expression over rule names that decide the verdict")
    args = parser.parse_args()

    try:
        rules, counts, elapsed, report = run(args)
    except CheckError as error:
        print(f"FAIL via_drc: {error}")
        sys.exit(1)

    width = max(len(label) for label in rules.values())
    for category, label in rules.items():
        print(f"{label:<{width}}  {counts[category]}")
    judged = [category for category in rules if re.search(args.judge, category)]
    if not judged:
        print(f"FAIL via_drc: no rule of the deck matches {args.judge}")
        sys.exit(1)
    broken = [category for category in judged if counts[category]]
    others = sum(counts[category] for category in rules if category not in judged)
    verdict = "FAIL" if broken else "PASS"
    print(f"{verdict} via_drc: {sum(counts[category] for category in judged)} markers in {len(broken)} of "
          f"{len(judged)} judged rules over the whole of {os.path.basename(args.gds)} "
          f"({others} in the {len(rules) - len(judged)} rules not judged), klayout {elapsed:.0f} s, report {report}")
    sys.exit(1 if broken else 0)


if __name__ == "__main__":
    main()
