#!/bin/bash
set -euo pipefail

netlist=${1:?netlist}
library_list=${2:?library list}
stages=${3:?stages folder}
work_dir=${4:?work folder}
top=${EQCHECK_TOP:-feq}
threads=${EQCHECK_THREADS:-4}
wall=${EQCHECK_WALL:-3600}
here=$(cd "$(dirname "$0")" && pwd)
read -r -a rtl <<< "${EQCHECK_RTL:?EQCHECK_RTL is not set}"

for input in "$netlist" "$library_list" "$stages/ladder.txt" "${rtl[@]}"; do
    if [ ! -s "$input" ]; then
        echo "eqcheck: missing $input" >&2
        exit 1
    fi
done
mapfile -t libraries < "$library_list"

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
# resolved work folder with every input copied one level below.
work=$(realpath -m "$work_dir")
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# Once the chains are stitched, the scan outputs carry the chains and are left out on both sides.
remove=()
if [ "${EQCHECK_SCAN:-0}" = 1 ]; then
    remove=(--remove-port scan_out)
fi
lib_args=()
for library in "${libraries[@]}"; do
    lib_args+=(--lib "$library")
done
if ! gatesyn ref --top "$top" "${lib_args[@]}" "${remove[@]}" --findings "$work/findings.txt" \
    -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1; then
    tail -n 20 "$work/ref.log"
    echo "eqcheck: the reference could not be written" >&2
    exit 1
fi

# CANDIDATE
if [ "${EQCHECK_SCAN:-0}" = 1 ]; then
    sed -E -e '1,/\);/ s/,[[:space:]]*scan_out\b//' -e '1,/\);/ s/\bscan_out[[:space:]]*,[[:space:]]*//' \
        -e 's/^([[:space:]]*)output([[:space:]]*\[[^]]*\])?[[:space:]]+scan_out[[:space:]]*;/\1wire\2 scan_out;/' \
        "$netlist" > "$work/in/net.v"
    if grep -qE '^[[:space:]]*output.*\bscan_out\b' "$work/in/net.v" \
        || ! grep -qE '^[[:space:]]*wire.*\bscan_out[[:space:]]*;' "$work/in/net.v"; then
        echo "eqcheck: could not take scan_out off $netlist" >&2
        exit 1
    fi
else
    cp "$netlist" "$work/in/net.v"
fi

# HINTS
# Where a metal ECO put new registers into spare flops, the copy of the ladder names the spares
# from the ECO's bindings, since the layout keeps the spares' own names and no other pairing of
# those registers is found.
cp -r "$stages" "$work/in/stages"
if [ -n "${EQCHECK_BINDINGS:-}" ]; then
    if [ ! -s "$EQCHECK_BINDINGS" ]; then
        echo "eqcheck: missing $EQCHECK_BINDINGS" >&2
        exit 1
    fi
    ladder=$work/in/stages/ladder.txt
    awk -F '\t' -v OFS='\t' '
        NR == FNR {
            split($0, binding, " ")
            spare[binding[1]] = binding[3]
            if (binding[2] ~ /DF/) flops[binding[1]] = 1
            next
        }
        $2 == "kept" && ($1 in spare) { $3 = spare[$1]; delete flops[$1] }
        { print }
        END {
            for (name in flops) { print "eqcheck: the ladder has no register " name > "/dev/stderr"; failed = 1 }
            exit failed
        }' "$EQCHECK_BINDINGS" "$ladder" > "$ladder.bound" || exit 1
    mv "$ladder.bound" "$ladder"
fi

# JOB
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$here/job.yaml.in" > "$work/job.yaml"

# CHECK
# Only exit 0 is a proof. 1 is a difference, 2 no answer, 3 to 5 a refused input or a failed run.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 3 run.log
if [ "$status" -ne 0 ]; then
    echo "eqcheck: exit $status, the netlist is not proved equal to the RTL (see $work/run.log)" >&2
fi
exit "$status"
