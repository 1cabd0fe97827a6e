#!/usr/bin/env python3
"""Compares every register's next state and every output of a metal ECO netlist with the patched synthesis."""
import argparse
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_eco_plan as plan  # noqa: E402

WIDTH = 512
MASK = (1 << WIDTH) - 1


class CheckError(Exception):
    pass


# LIBRARIES
# Each cell's pins with their direction and, for outputs, their function.
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth, index = 1, match.end()
            while depth and index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[match.end():index]
            pins = {}
            starts = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for number, pin in enumerate(starts):
                end = starts[number + 1].start() if number + 1 < len(starts) else len(body)
                segment = body[pin.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", segment)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[plan.cell_base(match.group(1))] = pins
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})


# SIMULATION
# Every flop output, macro output and input is a leaf with random values; each state is one bit
# of a wide integer.
class Simulator:
    def __init__(self, netlist, cells, renames, seeds):
        self.netlist = netlist
        self.cells = cells
        self.seeds = seeds
        self.values = {}
        self.functions = {}
        self.leaves = {}
        for name, (cell, pins) in netlist.insts.items():
            is_flop = plan.FLOP_PATTERN.match(cell)
            if not is_flop and not cell.startswith("fakeregfile"):
                continue
            owner = renames.get(name)
            if owner is None and is_flop:
                match = plan.REGISTER.match(name)
                owner = match.group(1) if match else name
            for pin, net in pins.items():
                if pin.split("[")[0] in ("QN", "Q", "rdata_out"):
                    self.leaves[net] = f"{owner or name}/{pin}"

    def library(self, cell):
        library = self.cells.get(plan.cell_base(cell))
        if library is None:
            raise CheckError(f"{self.netlist.path}: no library cell {cell}")
        return library

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = MASK if current.endswith("1") else 0
            elif current in self.leaves:
                self.values[current] = self.seeds(self.leaves[current])
            elif current in self.netlist.inputs:
                self.values[current] = self.seeds(f"port:{current}")
            elif current not in self.netlist.drivers:
                raise CheckError(f"{self.netlist.path}: net {current} has no driver")
            else:
                inst, pin = self.netlist.drivers[current]
                cell, pins = self.netlist.insts[inst]
                library = self.library(cell)
                inputs = [name for name, (direction, function) in library.items() if direction == "input"]
                missing = [pins[name] for name in inputs if name in pins and pins[name] not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                if library.get(pin, ("", None))[1] is None:
                    raise CheckError(f"{self.netlist.path}: {cell}/{pin} has no function")
                key = (plan.cell_base(cell), pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(library[pin][1])
                self.values[current] = self.functions[key]({name: self.values.get(pins.get(name), 0) for name in inputs})
            stack.pop()
        return self.values[net]


def next_states(netlist, renames):
    found = {}
    for name, (cell, pins) in netlist.insts.items():
        if not plan.FLOP_PATTERN.match(cell) or "D" not in pins:
            continue
        register = renames.get(name)
        if register is None:
            match = plan.REGISTER.match(name)
            if not match:
                continue
            register = match.group(1)
        found[register] = pins["D"]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("layout", help="netlist written from the ECO database")
    parser.add_argument("bindings", help="bindings the ECO stage wrote: element, type, spare")
    parser.add_argument("libraries", help="list of the Liberty files, one a line")
    parser.add_argument("--states", type=int, default=4, help="rounds of 512 random states")
    args = parser.parse_args()

    try:
        with open(args.libraries) as handle:
            cells = read_liberty([line.strip() for line in handle if line.strip()])

        def outputs(base, pins):
            if base not in cells:
                raise plan.PlanError(f"no library cell {base}")
            return {name for name, (direction, function) in cells[base].items() if direction == "output"}
        plan.output_pins = outputs

        patched = plan.Netlist(args.patched)
        layout = plan.Netlist(args.layout)

        # A bound spare flop stands for the register that the plan gave it.
        renames = {}
        with open(args.bindings) as handle:
            for line in handle:
                element, kind, spare = line.split()
                if kind == "SDFHx1":
                    renames[spare] = element
        patched_states = next_states(patched, {})
        layout_states = next_states(layout, renames)
        only_patched = sorted(set(patched_states) - set(layout_states))
        only_layout = sorted(set(layout_states) - set(patched_states))
        if only_patched:
            raise CheckError(f"{len(only_patched)} registers of the patched synthesis are not in the layout, "
                             f"first {only_patched[0]}")
        registers = sorted(patched_states)
        ports = sorted(port for port in patched.outputs & layout.outputs if not port.startswith("scan_out"))

        # Nets that synthesis named and that both netlists drive are compared too, and listed apart:
        # repair can leave a name on the far side of an inverter pair, which is no fault as long
        # as every register and output agrees.
        named = sorted(net for net in (patched.wires & layout.wires)
                       if plan.ANONYMOUS.match(net) is None and net in patched.drivers and net in layout.drivers
                       and net not in patched.outputs and not re.match(r"^(net|clknet|scan)", net))

        # Scan enable is held low, so that the scan flops take D. Every third and fourth round draws
        # each leaf mostly low or mostly high, so that decodes of a whole word (a register's
        # address, say) are met, which even draws almost never meet.
        differ = set()
        renamed = set()
        for round_number in range(args.states):
            rng = random.Random(round_number)
            seeds = {}

            def seed(leaf):
                if leaf == "port:scan_en":
                    return 0
                if leaf not in seeds:
                    words = [rng.getrandbits(WIDTH) for count in range(5)]
                    if round_number % 4 == 2:
                        seeds[leaf] = words[0] & words[1] & words[2] & words[3] & words[4]
                    elif round_number % 4 == 3:
                        seeds[leaf] = words[0] | words[1] | words[2] | words[3] | words[4]
                    else:
                        seeds[leaf] = words[0]
                return seeds[leaf]
            patched_run = Simulator(patched, cells, {}, seed)
            layout_run = Simulator(layout, cells, renames, seed)
            for register in registers:
                if patched_run.value(patched_states[register]) != layout_run.value(layout_states[register]):
                    differ.add(register)
            for port in ports:
                if patched_run.value(patched.find(port)) != layout_run.value(layout.find(port)):
                    differ.add(f"output {port}")
            for net in named:
                if patched_run.value(net) != layout_run.value(net):
                    renamed.add(net)
    except (CheckError, plan.PlanError) as error:
        print(f"metal ECO check: FAIL: {error}", file=sys.stderr)
        return 1

    print(f"metal ECO check: {len(registers)} next states ({len(set(renames.values()))} on spare flops) and "
          f"{len(ports)} outputs over {args.states * WIDTH} random states, {len(differ)} differ; "
          f"{len(only_layout)} layout registers have no partner; {len(renamed)} of {len(named)} named nets "
          f"carry another value in the layout")
    for name in sorted(renamed):
        print(f"metal ECO check: named net on another value: {name}")
    for name in sorted(differ)[:20]:
        print(f"metal ECO check: differs: {name}")
    if differ:
        print("metal ECO check: FAIL", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
