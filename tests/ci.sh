#!/usr/bin/env bash
# Runs the CI steps in four independent groups side by side, each group in order, and ends with a pass/fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Each group runs on its own share of the machine.
export THREADS=${THREADS:-4}

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start))" >> "$out/results"
  else
    echo "FAIL $name $((SECONDS - start))" >> "$out/results"
    return 1
  fi
}

skip() {
  echo "FAIL $1 0 (not run: an earlier step of its group failed)" >> "$out/results"
}

# SOURCES AND BENCHES
port_bench() {
  step port_bench signoff run signoff/tarn_port.toml --only ${PORT_CHECKS:-lock,design,bench,coverage,mutants} --out "$out/port_bench"
}

ctr_bench() {
  step ctr_bench signoff run signoff/tarn_ctr.toml --only ${CTR_CHECKS:-lock,design,bench,coverage,mutants} --out "$out/ctr_bench"
}

# PARTITION CHECKS AFTER PLACEMENT
partition() {
  step port_floorplan_check make check-floorplan-port
  step port_equivalence make equiv-port
  step port_early signoff run signoff/tarn_port.toml --early build/tarn_port/place.def --out "$out/port_early"
}

# TOP SYNTHESIS ON THE PARTITION'S VIEWS
top() {
  step ctr_synth make synth-top || { skip ctr_equivalence; skip ctr_early; return; }
  step ctr_equivalence make equiv-top
  step ctr_early signoff run signoff/tarn_ctr.toml --early build/tarn_ctr/synth.v --out "$out/ctr_early"
}

port_bench &
ctr_bench &

# The partition's placement comes first, because the top is synthesized on its views.
if step port_place make place-port; then
  partition &
  top &
else
  for name in port_floorplan_check port_equivalence port_early ctr_synth ctr_equivalence ctr_early; do
    skip $name
  done
fi
wait

sort -k2 "$out/results"
for log in "$out"/*.log; do
  name=$(basename "$log" .log)
  if grep -q "^FAIL $name " "$out/results"; then
    echo "=== $name (last lines)"
    tail -30 "$log"
  fi
done

passed=$(grep -c '^pass ' "$out/results")
failed=$(grep -c '^FAIL ' "$out/results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
