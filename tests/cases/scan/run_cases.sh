#!/usr/bin/env bash
set -uo pipefail
cases_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases_dir/../../.." && pwd)
out=$CASES_OUT
mkdir -p "$out"
missed=0

# Arguments: case, log, pattern of the failing chain's line.
expect_fail() {
    local name=$1 log=$2 pattern=$3 line
    line=$(grep -E "$pattern" "$log" | head -1)
    if grep -q '^SCAN SHIFT FAIL' "$log" && ! grep -q '^SCAN SHIFT PASS' "$log" && [ -n "$line" ]; then
        echo "case $name: $line"
        grep '^SCAN SHIFT FAIL' "$log" | sed "s/^/case $name: /"
    else
        echo "case $name: NOT CAUGHT, see $log"
        missed=$((missed + 1))
    fi
}

# Arguments: level's file list, netlist to replace or '', its stand-in, description, log.
simulate() {
    local files=$1 netlist=$2 replacement=$3 description=$4 log=$5
    if [ -n "$netlist" ]; then
        sed "s#$netlist#$replacement#" "$files" > "${log%.log}.f"
    else
        cp "$files" "${log%.log}.f"
    fi
    "$root/tools/sim_four_state.sh" "${log%.log}.f" scan_shift_tb "$log" +chains="$description" > /dev/null
}

# TILE NETLIST WITH A CUT LINK
env CASE_DB="$TILE_SCAN_DB" CASE_DESCRIPTION="$TILE_CHAINS" CASE_CHAIN=5 CASE_POSITION=150 \
    CASE_NETLIST="$out/tile_cut.v" $CASE_PNR "$cases_dir/break_chain.tcl" > "$out/tile_cut.make.log" 2>&1 \
    || { echo "case tile_cut: could not be made, see $out/tile_cut.make.log"; missed=$((missed + 1)); }
simulate "$TILE_FILES" "$TILE_NETLIST" "$out/tile_cut.v" "$TILE_CHAINS" "$out/tile_cut.log"
expect_fail tile_cut "$out/tile_cut.log" '^FAIL scan_in\[5\] '

# TILE DESCRIPTION WITH A WRONG LENGTH
awk '$1 == "chain" && $2 == "3" { $7 = $7 + 1 } { print }' "$TILE_CHAINS" > "$out/tile_length.txt"
simulate "$TILE_FILES" "" "" "$out/tile_length.txt" "$out/tile_length.log"
expect_fail tile_length "$out/tile_length.log" '^FAIL scan_in\[3\] '

# TOP DESCRIPTION WITH A CHAIN ON THE WRONG PHASE
awk '$1 == "chain" && $2 == "17" { $5 = "clk_sh2" } { print }' "$RING_CHAINS" > "$out/ring_phase.txt"
simulate "$RING_FILES" "" "" "$out/ring_phase.txt" "$out/ring_phase.log"
expect_fail ring_phase "$out/ring_phase.log" '^FAIL scan_in\[17\] '

# TOP DESCRIPTION WITHOUT ONE CHAIN
grep -v '^chain 130 ' "$RING_CHAINS" > "$out/ring_missing.txt"
simulate "$RING_FILES" "" "" "$out/ring_missing.txt" "$out/ring_missing.log"
expect_fail ring_missing "$out/ring_missing.log" '^ERROR no chain from scan_in\[130\]'

if [ "$missed" -ne 0 ]; then
    echo "SCAN CASES FAIL: $missed case(s) not caught"
    exit 1
fi
echo "SCAN CASES PASS: every broken input failed"
