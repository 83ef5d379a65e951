#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/dbd_prepath
out=${1:-$root/build/unit/dbd_prepath}
mkdir -p "$out"

for tool in python3 verilator iverilog vvp; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

sources="
  $root/rtl/dbd_pkg.sv
  $root/rtl/dbd_prepath.sv
  $root/rtl/dbd_clock_gate.sv
  $root/tb/models/ICGx1_ASAP7_75t_L.sv
  $here/dbd_prepath_tb.sv
"

# CASES
if ! python3 "$here/prepath_cases.py" "$out" > "$out/cases.log" 2>&1; then
  echo "FAIL: case generation (see $out/cases.log)"
  exit 1
fi

# BUILDS
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dbd_prepath_tb \
    -Mdir "$out/obj" -o sim $sources > "$out/build.log" 2>&1; then
  echo "FAIL: Verilator build (see $out/build.log)"
  exit 1
fi
if ! iverilog -g2012 -o "$out/icarus.vvp" $sources > "$out/icarus_build.log" 2>&1; then
  echo "FAIL: Icarus build (see $out/icarus_build.log)"
  exit 1
fi

# RUNS
status=0

check() {
  if [ "$(tail -n 1 "$1")" = "UNIT PASS" ] && ! grep -q "ERROR\|Assertion failed" "$1"; then
    echo "PASS: $2 ($(tail -n 2 "$1" | head -n 1))"
  else
    echo "FAIL: $2 (see $1)"
    status=1
  fi
}

timeout 600 "$out/obj/sim" +case="$out/prepath" +blocks=411 +verilator+rand+reset+2 +verilator+seed+5 2>&1 \
  | grep -v '^- ' > "$out/verilator.log" || true
check "$out/verilator.log" "Verilator, random start"
timeout 600 vvp -n "$out/icarus.vvp" +case="$out/prepath" +blocks=411 2>&1 | grep -v "finish called" > "$out/icarus.log" || true
check "$out/icarus.log" "Icarus, four-state"

# A chain beat after win_ready, with no first beat ahead of it, moves a
# window that has no first path and must trip the hold assertion.
timeout 60 "$out/obj/sim" +case="$out/prepath" +blocks=5 +stray=1 > "$out/stray.log" 2>&1 || true
if grep -q "Assertion failed in dbd_prepath_tb.dut.g_hold" "$out/stray.log"; then
  echo "PASS: window hold assertion fails on a stray beat"
else
  echo "FAIL: window hold assertion did not fire (see $out/stray.log)"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
exit $status
