#!/usr/bin/env python3
"""The memory power script passes on a sign-off run and fails on broken copies of it."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "macro_power.py")
CONFIG = os.path.join(ROOT, "signoff", "markhor_hpe.project.toml")


def run(signoff, config):
    result = subprocess.run([sys.executable, SCRIPT, "--signoff", signoff, "--config", config],
                            capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else result.stderr.strip()


def copy_run(source, target):
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(os.path.join(target, "power"))
    shutil.copy(os.path.join(source, "report.json"), target)
    shutil.copy(os.path.join(source, "power", "instances.tsv"), os.path.join(target, "power"))
    return target


def drop_memory(folder):
    table = os.path.join(folder, "power", "instances.tsv")
    with open(table) as source:
        lines = source.readlines()
    kept = [line for line in lines if "u_service_ram.u_macro" not in line]
    with open(table, "w") as target:
        target.writelines(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "faults", "macro_power"))
    args = parser.parse_args()

    results = []
    code, line = run(args.signoff, CONFIG)
    results.append(("real run", code == 0, line))

    folder = copy_run(args.signoff, os.path.join(args.work, "no_table"))
    os.remove(os.path.join(folder, "power", "instances.tsv"))
    code, line = run(folder, CONFIG)
    results.append(("no_table", code != 0, line))

    folder = copy_run(args.signoff, os.path.join(args.work, "memory_missing"))
    drop_memory(folder)
    code, line = run(folder, CONFIG)
    results.append(("memory_missing", code != 0, line))

    os.makedirs(args.work, exist_ok=True)
    config = os.path.join(args.work, "low_budget.toml")
    with open(CONFIG) as source:
        text = source.read()
    if "macro_mw.fakeram_256x128 = 3.0" not in text:
        raise SystemExit(f"macro_power_faults: {CONFIG} has no budget of 3.0 mW for fakeram_256x128 to lower")
    with open(config, "w") as target:
        target.write(text.replace("macro_mw.fakeram_256x128 = 3.0", "macro_mw.fakeram_256x128 = 1.0"))
    code, line = run(args.signoff, config)
    results.append(("low_budget", code != 0, line))

    failed = 0
    for name, ok, line in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {line}")
        failed += not ok
    print(f"macro_power_faults: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
