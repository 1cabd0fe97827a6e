#!/usr/bin/env python3
"""Standard-cell power of a sign-off power report, by kind of cell and threshold voltage."""
import argparse
import csv
import re
import sys
from collections import defaultdict

KINDS = [
    ("register files", lambda inst, cell: cell.startswith("fakeregfile_")),
    ("clock gates", lambda inst, cell: cell.startswith("ICG")),
    ("clock tree buffers", lambda inst, cell: re.match(r"(clkbuf|clkload|cfg_clk_root|delaybuf)", inst) is not None),
    ("hold buffers", lambda inst, cell: re.match(r"(hold|eco_hold)", inst) is not None),
    ("flops and latches", lambda inst, cell: re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell) is not None),
    ("repair buffers", lambda inst, cell: re.match(r"(rebuffer|split|wire|input|output|max_cap|max_length)", inst)
     is not None and re.match(r"(BUF|INV|HB)", cell) is not None),
    ("logic", lambda inst, cell: True),
]


def threshold(cell):
    if cell.endswith("_SL"):
        return "SLVT"
    if cell.endswith("_L"):
        return "LVT"
    if cell.endswith("_R"):
        return "RVT"
    return "macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    rows = 0
    with open(args.report) as report:
        for row in csv.DictReader(report, delimiter="\t"):
            rows += 1
            try:
                internal = float(row["internal_w"])
                switching = float(row["switching_w"])
                leakage = float(row["leakage_w"])
            except (KeyError, ValueError):
                sys.exit(f"power_breakdown: unreadable row {rows + 1}: {row}")
            if internal == switching == leakage == 0.0:
                continue
            kind = next(name for name, test in KINDS if test(row["instance"], row["cell"]))
            for key in (kind, threshold(row["cell"]) + " " + ("cells" if kind != "register files" else "")):
                entry = totals[key.strip()]
                entry[0] += 1
                entry[1] += internal
                entry[2] += switching
                entry[3] += leakage
    if rows == 0:
        sys.exit("power_breakdown: the report has no instances")

    print(f"{'group':24} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
    for key in [name for name, _ in KINDS] + ["LVT cells", "RVT cells", "SLVT cells"]:
        if key not in totals:
            continue
        count, internal, switching, leakage = totals[key]
        print(f"{key:24} {count:7d} {internal * 1e3:9.2f} {switching * 1e3:9.2f} {leakage * 1e3:9.3f} "
              f"{(internal + switching + leakage) * 1e3:9.2f}")


if __name__ == "__main__":
    main()
