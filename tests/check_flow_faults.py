#!/usr/bin/env python3
"""Plant faults in copies of the flow's logs and reports and see check_flow.py fail on each."""

import argparse
import os
import shutil
import subprocess
import sys

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_flow.py")


def unmatched_name(logs, reports):
    with open(os.path.join(logs, "1_synth.log"), "a") as log:
        log.write("[WARNING STA-0363] pin 'u_clock_reset.u_half_mux.u_gone/Y' not found.\n")
    return "FAIL sdc names (1_synth.log)"


def open_endpoint(logs, reports):
    path = os.path.join(logs, "3_5_place_dp.log")
    with open(path) as log:
        text = log.read()
    text = text.replace("markhor check_setup end",
                        "Warning: There are 1 unconstrained endpoints.\n  scan_out[0]\nmarkhor check_setup end")
    with open(path, "w") as log:
        log.write(text)
    return "FAIL constrained"


def loose_supply(logs, reports):
    path = os.path.join(reports, "markhor_supply.rpt")
    with open(path) as report:
        text = report.read()
    with open(path, "w") as report:
        report.write(text.replace("unconnected supply pins 0", "unconnected supply pins 1\n  scan_lockup_0_0/VDD"))
    return "FAIL supply"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    faults = [unmatched_name, open_endpoint, loose_supply]
    caught = 0
    for fault in faults:
        logs = os.path.join(args.work, fault.__name__, "logs")
        reports = os.path.join(args.work, fault.__name__, "reports")
        shutil.rmtree(os.path.join(args.work, fault.__name__), ignore_errors=True)
        shutil.copytree(args.logs, logs)
        shutil.copytree(args.reports, reports)
        expected = fault(logs, reports)
        result = subprocess.run(["python3", CHECKER, "--logs", logs, "--reports", reports],
                                capture_output=True, text=True)
        seen = result.returncode != 0 and expected in result.stdout
        caught += seen
        print(f"{'PASS' if seen else 'FAIL'} {fault.__name__}: check_flow "
              f"{'failed with ' + expected if seen else 'did not fail as expected'}")
    print(f"check_flow_faults: {caught} passed, {len(faults) - caught} failed")
    sys.exit(0 if caught == len(faults) else 1)


if __name__ == "__main__":
    main()
