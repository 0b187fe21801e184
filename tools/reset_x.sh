#!/usr/bin/env bash
# Usage: tools/reset_x.sh LEVEL OUT [--netlist FILE ..] [--replace FILE=COPY ..] [+PLUSARG ..]
set -uo pipefail
cd "$(dirname "$0")/.."

SIM=${SIM:-poppy}
SEED=${SEED:-1}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
PYTHON=${PYTHON:-python3}

fail() {
  echo "reset-x: $*" >&2
  exit 1
}

[ $# -ge 2 ] || fail "usage: tools/reset_x.sh LEVEL OUT [--netlist FILE ..] [--replace FILE=COPY ..] [+PLUSARG ..]"
level=$1
out=$2
shift 2

netlists=()
replacements=()
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlists+=("$2"); shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) fail "unknown argument $1" ;;
  esac
done

bench=tests/reset_x/${level}_reset_tb.sv
design=designs/$level.json
[ -f "$bench" ] || fail "no bench $bench"
[ -f "$design" ] || fail "no design file $design"
command -v "$SIM" > /dev/null || fail "simulator $SIM not found"
mkdir -p "$out"

# SOURCES
# RTL runs take the level's file list, the clock-gate stand-in and the macro model. Netlist runs take
# the kit's RVT cell models, with wrappers that give the LVT and SLVT cells the same function.
files=$out/files.f
if [ ${#netlists[@]} -eq 0 ]; then
  $PYTHON -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$files" \
    || fail "cannot read the file list of $design"
  for replacement in "${replacements[@]}"; do
    original=${replacement%%=*}
    copy=${replacement#*=}
    grep -qx "$original" "$files" || fail "$original is not in the file list of $level"
    [ -f "$copy" ] || fail "no file $copy"
    sed -i "s|^$original\$|$copy|" "$files"
  done
  ls tests/models/*.sv >> "$files"
  sim_options=()
else
  [ ${#replacements[@]} -eq 0 ] || fail "--replace applies to RTL runs only"
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "no netlist $netlist"
  done
  cell_models=("$PLATFORM_DIR"/verilog/stdcell/asap7sc7p5t_*.v)
  [ -f "${cell_models[0]}" ] || fail "no cell models in $PLATFORM_DIR/verilog/stdcell"
  $PYTHON flow/cell_flavours.py --output "$out/cell_flavours.v" "${cell_models[@]}" || fail "cell wrappers not written"
  printf '%s\n' "${cell_models[@]}" "$out/cell_flavours.v" "${netlists[@]}" > "$files"
  sim_options=(-nospecify)
fi
if [ "$level" = tarn_ctr ]; then
  echo tb/fakeregfile_128x64.sv >> "$files"
fi
echo "$bench" >> "$files"

# RUN
log=$out/sim.log
$SIM sim -f "$files" --top "${level}_reset_tb" --seed "$SEED" --threads 4 --timescale 1ns/1ps \
  "${sim_options[@]}" "${plusargs[@]}" > "$log" 2>&1
status=$?

grep -E "unknown|sync header|ID read|checked|RESET-X|error" "$log" | head -30
if [ $status -ne 0 ] || ! grep -q "^RESET-X PASS" "$log" || grep -q "RESET-X FAIL" "$log"; then
  echo "$level reset-x FAIL (exit $status, $log)"
  exit 1
fi
echo "$level reset-x pass ($log)"
