#!/usr/bin/env bash
set -uo pipefail
cases_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases_dir/../../.." && pwd)
out=$CASES_OUT
mkdir -p "$out"
missed=0

# Arguments: case, log, rule, pattern that the rule's line must hold.
expect_fail() {
    local name=$1 log=$2 rule=$3 pattern=$4 line
    line=$(grep -E "^FAIL $rule " "$log" | head -1)
    if [ "$status" -ne 0 ] && [ -n "$line" ] && grep -qE -- "$pattern" <<< "$line"; then
        echo "case $name: $line"
    else
        echo "case $name: NOT CAUGHT (exit $status), see $log"
        missed=$((missed + 1))
    fi
}

check() {
    local level=$1 database=$2 config=$3 log=$4
    FLOORPLAN_LEVEL=$level FLOORPLAN_DB=$database FLOORPLAN_CONFIG=$config \
        $CHECK_PNR "$root/scripts/floorplan_check.tcl" > "$log" 2>&1
    status=$?
}

# Arguments: script, case, source, database, and more variables.
make_case() {
    local script=$1 name=$2 source=$3 database=$4
    shift 4
    if ! env CASE=$name CASE_SOURCE=$source CASE_DB=$database "$@" \
            $CHECK_PNR "$cases_dir/$script" > "${database%.odb}.make.log" 2>&1; then
        echo "case $name: could not be made, see ${database%.odb}.make.log"
        missed=$((missed + 1))
        return 1
    fi
}

# TILE
tile_case() {
    local name=$1 rule=$2 pattern=$3
    make_case tile_case.tcl "$name" "$TILE_CHECK_DB" "$out/tile_$name.odb" CASE_SLVT_LEF="$CASE_SLVT_LEF" || return
    check tile "$out/tile_$name.odb" "$TILE_CHECK_FLOW" "$out/tile_$name.log"
    expect_fail "tile $name" "$out/tile_$name.log" "$rule" "$pattern"
}

check tile "$TILE_CHECK_DB" "$TILE_CHECK_FLOW" "$out/tile_base.log"
echo "tile base: $(grep -c '^PASS' "$out/tile_base.log") rules pass, failing: $(grep '^FAIL' "$out/tile_base.log" | awk '{print $2}' | tr '\n' ' ')"

tile_case outline      outline        'height/width 1\.000'
tile_case utilization  utilization    '^FAIL utilization +6[0-9]|^FAIL utilization +[7-9][0-9]'
tile_case pin_edge     pin_edges      'ag_inj_valid on south, not north'
tile_case pin_partner  pin_partners   'cw_out_flit\[5\]'
tile_case pass_band    pin_bands      'pass-through pins up to'
tile_case pin_layer    pin_layers     'ag_ej_payload\[3\] on M7'
tile_case supply_m4    supply_layers  'on M4'
tile_case plain_flop   scan_flops     'DFFHQNx1'
tile_case scan_enable  scan_enable    '^FAIL scan_enable +1 of'
tile_case spare_flop   chain_coverage '1 flops off chains \(1 spare\)'
tile_case broken_chain scan_chains    'chain forks or stops'
tile_case unbalanced_chains scan_chains 'spread [1-9][0-9]\.'
tile_case scan_clock   scan_clocks    'stop_id\[0\]'

sed -E 's/^(export +MAX_ROUTING_LAYER *=).*/\1 M7/' "$TILE_CHECK_FLOW" > "$out/tile_routing.mk"
check tile "$TILE_CHECK_DB" "$out/tile_routing.mk" "$out/tile_routing.log"
expect_fail "tile routing_layers" "$out/tile_routing.log" routing_layers 'settings M[12] to M7'

sed -E 's/^(export +SCAN_CHAINS *=).*/\1 10/' "$TILE_CHECK_FLOW" > "$out/tile_scan_settings.mk"
check tile "$TILE_CHECK_DB" "$out/tile_scan_settings.mk" "$out/tile_scan_settings.log"
expect_fail "tile scan_settings" "$out/tile_scan_settings.log" scan_settings 'SCAN_CHAINS 10'

grep -v '^export *SCAN_MAX_LENGTH' "$TILE_CHECK_FLOW" > "$out/tile_no_setting.mk"
check tile "$TILE_CHECK_DB" "$out/tile_no_setting.mk" "$out/tile_no_setting.log"
expect_fail "tile missing setting" "$out/tile_no_setting.log" scan_settings 'SCAN_MAX_LENGTH is not set'

check tile "$out/missing.odb" "$TILE_CHECK_FLOW" "$out/tile_missing.log"
expect_fail "tile missing database" "$out/tile_missing.log" inputs 'cannot read'

# SLVT SHARE
make_case tile_case.tcl slvt "$TILE_CHECK_DB" "$out/tile_slvt.odb" CASE_SLVT_LEF="$CASE_SLVT_LEF" && {
    VT_DB=$out/tile_slvt.odb $CHECK_PNR "$root/scripts/vt_share.tcl" > "$out/tile_slvt.log" 2>&1
    status=$?
    expect_fail "tile slvt" "$out/tile_slvt.log" slvt_share '33\.[0-9]%'
}

# TOP
# The top is a small stand-in built on the tile's abstract, with only what
# the check reads: the tiles in their rows, the scan ports, and short top
# and controller chains. It must pass before its faults count.
ring_lefs="$CASE_LEFS $out/bf_tile.lef"
printf 'export MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = M7\nexport MACRO_PLACE_HALO = 1 1\n' > "$out/ring_config.mk"
if env CASE_SOURCE="$TILE_CHECK_DB" CASE_LEF="$out/bf_tile.lef" \
        $CHECK_PNR "$cases_dir/tile_abstract.tcl" > "$out/bf_tile_lef.log" 2>&1 &&
   env CASE_LEFS="$ring_lefs" CASE_DB="$out/ring_base.odb" \
        $CHECK_PNR "$cases_dir/ring_base.tcl" > "$out/ring_base.make.log" 2>&1; then
    check ring "$out/ring_base.odb" "$out/ring_config.mk" "$out/ring_base.log"
    if [ "$status" -eq 0 ]; then
        echo "ring base: all $(grep -c '^PASS' "$out/ring_base.log") rules pass"
    else
        echo "ring base: does not pass, see $out/ring_base.log"
        missed=$((missed + 1))
    fi

    ring_case() {
        local name=$1 rule=$2 pattern=$3
        make_case ring_case.tcl "$name" "$out/ring_base.odb" "$out/ring_$name.odb" || return
        check ring "$out/ring_$name.odb" "$out/ring_config.mk" "$out/ring_$name.log"
        expect_fail "ring $name" "$out/ring_$name.log" "$rule" "$pattern"
    }
    ring_case orientation      orientation      'u_stop5 R0, not R180'
    ring_case row_order        row_order        'u_stop2 is not east'
    ring_case wide_channel     channels         'u_stop2-u_stop3 14\.364'
    ring_case overlap          channels         'u_stop0-u_stop1 -3\.348'
    ring_case crowded_channel  end_channels     '^FAIL end_channels +west [0-9]{3} nets'
    ring_case keep_out         keep_outs        '^FAIL keep_outs +1 of .* tcc_chain_3'
    ring_case off_grid         tile_grid        'u_stop6'
    ring_case off_track        tile_pin_tracks  'u_stop2/[a-z_]+.* 6 nm off M5'
    ring_case missing_tile     tiles            'no u_stop7'
    ring_case pin_edge         pin_edges        'ag_inj_valid\[5\] on north'
    ring_case plain_flop       chain_coverage   '1 other flops off the controller chain'
    ring_case pin_layer        pin_layers       'scan_in\[3\] on M8'
    ring_case supply_m7        supply_layers    'VDD on M7'
    ring_case broken_chain     scan_chains      'chain forks or stops'
    ring_case controller_chain controller_chain '^FAIL controller_chain +7 flops'
    ring_case controller_edge  controller_chain '5 on the falling edge \(4\), 1 rising-to-falling links'
    ring_case spare_flop       chain_coverage   '1 scan flops off chains \(1 spare\), 0 on two, 3 spare flops on chains'
    ring_case tile_chain       tile_chains      'u_stop2/scan_in\[4\]'
    ring_case scan_clock       scan_clocks      'clk_ring, clk_test'

    sed -E 's/^(export +MAX_ROUTING_LAYER *=).*/\1 M8/' "$out/ring_config.mk" > "$out/ring_routing.mk"
    check ring "$out/ring_base.odb" "$out/ring_routing.mk" "$out/ring_routing.log"
    expect_fail "ring routing_layers" "$out/ring_routing.log" routing_layers 'settings M2 to M8'
else
    echo "ring base: could not be built, see $out/ring_base.make.log"
    missed=$((missed + 1))
fi

if [ "$missed" -gt 0 ]; then
    echo "FLOORPLAN CASES FAIL: $missed not caught"
    exit 1
fi
echo "FLOORPLAN CASES PASS"
