#!/usr/bin/env python3
"""Share of SLVT cells in a markhor_hpe netlist or database."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# the specification's limit on SLVT cells, as a share of all cells
SLVT_LIMIT = 0.25

THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "defparam", "tri", "wand", "wor"}
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(", re.MULTILINE | re.DOTALL)
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class CheckError(Exception):
    pass


def macro_names():
    with open(os.path.join(ROOT, "design.json")) as design:
        return set(json.load(design)["macros"])


def netlist_masters(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    if not modules:
        raise CheckError(f"{path} holds no module")
    masters = {}
    for match in STATEMENT.finditer(text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        if cell in modules:
            raise CheckError(f"{path} is hierarchical ({cell} is instantiated); give a flat netlist")
        masters[cell] = masters.get(cell, 0) + 1
    return masters, {}


def database_masters(path, work):
    script = os.path.join(work, "masters.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{path}}}\n"
                  "foreach inst [[ord::get_db_block] getInsts] {\n"
                  "  set master [$inst getMaster]\n"
                  "  puts \"MASTER [$master getName] [$master getType]\"\n"
                  "}\n"
                  "puts \"MASTERS END\"\n")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", script],
                                capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError("openroad ran past 600 s")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "MASTERS END" not in lines:
        raise CheckError(f"openroad could not read {path}: {result.stderr.strip()[-300:]}")
    masters = {}
    kinds = {}
    for line in lines:
        if line.startswith("MASTER "):
            _, name, kind = line.split()
            masters[name] = masters.get(name, 0) + 1
            kinds[name] = kind
    return masters, kinds


def count(masters, kinds):
    macros = macro_names()
    flavours = {"L": 0, "R": 0, "SL": 0}
    excluded = {"physical": 0, "macro": 0}
    unknown = []
    for name, number in sorted(masters.items()):
        kind = kinds.get(name, "")
        threshold = THRESHOLD.search(name)
        if PHYSICAL.match(name) or kind in PHYSICAL_TYPES:
            excluded["physical"] += number
        elif name in macros or kind == "BLOCK":
            excluded["macro"] += number
        elif threshold:
            flavours[threshold.group(1)] += number
        else:
            unknown.append(name)
    if unknown:
        raise CheckError(f"cells of no known threshold: {', '.join(unknown[:5])}")
    return flavours, excluded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a Verilog netlist (.v) or an OpenROAD database (.odb)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scripts", "vt_share"))
    parser.add_argument("--limit", type=float, default=100 * SLVT_LIMIT,
                        help="percent, at most the specification's")
    args = parser.parse_args()
    if args.limit > 100 * SLVT_LIMIT:
        print(f"FAIL SLVT share: a limit of {args.limit}% is looser than the specification's")
        sys.exit(1)
    limit = args.limit / 100

    try:
        if not os.path.isfile(args.design):
            raise CheckError(f"{args.design} is missing")
        if args.design.endswith(".odb"):
            os.makedirs(args.work, exist_ok=True)
            with tempfile.TemporaryDirectory(dir=args.work) as work:
                masters, kinds = database_masters(os.path.abspath(args.design), work)
        elif args.design.endswith(".v"):
            masters, kinds = netlist_masters(args.design)
        else:
            raise CheckError(f"{args.design} is neither a .v netlist nor an .odb database")
        flavours, excluded = count(masters, kinds)
        total = sum(flavours.values())
        if not total:
            raise CheckError(f"{args.design} holds no standard cells")
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL SLVT share: {error}")
        sys.exit(1)

    share = flavours["SL"] / total
    detail = (f"{flavours['SL']} of {total} cells SLVT ({100 * share:.1f}%, limit {100 * limit:.1f}%); "
              + ", ".join(f"{NAMES[key]} {flavours[key]} ({100 * flavours[key] / total:.1f}%)" for key in ("L", "R"))
              + f"; left out: {excluded['physical']} physical-only cells, {excluded['macro']} "
              + ("macro" if excluded["macro"] == 1 else "macros"))
    passed = share <= limit
    print(f"{'PASS' if passed else 'FAIL'} SLVT share: {detail}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
