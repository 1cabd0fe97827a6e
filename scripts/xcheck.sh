#!/bin/bash
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 NAME WORK_DIR FILE..." >&2
    exit 1
fi
name=$1
work_dir=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)

if [ -z "${XCHECK_SIM:-}" ]; then
    echo "xcheck: XCHECK_SIM is not set" >&2
    exit 1
fi
for file in "$@"; do
    if [ ! -s "$file" ]; then
        echo "xcheck: no $file" >&2
        exit 1
    fi
done
mkdir -p "$work_dir"

{
    for file in "$@"; do
        realpath "$file"
    done
    echo "$root/tests/xcheck/feq_xcheck_tb.sv"
} >"$work_dir/$name.f"

log=$work_dir/$name.log
status=0
# shellcheck disable=SC2086
$XCHECK_SIM -f "$work_dir/$name.f" >"$log" 2>&1 || status=$?
grep -E '^xcheck:|XCHECK|ERROR' "$log" | head -n 20
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
    echo "xcheck: $name failed (exit $status), see $log" >&2
    exit 1
fi
