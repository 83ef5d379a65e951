#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/dbd_lane
out=${1:-$root/build/unit/dbd_lane}
mkdir -p "$out"

for tool in python3 verilator iverilog vvp; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# CASES
if ! python3 "$here/lane_cases.py" "$out" > "$out/cases.log" 2>&1; then
  echo "FAIL: case generation (see $out/cases.log)"
  exit 1
fi
cat "$out/cases.log"

# BUILD
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dbd_lane_tb \
    -Mdir "$out/obj" -o sim \
    "$root/rtl/dbd_pkg.sv" "$root/rtl/dbd_bank_ram.sv" "$root/rtl/dbd_lane.sv" \
    "$root/rtl/dbd_clock_gate.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
    "$root/tb/models/fakeregfile_64x64.sv" "$here/dbd_lane_tb.sv" > "$out/build.log" 2>&1; then
  echo "FAIL: Verilator build (see $out/build.log)"
  exit 1
fi

# RUNS
# The bank starts from random contents in Verilator and unknown ones in
# Icarus, so an ignored overwrite shows.
status=0
for run in random:2048 constant:2048 mixed:600; do
  name=${run%%:*}
  timeout 600 "$out/obj/sim" +case="$out/$name" +blocks="${run##*:}" \
    +verilator+rand+reset+2 +verilator+seed+3 2>&1 | grep -v '^- ' > "$out/$name.log" || true
  if [ "$(tail -n 1 "$out/$name.log")" = "UNIT PASS" ] && ! grep -q "ERROR\|Assertion failed" "$out/$name.log"; then
    echo "PASS: $name ($(tail -n 2 "$out/$name.log" | head -n 1))"
  else
    echo "FAIL: $name (see $out/$name.log)"
    status=1
  fi
done

if ! iverilog -g2012 -o "$out/icarus.vvp" \
    "$root/rtl/dbd_pkg.sv" "$root/rtl/dbd_bank_ram.sv" "$root/rtl/dbd_lane.sv" \
    "$root/rtl/dbd_clock_gate.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
    "$root/tb/models/fakeregfile_64x64.sv" "$here/dbd_lane_tb.sv" > "$out/icarus_build.log" 2>&1; then
  echo "FAIL: Icarus build (see $out/icarus_build.log)"
  exit 1
fi
timeout 600 vvp -n "$out/icarus.vvp" +case="$out/mixed" +blocks=600 2>&1 | grep -v "finish called" > "$out/icarus.log" || true
if [ "$(tail -n 1 "$out/icarus.log")" = "UNIT PASS" ] && ! grep -q "ERROR" "$out/icarus.log"; then
  echo "PASS: mixed in Icarus ($(tail -n 2 "$out/icarus.log" | head -n 1))"
else
  echo "FAIL: mixed in Icarus (see $out/icarus.log)"
  status=1
fi

# An entry read again three cycles after its own read must trip the
# revisit assertion.
timeout 60 "$out/obj/sim" +case="$out/random" +blocks=3 +revisit=3 > "$out/revisit.log" 2>&1 || true
if grep -q "Assertion failed in dbd_lane_tb.dut" "$out/revisit.log"; then
  echo "PASS: revisit assertion fails on an early revisit"
else
  echo "FAIL: revisit assertion did not fire (see $out/revisit.log)"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
exit $status
