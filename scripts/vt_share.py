#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import Counter

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "rvt", "L": "lvt", "SL": "slvt"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}#,;:.=`'+\-*/<>!~&|^?@])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "timeunit", "timeprecision"}


class ParseError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        yield match.group()
    if position != len(text):
        raise ParseError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")


def statements(token_list):
    statement = []
    depth = 0
    for token in token_list:
        if token in ("(", "[", "{"):
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
            if depth < 0:
                raise ParseError("unbalanced brackets")
        if token == ";" and depth == 0:
            yield statement
            statement = []
        elif token == "endmodule" and depth == 0:
            if statement:
                raise ParseError(f"statement not closed before endmodule: {' '.join(statement[:6])}")
            yield [token]
        else:
            statement.append(token)
    if statement or depth:
        raise ParseError("the file ends inside a statement")


def is_name(token):
    return token.startswith("\\") or re.match(r"[A-Za-z_]", token) is not None


def read_verilog(path):
    """Instance counts by cell type, per module."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"^\s*`.*$", "", text, flags=re.MULTILINE)
    modules = {}
    current = None
    for statement in statements(list(tokens(text))):
        head = statement[0]
        if head == "module":
            if current is not None:
                raise ParseError(f"module inside module {current}")
            if len(statement) < 2 or not is_name(statement[1]):
                raise ParseError("module without a name")
            current = statement[1].lstrip("\\")
            modules[current] = Counter()
            continue
        if head == "endmodule":
            if current is None:
                raise ParseError("endmodule without module")
            current = None
            continue
        if current is None:
            raise ParseError(f"statement outside a module: {' '.join(statement[:6])}")
        if head in DECLARATIONS:
            continue
        # instance: TYPE [#( ... )] NAME [range] ( ... ) [, NAME ( ... )]
        if not is_name(head):
            raise ParseError(f"unexpected statement in {current}: {' '.join(statement[:6])}")
        index = 1
        if index < len(statement) and statement[index] == "#":
            index = skip_group(statement, index + 1)
        count = 0
        while index < len(statement):
            if not is_name(statement[index]):
                raise ParseError(f"unexpected instance text in {current}: {' '.join(statement[:8])}")
            index += 1
            if index < len(statement) and statement[index] == "[":
                index = skip_group(statement, index)
            if index >= len(statement) or statement[index] != "(":
                raise ParseError(f"instance without connections in {current}: {' '.join(statement[:8])}")
            index = skip_group(statement, index)
            count += 1
            if index < len(statement):
                if statement[index] != ",":
                    raise ParseError(f"unexpected instance text in {current}: {' '.join(statement[:8])}")
                index += 1
        modules[current][head.lstrip("\\")] += count
    if current is not None:
        raise ParseError(f"module {current} has no endmodule")
    if not modules:
        raise ParseError("no module found")
    return modules


def skip_group(statement, index):
    opening = statement[index]
    closing = {"(": ")", "[": "]", "{": "}"}.get(opening)
    if closing is None:
        raise ParseError(f"expected a bracket, found {opening!r}")
    depth = 0
    while index < len(statement):
        if statement[index] in ("(", "[", "{"):
            depth += 1
        elif statement[index] in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ParseError("unbalanced brackets")


def flatten(modules, top):
    total = Counter()
    stack = []

    def visit(name, factor):
        if name in stack:
            raise ParseError(f"module {name} instantiates itself")
        stack.append(name)
        for cell, count in modules[name].items():
            if cell in modules:
                visit(cell, factor * count)
            else:
                total[cell] += factor * count
        stack.pop()

    visit(top, 1)
    return total


def top_module(modules):
    used = {cell for counts in modules.values() for cell in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"expected one top module, found {len(tops)}: {' '.join(tops[:5])}")
    return tops[0]


def read_def(path):
    counts = Counter()
    declared = None
    found = 0
    with open_text(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if section is None:
        raise ParseError("no COMPONENTS section")
    declared = int(section.group(1))
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ParseError(f"unreadable component: {entry[:60]!r}")
        counts[fields[2]] += 1
        found += 1
    if found != declared:
        raise ParseError(f"COMPONENTS declares {declared} entries, {found} were read")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--top", help="top module of a netlist (default: the one no module instantiates)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        name = args.design[:-3] if args.design.endswith(".gz") else args.design
        if name.endswith(".def"):
            cells = read_def(args.design)
        else:
            modules = read_verilog(args.design)
            top = args.top or top_module(modules)
            if top not in modules:
                raise ParseError(f"no module {top}")
            cells = flatten(modules, top)
    except (OSError, UnicodeError, ParseError) as error:
        print(f"vt_share: {args.design}: {error}", file=sys.stderr)
        return 1

    vt_counts = Counter()
    physical = 0
    other = Counter()
    for cell, count in cells.items():
        match = CELL.search(cell)
        if match is None:
            other[cell] += count
        elif PHYSICAL.match(cell):
            physical += count
        else:
            vt_counts[VT_NAMES[match.group(1)]] += count
    standard = sum(vt_counts.values())
    if standard == 0:
        print(f"vt_share: {args.design}: no standard cells found", file=sys.stderr)
        return 1

    share = 100.0 * vt_counts["slvt"] / standard
    print(f"standard cells {standard} (lvt {vt_counts['lvt']}, rvt {vt_counts['rvt']}, slvt {vt_counts['slvt']}), "
          f"physical-only cells {physical}, other instances {sum(other.values())} "
          f"({' '.join(f'{cell} {count}' for cell, count in sorted(other.items())[:8])})")
    print(f"vt_slvt_pct {share:.2f}")
    if share > args.limit:
        print(f"vt_share: SLVT share {share:.2f}% is above the limit of {args.limit:g}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
