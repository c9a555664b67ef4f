#!/usr/bin/env bash
# Release 1.2 from a clean checkout: release 1.1's layouts, the controller fix
# on the routed top, the sign-off command on the tile and on the fixed top,
# and the project's own scripts on release 1.2. Each step runs even when an
# earlier one failed, and the summary line counts them. Release 1.1 alone is
# scripts/signoff_all.sh (make signoff-1.1).
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
jobs=${SIGNOFF_JOBS:-8}
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/signoff_all/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 8 "build/signoff_all/$name.log" | sed 's/^/    /'
    fi
}

# LAYOUT
step layout_tile make final-tile abstract-tile
step layout_ring make eco-ring
step fix_ring make fix-ring
step unchanged make eco-unchanged

# SIGN-OFF COMMAND
step signoff_tile signoff run signoff/bf_tile.toml -j "$jobs"
step signoff_tile_shift signoff run signoff/bf_tile_shift.toml -D power_mode=shift -D "power_run=test=shift +period_ns=10" --only power,ir -j "$jobs"
step eco_design make eco-design
step signoff_fix signoff run signoff/bf_ring_fix.toml -j "$jobs"
step signoff_fix_shift signoff run signoff/bf_ring_fix_shift.toml -D power_mode=shift -D "power_run=test=shift +period_ns=10" --only power,ir -j "$jobs"

# OWN SCRIPTS ON RELEASE 1.2
step controller_test make eco-controller-test
step targets make eco-check-targets
step scan_sim make eco-scan-sim
step chains make eco-chains
step flat_timing make eco-flat-timing
step ir_sum make eco-ir-sum
step phase_arrival make eco-phase-arrival SIGNOFF_JOBS="$jobs"
step reset_sim make eco-reset-sim

echo "missed: ${missed[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
