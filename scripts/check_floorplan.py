#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

TARGET_UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.01
TARGET_ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.05
CLOCK_CENTRE_TOLERANCE_UM = 1.0
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}

PIN_SIDES = [
    ("ifft_", "east"),
    ("fft_", "west"),
    ("err_", "north"),
    ("slope_", "north"),
    ("reg_", "south"),
    ("scan_", "south"),
    ("core_clk", "south"),
    ("cfg_clk", "south"),
    ("core_rst_n", "south"),
    ("cfg_rst_n", "south"),
]

FLOP_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
RESET_SYNCHRONIZER = re.compile(r"(^|\.)u_\w*reset_sync\.stage")

TAP_MACRO = "fakeregfile_64x64"
DELAY_MACRO = "fakeregfile_128x64"
MACRO_PREFIX = "fake"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    if not sizes:
        raise SystemExit("error: no cell sizes found in the LEF files")
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise SystemExit(f"error: {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise SystemExit(f"error: {path} has no rows")
    design["rows"] = [tuple(int(value) / scale for value in row[:2]) + (int(row[2]) * int(row[4]) / scale,)
                      for row in rows]

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"error: {path} has no COMPONENTS")
    pattern = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)
    for match in pattern.finditer(section.group(1)):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not place:
            raise SystemExit(f"error: component {match.group(1)} is not placed")
        components.append({
            "name": match.group(1),
            "master": match.group(2),
            "x": int(place.group(2)) / scale,
            "y": int(place.group(3)) / scale,
            "orient": place.group(4),
        })
    design["components"] = components

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"error: {path} has no PINS")
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        body = match.group(3)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        if not layer or not place:
            raise SystemExit(f"error: pin {match.group(1)} has no shape or place")
        pins.append({
            "name": match.group(1),
            "special": "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body,
            "layer": layer.group(1),
            "layers": set(re.findall(r"\+ LAYER (\S+)", body)),
            "x": (int(place.group(1)) + (int(layer.group(2)) + int(layer.group(4))) / 2) / scale,
            "y": (int(place.group(2)) + (int(layer.group(3)) + int(layer.group(5))) / 2) / scale,
        })
    design["pins"] = pins

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", special.group(1))) if special else set()
    return design


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            include = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if include:
                settings.update(read_config(os.path.join(os.path.dirname(path), include.group(1))))
                continue
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_netlist_area(path, sizes):
    area = 0.0
    cells = 0
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                if match.group(1).startswith(MACRO_PREFIX):
                    continue
                area += width * height
                cells += 1
    if cells == 0:
        raise SystemExit(f"error: no standard cells found in {path}")
    return area, cells


def read_chains(path):
    chains = {}
    current = None
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 6 and words[4] == "length":
                current = int(words[1])
                chains[current] = {"in": words[2], "out": words[3], "length": int(words[5]), "elements": []}
            elif current is not None and len(words) == 3 and words[1] in ("flop", "latch"):
                chains[current]["elements"].append((words[0], words[1], words[2]))
            else:
                raise SystemExit(f"error: {path}:{number}: cannot read '{line.strip()}'")
    return chains


def main():
    parser = argparse.ArgumentParser(
        description="Holds the placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's design config (config.mk)")
    parser.add_argument("--chains", required=True, help="scan chain order written by the stitching")
    parser.add_argument("--netlist", help="synthesized netlist (default: the flow's copy beside the DEF)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    netlist = args.netlist or os.path.join(os.path.dirname(args.def_file), "1_2_yosys.v")
    for path in (args.def_file, args.config, args.chains, netlist):
        if not os.path.isfile(path):
            raise SystemExit(f"error: {path} does not exist")
    lefs = glob.glob(os.path.join(args.lef_dir, "*.lef"))
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    chains = read_chains(args.chains)
    report = Report()
    delay_macro = settings.get("FLOORPLAN_DELAY_MACRO", DELAY_MACRO)

    # OUTLINE AND UTILIZATION
    die_llx, die_lly, die_urx, die_ury = design["die"]
    die_width, die_height = die_urx - die_llx, die_ury - die_lly
    core_llx = min(row[0] for row in design["rows"])
    core_lly = min(row[1] for row in design["rows"])
    core_urx = max(row[0] + row[2] for row in design["rows"])
    row_height = sizes.get("TAPCELL_ASAP7_75t_L", (0, 0.27))[1]
    core_ury = max(row[1] for row in design["rows"]) + row_height
    core_width, core_height = core_urx - core_llx, core_ury - core_lly
    aspect = die_width / die_height
    target_utilization = float(settings.get("FLOORPLAN_UTILIZATION", TARGET_UTILIZATION))
    report.check("outline", abs(aspect / TARGET_ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"die {die_width:.3f} x {die_height:.3f} um, {aspect:.3f}:1 east-west (target {TARGET_ASPECT}:1)")

    macros = [c for c in design["components"] if c["master"].startswith(MACRO_PREFIX)]
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros)
    cell_area, cell_count = read_netlist_area(netlist, sizes)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    report.check("floorplan utilization", abs(utilization - target_utilization) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.1f}% ({cell_count} synthesized cells {cell_area:.1f} um2, macros "
                 f"{macro_area:.1f} um2, core {core_width:.3f} x {core_height:.3f} um; target "
                 f"{100 * target_utilization:.1f} +- {100 * UTILIZATION_TOLERANCE:.0f}%)")
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"]
                      if c["master"] in sizes and not c["master"].startswith(("FILLER", "DECAP")))
    print(f"INFO  placed utilization: {100 * placed_area / (core_width * core_height):.1f}%")

    # MACROS
    report.check("macro count", len([m for m in macros if m["master"] == TAP_MACRO]) == 4
                 and len([m for m in macros if m["master"] == delay_macro]) == 4 and len(macros) == 8,
                 f"{len(macros)} macros")
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    for master in (delay_macro, TAP_MACRO):
        width, height = sizes[master]
        group = sorted((m for m in macros if m["master"] == master), key=lambda m: (m["y"], m["x"]))
        rows = [group[i:i + 2] for i in range(0, len(group), 2)]
        for row in rows:
            if len(row) != 2:
                report.check(f"{master} pair", False, "a row without its partner")
                continue
            west, east = row
            back_to_back = (west["orient"] == "N" and east["orient"] == "FN"
                            and abs(east["x"] - west["x"] - width) < 0.001 and abs(east["y"] - west["y"]) < 0.001)
            report.check(f"{master} pair at y {west['y']:.2f}", back_to_back,
                         f"{west['name']} {west['orient']} at x {west['x']:.3f}, "
                         f"{east['name']} {east['orient']} at x {east['x']:.3f}")
        if len(rows) == 2 and all(len(row) == 2 for row in rows):
            north, south = rows[1][0]["name"], rows[0][0]["name"]
            bank_order = re.search(r"(?:tap_b|delay_l)0", north) and re.search(r"(?:tap_b|delay_l)1", south)
            report.check(f"{master} banks", bool(bank_order), f"north row {north}, south row {south}")
    delay_ends = [m["x"] + sizes[delay_macro][0] for m in macros if m["master"] == delay_macro]
    tap_starts = [m["x"] for m in macros if m["master"] == TAP_MACRO]
    delay_x = max(delay_ends) if delay_ends else math.inf
    tap_x = min(tap_starts) if tap_starts else -math.inf
    report.check("delay buffers west of taps", delay_x < tap_x,
                 f"delay buffers end at x {delay_x:.2f}, tap macros start at x {tap_x:.2f}")

    intruders = []
    for macro in macros:
        width, height = sizes[macro["master"]]
        left, bottom = macro["x"] - halo_x, macro["y"] - halo_y
        right, top = macro["x"] + width + halo_x, macro["y"] + height + halo_y
        for cell in design["components"]:
            if cell["master"].startswith(MACRO_PREFIX) or cell["master"] not in sizes:
                continue
            cell_width, cell_height = sizes[cell["master"]]
            if (cell["x"] < right - 1e-6 and cell["x"] + cell_width > left + 1e-6
                    and cell["y"] < top - 1e-6 and cell["y"] + cell_height > bottom + 1e-6):
                intruders.append(f"{cell['name']} by {macro['name']}")
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo_x} x {halo_y} um of a macro"
                 + (f", such as {intruders[0]}" if intruders else ""))

    # PINS
    misplaced = []
    clock_offset = None
    signal_pins = [p for p in design["pins"] if not p["special"] and p["name"] not in ("VDD", "VSS")]
    for pin in signal_pins:
        distances = {"west": pin["x"] - die_llx, "east": die_urx - pin["x"],
                     "south": pin["y"] - die_lly, "north": die_ury - pin["y"]}
        side = min(distances, key=distances.get)
        wanted = next((edge for prefix, edge in PIN_SIDES if pin["name"].startswith(prefix)), None)
        if wanted is None or side != wanted:
            misplaced.append(f"{pin['name']} on {side}")
        if pin["layer"] not in ("M4", "M5"):
            misplaced.append(f"{pin['name']} on {pin['layer']}")
        if pin["name"] == "core_clk":
            clock_offset = abs(pin["x"] - (die_llx + die_urx) / 2)
    report.check("pin sides", not misplaced and len(signal_pins) > 0,
                 f"{len(signal_pins)} pins" + (f", misplaced: {', '.join(misplaced[:5])}" if misplaced else ""))
    report.check("core_clk at the centre of the south edge",
                 clock_offset is not None and clock_offset <= CLOCK_CENTRE_TOLERANCE_UM,
                 "missing" if clock_offset is None else f"{clock_offset:.3f} um from the centre")

    # LAYERS
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    layer_number = lambda name: int(name[1:]) if re.fullmatch(r"M\d+", name) else -1
    report.check("signal layers", top == SIGNAL_TOP_LAYER and 1 <= layer_number(bottom) <= layer_number(top),
                 f"MIN_ROUTING_LAYER {bottom or 'unset'}, MAX_ROUTING_LAYER {top or 'unset'} (signals M1 to M7)")
    supply_pins = set().union(*(p["layers"] for p in design["pins"] if p["name"] in ("VDD", "VSS")))
    report.check("supply layers", SUPPLY_LAYERS <= design["supply_layers"] and supply_pins and supply_pins <= SUPPLY_LAYERS,
                 f"grid on {', '.join(sorted(design['supply_layers'], key=layer_number))}; "
                 f"supply pins on {', '.join(sorted(supply_pins)) or 'none'}")

    # SCAN CHAINS
    lengths = {index: sum(1 for e in chain["elements"] if e[1] == "flop") for index, chain in chains.items()}
    report.check("chain count", sorted(chains) == list(range(CHAIN_COUNT)), f"{len(chains)} chains")
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        spread = longest / shortest - 1 if shortest else math.inf
        report.check("chain lengths", spread <= CHAIN_SPREAD and all(lengths[i] == chains[i]["length"] for i in chains),
                     f"{shortest} to {longest} flops ({100 * spread:.1f}%, at most {100 * CHAIN_SPREAD:.0f}%)")
    report.check("chain pins", all(c["in"] == f"scan_in[{i}]" and c["out"] == f"scan_out[{i}]" for i, c in chains.items()),
                 "scan_in[i] to scan_out[i]")
    if CHAIN_COUNT - 1 in chains:
        kinds = [(kind, clock) for _, kind, clock in chains[CHAIN_COUNT - 1]["elements"]]
        latch = [i for i, (kind, _) in enumerate(kinds) if kind == "latch"]
        ordered = (len(latch) == 1 and all(clock == "cfg_clk" for _, clock in kinds[:latch[0]])
                   and all(clock == "core_clk" and kind == "flop" for kind, clock in kinds[latch[0] + 1:]))
        report.check("chain 15 order", ordered, "cfg_clk flops, lockup latch, core_clk flops")
    others = [i for i, c in chains.items() if i != CHAIN_COUNT - 1
              and any(kind != "flop" or clock != "core_clk" for _, kind, clock in c["elements"])]
    report.check("chains 0 to 14", not others, "core_clk flops only" + (f", not {others}" if others else ""))
    # Every flop is chained but the reset synchronizers, which have an asynchronous reset and no
    # scan twin. Spare flops count like the rest.
    flops = {c["name"] for c in design["components"] if FLOP_MASTER.match(c["master"])}
    synchronizers = {name for name in flops if RESET_SYNCHRONIZER.search(name)}
    chained = {name for chain in chains.values() for name, kind, _ in chain["elements"] if kind == "flop"}
    unchained = sorted(flops - synchronizers - chained)
    report.check("every flop chained", not unchained and chained <= flops,
                 f"{len(flops)} flops placed, {len(synchronizers)} of them reset synchronizers, {len(chained)} in chains"
                 + (f", unchained: {' '.join(unchained[:5])}" if unchained else ""))

    print(f"{report.failures} failed" if report.failures else "all floorplan and scan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
