#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/dbd_ingest
out=${1:-$root/build/unit/dbd_ingest}
mkdir -p "$out"

for tool in python3 verilator iverilog vvp; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

sources="
  $root/rtl/dbd_pkg.sv
  $root/rtl/dbd_ingest.sv
  $root/rtl/dbd_clock_gate.sv
  $root/tb/models/ICGx1_ASAP7_75t_L.sv
  $here/dbd_ingest_tb.sv
"

# CASES
for case in "1 random" "2 random_b" "3 long" "4 early"; do
  set -- $case
  kind=$2
  [ "$kind" = random_b ] && kind=random
  if ! python3 "$here/ingest_cases.py" "$out" "$1" "$kind" > "$out/cases_$2.log" 2>&1; then
    echo "FAIL: case generation (see $out/cases_$2.log)"
    exit 1
  fi
  [ "$2" = random_b ] && mv "$out/random.stim" "$out/random_b.stim"
  [ "$2" = random ] && cp "$out/random.stim" "$out/random_a.stim"
done

# BUILDS
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dbd_ingest_tb \
    -Mdir "$out/obj" -o sim $sources > "$out/build.log" 2>&1; then
  echo "FAIL: Verilator build (see $out/build.log)"
  exit 1
fi
if ! iverilog -g2012 -o "$out/icarus.vvp" $sources > "$out/icarus_build.log" 2>&1; then
  echo "FAIL: Icarus build (see $out/icarus_build.log)"
  exit 1
fi

# RUNS
# The sub-blocks of the long case come back to back, so its clock never stops.
status=0

check() {
  python3 "$here/ingest_check.py" "$out/$1.stim" "$out/$2.log" "$3" > "$out/$2.check" 2>&1 || true
  if [ "$(tail -n 1 "$out/$2.check")" = "UNIT PASS" ] && ! grep -q "Assertion failed" "$out/$2.log"; then
    echo "PASS: $2 ($(tail -n 2 "$out/$2.check" | head -n 1))"
  else
    echo "FAIL: $2 (see $out/$2.check)"
    status=1
  fi
}

timeout 600 "$out/obj/sim" +stim="$out/random_a.stim" +verilator+rand+reset+2 +verilator+seed+1 > "$out/random_a.log" 2>&1 || true
check random_a random_a gated
timeout 600 "$out/obj/sim" +stim="$out/random_b.stim" +verilator+rand+reset+2 +verilator+seed+2 > "$out/random_b.log" 2>&1 || true
check random_b random_b gated
timeout 600 "$out/obj/sim" +stim="$out/long.stim" > "$out/long.log" 2>&1 || true
check long long free
timeout 600 vvp -n "$out/icarus.vvp" +stim="$out/random_a.stim" > "$out/icarus.log" 2>&1 || true
check random_a icarus gated

# The second start comes 70 cycles after the first. Admitting it must trip
# the spacing assertion.
timeout 60 "$out/obj/sim" +stim="$out/early.stim" +early_admit=73 > "$out/early.log" 2>&1 || true
if grep -q "Assertion failed in dbd_ingest_tb.dut" "$out/early.log"; then
  echo "PASS: spacing assertion fails on an early admitted start"
else
  echo "FAIL: spacing assertion did not fire (see $out/early.log)"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
exit $status
