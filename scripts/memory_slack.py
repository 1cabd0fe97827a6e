#!/usr/bin/env python3
"""Worst setup and hold slack at the memory macros' input pins, from sign-off's timing tables.

Each argument is a sign-off timing table (timing/MODE/CORNER/sta.tsv). The macro pins are the
table's own macro_pin rows, and an end counts when it is one of them. A table with no macro pin,
no slack row or a row that does not parse is an error.
"""
import sys
from pathlib import Path


def read_table(path):
    macro_pins = set()
    ends = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "macro_pin":
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: macro_pin row with {len(fields)} fields")
            macro_pins.add(fields[1])
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: slack row with {len(fields)} fields")
            _, delay, check, _, value, end, start = fields
            ends.append((check, float(value), end, start))
    if not macro_pins:
        raise ValueError(f"{path}: no macro_pin rows")
    if not ends:
        raise ValueError(f"{path}: no slack rows")
    return macro_pins, ends


def main(paths):
    if not paths:
        print("usage: memory_slack.py TIMING_TABLE...", file=sys.stderr)
        return 2
    for name in paths:
        path = Path(name)
        corner, mode = path.parent.name, path.parent.parent.name
        macro_pins, ends = read_table(path)
        for check in ("setup", "hold"):
            rows = [row for row in ends if row[0] == check]
            if not rows:
                continue
            worst = min(rows, key=lambda row: row[1])
            macro_rows = [row for row in rows if row[2] in macro_pins]
            if not macro_rows:
                print(f"{mode} {corner} {check}: no macro input end in the table")
                continue
            macro = min(macro_rows, key=lambda row: row[1])
            print(f"{mode} {corner} {check}: memory inputs {macro[1] * 1000:+.3f} ps at {macro[2]} "
                  f"from {macro[3]}; all ends {worst[1] * 1000:+.3f} ps at {worst[2]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"memory_slack: {error}", file=sys.stderr)
        sys.exit(1)
