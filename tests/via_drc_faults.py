#!/usr/bin/env python3
"""Show via_drc.py failing on V6 cuts too close together and on inputs it cannot run, and passing on a clean layout."""

import argparse
import os
import re
import shutil
import subprocess
import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL via_drc_faults: no klayout.db in this Python, run it with $PYTHON_EXE")
    sys.exit(1)

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CHECKER = os.path.join(ROOT, "scripts", "via_drc.py")
CASE_TIMEOUT = 600
DECK = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "drc", "asap7.lydrc")

# layers as the deck reads them
M6 = (60, 0)
V6 = (65, 0)
M7 = (70, 0)
DBU = 0.00025


def nm(value):
    return int(round(value / 1000 / DBU))


# Two 32 nm V6 cuts side by side on one horizontal M6 wire, each under its
# own vertical M7 wire of the cut's width. M6 is 96 nm tall, an odd multiple
# of its minimum width, because M6.W.3 flags the even ones.
def cut_pair(path, spacing, m7_over_both=True):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("via_pair")
    m6 = layout.layer(*M6)
    v6 = layout.layer(*V6)
    m7 = layout.layer(*M7)

    cut = 32
    lefts = [0, cut + spacing]
    top.shapes(m6).insert(db.Box(nm(-100), nm(-32), nm(lefts[1] + cut + 100), nm(cut + 32)))
    for left in lefts:
        top.shapes(v6).insert(db.Box(nm(left), nm(0), nm(left + cut), nm(cut)))
    for left in lefts if m7_over_both else lefts[:1]:
        top.shapes(m7).insert(db.Box(nm(left), nm(-150), nm(left + cut), nm(cut + 150)))
    layout.write(path)


def garbage(path):
    with open(path, "wb") as target:
        target.write(b"\x00\x06\x00\x02not a stream file")


def deck_copy(path, pattern, replacement):
    with open(DECK, newline="") as source:
        text = source.read()
    changed = re.sub(pattern, replacement, text, count=1, flags=re.M)
    if changed == text:
        raise ValueError(f"the edit found nothing to change in {DECK}")
    with open(path, "w", newline="") as target:
        target.write(changed)


def run_checker(gds, work, extra=()):
    command = [sys.executable, CHECKER, "--gds", gds, "--work", work, *extra]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=CASE_TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, f"no answer within {CASE_TIMEOUT} s"
    return result.returncode, result.stdout + result.stderr


def count(output, rule):
    found = re.search(rf"^{re.escape(rule)}\s+(\d+)$", output, re.M)
    return int(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    if not os.path.isfile(DECK):
        print(f"FAIL via_drc_faults: no flow deck at {DECK} (is FLOW_HOME set?)")
        sys.exit(1)

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    cases = []

    # cuts 46 nm apart, as the grid's 78 nm cut pitch draws them
    clean = os.path.join(args.work, "clean.gds")
    cut_pair(clean, 46)
    code, output = run_checker(clean, os.path.join(args.work, "clean"))
    seen = code == 0 and "PASS via_drc: 0 markers" in output and count(output, "V6.S.1-2-3") == 0
    cases.append(("clean V6 pair 46 nm apart passes", seen, output))

    close = os.path.join(args.work, "close.gds")
    cut_pair(close, 40)
    code, output = run_checker(close, os.path.join(args.work, "close"))
    others = [line for line in output.splitlines()
              if re.match(r"^\S+\s+\d+$", line) and not line.startswith("V6.S.1-2-3") and not line.endswith(" 0")]
    seen = code == 1 and "FAIL via_drc: 1 markers in 1 of" in output and count(output, "V6.S.1-2-3") == 1 and not others
    cases.append(("V6 pair 40 nm apart fails on V6.S.1-2-3 alone", seen, output))

    # V6.AUX.1 is reported under its joined category name, see via_drc.py
    bare = os.path.join(args.work, "bare.gds")
    cut_pair(bare, 46, m7_over_both=False)
    code, output = run_checker(bare, os.path.join(args.work, "bare"))
    seen = code == 1 and count(output, "V6.AUX.1") == 1 and count(output, "V6.S.1-2-3") == 0
    cases.append(("V6 cut without M7 fails on V6.AUX.1", seen, output))

    code, output = run_checker(os.path.join(args.work, "absent.gds"), os.path.join(args.work, "absent"))
    cases.append(("missing GDS fails", code == 1 and "FAIL via_drc: no GDS" in output, output))

    code, output = run_checker(clean, os.path.join(args.work, "nodeck"), ["--deck", os.path.join(args.work, "absent.lydrc")])
    cases.append(("missing deck fails", code == 1 and "FAIL via_drc: no deck" in output, output))

    no_v6 = os.path.join(args.work, "no_v6.lydrc")
    deck_copy(no_v6, r"^###   V6\b", "###   V6 cuts")
    code, output = run_checker(close, os.path.join(args.work, "no_v6"), ["--deck", no_v6])
    cases.append(("deck without a V6 section fails", code == 1 and "FAIL via_drc: the deck has no section V6" in output, output))

    # the report goes elsewhere, so the checker finds none
    elsewhere = os.path.join(args.work, "elsewhere.lydrc")
    deck_copy(elsewhere, r"^  report\(\"ASAP7 DRC runset\", \$report_file\)", r'  report("ASAP7 DRC runset", $report_file + ".elsewhere")')
    code, output = run_checker(clean, os.path.join(args.work, "elsewhere"), ["--deck", elsewhere])
    cases.append(("missing report fails", code == 1 and "FAIL via_drc: cannot read the report" in output, output))

    broken = os.path.join(args.work, "broken.gds")
    garbage(broken)
    code, output = run_checker(broken, os.path.join(args.work, "broken"))
    cases.append(("unreadable GDS fails in klayout", code == 1 and "FAIL via_drc: klayout exited" in output, output))

    for name, seen, output in cases:
        print(f"{'PASS' if seen else 'FAIL'} {name}")
        if not seen:
            print("    " + "\n    ".join(output.strip().splitlines()[-8:]))
    passed = sum(seen for _, seen, _ in cases)
    print(f"via_drc_faults: {passed} passed, {len(cases) - passed} failed")
    sys.exit(0 if passed == len(cases) else 1)


if __name__ == "__main__":
    main()
