#!/usr/bin/env bash
# Bad inputs for scripts/phase_arrival.py, made from one good pair of
# layouts' rows written here: a later phase that moves every stop alike
# must pass, and each case must fail with its own message.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$CASES_OUT
mkdir -p "$out"
missed=0

# Rows as scripts/phase_arrival.tcl writes them: stop, clock, corner, pin,
# registers, mean, min, max (ps). MOVE is added to every arrival after.
rows() {
    local corner=$1 move=$2
    awk -v corner="$corner" -v move="$move" 'BEGIN {
        for (stop = 0; stop < 8; stop++) {
            phase = stop % 4
            mean = 370 + 2520 * phase + (stop >= 4 ? -7 : 0) + move
            printf "%d\tclk_sh%d\t%s\t%.2f\t4978\t%.2f\t%.2f\t%.2f\n", stop, phase, corner, mean - 98, mean, mean - 4.2, mean + 3.4
        }
    }'
}
rows FF 0 > "$out/before-FF.tsv"
rows SS 0 > "$out/before-SS.tsv"
rows FF 9 > "$out/after-FF.tsv"
rows SS 14 > "$out/after-SS.tsv"

# Arguments: case, expected exit (0 or 1), pattern of the output, after files.
run_case() {
    local name=$1 expect=$2 pattern=$3
    shift 3
    python3 "$root/scripts/phase_arrival.py" --before "$out/before-FF.tsv" "$out/before-SS.tsv" --after "$@" \
        > "$out/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expect" ] && grep -qE -- "$pattern" "$out/$name.log"; then
        echo "case $name: $(grep -E -- "$pattern" "$out/$name.log" | head -1)"
    else
        echo "case $name: NOT AS EXPECTED (exit $status), see $out/$name.log"
        missed=$((missed + 1))
    fi
}

# Arguments: case, awk program applied to after-FF.tsv.
edit() {
    awk -F'\t' -v OFS='\t' "$2" "$out/after-FF.tsv" > "$out/$1-FF.tsv"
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

if [ "$missed" -gt 0 ]; then
    echo "PHASE ARRIVAL CASES FAIL: $missed case(s) not as expected"
    exit 1
fi
echo "PHASE ARRIVAL CASES PASS: 10 cases"
