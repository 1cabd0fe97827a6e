#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
CHAIN_LINE = re.compile(r"chain (\d+) (\S+) (\S+) length (\d+)")
ELEMENT_LINE = re.compile(r"[ \t]+(\S+)[ \t]+(flop|latch)[ \t]+(\S+)")


def verilog_name(name):
    # The chain file escapes brackets with a backslash. The netlist is flat, so the dots are part
    # of the instance name and the whole name is written as one escaped identifier.
    plain = re.sub(r"\\(.)", r"\1", name)
    if SIMPLE_NAME.fullmatch(plain):
        return plain
    return "\\" + plain + " "


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def read_chains(path):
    elements = []
    lengths = {}
    chain = None
    position = 0
    seen = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip()
            if not line:
                continue
            header = CHAIN_LINE.fullmatch(line)
            if header:
                chain = int(header.group(1))
                if chain >= CHAINS:
                    sys.exit(f"{path}:{number}: chain {chain} is beyond the {CHAINS} chains")
                if chain in lengths:
                    sys.exit(f"{path}:{number}: chain {chain} appears twice")
                lengths[chain] = int(header.group(4))
                position = 0
                continue
            element = ELEMENT_LINE.fullmatch(line)
            if not element or chain is None:
                sys.exit(f"{path}:{number}: unreadable line: {line}")
            name, kind = element.group(1), element.group(2)
            if name in seen:
                sys.exit(f"{path}:{number}: {name} is listed twice, first on line {seen[name]}")
            seen[name] = number
            # A latch is read against the flop ahead of it, -1 standing for scan_in.
            if kind == "flop":
                elements.append((chain, position, False, name))
                position += 1
            else:
                elements.append((chain, position - 1, True, name))
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        sys.exit(f"{path}: no chain {', '.join(map(str, missing))}")
    return elements


def write_include(elements, path):
    with open(path, "w") as out:
        out.write(f"localparam int SCAN_ELEMENTS = {len(elements)};\n")
        out.write("wire [SCAN_ELEMENTS-1:0] element_value;\n\n")
        for index, (chain, position, latch, name) in enumerate(elements):
            pin = "Q" if latch else "QN"
            out.write(f"assign element_value[{index}] = dut.{verilog_name(name)}.{pin};\n")
        out.write("\ntask automatic place_elements();\n")
        for index, (chain, position, latch, name) in enumerate(elements):
            out.write(f"  place({index}, {chain}, {position}, 1'b{int(latch)}, {sv_string(name)});\n")
        out.write("endtask\n")


def main():
    parser = argparse.ArgumentParser(description="Write the bench's reference to every scan element.")
    parser.add_argument("chain_file")
    parser.add_argument("include")
    args = parser.parse_args()
    elements = read_chains(args.chain_file)
    write_include(elements, args.include)
    print(f"scan_positions: {len(elements)} elements of {CHAINS} chains written to {args.include}")


if __name__ == "__main__":
    main()
