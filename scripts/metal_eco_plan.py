#!/usr/bin/env python3
"""Writes the plan of a metal-only ECO from the base's synthesized netlist and the patched one."""
import argparse
import re
import sys
from collections import defaultdict

# GATE TYPES
# Every spare gate with its output pin. The patched synthesis maps to these alone.
SPARE_GATES = {
    "INVx1": "Y", "NAND2x1": "Y", "NOR2x1": "Y", "AO21x1": "Y", "AOI22x1": "Y", "OAI22x1": "Y",
    "XOR2x2": "Y", "XNOR2x2": "Y", "BUFx2": "Y", "HB1xp67": "Y",
}
SPARE_SUFFIX = "_ASAP7_75t_L"
FLOP_PATTERN = re.compile(r"^(DFFHQN|DFFASRHQN|SDFH|ASYNC_DFFH)")
FLOP_OUTPUTS = ("QN", "Q")
TIE_OUTPUTS = {"TIEHIx1": "H", "TIELOx1": "L"}
CLOCK_GATE_OUTPUTS = {"ICGx1": "GCLK"}
BUFFERS = ("BUFx2", "HB1xp67")
ANONYMOUS = re.compile(r"^_\d+_$")
REGISTER = re.compile(r"^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
REVISION = re.compile(r"^u_regs\.u_revision\.g_bit\[(\d+)\]\.g_(low|high)\.u_tie$")


class PlanError(Exception):
    pass


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.insts = {}                       # name -> (cell, {pin: net})
        self.drivers = {}                     # net -> (inst, pin)
        self.loads = defaultdict(list)        # net -> [(inst, pin)]
        self.wires = set()
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.read()

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statements = split_statements(text)
        if not statements or not statements[0].startswith("module "):
            raise PlanError(f"{self.path}: no module header")
        if statements[-1] != "endmodule":
            raise PlanError(f"{self.path}: no endmodule at the end (one module a file is read)")
        pending = []
        for statement in statements[1:-1]:
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words[0], words[1] if len(words) > 1 else "", statement)
            elif words[0] == "assign":
                pending.append(statement)
            else:
                self.instance(statement)
        for statement in pending:
            match = re.fullmatch(r"assign\s+(\S+(?: \])?)\s*=\s*(\S+)", statement)
            if not match:
                raise PlanError(f"{self.path}: assign not understood: {statement[:120]}")
            left = net_name(match.group(1), statement)
            right = net_name(match.group(2), statement)
            self.alias[left] = right
        self.connect()

    def declare(self, kind, body, statement):
        match = re.fullmatch(r"(?:\[(\d+):(\d+)\]\s*)?(.+)", body.strip())
        if not match:
            raise PlanError(f"{self.path}: declaration not understood: {statement[:120]}")
        names = [net_name(name.strip(), statement) for name in match.group(3).split(",")]
        for name in names:
            if match.group(1) is not None:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            for bit in bits:
                self.wires.add(bit)
                if kind == "input":
                    self.inputs.add(bit)
                elif kind == "output":
                    self.outputs.add(bit)
                elif kind == "inout":
                    raise PlanError(f"{self.path}: inout port {bit} is not handled")

    def instance(self, statement):
        match = re.fullmatch(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            raise PlanError(f"{self.path}: statement not understood: {statement[:120]}")
        cell, name, body = match.group(1), match.group(2), match.group(3)
        name = name.strip().lstrip("\\")
        pins = {}
        for pin in split_top(body):
            pin_match = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", pin, flags=re.S)
            if not pin_match:
                raise PlanError(f"{self.path}: pin of {name} not understood: {pin.strip()[:80]}")
            pin_name, expression = pin_match.group(1), pin_match.group(2).strip()
            if expression == "":
                continue
            if expression.startswith("{"):
                if not expression.endswith("}"):
                    raise PlanError(f"{self.path}: bus of {name}/{pin_name} not understood")
                bits = [part for part in split_top(expression[1:-1])]
                for index, part in enumerate(bits):
                    pins[f"{pin_name}[{len(bits) - 1 - index}]"] = net_name(part, statement)
                continue
            pins[pin_name] = net_name(expression, statement)
        if name in self.insts:
            raise PlanError(f"{self.path}: instance {name} given twice")
        self.insts[name] = (cell, pins)

    def connect(self):
        for name, (cell, pins) in self.insts.items():
            base = cell_base(cell)
            outputs = output_pins(base, pins)
            for pin, net in list(pins.items()):
                net = self.find(net)
                pins[pin] = net
                if net.startswith("1'b"):
                    if pin in outputs:
                        raise PlanError(f"{self.path}: {name}/{pin} drives the constant {net}")
                    self.loads[net].append((name, pin))
                    continue
                if net not in self.wires:
                    raise PlanError(f"{self.path}: {name}/{pin} is on {net}, which is not declared")
                if pin.split("[")[0] in outputs:
                    if net in self.drivers:
                        raise PlanError(f"{self.path}: {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def registers(self):
        found = {}
        for name, (cell, pins) in self.insts.items():
            if FLOP_PATTERN.match(cell):
                match = REGISTER.match(name)
                if not match:
                    raise PlanError(f"{self.path}: flop {name} has no register name")
                found[match.group(1)] = name
        return found

    def named(self, net):
        return not ANONYMOUS.match(net) and not net.startswith("1'b")


def split_statements(text):
    # Semicolons inside escaped names would break a plain split; ASAP7 names hold none, so this
    # only has to keep escaped names whole up to their closing space.
    statements = []
    current = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            statement = " ".join("".join(current).split())
            if statement:
                statements.append(statement)
            current = []
        else:
            current.append(char)
        index += 1
    tail = " ".join("".join(current).split())
    if tail:
        statements.append(tail)
    return statements


def split_top(body):
    parts, depth, current = [], 0, []
    for char in body:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def net_name(expression, statement):
    expression = expression.strip()
    if expression.startswith("\\"):
        match = re.fullmatch(r"\\(\S+)\s+(\[\d+\])", expression)
        if match:
            return match.group(1) + match.group(2)
        return expression[1:].strip()
    if re.fullmatch(r"1'b[01]", expression):
        return expression
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", expression):
        return expression
    raise PlanError(f"net expression {expression!r} not handled in: {statement[:120]}")


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def output_pins(base, pins):
    if base in SPARE_GATES:
        return {SPARE_GATES[base]}
    if base in TIE_OUTPUTS:
        return {TIE_OUTPUTS[base]}
    if base in CLOCK_GATE_OUTPUTS:
        return {CLOCK_GATE_OUTPUTS[base]}
    if FLOP_PATTERN.match(base):
        return set(FLOP_OUTPUTS)
    for pattern, outputs in OTHER_OUTPUTS:
        if re.match(pattern, base):
            return outputs
    raise PlanError(f"cell {base} has no known output pin")


# Output pins of the base's other cells, by name pattern.
OTHER_OUTPUTS = [
    (r"^(FA|HA)x", {"CON", "SN"}),
    (r"^fakeregfile_", {"rdata_out"}),
    (r"^(AND|OR|NAND|NOR|XOR|XNOR|INV|BUF|HB|AO|OA|AOI|OAI|MAJ)\d*x", {"Y"}),
]


# PLAN
class Plan:
    def __init__(self, base, patched):
        self.base = base
        self.patched = patched
        self.base_registers = base.registers()
        self.patched_registers = patched.registers()
        self.base_named = {net for net in base.wires if base.named(net)}
        self.flop_of_output = {}
        for register, name in self.base_registers.items():
            if register in self.patched_registers:
                cell, pins = patched.insts[self.patched_registers[register]]
                for pin in FLOP_OUTPUTS:
                    if pin in pins:
                        self.flop_of_output[pins[pin]] = (register, pin)
        self.new_flops = sorted(set(self.patched_registers) - set(self.base_registers))
        self.new_flop_output = {}
        self.gates = {}
        self.order = []
        self.net_names = {}
        self.through = {}
        self.buffers = set()
        self.records = []

    def reference(self, net):
        """The plan's name of a patched net, or None when it is made by the ECO."""
        if net in self.base_named:
            return f"net:{net}"
        if net in self.flop_of_output:
            register, pin = self.flop_of_output[net]
            return f"flop:{register}/{pin}"
        return None

    def new_net(self, net):
        if net not in self.net_names:
            if self.patched.named(net):
                self.net_names[net] = f"new:{net}"
            else:
                self.net_names[net] = f"new:metal1_n{len(self.net_names)}"
        return self.net_names[net]

    def trace(self, net, path):
        if self.reference(net) or net in self.new_flop_output:
            return
        if net.startswith("1'b"):
            raise PlanError(f"the cone reaches the constant {net} ({' <- '.join(path)})")
        if net in self.patched.inputs:
            raise PlanError(f"the cone reaches input {net}, which the base does not have")
        if net not in self.patched.drivers:
            raise PlanError(f"net {net} of the cone has no driver ({' <- '.join(path)})")
        inst, pin = self.patched.drivers[net]
        if inst in self.gates:
            return
        cell, pins = self.patched.insts[inst]
        base = cell_base(cell)
        if base in BUFFERS and cell.endswith(SPARE_SUFFIX):
            # Buffers of the patched synthesis only split its own fanout, and the layout buffers
            # the base its own way, so the cone is traced through them and none is bound.
            self.through[net] = pins["A"]
            self.buffers.add(inst)
            self.trace(pins["A"], path + [f"{inst}/A"])
            return
        if FLOP_PATTERN.match(base):
            raise PlanError(f"the cone reaches flop {inst}, which is neither new nor in the base")
        if base not in SPARE_GATES or not cell.endswith(SPARE_SUFFIX):
            raise PlanError(f"gate {inst} of the cone is {cell}, a type that no spare cell has "
                            f"({' <- '.join(path + [net])})")
        self.gates[inst] = (base, pins)
        for input_pin, input_net in sorted(pins.items()):
            if input_pin != SPARE_GATES[base]:
                self.trace(input_net, path + [f"{inst}/{input_pin}"])
        self.order.append(inst)

    def build(self):
        patched = self.patched
        dropped = sorted(set(self.base_registers) - set(self.patched_registers))
        if dropped:
            raise PlanError(f"the patched netlist drops {len(dropped)} registers, first {dropped[0]}")
        if not self.new_flops:
            raise PlanError("the patched netlist adds no register")

        # New flops
        for register in self.new_flops:
            cell, pins = patched.insts[self.patched_registers[register]]
            if not cell.startswith("DFFHQN"):
                raise PlanError(f"new register {register} is a {cell}; the spare flops take a plain D flop only")
            if set(pins) != {"D", "CLK", "QN"}:
                raise PlanError(f"new register {register} has pins {sorted(pins)}, not D, CLK and QN")
            if pins["CLK"] != "core_clk":
                raise PlanError(f"new register {register} is clocked by {pins['CLK']}; the spare flops are on core_clk")
            self.new_flop_output[pins["QN"]] = register

        # Cones
        roots = [(register, patched.insts[self.patched_registers[register]][1]["D"]) for register in self.new_flops]
        for name, net in roots:
            self.trace(net, [name])
        kept = sorted(net for net in patched.wires
                      if patched.named(net) and net not in self.base_named and net not in patched.inputs
                      and net not in patched.outputs)
        for net in kept:
            # A kept net inside a new flop's cone is only a wire between new gates.
            if patched.loads.get(net) and all(inst in self.gates for inst, pin in patched.loads[net]):
                continue
            driver = patched.drivers.get(net)
            if driver is None:
                raise PlanError(f"new net {net} has no driver")
            if FLOP_PATTERN.match(patched.insts[driver[0]][0]):
                continue
            if self.buffered_base(net):
                continue
            roots.append((net, net))
        for name, net in roots[len(self.new_flops):]:
            self.trace(net, [name])

        # Moves
        moves = []
        root_nets = {root_net for root, root_net in roots[len(self.new_flops):]}
        for net in sorted(self.base_named):
            if net not in patched.wires or net in patched.outputs:
                continue
            loads = patched.loads.get(patched.find(net), [])
            if not loads or not all(self.exclusive_load(inst, root_nets) for inst, pin in loads):
                continue
            base_loads = self.base.loads.get(self.base.find(net), [])
            if not base_loads:
                continue
            targets = {root for root, root_net in roots[len(self.new_flops):] if self.feeds(net, root_net)}
            if len(targets) != 1:
                raise PlanError(f"base net {net} now loads only new gates, but feeds {len(targets)} new kept nets "
                                f"({', '.join(sorted(targets)) or 'none'}); its loads cannot be moved")
            moves.append((net, targets.pop()))
        for root, root_net in roots[len(self.new_flops):]:
            if root not in [target for net, target in moves]:
                raise PlanError(f"new kept net {root} takes the loads of no base net")

        # Revision
        revision = []
        base_bits = self.revision_bits(self.base)
        patched_bits = self.revision_bits(patched)
        if sorted(base_bits) != sorted(patched_bits):
            raise PlanError(f"revision bits differ in number: {sorted(base_bits)} against {sorted(patched_bits)}")
        for bit in sorted(base_bits):
            if base_bits[bit] != patched_bits[bit]:
                revision.append((bit, base_bits[bit], patched_bits[bit]))

        # Records
        for register in self.new_flops:
            pins = patched.insts[self.patched_registers[register]][1]
            self.records.append(f"flop {register} D={self.name(pins['D'])} CLK=net:core_clk "
                                f"QN={self.name(pins['QN'])}")
        for inst in self.order:
            base, pins = self.gates[inst]
            fields = [f"{pin}={self.name(net)}" for pin, net in sorted(pins.items()) if pin != SPARE_GATES[base]]
            fields.append(f"{SPARE_GATES[base]}={self.name(pins[SPARE_GATES[base]])}")
            same = self.same_in_base(base, pins)
            if same:
                fields.append("same=" + ",".join(f"net:{net}" for net in same))
            self.records.append(f"gate {inst} {base} " + " ".join(fields))
        for net, target in moves:
            self.records.append(f"move net:{net} {self.name(target)}")
        for bit, before, after in revision:
            self.records.append(f"revision {bit} {before} {after}")

        # Base nets as the base netlist connects them, for nets that the layout renamed or split
        referenced = sorted({field.split(":", 1)[1] for record in self.records for field in
                             re.findall(r"net:[^\s,]+", record)})
        for net in referenced:
            self.records.append(self.base_record(net))

    def same_in_base(self, base, pins):
        # An inverter of a base net may be in the base already; the stage uses its output where the
        # layout still has that inverter on the same net.
        if base != "INVx1":
            return []
        reference = self.name(pins["A"])
        if reference.startswith("net:"):
            net = reference[4:]
        elif reference.startswith("flop:"):
            register, pin = reference[5:].rsplit("/", 1)
            net = self.base.insts[self.base_registers[register]][1][pin]
        else:
            return []
        same = []
        for inst, pin in self.base.loads.get(self.base.find(net), []):
            cell, load_pins = self.base.insts[inst]
            if re.match(r"^INV(x|xp)\d", cell) and pin == "A" and "Y" in load_pins:
                same.append(load_pins["Y"])
        return sorted(same)

    def base_record(self, net):
        base = self.base
        found = base.find(net)
        if found not in base.wires:
            raise PlanError(f"base net {net} is not in the base netlist")
        inputs = []
        if found in base.inputs:
            driver = f"port:{found}"
        elif found in base.drivers:
            driver = "/".join(base.drivers[found])
            cell, pins = base.insts[base.drivers[found][0]]
            outputs = output_pins(cell_base(cell), pins)
            inputs = [f"{pin}:{pin_net}" for pin, pin_net in sorted(pins.items())
                      if pin.split("[")[0] not in outputs]
        else:
            raise PlanError(f"base net {net} has no driver in the base netlist")
        loads = [f"{inst}/{pin}" for inst, pin in base.loads.get(found, [])]
        if found in base.outputs:
            loads.append(f"port:{found}")
        return (f"base {net} driver={driver} inputs={','.join(inputs) or '-'} "
                f"loads={','.join(loads) or '-'}")

    def resolve(self, net):
        while net in self.through:
            net = self.through[net]
        return net

    def name(self, net):
        net = self.resolve(net)
        return self.reference(net) or self.new_net(net)

    def exclusive(self, inst, roots):
        # A gate of the cones whose output also reaches base logic is a copy of a gate that the
        # base keeps, so a base net behind it still has base loads.
        base, pins = self.gates[inst]
        output = pins[SPARE_GATES[base]]
        if output in roots:
            return True
        for load, pin in self.patched.loads.get(output, []):
            if load in self.gates:
                continue
            if load in self.buffers:
                if not self.exclusive_buffer(load, roots):
                    return False
                continue
            cell = self.patched.insts[load][0]
            if FLOP_PATTERN.match(cell) and REGISTER.match(load).group(1) in self.new_flops and pin == "D":
                continue
            return False
        return True

    def exclusive_load(self, inst, roots):
        if inst in self.gates:
            return self.exclusive(inst, roots)
        if inst in self.buffers:
            return self.exclusive_buffer(inst, roots)
        return False

    def exclusive_buffer(self, inst, roots):
        output = self.patched.insts[inst][1]["Y"]
        if output in roots:
            return True
        for load, pin in self.patched.loads.get(output, []):
            if load in self.gates and self.exclusive(load, roots):
                continue
            if load in self.buffers and self.exclusive_buffer(load, roots):
                continue
            return False
        return True

    def buffered_base(self, net):
        # A new name on a base net behind buffers alone is the base net under another name.
        seen = net
        while True:
            if seen in self.base_named:
                return True
            inst, pin = self.patched.drivers.get(seen, (None, None))
            if inst is None:
                return False
            cell, pins = self.patched.insts[inst]
            if cell_base(cell) not in ("BUFx2", "HB1xp67"):
                return False
            seen = pins["A"]

    def feeds(self, net, root_net):
        stack, seen = [root_net], set()
        while stack:
            current = stack.pop()
            if current == net:
                return True
            if current in seen or current not in self.patched.drivers:
                continue
            seen.add(current)
            inst, pin = self.patched.drivers[current]
            if inst in self.gates:
                base, pins = self.gates[inst]
                stack.extend(value for key, value in pins.items() if key != SPARE_GATES[base])
            elif inst in self.buffers:
                stack.append(self.patched.insts[inst][1]["A"])
        return False

    @staticmethod
    def revision_bits(netlist):
        bits = {}
        for name, (cell, pins) in netlist.insts.items():
            match = REVISION.match(name)
            if match:
                polarity = {"TIELOx1": "low", "TIEHIx1": "high"}.get(cell_base(cell))
                if polarity != match.group(2):
                    raise PlanError(f"{netlist.path}: revision tie {name} is a {cell}")
                bit = int(match.group(1))
                if bit in bits:
                    raise PlanError(f"{netlist.path}: revision bit {bit} has two ties")
                bits[bit] = polarity
        if not bits:
            raise PlanError(f"{netlist.path}: no revision ties")
        return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="synthesized netlist of the base")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL, spare gate types only")
    parser.add_argument("-o", "--output", required=True, help="plan file to write")
    parser.add_argument("--expect-flops", type=int, help="fail unless exactly this many registers are new")
    args = parser.parse_args()

    try:
        plan = Plan(Netlist(args.base), Netlist(args.patched))
        plan.build()
        if args.expect_flops is not None and len(plan.new_flops) != args.expect_flops:
            raise PlanError(f"{len(plan.new_flops)} new registers, not {args.expect_flops}")
    except PlanError as error:
        print(f"metal ECO plan: FAIL: {error}", file=sys.stderr)
        return 1
    except RecursionError:
        print("metal ECO plan: FAIL: a cone runs deeper than the trace can follow, through no named net",
              file=sys.stderr)
        return 1

    with open(args.output, "w") as out:
        for record in plan.records:
            out.write(record + "\n")
    counts = defaultdict(int)
    for inst in plan.order:
        counts[plan.gates[inst][0]] += 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    hints = sum(" same=" in record for record in plan.records)
    print(f"metal ECO plan: {len(plan.new_flops)} flops, {len(plan.order)} gates ({summary}), "
          f"{len(plan.buffers)} buffers of the patched synthesis passed, {hints} inverters that the base has too, "
          f"{sum(r.startswith('move') for r in plan.records)} moves, "
          f"{sum(r.startswith('revision') for r in plan.records)} revision bits, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
