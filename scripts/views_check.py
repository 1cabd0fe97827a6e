#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
RUNS = ("views", "block", "signoff")
GROUPS = {
    "func": ("fft_in", "err_in", "ifft_out", "reg_in", "reg_out", "scan_in", "scan_out"),
    "shift": ("scan_in", "scan_out"),
}
PREFIX = {"func": "", "shift": "shift_"}
CHECKS = ("setup", "hold")


class CheckError(Exception):
    pass


def read_run(path, groups):
    if not path.is_file():
        raise CheckError(f"{path.name} is missing: its session failed or did not run")
    slacks = {}
    insertion = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack" and len(fields) == 6:
                slacks[fields[1], fields[2]] = float(fields[3])
            elif fields[0] == "insertion" and len(fields) == 5:
                insertion[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path.name} line {number} is not understood: {line!r}")
    missing = [f"{group} {check}" for group in groups for check in CHECKS if (group, check) not in slacks]
    if missing:
        raise CheckError(f"{path.name} has no slack for {', '.join(missing)}")
    return slacks, insertion


def read_insertion(path):
    if not path.is_file():
        raise CheckError(f"{path.name} is missing from the views")
    found = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path.name}: line not understood: {line!r}")
        found[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare port slacks timed on the hand-off views with the flat block.")
    parser.add_argument("--dir", required=True, type=Path, help="folder of the timing sessions' results")
    parser.add_argument("--views", required=True, type=Path, help="hand-off views folder")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference allowed, ps")
    parser.add_argument("--mode", choices=sorted(GROUPS), default="func", help="constraint mode of the sessions")
    args = parser.parse_args()
    groups = GROUPS[args.mode]
    prefix = PREFIX[args.mode]

    failures = []
    rows = []
    notes = []
    for corner in CORNERS:
        try:
            results = {run: read_run(args.dir / f"{prefix}{corner}_{run}.tsv", groups) for run in RUNS}
            given = read_insertion(args.views / f"feq_{prefix}{corner}_insertion.txt")
        except CheckError as error:
            failures.append(f"{corner}: {error}")
            continue
        for group in groups:
            for check in CHECKS:
                views, block, signoff = (results[run][0][group, check] for run in RUNS)
                difference = views - block
                mark = ""
                if abs(difference) > args.tolerance:
                    mark = "  <<"
                    failures.append(f"{corner} {group} {check}: views {views:.2f} ps, block {block:.2f} ps")
                rows.append(f"{corner:<8} {group:<9} {check:<6} {views:9.2f} {block:9.2f} {difference:+7.2f}"
                            f" {signoff:12.2f}{mark}")
        for clock in sorted(set(given) | set(results["block"][1])):
            if clock not in given or clock not in results["block"][1]:
                failures.append(f"{corner} {clock}: insertion delay given by only one of views and block")
                continue
            register, early, late = given[clock]
            block_register, block_early, block_late = results["block"][1][clock]
            # Registers within a fraction of a picosecond of the mean tie, and the two timers may take
            # either. The insertion delays below are what the budgets use, and they are compared.
            if register != block_register:
                notes.append(f"{corner} {clock}: the views count from {register}, the block from {block_register}")
            for edge, value, reference in (("early", early, block_early), ("late", late, block_late)):
                difference = value - reference
                mark = ""
                if abs(difference) > args.tolerance:
                    mark = "  <<"
                    failures.append(f"{corner} {clock} {edge} insertion: views {value:.2f} ps, block {reference:.2f} ps")
                signed = results["signoff"][1].get(clock)
                signed = f"{signed[1 if edge == 'early' else 2]:12.2f}" if signed else f"{'-':>12}"
                rows.append(f"{corner:<8} {clock:<9} {edge:<6} {value:9.2f} {reference:9.2f} {difference:+7.2f}"
                            f" {signed}{mark}")

    print(f"{'corner':<8} {'group':<9} {'check':<6} {'views':>9} {'block':>9} {'diff':>7} {'sign-off SDC':>12}")
    print("\n".join(rows))
    print(f"Mode {args.mode}. Slack and insertion delay in ps. Tolerance {args.tolerance:.1f} ps on views - block.")
    for note in notes:
        print(f"NOTE {note}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("VIEWS CHECK FAIL")
        return 1
    print("VIEWS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
