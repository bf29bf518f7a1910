#!/usr/bin/env python3
"""Hold a routed level to the flow's own gates: no router DRC marker, no negative setup or hold
slack in the flow's routed timing, and no wiring fault, unless signoff/pending lists the miss."""
import argparse
import re
import sys


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def drc_markers(path):
    with open(path) as report:
        return sum(1 for line in report if line.startswith("violation type"))


def routed_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(setup slow|hold fast):\s+wns (-?[0-9.]+) ns", line)
            if match:
                slacks[match.group(1).split()[0]] = float(match.group(2))
    for kind in ("setup", "hold"):
        if kind not in slacks:
            raise ValueError(f"{path}: no {kind} line")
    return slacks


def wiring_faults(path):
    faults = None
    with open(path) as log:
        for line in log:
            match = re.search(r"check_wiring: (\d+) faults", line)
            if match:
                faults = int(match.group(1))
    if faults is None:
        raise ValueError(f"{path}: no check_wiring line")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--drc", required=True, help="the router's DRC report of the final database")
    parser.add_argument("--timing", required=True, help="the flow's routed timing report")
    parser.add_argument("--wiring", required=True, help="log of the stage that ran check_wiring")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
        results = [("drc", drc_markers(args.drc), "markers")]
        slacks = routed_slacks(args.timing)
        results.append(("setup", slacks["setup"], "ns"))
        results.append(("hold", slacks["hold"], "ns"))
        results.append(("wiring", wiring_faults(args.wiring), "faults"))
    except (OSError, ValueError) as error:
        print(f"FAIL  routed {args.level}: {error}")
        return 1

    failed = 0
    for kind, value, unit in results:
        missed = value < 0 if unit == "ns" else value > 0
        key = f"routed_{kind}_{args.level}"
        if not missed:
            verdict = "PASS"
        elif key in pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:5} routed {args.level} {kind}: {value:g} {unit}" + (f" (listed as {key})" if verdict == "OPEN" else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
