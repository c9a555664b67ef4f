#!/usr/bin/env bash
# Bad inputs for scripts/spare_list.tcl, each one spare broken in a copy of
# a tile database that passes: each case must fail with its own message.
set -uo pipefail
cases_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases_dir/../../.." && pwd)
out=$CASES_OUT
mkdir -p "$out"
missed=0

# Arguments: case, database, expected exit (0 or 1), pattern of the output.
check() {
    local name=$1 database=$2 expect=$3 pattern=$4
    SPARE_DB=$database SPARE_GROUPS=$CASE_GROUPS SPARE_LIST=$out/$name.tsv FLOW_DIR=$FLOW_DIR \
        $CASE_PNR "$root/scripts/spare_list.tcl" > "$out/$name.log" 2>&1
    local status=$?
    local verdict='^SPARE CHECK FAIL'
    [ "$expect" -eq 0 ] && verdict='^SPARE CHECK PASS'
    if [ "$status" -eq "$expect" ] && grep -qE -- "$verdict" "$out/$name.log" && grep -qE -- "$pattern" "$out/$name.log"; then
        echo "case $name: $(grep -E -- "$pattern" "$out/$name.log" | head -1)"
    else
        echo "case $name: NOT AS EXPECTED (exit $status), see $out/$name.log"
        missed=$((missed + 1))
    fi
}

# Arguments: case, expected pattern.
broken() {
    local name=$1 pattern=$2
    if ! CASE=$name CASE_DB=$CASE_DB CASE_OUT_DB=$out/$name.odb \
        $CASE_PNR "$cases_dir/break_spare.tcl" > "$out/$name.make.log" 2>&1; then
        echo "case $name: could not be made, see $out/$name.make.log"
        missed=$((missed + 1))
        return
    fi
    check "$name" "$out/$name.odb" 1 "$pattern"
    rm -f "$out/$name.odb"
}

check good "$CASE_DB" 0 '^SPARE CHECK PASS'
broken missing '^FAIL spare_eject_nand2_0 is missing'
broken resized '^FAIL spare_route_inv_1 is INVx3_ASAP7_75t_L, planned INVx2_ASAP7_75t_L'
broken open_input '^FAIL spare_inject_aoi21_0/A1 is open'
broken wrong_tie '^FAIL spare_ring_cw_nand2_0/A is on spare_ring_cw_low_0, not on a tie high'
broken used_output '^FAIL spare_config_nor2_2/Y drives case_used'
broken touchable '^FAIL spare_eject_oai21_1 is not dont_touch'
broken unplanned '^FAIL spare_eject_inv_99 is not planned'
broken overloaded '^FAIL spare_eject_tielo_0 drives 14 pins, 8 at most'
broken functional_load '^FAIL spare_inject_tiehi_0 drives _'
check no_database "$out/none.odb" 1 '^FAIL cannot read .*none.odb'

if [ "$missed" -gt 0 ]; then
    echo "SPARE CASES FAIL: $missed case(s) not as expected"
    exit 1
fi
echo "SPARE CASES PASS: 11 cases"
