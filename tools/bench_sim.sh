#!/bin/bash
# Usage: [SEED=N] bench_sim.sh FILELIST TOP OUTDIR PERIOD_NS TEST...
set -u

files=$1
top=$2
out=$3
period=$4
shift 4
sim=${SIM_EXE:-poppy}
seed=()
if [ -n "${SEED:-}" ]; then
  seed=(--seed "$SEED")
fi
failed=0

for test in "$@"; do
  log=$out/$test.log
  start=$(date +%s%N)
  "$sim" sim -f "$files" --top "$top" "${seed[@]}" --timescale 1ns/1ps --threads 1 --build-threads 2 --cache "$out/cache" \
    +test="$test" +period_ns="$period" > "$log" 2> "$log.err"
  code=$?
  time=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf '%-12s %-5s %6d ms\n' "$test" "$result" "$time"
done

exit $failed
