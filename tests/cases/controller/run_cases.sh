#!/usr/bin/env bash
set -uo pipefail
cases_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases_dir/../../.." && pwd)
out=$CASES_OUT
mkdir -p "$out"
missed=0

# Arguments: case, file standing in for rtl/ring_tcc.sv.
run_case() {
    local name=$1 controller=$2
    rm -rf "$out/$name"
    mkdir -p "$out/$name/rtl"
    cp "$root"/rtl/*.sv "$out/$name/rtl/"
    cp "$controller" "$out/$name/rtl/ring_tcc.sv"
    make -C "$root" --no-print-directory bench-tcc TCC_RTL="$out/$name/rtl" TCC_BENCH_DIR="$out/$name/tcc" \
        > "$out/$name/make.log" 2>&1
}

# Arguments: case, checks that must fail.
expect_fail() {
    local name=$1 log=$out/$1/tcc/sim/tcc.log check line
    shift
    if [ ! -f "$log" ] || ! grep -q '^BENCH FAIL' "$log"; then
        echo "case $name: NOT CAUGHT, see $out/$name"
        missed=$((missed + 1))
        return
    fi
    for check in "$@"; do
        line=$(grep "^check $check: " "$log")
        if [[ "$line" =~ ,\ ([0-9]+)\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
            echo "case $name: $line"
        else
            echo "case $name: check $check NOT CAUGHT (${line:-no line}), see $log"
            missed=$((missed + 1))
        fi
    done
}

# Arguments: case, sed expression, which must change rtl/ring_tcc.sv.
mutate() {
    local name=$1 expression=$2
    mkdir -p "$out/$name"
    sed "$expression" "$root/rtl/ring_tcc.sv" > "$out/$name.sv"
    if cmp -s "$root/rtl/ring_tcc.sv" "$out/$name.sv"; then
        echo "case $name: could not be made, the expression matches nothing"
        missed=$((missed + 1))
        return 1
    fi
}

# RELEASE 1.2, ENABLES OFF THE CHAIN
run_case release_1.2 "$cases_dir/ring_tcc_1.2.sv"
expect_fail release_1.2 chain capture loaded

# ENABLES SHIFTED IN THE WRONG ORDER
if mutate enable_order 's/phase_en <= {phase_en\[2:0\], scan_tcc_in};/phase_en <= {scan_tcc_in, phase_en[3:1]};/; s/\.shift_in    (phase_en\[3\])/.shift_in    (phase_en[0])/'; then
    run_case enable_order "$out/enable_order.sv"
    expect_fail enable_order capture loaded model
fi

# ENABLES SET WHATEVER THE PHASE
if mutate enable_any 's/phase_en <= phase_en | phase_low;/phase_en <= 4'"'"'b1111;/'; then
    run_case enable_any "$out/enable_any.sv"
    expect_fail enable_any model align
fi

echo "controller cases: $missed missed"
[ "$missed" -eq 0 ]
