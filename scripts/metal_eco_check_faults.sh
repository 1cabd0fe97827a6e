#!/bin/bash
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 DATABASE WORK_DIR (DATABASE as .odb)" >&2
    exit 1
fi
database=$1
work_dir=$2
root=$(cd "$(dirname "$0")/.." && pwd)

# PNR runs a script of OpenROAD commands given after -exit.
if [ -z "${PNR:-}" ]; then
    echo "metal_eco_check_faults: PNR is not set" >&2
    exit 1
fi
if [ ! -s "$database" ]; then
    echo "metal_eco_check_faults: no $database" >&2
    exit 1
fi
mkdir -p "$work_dir"
database=$(realpath "$database")

# CASES
# The database as it is must pass, and each fault must stop the check with its own error.
run_case() {
    local fault=$1
    ECO_FAULT=$fault ECO_FAULT_DB=$database ECO_FAULT_REPORT=$work_dir/$fault.rpt \
        $PNR -exit "$root/flow/metal_eco_faults.tcl" >"$work_dir/$fault.log" 2>&1
}

failed=0
judge() {
    local fault=$1 status=$2 want_status=$3
    shift 3
    local problems=()
    if [ "$want_status" = pass ] && [ "$status" -ne 0 ]; then
        problems+=("exit status $status")
    fi
    if [ "$want_status" = fail ] && [ "$status" -eq 0 ]; then
        problems+=("exit status 0")
    fi
    for line in "$@"; do
        grep -qF -- "$line" "$work_dir/$fault.log" || problems+=("no line '$line'")
    done
    if [ "$want_status" = pass ] && grep -q '^\[ERROR' "$work_dir/$fault.log"; then
        problems+=("an error was printed")
    fi
    if [ ${#problems[@]} -eq 0 ]; then
        echo "metal_eco_check_faults: $fault: as expected"
        grep -E 'FLW-084[4-9]|^fault:' "$work_dir/$fault.log" | sed 's/^/  /'
    else
        local joined
        joined=$(printf '%s, ' "${problems[@]}")
        echo "metal_eco_check_faults: $fault: NOT as expected (${joined%, }), see $work_dir/$fault.log"
        failed=1
    fi
}

run_case none
judge none $? pass \
    "[INFO FLW-0846] METAL ECO: cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 0" \
    "[INFO FLW-0847] METAL ECO: shapes on M8 and M9:" "after, unchanged"

run_case moved
judge moved $? fail \
    "[INFO FLW-0844] METAL ECO: moved spare_grid19_flop0" \
    "[ERROR FLW-0848] METAL ECO: cells were added, removed, resized or moved"

run_case m8
judge m8 $? fail \
    "[INFO FLW-0846] METAL ECO: cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0" \
    "after, CHANGED" \
    "[ERROR FLW-0849] METAL ECO: wires on M8 or M9 changed"

exit $failed
