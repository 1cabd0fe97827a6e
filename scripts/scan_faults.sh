#!/bin/bash
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 NETLIST CHAIN_FILE WORK_DIR" >&2
    exit 1
fi
netlist=$1
chain_file=$2
work_dir=$3
root=$(cd "$(dirname "$0")/.." && pwd)

if [ ! -s "$chain_file" ]; then
    echo "scan_faults: no $chain_file to make the faulty chain files from" >&2
    exit 1
fi
mkdir -p "$work_dir"

# Prints the name of the flop at a position of a chain, counting flops only.
flop_name() {
    awk -v chain="$1" -v position="$2" '
        /^chain / { current = $2; count = 0; next }
        current == chain && $2 == "flop" { if (count++ == position) { print $1; exit } }' "$chain_file"
}

# Prints the chain file with one element moved one place towards scan_out.
move_element() {
    CHAIN=$1 NAME=$2 awk '
        /^chain / { current = $2 }
        held != "" && /^[ \t]/ { print; print held; held = ""; next }
        current == ENVIRON["CHAIN"] && $1 == ENVIRON["NAME"] { held = $0; next }
        { print }' "$chain_file"
}

# FAULTY CHAIN FILES
swap_chain=7
swap_position=200
first=$(flop_name $swap_chain $swap_position)
second=$(flop_name $swap_chain $((swap_position + 1)))
move_element $swap_chain "$first" >"$work_dir/chains_swapped.txt"

latch=scan_lockup_15
move_element 15 "$latch" >"$work_dir/chains_latch_moved.txt"

renamed=$(flop_name 2 10)
NAME=$renamed awk '$1 == ENVIRON["NAME"] { print "  " $1 "_absent " $2 " " $3; next } { print }' "$chain_file" \
    >"$work_dir/chains_renamed.txt"

for file in chains_swapped chains_latch_moved chains_renamed; do
    if cmp -s "$chain_file" "$work_dir/$file.txt"; then
        echo "scan_faults: $file.txt is the same as $chain_file" >&2
        exit 1
    fi
done

# RUNS
# Each faulty file must fail the shift, and for the reason it was made for.
unescape() { sed 's/\\//g' <<<"$1"; }
latch_after=$(NAME=$latch awk '
    /^chain / { count = 0; next }
    $2 == "flop" { count++ }
    $1 == ENVIRON["NAME"] { print count - 1; exit }' "$chain_file")
failures=0

expect_failure() {
    local name=$1
    shift
    local output=$work_dir/$name.out
    if "$root/scripts/scan_shift.sh" "$netlist" "$work_dir/$name.txt" "$work_dir/$name" >"$output" 2>&1; then
        echo "scan_faults: $name.txt passed the scan shift" >&2
        failures=$((failures + 1))
        return
    fi
    for expected in "$@"; do
        if ! grep -qF -- "$expected" "$output"; then
            echo "scan_faults: $name.txt failed, but its output lacks: $expected" >&2
            failures=$((failures + 1))
            return
        fi
    done
    echo "scan_faults: $name.txt fails as it should"
    grep -E 'chain [0-9]+: (flop|latch)|SCAN FAIL|scan_shift:|rror' "$output" | head -n 8 | sed 's/^/    /'
}

expect_failure chains_swapped \
    "flop $first, listed at position $((swap_position + 1)), sits at position $swap_position" \
    "flop $second, listed at position $swap_position, sits at position $((swap_position + 1))" \
    "polarity, 2 of"
expect_failure chains_latch_moved \
    "latch $latch, listed after position $((latch_after + 1)), sits after position $latch_after" \
    "polarity, 1 of"
expect_failure chains_renamed \
    "$(unescape "$renamed")_absent" \
    "the bench stopped before any chain was checked"

if [ $failures -ne 0 ]; then
    echo "scan_faults: $failures faulty chain files not caught as expected" >&2
    exit 1
fi
echo "scan_faults: 3 faulty chain files, each failed the scan shift"
