#!/usr/bin/env bash
# ==============================================================
# check_link_gate.sh
# Bench runs with the link gate event checks bound in
# ==============================================================

# check_link_gate.sh RTL_LIST OUT_DIR
#
# Runs every bench run of tb/runs.txt on the RTL with
# tests/link_gate_checks.sv bound into the top. GATE_SIM names the
# simulator script, which takes a file list, a top and plusargs.
# BENCH_ROOT names a patched copy that holds its own tb/ and model/.
set -uo pipefail

if [ $# -ne 2 ] || [ -z "${GATE_SIM:-}" ]; then
    echo "FAIL link_gate: usage GATE_SIM=SCRIPT check_link_gate.sh RTL_LIST OUT_DIR" >&2
    exit 2
fi
rtl_list=$1
out=$2
mkdir -p "$out"
bench=${BENCH_ROOT:-.}

filelist=$out/files.f
{
    sed -e 's://.*::' -e '/^ *$/d' "$rtl_list"
    sed -e 's://.*::' -e '/^ *$/d' sim/models.f
    sed -e 's://.*::' -e '/^ *$/d' -e "s:^tb/:$bench/tb/:" -e "s:^model/:$bench/model/:" "$bench/tb/bench.f"
    echo tests/link_gate_checks.sv
} > "$filelist"

runs=$(grep -c '^+test=' "$bench/tb/runs.txt")
if [ "$runs" -eq 0 ]; then
    echo "FAIL link_gate: no runs in $bench/tb/runs.txt"
    exit 2
fi

grep '^+test=' "$bench/tb/runs.txt" | while read -r args; do
    name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
    echo "SIM_THREADS=1 \"$GATE_SIM\" $filelist anchovy_wlb_tb $args > $out/$name.log 2>&1"
done | xargs -P "${CHECK_JOBS:-5}" -I{} sh -c "{}"

failures=0
while read -r args; do
    name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$out/$name.log
    events=$(grep -c 'link gate closed at an event' "$log")
    if [ "$events" -gt 0 ]; then
        echo "FAIL link_gate $name: $events events met a closed gate, first:"
        grep -m1 'link gate closed at an event' "$log"
        failures=$((failures + 1))
    elif [ "$(tail -1 "$log")" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
        echo "FAIL link_gate $name: the run did not pass, see $log"
        failures=$((failures + 1))
    else
        echo "PASS link_gate $name"
    fi
done < <(grep '^+test=' "$bench/tb/runs.txt")

if [ $failures -gt 0 ]; then
    echo "FAIL link_gate $failures of $runs runs"
    exit 1
fi
echo "PASS link_gate $runs runs"
