#!/usr/bin/env bash
# Builds tarn_ctr_tb with Verilator and runs every run of the top-level bench.
# Usage: [SEED=N] tests/run_ctr_bench.sh [RUN ...]   (default: all runs, seed 1)
set -u
cd "$(dirname "$0")/.."

RUNS=(workload ppm reset_core reset_rx reset_tx reset_hclk errors contention permits lookup hoq arbiter)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

BUILD=build/tb_ctr
SEED=${SEED:-1}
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

echo "building $BUILD/tarn_ctr_tb"
if ! verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tarn_ctr_tb -Mdir "$BUILD/obj" -o tarn_ctr_tb \
    "${PACKAGES[@]}" -y rtl "${CELL_MODELS[@]}" tb/fakeregfile_128x64.sv \
    model/tarn_model_pkg.sv model/tarn_ctr_model_pkg.sv tb/tarn_ctr_tb.sv \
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
  "$BUILD/obj/tarn_ctr_tb" "+test=$run" "+seed=$SEED" +period_ns=1.0 > "$log" 2>&1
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
  grep -h "^FIGURE" "$log" | sed 's/^/             /'
done

printf 'runs together: %.1f s\n' "$total_seconds"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
