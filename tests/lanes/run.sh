#!/bin/sh
set -eu

# The bench may not override the design's parameters, so each size is built
# from a run-time copy of the top with its default changed.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/tests/lanes}
cd "$root"

for tool in python3 verilator sed; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

failed=0
passed=0
for lanes in 7 12; do
  dir=$out/l$lanes
  mkdir -p "$dir"
  sed "s/parameter int CORR_LANES = [0-9]*/parameter int CORR_LANES = $lanes/" rtl/dbd.sv > "$dir/dbd.sv"
  if ! grep -q "CORR_LANES = $lanes\$" "$dir/dbd.sv"; then
    echo "FAIL: CORR_LANES $lanes: the top's default could not be set"
    failed=$((failed + 1))
    continue
  fi
  files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/dbd.sv"))')
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dbd_tb -Mdir "$dir/obj" \
      $files "$dir/dbd.sv" tb/models/*.sv tb/dbd_tb.sv > "$dir/build.log" 2>&1; then
    echo "FAIL: CORR_LANES $lanes: Verilator build (see $dir/build.log)"
    failed=$((failed + 1))
    continue
  fi
  "$dir/obj/Vdbd_tb" +test=workload_l$lanes +period_ns=0.941 > "$dir/run.log" 2>&1 || true
  if grep -v "^- " "$dir/run.log" | tail -1 | grep -q "^BENCH PASS"; then
    echo "PASS: CORR_LANES $lanes: $(grep 'FIGURE verdict_latency_cycles' "$dir/run.log")"
    passed=$((passed + 1))
  else
    echo "FAIL: CORR_LANES $lanes: workload against the model (see $dir/run.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
