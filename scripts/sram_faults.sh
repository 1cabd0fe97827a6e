#!/bin/bash
set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 SOURCE_DIR WORK_DIR PATCH..." >&2
    exit 1
fi
source_dir=$1
work_dir=$2
shift 2
: "${SRAM_BENCH_RUN:?make command of one bench run}"
: "${SRAM_BENCH_RUNS:?runs as test,seed pairs}"

if [ ! -d "$source_dir/rtl" ]; then
    echo "sram_faults: no $source_dir/rtl" >&2
    exit 1
fi
rm -rf "$work_dir"
mkdir -p "$work_dir"
read -ra run_command <<<"$SRAM_BENCH_RUN"

# Runs every bench run on one copy; prints how many failed.
run_copy() {
    local copy=$1 failed=0 rtl test seed
    rtl=$(ls "$copy"/rtl/*.sv | tr '\n' ' ')
    : >"$copy/bench.log"
    for run in $SRAM_BENCH_RUNS; do
        test=${run%,*}
        seed=${run#*,}
        "${run_command[@]}" "SIM_RTL=$rtl" "BENCH_ARGS=+test=$test +seed=$seed +period_ns=0.678" \
            >"$copy/run_$test.log" 2>&1
        status=$?
        cat "$copy/run_$test.log" >>"$copy/bench.log"
        if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$copy/run_$test.log"; then
            failed=$((failed + 1))
        fi
    done
    echo $failed
}

wrong=0

# UNBROKEN COPY
mkdir -p "$work_dir/unbroken"
cp -r "$source_dir/rtl" "$work_dir/unbroken/"
failed=$(run_copy "$work_dir/unbroken")
if [ "$failed" -ne 0 ]; then
    echo "FAIL  unbroken copy: $failed runs fail (see $work_dir/unbroken/bench.log)"
    wrong=$((wrong + 1))
else
    echo "pass  unbroken copy: every run passes"
fi

# BROKEN COPIES
for patch_file in "$@"; do
    name=$(basename "$patch_file" .patch)
    copy=$work_dir/$name
    mapfile -t expected < <(sed -n 's/^Expected failure: //p' "$patch_file")
    if [ ${#expected[@]} -eq 0 ]; then
        echo "FAIL  $name: the patch names no expected failure"
        wrong=$((wrong + 1))
        continue
    fi
    mkdir -p "$copy"
    cp -r "$source_dir/rtl" "$copy/"
    if ! patch -d "$copy" -p1 -s --no-backup-if-mismatch <"$patch_file"; then
        echo "FAIL  $name: the patch does not apply"
        wrong=$((wrong + 1))
        continue
    fi
    failed=$(run_copy "$copy")
    if [ "$failed" -eq 0 ]; then
        echo "FAIL  $name: every run passes"
        wrong=$((wrong + 1))
        continue
    fi
    for text in "${expected[@]}"; do
        line=$(grep -F -- "$text" "$copy/bench.log" | grep -E "ERROR|BENCH FAIL" | head -1)
        if [ -z "$line" ]; then
            echo "FAIL  $name: $failed runs fail, none with '$text' (see $copy/bench.log)"
            wrong=$((wrong + 1))
        else
            echo "pass  $name: $failed runs fail; ${line#*: }"
        fi
    done
done

if [ $wrong -ne 0 ]; then
    echo "sram faults: $wrong expectations not met"
    exit 1
fi
echo "sram faults: all $# broken copies fail as expected and the unbroken copy passes"
