#!/usr/bin/env bash
# Usage: tools/ctr_bench_sim.sh [RUN ...], every run of tarn_ctr_tb in the four-state simulator.
set -u
cd "$(dirname "$0")/.."

SIM=${SIM:-poppy}
SEED=${SEED:-1}
RUNS=(workload ppm reset_core reset_rx reset_tx reset_hclk errors contention permits lookup hoq arbiter)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

OUT=build/tb_ctr/sim
mkdir -p "$OUT"

passed=0
failed=0
for run in "${RUNS[@]}"; do
  log="$OUT/$run.log"
  start=$(date +%s.%N)
  "$SIM" sim -f tb/tarn_ctr_tb.f --top tarn_ctr_tb --seed "$SEED" "+test=$run" +period_ns=1.0 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "warning" "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    printf '%-12s pass %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL %6.1f s  (%s)\n' "$run" "$seconds" "$log"
    grep -m 3 "ERROR" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
