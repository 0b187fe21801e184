#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with a pass/fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
    tail -30 "$out/$name.log"
  fi
}

# SOURCES AND BENCHES
step port_bench signoff run signoff/tarn_port.toml --only ${PORT_CHECKS:-lock,design,bench} --out "$out/port_bench"
step ctr_bench signoff run signoff/tarn_ctr.toml --only ${CTR_CHECKS:-lock,design,bench} --out "$out/ctr_bench"

# PARTITION FLOW THROUGH PLACEMENT
step port_place make place-port
step port_floorplan_check make check-floorplan-port
step port_equivalence make equiv-port

# EARLY SIGN-OFF OF BOTH LEVELS
step port_early signoff run signoff/tarn_port.toml --early build/tarn_port/place.def --out "$out/port_early"
step ctr_synth make synth-top
step ctr_equivalence make equiv-top
step ctr_early signoff run signoff/tarn_ctr.toml --early build/tarn_ctr/synth.v --out "$out/ctr_early"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
