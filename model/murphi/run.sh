#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/model}
threads=8
limit=300

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL rumur not found (apt package rumur)"
  exit 1
fi
mkdir -p "$build" || exit 1

passed=0
failed=0

# MODEL RUN
# run NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the property that must fail.
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local dir=$build/$name
  mkdir -p "$dir"
  cp "$here/$model.m" "$dir/$model.m"
  local setting key value
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $key: \)[^;]*;/\1$value;/" "$dir/$model.m"
    if ! grep -q "^  $key: $value;" "$dir/$model.m"; then
      echo "FAIL $name: no constant $key in $model.m"
      failed=$((failed + 1))
      return
    fi
  done

  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
       --output "$dir/$model.c" "$dir/$model.m" >"$dir/rumur.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$dir/$model" "$dir/$model.c" -lpthread >"$dir/cc.log" 2>&1; then
    echo "FAIL $name: build failed, see $dir"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS status
  timeout "$limit" "$dir/$model" >"$dir/run.log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$dir/run.log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: past ${limit} s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$dir/run.log"; then
      echo "PASS $name: $states in ${seconds} s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: $(grep -m 1 -E 'Assertion failed|Invariant|violated|deadlock' "$dir/run.log")"
      failed=$((failed + 1))
    fi
  elif [ "$status" -ne 0 ] && grep -q "$expect" "$dir/run.log"; then
    echo "PASS $name: counterexample \"$expect\" after $states"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected the counterexample \"$expect\""
    failed=$((failed + 1))
  fi
}

# PROTOCOL WITH THE PROPOSED FIXES
run receive credit_messages pass CHECK_OUTPUT=false
run output credit_messages pass CHECK_RECEIVE=false
run pipeline arbiter_pipeline pass

# CONTRACT AS WRITTEN
# Each run drops one fix and must find its counterexample again.
run receive_unsigned_compare credit_messages "packet sent within credits was discarded" \
  CHECK_OUTPUT=false WIRE_ERRORS=false WINDOW_COMPARE=false
run receive_no_abr_sync credit_messages "partner of the input regains full credit" \
  CHECK_OUTPUT=false ABR_SYNC=false
run output_short_link_down credit_messages "permit not asked for" \
  CHECK_RECEIVE=false LONG_LINK_DOWN=false
run output_no_drop_flag credit_messages "output partner overrun" \
  CHECK_RECEIVE=false DROP_FLAG=false
run pipeline_separate_permit arbiter_pipeline "partner overrun" PERMIT_IS_GRANT=false
run pipeline_no_bubble arbiter_pipeline "grant taken by a later request" MOVE_ON_BUBBLE=false

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
