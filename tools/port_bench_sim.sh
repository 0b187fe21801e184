#!/usr/bin/env bash
# Usage: tools/port_bench_sim.sh [RUN ...], every run of tarn_port_tb in the four-state simulator.
set -u
cd "$(dirname "$0")/.."

SIM=${SIM:-poppy}
SEED=${SEED:-1}
RUNS=(workload ppm errors vl15 fc egress reset_rx reset_tx reset_core enable_abr skew)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

OUT=build/tb_port/sim
mkdir -p "$OUT"

passed=0
failed=0
for run in "${RUNS[@]}"; do
  log="$OUT/$run.log"
  "$SIM" sim -f tb/tarn_port_tb.f --top tarn_port_tb --seed "$SEED" "+test=$run" +period_ns=1.0 > "$log" 2>&1
  status=$?
  last=$(grep -v "warning" "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "$run pass"
  else
    failed=$((failed + 1))
    echo "$run FAIL ($log)"
    grep -m 3 "ERROR" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
