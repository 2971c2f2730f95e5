#!/usr/bin/env python3
"""Show the layout and clock pictures failing on a database without instances, clock nets or a unit."""

import argparse
import os
import struct
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LAYOUT = os.path.join(ROOT, "scripts", "routed_picture.py")
CLOCK = os.path.join(ROOT, "scripts", "clock_picture.py")

# Each fault is written as its own copy of the database.
FAULTS = {
    "no_instances": """
foreach inst [$block getInsts] {
  odb::dbInst_destroy $inst
}
""",
    "no_clock_nets": """
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setSigType SIGNAL
  }
}
""",
    "no_loss_jitter": """
foreach inst [$block getInsts] {
  if {[string match u_loss_jitter.* [$inst getName]]} {
    $inst rename "lost_[$inst getName]"
  }
}
""",
}


def write_fault(odb, name, work):
    path = os.path.join(work, f"{name}.odb")
    script = os.path.join(work, f"{name}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(odb)}}}\nset block [ord::get_db_block]\n")
        handle.write(FAULTS[name])
        handle.write(f"write_db {{{path}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not os.path.isfile(path):
        tail = (result.stdout + result.stderr).strip().splitlines()[-2:]
        raise RuntimeError(f"could not write the {name} database: {' | '.join(tail)}")
    return path


def png_size(path):
    with open(path, "rb") as handle:
        head = handle.read(24)
    if head[:8] != b"\x89PNG\r\n\x1a\n":
        return None
    return struct.unpack(">II", head[16:24])


def run(script, odb, out, work, env=None):
    result = subprocess.run([sys.executable, script, "--odb", odb, "--out", out, "--work", work],
                            capture_output=True, text=True, env=env, timeout=1800)
    lines = result.stdout.strip().splitlines() or ["(no output)"]
    return result.returncode, lines[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    passed = 0
    failed = 0

    # good database
    for name, script in (("layout", LAYOUT), ("clock", CLOCK)):
        out = os.path.join(args.work, f"{name}.png")
        if os.path.exists(out):
            os.remove(out)
        code, last = run(script, args.odb, out, os.path.join(args.work, f"good_{name}"))
        size = png_size(out) if os.path.isfile(out) else None
        kilobytes = os.path.getsize(out) // 1024 if size else 0
        seen = code == 0 and size is not None and 1000 <= size[0] <= 1400 and kilobytes < 400
        passed += seen
        failed += not seen
        print(f"{'PASS' if seen else 'FAIL'} {name} picture of the database: exit {code}, {size}, {kilobytes} kB")

    # faults
    # name, script, database, the words the verdict must hold, environment
    without_openroad = dict(os.environ)
    without_openroad["PATH"] = os.pathsep.join(
        folder for folder in os.environ.get("PATH", "").split(os.pathsep)
        if not os.path.isfile(os.path.join(folder, "openroad")))
    cases = [
        ("no instances", LAYOUT, "no_instances", "has no instances", None),
        ("no clock nets", CLOCK, "no_clock_nets", "has no clock nets", None),
        ("missing unit", LAYOUT, "no_loss_jitter", "no instance of u_loss_jitter", None),
        ("missing database", CLOCK, "missing", "no file", None),
        ("no openroad", LAYOUT, "original", "openroad is not on PATH", without_openroad),
    ]
    for name, script, database, expected, env in cases:
        try:
            if database == "missing":
                odb = os.path.join(args.work, "none.odb")
            elif database == "original":
                odb = args.odb
            else:
                odb = write_fault(args.odb, database, args.work)
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        out = os.path.join(args.work, f"{name.replace(' ', '_')}.png")
        code, last = run(script, odb, out, os.path.join(args.work, name.replace(" ", "_")), env)
        seen = code == 1 and last.startswith("FAIL") and expected in last
        passed += seen
        failed += not seen
        print(f"{'PASS' if seen else 'FAIL'} {name}: exit {code}, {last}")

    print(f"pictures_faults: {passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
