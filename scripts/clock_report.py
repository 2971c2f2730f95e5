#!/usr/bin/env python3
"""Clock insertion delay and skew of a markhor_hpe database, per clock and corner."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
SETRC = os.path.join(FLOW_HOME, "platforms", "asap7", "setRC.tcl")

# the specification's limits, in ps
INSERTION_LIMITS = {"clk_core": 350.0, "clk_half": 420.0, "clk_qtr": 420.0}
SKEW_LIMIT = 80.0
CROSSING_LIMIT = 80.0

DIVIDED = ("clk_half", "clk_qtr")
CORNERS = {"slow": "SS", "fast": "FF"}
LIBRARY_KINDS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120"))
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")


class CheckError(Exception):
    pass


def libraries(corner):
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for kind, date in LIBRARY_KINDS:
            stem = os.path.join(LIB_DIR, f"asap7sc7p5t_{kind}_{vt}_{CORNERS[corner]}_nldm_{date}.lib")
            path = stem + ".gz" if os.path.exists(stem + ".gz") else stem
            if not os.path.exists(path):
                raise CheckError(f"no Liberty file {stem}[.gz]")
            found.append(path)
    for macro in MACROS:
        path = os.path.join(LIB_DIR, f"{macro}.lib")
        if not os.path.exists(path):
            raise CheckError(f"no Liberty file {path}")
        found.append(path)
    return found


# One session per corner, because a session with two corners gives a divided
# clock the slow latency up to its divider at the fast corner too.
TCL = r"""
foreach lib {%(libs)s} {
  read_liberty $lib
}
read_db {%(odb)s}
%(parasitics)s
set ::clock_tree_built 1
read_sdc {%(sdc)s}
set_propagated_clock [all_clocks]

# Latencies are nominal, since the derates of the SDC are for path timing.
unset_timing_derate
report_worst_slack -max

# Latency of the rising edge at a clock pin, in ps, from the clock's source.
proc latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {(\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
    set time [expr {([$path arrival] - $edge_time) * 1e12}]
    if {$found eq "" || $time > $found} { set found $time }
  }
  $paths finish
  return $found
}

# Clock gates and the dividers sit ahead of the trees and are no sinks. A
# divider is a register in the fan-in of a generated clock's source pin.
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -flat -only_cells] {
      lappend dividers [get_full_name $cell]
    }
  }
}

proc is_sink {pin} {
  set instance [get_cells -of_objects $pin]
  if {[lsearch -exact $::dividers [get_full_name $instance]] >= 0} { return 0 }
  set cell [get_name [get_lib_cells -of_objects $instance]]
  if {[string match ICG* $cell]} { return 0 }
  foreach net [get_nets -quiet -of_objects $pin] {
    if {[llength [get_ports -quiet -of_objects $net]]} { return 0 }
  }
  return 1
}

foreach clock {clk_core clk_half clk_qtr} {
  if {![llength [get_clocks -quiet $clock]]} {
    puts "MISSING clock $clock"
    continue
  }
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![is_sink $pin]} continue
    set time [latency $pin $clock]
    if {$time eq ""} {
      puts "MISSING latency $clock [get_full_name $pin]"
      continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    puts [format "SINK %%s %%s %%.2f" $clock $instance $time]
    incr count
  }
  puts "SINKS $clock $count"
}

# crossing flops, from the worst path into each endpoint
foreach divided {clk_half clk_qtr} {
  foreach {from to} [list clk_core $divided $divided clk_core] {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set start [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
      set finish [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
      puts "CROSSING $from $to $start $finish"
    }
    puts "CROSSINGS $from $to [llength $ends]"
  }
}
puts "DONE"
"""


def measure(odb, sdc, spef, corner, work):
    if spef:
        parasitics = f"read_spef {{{spef}}}"
    else:
        parasitics = f"source {{{SETRC}}}\nset_wire_rc -clock -layer M5\nestimate_parasitics -placement"
    script = os.path.join(work, f"clock_{corner}.tcl")
    with open(script, "w") as tcl:
        tcl.write(TCL % {"libs": " ".join(libraries(corner)), "odb": odb, "sdc": sdc, "parasitics": parasitics})
    log = os.path.join(work, f"clock_{corner}.log")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], stdout=output,
                                stderr=subprocess.STDOUT, cwd=ROOT)
    with open(log) as output:
        lines = output.read().splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        tail = "\n".join(lines[-15:])
        raise CheckError(f"openroad stopped at the {corner} corner (exit {result.returncode}), log {log}:\n{tail}")
    sinks = {}
    counts = {}
    crossings = {}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MISSING":
            raise CheckError(f"{corner}: no {' '.join(fields[1:])}")
        if fields[0] == "SINK":
            sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif fields[0] == "SINKS":
            counts[fields[1]] = int(fields[2])
        elif fields[0] == "CROSSING":
            crossings.setdefault((fields[1], fields[2]), []).append((fields[3], fields[4]))
    for clock in INSERTION_LIMITS:
        if counts.get(clock, 0) == 0 or len(sinks.get(clock, {})) != counts[clock]:
            raise CheckError(f"{corner}: {clock} has no measured sinks")
    return sinks, crossings


def crossing_skew(sinks, crossings, divided):
    """Spread of the arrivals of every flop that launches or captures a crossing between clk_core and divided.

    Path ends at clock gates (gating checks) and at ports are no flops and are counted apart."""
    core = sinks["clk_core"]
    other = sinks[divided]
    times = []
    apart = 0
    for (launch, capture), pairs in ((("clk_core", divided), crossings.get(("clk_core", divided), [])),
                                     ((divided, "clk_core"), crossings.get((divided, "clk_core"), []))):
        for start, finish in pairs:
            start_time = sinks[launch].get(start)
            finish_time = sinks[capture].get(finish)
            if start_time is None or finish_time is None:
                apart += 1
                continue
            times += [start_time, finish_time]
    if not times:
        raise CheckError(f"no crossing between clk_core and {divided} ends at flops on both sides")
    return len(times) // 2, apart, max(times) - min(times)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="database after the clock tree")
    parser.add_argument("--spef", help="extracted parasitics; without it, placement estimates")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "markhor_hpe_func.sdc"))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT, help="ps, at most the specification's")
    parser.add_argument("--crossing-limit", type=float, default=CROSSING_LIMIT, help="ps, at most the specification's")
    parser.add_argument("--insertion-scale", type=float, default=1.0, help="at most 1, to tighten the insertion limits")
    parser.add_argument("--work", help="folder for the scripts and logs")
    args = parser.parse_args()

    if args.skew_limit > SKEW_LIMIT or args.crossing_limit > CROSSING_LIMIT or args.insertion_scale > 1.0:
        print("FAIL clock report: a limit may be tightened, never loosened")
        sys.exit(1)
    work = args.work or tempfile.mkdtemp(prefix="clock_report_")
    os.makedirs(work, exist_ok=True)

    rows = []
    failures = []
    try:
        for path in [args.odb, args.sdc] + ([args.spef] if args.spef else []):
            if not os.path.exists(path):
                raise CheckError(f"no file {path}")
        for corner in args.corners:
            sinks, crossings = measure(os.path.abspath(args.odb), os.path.abspath(args.sdc),
                                       args.spef and os.path.abspath(args.spef), corner, work)
            for clock, limit in INSERTION_LIMITS.items():
                times = sinks[clock].values()
                insertion = max(times)
                skew = max(times) - min(times)
                limit = limit * args.insertion_scale
                rows.append((corner, clock, f"{len(times)} sinks", f"insertion {insertion:.1f}", f"<= {limit:.0f}",
                             f"skew {skew:.1f}", f"<= {args.skew_limit:.0f}"))
                if insertion > limit:
                    failures.append(f"{corner} {clock} insertion {insertion:.1f} ps over {limit:.0f}")
                if skew > args.skew_limit:
                    failures.append(f"{corner} {clock} skew {skew:.1f} ps over {args.skew_limit:.0f}")
            for divided in DIVIDED:
                paths, apart, skew = crossing_skew(sinks, crossings, divided)
                rows.append((corner, f"clk_core/{divided}", f"{paths} paths", f"({apart} not at flops)", "",
                             f"skew {skew:.1f}", f"<= {args.crossing_limit:.0f}"))
                if skew > args.crossing_limit:
                    failures.append(f"{corner} clk_core/{divided} crossing skew {skew:.1f} ps over "
                                    f"{args.crossing_limit:.0f}")
    except CheckError as error:
        failures.append(str(error))

    source = "extracted" if args.spef else "placement estimate"
    print(f"clock report of {args.odb} ({source}), ps")
    widths = [max(len(str(row[k])) for row in rows) for k in range(7)] if rows else []
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL clock report: {len(failures)} misses")
        sys.exit(1)
    print("PASS clock report")


if __name__ == "__main__":
    main()
