#!/usr/bin/env bash
# Usage: [SEED=N] [SIM_TIMEOUT=S] sim_four_state.sh FILELIST TOP LOG [PLUSARGS...]
set -uo pipefail

filelist=$1
top=$2
log=$3
shift 3

sim=${SIM_EXE:-poppy}
seed=${SEED:-1}
limit=${SIM_TIMEOUT:-600}

timeout "$limit" "$sim" sim -f "$filelist" --top "$top" --seed "$seed" \
    --timescale 1ns/1ps -nospecify --threads 1 "$@" > "$log" 2>&1
status=$?

tail -n 5 "$log"
if [ "$status" -ne 0 ]; then
    echo "simulation of $top failed with status $status, see $log"
fi
exit "$status"
