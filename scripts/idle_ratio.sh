#!/bin/bash
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 NETLIST WORK_DIR [SPEF]" >&2
    exit 1
fi
netlist=$(realpath "$1")
work_dir=$2
spef=${3:+$(realpath "$3")}
root=$(cd "$(dirname "$0")/.." && pwd)
limit_pct=${IDLE_LIMIT_PCT:-15}
sta=${STA:-sta}
bench=$(realpath "${POWER_BENCH:-$root/tb/feq_tb.sv}")

# POWER_SIM compiles and runs a file list with plusargs. POWER_SIM_ACTIVITY adds the options
# that record the activity of tb.dut as SAIF, with {saif} and {from_ps} filled in here.
for variable in POWER_SIM POWER_SIM_ACTIVITY POWER_MODELS PLATFORM_DIR; do
    if [ -z "${!variable:-}" ]; then
        echo "idle_ratio: $variable is not set" >&2
        exit 1
    fi
done
for file in "$netlist" ${spef:+"$spef"} $POWER_MODELS "$bench" "$root/tests/power/feq_power_top.sv"; do
    if [ ! -s "$file" ]; then
        echo "idle_ratio: no $file" >&2
        exit 1
    fi
done
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")

# The flow may rewrite its results during the runs, so they read a copy.
cp "$netlist" "$work_dir/netlist.v"
echo "idle_ratio: netlist $netlist"
netlist=$work_dir/netlist.v
if [ -n "$spef" ]; then
    cp "$spef" "$work_dir/parasitics.spef"
    spef=$work_dir/parasitics.spef
fi

{
    echo "$netlist"
    for model in $POWER_MODELS; do
        realpath "$model"
    done
    echo "$bench"
    echo "$root/tests/power/feq_power_top.sv"
} >"$work_dir/files.f"

# RUNS
# The plusargs and seeds are those of the bench's own runs in POWER_DESIGN. The second pass of a
# run repeats the first up to the end of its window and records the window's activity.
design_file=${POWER_DESIGN:-$root/design.json}
period_ns=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design_file")
bench_failed=0
declare -A power_mw

run_window() {
    local name=$1 start_figure=$2 end_figure=$3
    local plusargs
    plusargs=$(python3 -c "
import json, sys
runs = [run for run in json.load(open(sys.argv[1]))['bench']['plusargs'] if run.split()[0] == '+test=' + sys.argv[2]]
print(runs[0] if runs else '')" "$design_file" "$name")
    if [ -z "$plusargs" ]; then
        echo "idle_ratio: the bench has no +test=$name run" >&2
        exit 1
    fi

    # shellcheck disable=SC2086
    (cd "$work_dir" && $POWER_SIM -f files.f $plusargs +period_ns=$period_ns) >"$work_dir/$name.log" 2>&1 || true
    if ! grep -q '^BENCH PASS' "$work_dir/$name.log" || grep -q 'BENCH FAIL' "$work_dir/$name.log"; then
        grep -m 5 'BENCH FAIL' "$work_dir/$name.log" || tail -n 5 "$work_dir/$name.log"
        echo "idle_ratio: the $name run does not pass on this netlist" >&2
        bench_failed=1
    fi
    local from_ns to_ns
    from_ns=$(awk -v key="$start_figure" '$1 == "FIGURE" && $2 == key { print $3 }' "$work_dir/$name.log" | tail -n 1)
    to_ns=$(awk -v key="$end_figure" '$1 == "FIGURE" && $2 == key { print $3 }' "$work_dir/$name.log" | tail -n 1)
    if [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
        echo "idle_ratio: the $name run printed no FIGURE $start_figure and $end_figure" >&2
        exit 1
    fi
    echo "idle_ratio: $name window $from_ns to $to_ns ns"

    local from_ps activity_options
    from_ps=$(awk -v ns="$from_ns" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
    activity_options=${POWER_SIM_ACTIVITY//\{saif\}/$name.saif}
    activity_options=${activity_options//\{from_ps\}/$from_ps}
    rm -f "$work_dir/$name.saif"
    # shellcheck disable=SC2086
    (cd "$work_dir" && $POWER_SIM $activity_options -f files.f $plusargs +period_ns=$period_ns \
        +power_from_ns=$from_ns +power_to_ns=$to_ns) >"$work_dir/${name}_window.log" 2>&1 || true
    if ! grep -q '^POWER WINDOW' "$work_dir/${name}_window.log" || [ ! -s "$work_dir/$name.saif" ]; then
        tail -n 5 "$work_dir/${name}_window.log"
        echo "idle_ratio: no activity was recorded for the $name window" >&2
        exit 1
    fi

    PLATFORM_DIR=$PLATFORM_DIR POWER_NETLIST=$netlist POWER_TOP=feq POWER_SDC=${POWER_CONSTRAINTS:-$root/constraints/feq_func.sdc} \
    POWER_ACTIVITY=$work_dir/$name.saif POWER_SCOPE=feq_power_top/tb/dut POWER_SPEF=$spef \
    POWER_WINDOW_NS=$(awk -v from="$from_ns" -v to="$to_ns" 'BEGIN { print to - from }') \
    POWER_REPORT=$work_dir/${name}_power.rpt \
        "$sta" -no_splash -exit "$root/scripts/idle_ratio.tcl" >"$work_dir/${name}_sta.log" 2>&1 \
        || { tail -n 20 "$work_dir/${name}_sta.log"; echo "idle_ratio: power of the $name window failed" >&2; exit 1; }
    power_mw[$name]=$(awk '$1 == "power_std_cell_mw" { print $2 }' "$work_dir/${name}_sta.log")
    if [ -z "${power_mw[$name]}" ]; then
        echo "idle_ratio: no standard-cell power in $work_dir/${name}_sta.log" >&2
        exit 1
    fi
    grep -E '^(activity|annotated pins|parasitics)' "$work_dir/${name}_sta.log"
    echo "idle_ratio: $name standard-cell power ${power_mw[$name]} mW"
}

run_window workload traffic_start_ns traffic_end_ns
run_window idle idle_start_ns idle_end_ns

# RATIO
ratio=$(awk -v idle="${power_mw[idle]}" -v load="${power_mw[workload]}" \
    'BEGIN { if (load <= 0) exit 1; printf "%.2f", 100.0 * idle / load }') \
    || { echo "idle_ratio: the workload shows no power" >&2; exit 1; }
echo "idle_ratio_pct $ratio"
status=0
if [ $bench_failed -ne 0 ]; then
    echo "idle_ratio: the figure comes from runs that fail the bench, so it does not count" >&2
    status=1
fi
if awk -v ratio="$ratio" -v limit="$limit_pct" 'BEGIN { exit !(ratio > limit) }'; then
    echo "idle_ratio: idle power is ${ratio}% of the workload's, above the limit of ${limit_pct}%" >&2
    status=1
fi
exit $status
