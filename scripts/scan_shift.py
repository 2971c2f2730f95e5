#!/usr/bin/env python3
"""Scan shift simulation through every chain of the stitched markhor_hpe netlist."""

import argparse
import os
import random
import re
import shutil
import sys

import icarus

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = os.path.join(ROOT, "tests", "scan", "tb_scan_shift.sv")
BASE = os.path.join(ROOT, "build", "markhor_hpe")
CHAIN_COUNT = 8
MARGIN = 300
CHAIN_LINE = re.compile(r"^chain (\d+) length (\d+) trees \d+ \(.*\) first \S+ last \S+$")
LOCKUP_LINE = re.compile(r"^lockup latches (\d+)$")
SCAN_LINE = re.compile(r"^SCAN (\d+) ([01xz]{8})$")


class CheckError(Exception):
    pass


def read_chain_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    lengths = {}
    lockups = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            chain = CHAIN_LINE.match(line)
            lockup = LOCKUP_LINE.match(line)
            if chain:
                lengths[int(chain.group(1))] = int(chain.group(2))
            elif lockup:
                lockups = int(lockup.group(1))
            elif line:
                raise CheckError(f"unparsed line in {path}: {line}")
    if sorted(lengths) != list(range(CHAIN_COUNT)) or lockups is None:
        raise CheckError(f"{path} does not list chains 0 to {CHAIN_COUNT - 1} and the lockup latches")
    return lengths, lockups


def write_netlist(odb_path, work, timeout):
    if not os.path.isfile(odb_path):
        raise CheckError(f"{odb_path} is missing")
    netlist = os.path.join(work, "markhor_hpe_scan.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{odb_path}}}\nwrite_verilog {{{netlist}}}\n")
    result = icarus.run(["openroad", "-exit", "-no_splash", script], os.path.join(work, "write_netlist.log"), timeout)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError(f"openroad could not write the netlist, see {work}/write_netlist.log")
    return netlist


def simulate(netlist, patterns, flow_home, work, timeout):
    pattern_file = os.path.join(work, "patterns.txt")
    with open(pattern_file, "w") as target:
        for bits in patterns:
            target.write("".join(str(bits[k]) for k in reversed(range(CHAIN_COUNT))) + "\n")
    output = icarus.simulate("tb_scan_shift", [BENCH, netlist], work, flow_home, timeout,
                             [f"+patterns={pattern_file}", f"+cycles={len(patterns)}"])

    observed = []
    finished = False
    for line in output.splitlines():
        match = SCAN_LINE.match(line)
        if match and int(match.group(1)) == len(observed):
            observed.append([match.group(2)[CHAIN_COUNT - 1 - k] for k in range(CHAIN_COUNT)])
        elif line == f"SCAN end {len(patterns)}":
            finished = True
        elif line.startswith("SCAN"):
            raise CheckError(f"unexpected bench line: {line}")
    if not finished or len(observed) != len(patterns):
        raise CheckError(f"the bench stopped after {len(observed)} of {len(patterns)} cycles")
    return observed


def diagnose(stream, patterns):
    """Say what a scan output does instead of following its own scan input."""
    window = stream[-64:]
    first = len(stream) - len(window)
    if any(bit not in "01" for bit in window):
        return f"is still unknown after {len(stream)} cycles"
    if len(set(window)) == 1:
        return f"is stuck at {window[0]}"

    # The last 64 cycles seen are looked up in every input stream, plain and inverted.
    for source in range(CHAIN_COUNT):
        for inverted in (0, 1):
            driven = "".join(str(bits[source] ^ inverted) for bits in patterns)
            position = driven.find(window)
            if position >= 0 and driven.find(window, position + 1) < 0:
                name = f"scan_in[{source}]" + (" inverted" if inverted else "")
                return f"follows {name} after {first - position} cycles"
    return "matches no scan input at any delay"


def check(args):
    work = args.work
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    lengths, lockups = read_chain_report(args.chains)
    netlist = args.netlist or write_netlist(args.odb, work, args.timeout)
    if not os.path.isfile(netlist):
        raise CheckError(f"{netlist} is missing")

    # Random bits per chain, so that a crossed or shifted chain shows at once.
    generator = random.Random(1)
    cycles = max(lengths.values()) + MARGIN
    patterns = [[generator.getrandbits(1) for _ in range(CHAIN_COUNT)] for _ in range(cycles)]
    observed = simulate(netlist, patterns, args.flow_home, work, args.timeout)

    # SDFHx1 has only QN, so a chain of odd length inverts.
    problems = []
    for chain in range(CHAIN_COUNT):
        length = lengths[chain]
        inverted = length % 2
        stream = "".join(bits[chain] for bits in observed)
        expected = "".join(str(bits[chain] ^ inverted) for bits in patterns[:cycles - length])
        if stream[length:] != expected:
            problems.append(f"scan_out[{chain}] {diagnose(stream, patterns)}, "
                            f"expected scan_in[{chain}]{' inverted' if inverted else ''} after {length}")

    with open(netlist) as source:
        latches = len(re.findall(r"^\s*DLL\w+\s+\\?scan_lockup_", source.read(), re.MULTILINE))
    if latches != lockups:
        problems.append(f"the netlist has {latches} lockup latches and the report {lockups}")

    total = sum(lengths.values())
    if problems:
        print("FAIL scan shift: " + "; ".join(problems))
        return False
    print(f"PASS scan shift: {CHAIN_COUNT} chains of {min(lengths.values())} to {max(lengths.values())} "
          f"flops ({total} in all, {lockups} lockup latches) shift {cycles} cycles with the report's "
          f"length and polarity")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(BASE, "results", "asap7", "markhor_hpe", "base", "3_place.odb"))
    parser.add_argument("--chains", default=os.path.join(BASE, "reports", "asap7", "markhor_hpe", "base",
                                                         "markhor_scan_chains.rpt"))
    parser.add_argument("--netlist", help="a stitched netlist to use instead of writing one from --odb")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scripts", "scan"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    try:
        passed = check(args)
    except (CheckError, icarus.SimulationError, OSError) as error:
        print(f"FAIL scan shift: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
