#!/usr/bin/env bash
# Usage: tools/scan_shift.sh LEVEL CHAINS OUT --netlist FILE [--netlist FILE ..] [--cut-si N]
set -uo pipefail
cd "$(dirname "$0")/.."

SIM=${SIM:-poppy}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
PYTHON=${PYTHON:-python3}

fail() {
  echo "scan-shift: $*" >&2
  exit 1
}

[ $# -ge 3 ] || fail "usage: tools/scan_shift.sh LEVEL CHAINS OUT --netlist FILE [--netlist FILE ..] [--cut-si N]"
level=$1
chains=$2
out=$3
shift 3

netlists=()
cut=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlists+=("$2"); shift 2 ;;
    --cut-si) cut=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

bench=tests/scan/scan_shift_tb.sv
[ -f "$bench" ] || fail "no bench $bench"
[ ${#netlists[@]} -gt 0 ] || fail "no netlist given"
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
command -v "$SIM" > /dev/null || fail "simulator $SIM not found"
mkdir -p "$out"

# CUT CHAIN
# --cut-si N leaves the SI pin of the netlist's Nth scan flip-flop open in a copy under /tmp, and the
# run must then fail.
if [ -n "$cut" ]; then
  [ ${#netlists[@]} -eq 1 ] || fail "--cut-si takes one netlist"
  copy_dir=$(mktemp -d /tmp/scan_shift_cut.XXXXXX)
  trap 'rm -rf "$copy_dir"' EXIT
  copy=$copy_dir/$(basename "${netlists[0]}")
  $PYTHON - "${netlists[0]}" "$copy" "$cut" <<'EOF' || fail "cannot cut SI in a copy of ${netlists[0]}"
import re
import sys

source, copy, wanted = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
cells = list(re.finditer(r"^\s*SDFH\w*_ASAP7_75t_\w+\s+(\S+)\s*\(", text, re.M))
if not 0 < wanted <= len(cells):
    sys.exit(f"no scan flip-flop {wanted} of {len(cells)}")
cell = cells[wanted - 1]
end = text.index(";", cell.end())
body = re.sub(r"\.SI\([^)]*\)", ".SI()", text[cell.end():end], count=1)
open(copy, "w").write(text[:cell.end()] + body + text[end:])
print(f"SI of {cell.group(1)} left open in {copy}")
EOF
  netlists=("$copy")
fi

# SCAN FLIP-FLOPS
# Every scan twin under the level, which must all sit in a chain. A partition counts once for each
# instance.
scan_flops=$($PYTHON tests/scan/scan_flops.py "$level" "${netlists[@]}") || fail "scan flip-flops not counted"
[ "$scan_flops" -gt 0 ] || fail "no scan flip-flops in ${netlists[*]}"

# SOURCES
# The kit's RVT cell models, with wrappers that give the LVT and SLVT cells the same function.
cell_models=("$PLATFORM_DIR"/verilog/stdcell/asap7sc7p5t_*.v)
[ -f "${cell_models[0]}" ] || fail "no cell models in $PLATFORM_DIR/verilog/stdcell"
$PYTHON flow/cell_flavours.py --output "$out/cell_flavours.v" "${cell_models[@]}" > /dev/null \
  || fail "cell wrappers not written"
files=$out/files.f
printf '%s\n' "${cell_models[@]}" "$out/cell_flavours.v" "${netlists[@]}" "$bench" > "$files"

# RUN
log=$out/sim.log
start=$SECONDS
$SIM sim -f "$files" --top scan_shift_tb --seed 1 --threads 4 --timescale 1ns/1ps -nospecify \
  -G LEVEL=\"$level\" -G CHAINS="$chains" +scan_flops="$scan_flops" > "$log" 2>&1
status=$?

grep -E "SCAN-SHIFT|SI of|rror" "$log" | head -$((chains + 20))
if [ $status -ne 0 ] || ! grep -q "^SCAN-SHIFT PASS" "$log"; then
  echo "$level scan-shift FAIL (exit $status, $((SECONDS - start)) s, $log)"
  exit 1
fi
echo "$level scan-shift pass ($((SECONDS - start)) s, $log)"
