#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

CLUSTER_KINDS = {
    "inv": "INVx1", "nand2": "NAND2x1", "nor2": "NOR2x1", "ao21": "AO21x1", "aoi22": "AOI22x1",
    "oai22": "OAI22x1", "xor2": "XOR2x2", "xnor2": "XNOR2x2", "buf": "BUFx2", "hold": "HB1xp67",
    "flop0": "SDFHx1", "flop1": "SDFHx1", "tie_low": "TIELOx1", "tie_high": "TIEHIx1",
}
SPARE_SHARE_LIMIT = 0.02
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
CLUSTER_NAME = re.compile(r"^(spare_.+?)_(" + "|".join(sorted(CLUSTER_KINDS, key=len, reverse=True)) + r")$")
REVISION_NAME = re.compile(r"^spare_revision(\d+)_tie$")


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
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path):
    components = {}
    pins = defaultdict(dict)
    section = None
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = stripped.split()[0].lower()
                continue
            if stripped.startswith("END "):
                section = None
                pending = ""
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+)", stripped)
                if match:
                    components[match.group(1)] = match.group(2)
            elif section == "nets":
                pending += " " + stripped
                if stripped.endswith(";"):
                    match = re.match(r"\s*- (\S+)(.*)", pending)
                    if not match:
                        raise SystemExit(f"spare_report: unparsed net record in {path}: {pending[:80]}")
                    net = match.group(1)
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2).split(" + ")[0]):
                        pins[inst][pin] = net
                    pending = ""
    if not components:
        raise SystemExit(f"spare_report: no components in {path}")
    return components, pins


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed design: clusters, area and use.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--expect-unused", action="store_true", help="fail if any spare is wired")
    args = parser.parse_args()

    sizes = read_lef_sizes(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    components, pins = read_def(args.def_file)
    failures = []

    clusters = defaultdict(dict)
    revision = {}
    spare_area = 0.0
    function_area = 0.0
    missing_sizes = set()
    for name, master in components.items():
        size = sizes.get(master)
        if size is None:
            missing_sizes.add(master)
            continue
        area = size[0] * size[1]
        cluster = CLUSTER_NAME.match(name)
        tie = REVISION_NAME.match(name)
        if cluster:
            clusters[cluster.group(1)][cluster.group(2)] = name
            spare_area += area
        elif tie:
            revision[int(tie.group(1))] = name
            spare_area += area
        elif name.startswith("spare_"):
            failures.append(f"spare cell {name} belongs to no cluster")
        elif not PHYSICAL.match(master) and not master.startswith("fakeregfile"):
            function_area += area
    if missing_sizes:
        failures.append("no LEF size for " + " ".join(sorted(missing_sizes)[:5]))

    # Cluster content and ties
    used = Counter()
    used_names = []
    for cluster, kinds in sorted(clusters.items()):
        if set(kinds) != set(CLUSTER_KINDS):
            failures.append(f"{cluster} lacks {sorted(set(CLUSTER_KINDS) - set(kinds))}")
            continue
        for kind, name in kinds.items():
            if not components[name].startswith(CLUSTER_KINDS[kind] + "_ASAP7_75t_"):
                failures.append(f"{name} is a {components[name]}")
        low = pins[kinds["tie_low"]].get("L")
        if low is None:
            failures.append(f"{cluster}: its TIELO drives no net")
            continue
        for kind, name in kinds.items():
            if kind.startswith("tie"):
                continue
            wired = [pin for pin, net in pins[name].items()
                     if pin not in ("CLK", "SE", "SI", "QN") and net != low]
            if kind.startswith("flop"):
                wired = ["D"] if pins[name].get("D") != low else []
            if wired:
                used[CLUSTER_KINDS[kind]] += 1
                used_names.append(name)
        for flop in ("flop0", "flop1"):
            name = kinds[flop]
            if pins[name].get("SI") is None or pins[name].get("SE") is None or pins[name].get("CLK") is None:
                failures.append(f"{name} is not in a chain (SI, SE or CLK open)")
    for bit in range(8):
        if bit not in revision:
            failures.append(f"revision bit {bit} has no tie of the other polarity")

    grid = sum(1 for cluster in clusters if cluster.startswith("spare_grid"))
    share = spare_area / function_area if function_area else 1.0
    print(f"clusters {len(clusters)} ({grid} on the grid, {len(clusters) - grid} beside register groups), "
          f"revision ties {len(revision)}")
    print(f"spare area {spare_area:.1f} um2, function cell area {function_area:.1f} um2, "
          f"share {100 * share:.2f}% (limit {100 * SPARE_SHARE_LIMIT:.0f}%)")
    print("spares used: " + (", ".join(f"{count} {kind}" for kind, count in sorted(used.items())) or "none"))
    for name in sorted(used_names):
        print(f"  used {name}")
    if share >= SPARE_SHARE_LIMIT:
        failures.append(f"spares take {100 * share:.2f}% of the cell area")
    if args.expect_unused and used_names:
        failures.append(f"{len(used_names)} spares are wired")
    for failure in failures:
        print("FAIL  " + failure)
    print("spare report: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
