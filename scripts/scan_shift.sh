#!/bin/bash
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 NETLIST CHAIN_FILE WORK_DIR (NETLIST as Verilog or DEF)" >&2
    exit 1
fi
netlist=$1
chain_file=$2
work_dir=$3
root=$(cd "$(dirname "$0")/.." && pwd)

for variable in SCAN_SIM SCAN_MODELS PLATFORM_DIR; do
    if [ -z "${!variable:-}" ]; then
        echo "scan_shift: $variable is not set" >&2
        exit 1
    fi
done
for file in "$netlist" "$chain_file"; do
    if [ ! -s "$file" ]; then
        echo "scan_shift: no $file, so the chains cannot be shifted" >&2
        exit 1
    fi
done
mkdir -p "$work_dir"

# NETLIST
if [[ "$netlist" == *.def ]]; then
    verilog=$work_dir/feq_stitched.v
    SCAN_DEF=$(realpath "$netlist") SCAN_NETLIST=$(realpath -m "$verilog") \
        openroad -no_splash -exit "$root/scripts/scan_shift.tcl" >"$work_dir/def_to_verilog.log" 2>&1 \
        || { tail -n 20 "$work_dir/def_to_verilog.log"; echo "scan_shift: the DEF could not be read" >&2; exit 1; }
else
    verilog=$netlist
fi

# CHAINS
# Each SDFH flop drives the next scan input from QN, so a chain inverts when it holds an odd
# number of flops. The lockup latch keeps its polarity and adds no cycle.
plusargs=$(awk '
    /^chain / {
        chain = $2
        if ($6 !~ /^[0-9]+$/ || $5 != "length") { print "unreadable chain line: " $0 > "/dev/stderr"; exit 1 }
        declared[chain] = $6
        seen[chain] = 1
        next
    }
    /^[ \t]+[^ \t]+[ \t]+flop[ \t]/  { flops[chain]++; next }
    /^[ \t]+[^ \t]+[ \t]+latch[ \t]/ { latches[chain]++; next }
    /^[ \t]*$/ { next }
    { print "unreadable line " NR ": " $0 > "/dev/stderr"; exit 1 }
    END {
        for (chain = 0; chain < 16; chain++) {
            if (!seen[chain]) { print "chain " chain " is missing" > "/dev/stderr"; exit 1 }
            if (flops[chain] != declared[chain]) {
                print "chain " chain " lists " flops[chain] " flops, its header says " declared[chain] > "/dev/stderr"
                exit 1
            }
            printf "+chain%d_length=%d +chain%d_invert=%d ", chain, flops[chain], chain, flops[chain] % 2
        }
    }' "$chain_file") || { echo "scan_shift: $chain_file could not be read" >&2; exit 1; }

# POSITIONS
"${PYTHON:-python3}" "$root/scripts/scan_positions.py" "$chain_file" "$work_dir/scan_positions.svh" \
    || { echo "scan_shift: $chain_file could not be read" >&2; exit 1; }

# SHIFT
{
    echo "+incdir+$(realpath "$work_dir")"
    echo "$(realpath "$verilog")"
    for model in $SCAN_MODELS; do
        realpath "$model"
    done
    echo "$root/tests/scan/feq_scan_tb.sv"
} >"$work_dir/files.f"

log=$work_dir/scan_shift.log
status=0
# shellcheck disable=SC2086
$SCAN_SIM -f "$work_dir/files.f" $plusargs >"$log" 2>&1 || status=$?
grep -E '^scan:|SCAN|ERROR|rror' "$log" | head -n 60
if ! grep -q '^scan:' "$log"; then
    echo "scan_shift: failed, the bench stopped before any chain was checked (exit $status), see $log" >&2
    echo "scan_shift: the bench does not build when $chain_file names an instance that $verilog lacks" >&2
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$log"; then
    echo "scan_shift: failed (exit $status), see $log" >&2
    exit 1
fi
echo "scan_shift: 16 chains shifted on $verilog, every element at its place in $chain_file"
