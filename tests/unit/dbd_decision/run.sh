#!/bin/sh
# Runs the decision unit testbench in Icarus and in Verilator, with the long saturation run in Verilator.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/dbd_decision}
mkdir -p "$out"

for tool in iverilog vvp verilator; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

sources="
  $root/rtl/dbd_pkg.sv
  $root/rtl/dbd_decision.sv
  $root/tb/models/ICGx1_ASAP7_75t_L.sv
  $root/tests/unit/dbd_decision/dbd_decision_tb.sv
"

status=0

check() {
  if [ "$(tail -n 1 "$1")" = "UNIT PASS" ] && ! grep -q "ERROR\|UNIT FAIL" "$1"; then
    echo "PASS: $2"
  else
    echo "FAIL: $2 (see $1)"
    status=1
  fi
}

if ! iverilog -g2012 -o "$out/icarus.vvp" $sources > "$out/icarus_build.log" 2>&1; then
  echo "FAIL: Icarus build (see $out/icarus_build.log)"
  exit 1
fi
timeout 600 vvp -n "$out/icarus.vvp" +test=random > "$out/icarus.log" 2>&1 || true
grep -v "finish called" "$out/icarus.log" > "$out/icarus_run.log" || true
check "$out/icarus_run.log" "Icarus, four-state, random"

if ! verilator --binary --timing -j 4 --assert --top-module dbd_decision_tb -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$out/verilator" $sources > "$out/verilator_build.log" 2>&1; then
  echo "FAIL: Verilator build (see $out/verilator_build.log)"
  exit 1
fi
for run in "random 1" "random 2" "random 3" "saturate 1"; do
  set -- $run
  timeout 600 "$out/verilator/Vdbd_decision_tb" +test=$1 +verilator+rand+reset+2 +verilator+seed+$2 \
    > "$out/verilator_$1_$2.log" 2>&1 || true
  grep -v "^- \|finish" "$out/verilator_$1_$2.log" > "$out/verilator_run_$1_$2.log" || true
  check "$out/verilator_run_$1_$2.log" "Verilator, $1, random start, seed $2"
done

exit $status
