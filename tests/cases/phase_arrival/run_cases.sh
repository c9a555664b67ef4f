#!/usr/bin/env bash
# Bad inputs for scripts/phase_arrival.py, made from one good pair of
# layouts' rows written here: a later phase that moves every stop alike
# must pass, and each case must fail with its own message.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$CASES_OUT
mkdir -p "$out"
missed=0
cases=0

# Rows as scripts/phase_arrival.tcl writes them: stop, clock, corner, pin,
# registers, mean, min, max (ps). MOVE is added to every arrival after, and
# a new tile has REGISTERS and its latest register LATE ps later.
rows() {
    local corner=$1 move=$2 registers=${3:-4978} late=${4:-0}
    awk -v corner="$corner" -v move="$move" -v registers="$registers" -v late="$late" 'BEGIN {
        for (stop = 0; stop < 8; stop++) {
            phase = stop % 4
            mean = 370 + 2520 * phase + (stop >= 4 ? -7 : 0) + move
            printf "%d\tclk_sh%d\t%s\t%.2f\t%d\t%.2f\t%.2f\t%.2f\n", stop, phase, corner, mean - 98, registers, mean, mean - 4.2, mean + 3.4 + late
        }
    }'
}
rows FF 0 > "$out/before-FF.tsv"
rows SS 0 > "$out/before-SS.tsv"
rows FF 9 > "$out/after-FF.tsv"
rows SS 14 > "$out/after-SS.tsv"
rows FF 6 5010 1.3 > "$out/new-FF.tsv"
rows SS 11 5010 2.1 > "$out/new-SS.tsv"

# Arguments: case, expected exit (0 or 1), pattern of the output, after
# files. OPTIONS, if set, goes to the comparison.
run_case() {
    local name=$1 expect=$2 pattern=$3
    shift 3
    cases=$((cases + 1))
    python3 "$root/scripts/phase_arrival.py" ${OPTIONS:-} --before "$out/before-FF.tsv" "$out/before-SS.tsv" --after "$@" \
        > "$out/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expect" ] && grep -qE -- "$pattern" "$out/$name.log"; then
        echo "case $name: $(grep -E -- "$pattern" "$out/$name.log" | head -1)"
    else
        echo "case $name: NOT AS EXPECTED (exit $status), see $out/$name.log"
        missed=$((missed + 1))
    fi
}

# Arguments: case, awk program applied to after-FF.tsv (or to another
# file of rows given third).
edit() {
    awk -F'\t' -v OFS='\t' "$2" "${3:-$out/after-FF.tsv}" > "$out/$1-FF.tsv"
}

run_case good 0 '^PHASE ARRIVAL PASS' "$out/after-FF.tsv" "$out/after-SS.tsv"

edit balance '$1 == 5 { $6 += 3 } { print }'
run_case balance 1 'clk_sh1 at FF: stops 1 and 5 .* over 2' "$out/balance-FF.tsv" "$out/after-SS.tsv"

edit shift '{ $6 += 25; $7 += 25; $8 += 25; print }'
run_case shift 1 'mean arrival moved \+34.00 ps, over 30' "$out/shift-FF.tsv" "$out/after-SS.tsv"

edit spread '$1 == 2 { $8 += 1 } { print }'
run_case spread 1 'stop 2 at FF: register spread' "$out/spread-FF.tsv" "$out/after-SS.tsv"

edit registers '$1 == 3 { $5 = 4977 } { print }'
run_case registers 1 'stop 3 at FF: clk_sh3 with 4978 registers before, clk_sh3 with 4977 after' "$out/registers-FF.tsv" "$out/after-SS.tsv"

edit missing '$1 != 7 { print }'
run_case missing 1 'rows differ' "$out/missing-FF.tsv" "$out/after-SS.tsv"

edit unparsed '{ print } END { print "stop 8 has no registers" }'
run_case unparsed 1 'unparsed-FF.tsv:9: 1 fields, not 8' "$out/unparsed-FF.tsv" "$out/after-SS.tsv"

edit number '$1 == 0 { $6 = "nan?" } { print }'
run_case number 1 'number-FF.tsv:1: could not convert' "$out/number-FF.tsv" "$out/after-SS.tsv"

edit nan '$1 == 4 { $4 = "nan" } { print }'
run_case nan 1 'nan-FF.tsv:5: pin is nan' "$out/nan-FF.tsv" "$out/after-SS.tsv"

run_case no_file 1 'No such file' "$out/none-FF.tsv" "$out/after-SS.tsv"

# NEW TILE
# A rebuilt tile changes the register count and the tile's own spread,
# and both levels' trees, which --new-tile reports and does not compare. It
# still holds each phase's two stops no further apart than before or 2 ps,
# and the stops' clocks, and all stops must have one count.
run_case new_tile_plain 1 'stop 0 at FF: clk_sh0 with 4978 registers before, clk_sh0 with 5010 after' "$out/new-FF.tsv" "$out/new-SS.tsv"
OPTIONS=--new-tile run_case new_tile 0 '^PHASE ARRIVAL PASS: .*; new layouts, 32 register count, spread or arrival change\(s\) reported' \
    "$out/new-FF.tsv" "$out/new-SS.tsv"

edit new_balance '$1 == 6 { $6 -= 4 } { print }' "$out/new-FF.tsv"
OPTIONS=--new-tile run_case new_tile_balance 1 'clk_sh2 at FF: stops 2 and 6 -7.00 ps apart before, -11.00 after, over 7.00' "$out/new_balance-FF.tsv" "$out/new-SS.tsv"

edit new_shift '{ $6 += 27; $7 += 27; $8 += 27; print }' "$out/new-FF.tsv"
OPTIONS=--new-tile run_case new_tile_shift 0 'new tile, not compared: stop 0 at FF: mean arrival moved \+33.00 ps, over 30' \
    "$out/new_shift-FF.tsv" "$out/new-SS.tsv"

edit new_counts '$1 == 5 { $5 = 5009 } { print }' "$out/new-FF.tsv"
OPTIONS=--new-tile run_case new_tile_counts 1 'new tile: the stops after hold 5009, 5010 registers' "$out/new_counts-FF.tsv" "$out/new-SS.tsv"

awk -F'\t' -v OFS='\t' '{ $5 = 0; print }' "$out/new-SS.tsv" > "$out/new_empty-SS.tsv"
edit new_empty '{ $5 = 0; print }' "$out/new-FF.tsv"
OPTIONS=--new-tile run_case new_tile_empty 1 'new tile: the stops after hold 0 registers' "$out/new_empty-FF.tsv" "$out/new_empty-SS.tsv"

edit new_clock '$1 == 3 { $2 = "clk_sh2" } { print }' "$out/new-FF.tsv"
OPTIONS=--new-tile run_case new_tile_clock 1 'stop 3 at FF: clk_sh3 with 4978 registers before, clk_sh2 with 5010 after' \
    "$out/new_clock-FF.tsv" "$out/new-SS.tsv"

if [ "$missed" -gt 0 ]; then
    echo "PHASE ARRIVAL CASES FAIL: $missed of $cases case(s) not as expected"
    exit 1
fi
echo "PHASE ARRIVAL CASES PASS: $cases cases"
