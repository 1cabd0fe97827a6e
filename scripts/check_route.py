#!/usr/bin/env python3
"""Holds the routed design to the flow's CI bars, less what signoff/pending lists."""
import argparse
import json
import re
import sys

# BARS
# key in signoff/pending, figure, test
BARS = [
    ("route_drc", "detailedroute__route__drc_errors", lambda value: value == 0, "router DRC violations"),
    ("route_setup", "finish__timing__setup__ws", lambda value: value >= 0, "setup WNS ps"),
    ("route_hold", "finish__timing__hold__ws", lambda value: value >= 0, "hold WNS ps"),
]


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def unrouted_nets(def_path):
    # A signal net with two or more connections and no routed wire is open.
    unrouted = []
    in_nets = False
    name, connections, routed = None, 0, False
    with open(def_path) as design:
        for line in design:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                connections = 0
                routed = False
            connections += len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text))
            if "ROUTED" in text:
                routed = True
            if text.endswith(";") and name is not None:
                if connections >= 2 and not routed:
                    unrouted.append(name)
                name = None
    if not in_nets:
        raise ValueError(f"{def_path}: no NETS section")
    return unrouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route-metrics", required=True)
    parser.add_argument("--final-metrics", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--drc-report", help="router DRC report of a later routing round, which then gives the count")
    args = parser.parse_args()

    figures = {}
    for path in (args.route_metrics, args.final_metrics):
        with open(path) as metrics:
            figures.update(json.load(metrics))
    if args.drc_report:
        with open(args.drc_report) as report:
            figures["detailedroute__route__drc_errors"] = sum(1 for line in report if line.startswith("violation type"))
    listed = pending_keys(args.pending)

    failed = False
    for key, figure, test, label in BARS:
        if figure not in figures:
            print(f"FAIL  {label}: {figure} missing from the metrics")
            failed = True
            continue
        value = figures[figure]
        if test(value):
            print(f"PASS  {label}: {value}")
        elif key in listed:
            print(f"OPEN  {label}: {value} (listed as {key} in {args.pending})")
        else:
            print(f"FAIL  {label}: {value}")
            failed = True

    open_nets = unrouted_nets(args.def_path)
    if not open_nets:
        print("PASS  unrouted signal nets: 0")
    elif "route_open" in listed:
        print(f"OPEN  unrouted signal nets: {len(open_nets)} (listed as route_open)")
    else:
        print(f"FAIL  unrouted signal nets: {len(open_nets)}, first {open_nets[:5]}")
        failed = True

    print("route check failed" if failed else "route check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
