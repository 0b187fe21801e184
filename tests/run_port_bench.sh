#!/usr/bin/env bash
# Usage: tests/run_port_bench.sh [RUN ...], every run when none is given.
set -u
cd "$(dirname "$0")/.."

RUNS=(workload ppm errors vl15 fc egress reset_rx reset_tx reset_core)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

BUILD=build/tb_port
mkdir -p "$BUILD"

PACKAGES=(rtl/tarn_vcrc_pkg.sv)
for package in rtl/*_pkg.sv; do
  [ "$package" = rtl/tarn_vcrc_pkg.sv ] || PACKAGES+=("$package")
done

# kit cells that the RTL instantiates, behavioural stand-ins for simulation
CELL_MODELS=()
for model in tests/models/*.sv; do
  [ -e "$model" ] && CELL_MODELS+=("$model")
done

echo "building $BUILD/tarn_port_tb"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tarn_port_tb -Mdir "$BUILD/obj" -o tarn_port_tb \
    "${PACKAGES[@]}" -y rtl "${CELL_MODELS[@]}" model/tarn_model_pkg.sv tb/tarn_port_tb.sv \
    > "$BUILD/build.log" 2>&1; then
  grep -E "^%Error" "$BUILD/build.log" | head -20
  echo "bench build failed, see $BUILD/build.log"
  exit 1
fi

passed=0
failed=0
total_seconds=0
for run in "${RUNS[@]}"; do
  log="$BUILD/$run.log"
  start=$(date +%s.%N)
  "$BUILD/obj/tarn_port_tb" "+test=$run" +seed=1 +period_ns=1.0 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total_seconds=$(echo "$total_seconds + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-12s pass %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL %6.1f s  (%s)\n' "$run" "$seconds" "$log"
    grep -m 5 "ERROR" "$log"
  fi
done

printf 'runs together: %.1f s\n' "$total_seconds"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
