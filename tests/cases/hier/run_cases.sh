#!/usr/bin/env bash
set -uo pipefail
cases_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases_dir/../../.." && pwd)
out=$CASES_OUT
mkdir -p "$out"
missed=0

# Arguments: case, expected result (PASS or FAIL), pattern of its line, log.
expect() {
    local name=$1 result=$2 pattern=$3 log=$4 line
    line=$(grep -E -- "$pattern" "$log" | head -1)
    if { [ "$result" = PASS ] && [ "$status" -eq 0 ]; } || { [ "$result" = FAIL ] && [ "$status" -ne 0 ]; } && [ -n "$line" ]; then
        echo "case $name: $line"
    else
        echo "case $name: NOT AS EXPECTED (exit $status), see $log"
        missed=$((missed + 1))
    fi
}

flat() {
    local log=$1
    shift
    env "$@" $CASE_PNR "$root/scripts/flat_timing.tcl" > "$log" 2>&1
    status=$?
}

ir_sum() {
    local log=$1
    shift
    python3 "$root/scripts/ir_sum.py" --sources "$cases_dir/ir/sources.toml" --supply 0.7 --limit 3.0 \
        --power-factor 1.25 "$@" > "$log" 2>&1
    status=$?
}

# FLAT TIMING
flat "$out/flat_missing_spef.log" FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT="$out/flat_missing_spef" \
    FLAT_PARASITICS=estimated FLAT_LIBS="$CASE_LIBS" FLAT_SDC="$CASE_SDC" \
    FLAT_TOP_NETLIST="$CASE_TOP_NETLIST" FLAT_TILE_NETLIST="$CASE_TILE_NETLIST" \
    FLAT_TOP_SPEF="$CASE_TOP_SPEF" FLAT_TILE_SPEF="$cases_dir/flat/missing/SS.spef"
expect "tile SPEF missing" FAIL '^FLAT TIMING FAIL .*missing input .*/flat/missing/SS.spef' "$out/flat_missing_spef.log"

compare=(FLAT_MODE=compare FLAT_MODES=func FLAT_CORNERS=SS)
reports=(FLAT_TILE_REPORT="$cases_dir/flat/bf_tile-func/report.json" FLAT_TOP_REPORT="$cases_dir/flat/bf_ring-func/report.json")

flat "$out/flat_clean.log" "${compare[@]}" "${reports[@]}" FLAT_PARASITICS=extracted FLAT_OUT="$cases_dir/flat/clean"
expect "clean slack against both levels" PASS '^FLAT TIMING PASS' "$out/flat_clean.log"

flat "$out/flat_negative.log" "${compare[@]}" "${reports[@]}" FLAT_PARASITICS=extracted FLAT_OUT="$cases_dir/flat/negative"
expect "negative setup slack" FAIL 'setup slack in func at SS is -0.021' "$out/flat_negative.log"

flat "$out/flat_no_report.log" "${compare[@]}" FLAT_TILE_REPORT="$cases_dir/flat/missing/report.json" \
    FLAT_TOP_REPORT="$cases_dir/flat/bf_ring-func/report.json" FLAT_PARASITICS=extracted FLAT_OUT="$cases_dir/flat/clean"
expect "tile report missing" FAIL 'no sign-off report .*/flat/missing/report.json' "$out/flat_no_report.log"

flat "$out/flat_no_session.log" FLAT_MODE=compare FLAT_MODES="func shift" FLAT_CORNERS=SS \
    "${reports[@]}" FLAT_PARASITICS=extracted FLAT_OUT="$cases_dir/flat/clean"
expect "session without results" FAIL 'the shift session at SS gave no results' "$out/flat_no_session.log"

# IR SUM
within="$cases_dir/ir/within"
ir_sum "$out/ir_within.log" --tile "$within/bf_tile-{workload}" --top "$within/bf_ring-{workload}" --workloads func
expect "both levels within the sum" PASS '^IR SUM PASS' "$out/ir_within.log"

ir_sum "$out/ir_over.log" --tile "$cases_dir/ir/over/bf_tile-{workload}" --top "$within/bf_ring-{workload}" --workloads func
expect "tile over its share" FAIL 'func VDD: 2.600% of the supply, over 2.400%' "$out/ir_over.log"

ir_sum "$out/ir_no_shift.log" --tile "$within/bf_tile-{workload}" --top "$within/bf_ring-{workload}" --workloads func shift
expect "shift runs missing" FAIL 'shift: no sign-off report' "$out/ir_no_shift.log"

rm -rf "$out/no_rail" && cp -r "$within" "$out/no_rail" && rm "$out/no_rail/bf_ring-func/ir/VSS.voltage.csv"
ir_sum "$out/ir_no_rail.log" --tile "$within/bf_tile-{workload}" --top "$out/no_rail/bf_ring-{workload}" --workloads func
expect "top VSS voltages missing" FAIL 'no voltage file in .* for VSS' "$out/ir_no_rail.log"

rm -rf "$out/other_run" && cp -r "$within" "$out/other_run"
sed -i 's/"text": "1.7 % (at most 1.8), 11.9 mV/"text": "1.75 % (at most 1.8), 12.3 mV/' "$out/other_run/bf_ring-func/report.json"
ir_sum "$out/ir_other_run.log" --tile "$within/bf_tile-{workload}" --top "$out/other_run/bf_ring-{workload}" --workloads func
expect "voltages of another run" FAIL "VDD.voltage.csv peaks at 1.7%, below the report's 1.75%" "$out/ir_other_run.log"

if [ "$missed" -ne 0 ]; then
    echo "HIER CASES FAIL: $missed cases not as expected"
    exit 1
fi
echo "HIER CASES PASS"
