#!/usr/bin/env bash
# Every level from its sources to GDS, then the sign-off command on each
# level and workload, then the project's own scripts. Each step runs even
# when an earlier one failed, and the summary line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
jobs=${SIGNOFF_JOBS:-8}
shift_jobs=${SIGNOFF_SHIFT_JOBS:-3}
results=build/signoff_all/results
: > "$results"

# SIGNOFF_RECORD=1 writes the runs' figures to runs/signoff.csv, after a
# change that moves them.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
fi

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/signoff_all/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$results"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$results"
        tail -n 8 "build/signoff_all/$name.log" | sed 's/^/    /'
    fi
}

# LAYOUT OF BOTH LEVELS
step layout_tile make final-tile abstract-tile
step layout_ring make eco-ring

# SIGN-OFF COMMAND
# The functional workload is the main run of each level; the shift workload
# has a configuration of its own that includes it, for power and IR, and
# runs beside the main run. Only the main runs record, since both would
# write runs/signoff.csv.
step signoff_tile_shift signoff run signoff/bf_tile_shift.toml -D power_mode=shift -D "power_run=test=shift +period_ns=10" \
    --only power,ir -j "$shift_jobs" &
step signoff_tile signoff run signoff/bf_tile.toml -j "$jobs" "${record[@]}"
wait
step signoff_ring_shift signoff run signoff/bf_ring_shift.toml -D power_mode=shift -D "power_run=test=shift +period_ns=10" \
    --only power,ir -j "$shift_jobs" &
step signoff_ring signoff run signoff/bf_ring.toml -j "$jobs" "${record[@]}"
wait

# OWN SCRIPTS
step targets make check-targets
step footprint make footprint
step scan_sim make scan-sim
step chains make chains
step flat_timing make flat-timing
step ir_sum make ir-sum
step reset_sim make reset-sim
step controller_test make controller-test
step phase_arrival make phase-arrival

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "missed: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
