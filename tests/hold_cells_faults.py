#!/usr/bin/env python3
"""Show hold_cells.py failing on bad databases, a count over --max and a record it cannot read."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CHECKER = os.path.join(ROOT, "scripts", "hold_cells.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import hold_cells  # noqa: E402

# The hold cells keep their place and master under another name.
RENAMED = """
read_db {%(odb)s}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { $inst rename "kept_[$inst getName]" }
}
write_db {%(out)s}
"""


def renamed(odb, work):
    out = os.path.join(work, "renamed.odb")
    tcl = os.path.join(work, "renamed.tcl")
    with open(tcl, "w") as handle:
        handle.write(RENAMED % {"odb": os.path.abspath(odb), "out": out})
    result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", tcl],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out):
        raise RuntimeError(f"could not write {out}: {result.stdout[-500:]}{result.stderr[-500:]}")
    return out


def run(arguments, work):
    result = subprocess.run([sys.executable, CHECKER, "--work", work] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout


def unparsed_record():
    try:
        hold_cells.parse(["HOLD hold1 HB1xp67_ASAP7_75t_R 0.058320", "HOLD hold2 HB1xp67_ASAP7_75t_R", "DONE"],
                         "records")
    except hold_cells.CheckError as error:
        return 1, f"FAIL hold cells: {error}"
    return 0, "the record was read"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="a database with hold cells")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    code, output = run(["--odb", args.odb], os.path.join(args.work, "count"))
    found = re.search(r"^PASS hold cells: (\d+)$", output, re.MULTILINE)
    if code != 0 or not found:
        print(f"FAIL setup: hold_cells.py could not count {args.odb}: {output.strip()[-300:]}")
        sys.exit(1)
    count = int(found.group(1))

    empty = os.path.join(args.work, "empty.odb")
    open(empty, "w").close()
    text = os.path.join(args.work, "text.odb")
    with open(text, "w") as handle:
        handle.write("not a database\n")

    # name, arguments, exit code expected, the words the verdict must hold
    cases = [
        ("missing database", ["--odb", os.path.join(args.work, "none.odb")], 1, "is missing or unreadable"),
        ("empty database", ["--odb", empty], 1, "is empty"),
        ("text for a database", ["--odb", text], 1, "openroad stopped"),
        ("no cell named hold*", ["--odb", renamed(args.odb, args.work)], 1, "holds no cell named hold*"),
        ("count one over --max", ["--odb", args.odb, "--max", str(count - 1)], 1,
         f"FAIL hold cells: {count}, more than {count - 1}"),
        ("count at --max", ["--odb", args.odb, "--max", str(count)], 0, f"PASS hold cells: {count} (at most {count})"),
        ("unparsed record", None, 1, "records:2: unparsed line"),
    ]
    passed = 0
    for index, (name, arguments, expected_code, expected) in enumerate(cases):
        if arguments is None:
            code, output = unparsed_record()
        else:
            code, output = run(arguments, os.path.join(args.work, str(index)))
        verdict = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))][-1:] or ["(no verdict)"]
        seen = code == expected_code and expected in output
        passed += seen
        print(f"{'PASS' if seen else 'FAIL'} {name}: exit {code}, {verdict[0][:300]}")
    print(f"hold_cells_faults: {passed} passed, {len(cases) - passed} failed")
    sys.exit(0 if passed == len(cases) else 1)


if __name__ == "__main__":
    main()
