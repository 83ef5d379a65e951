#!/bin/sh
# Runs the correlator unit testbench in Icarus and, for each accepted lane count, in Verilator.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/dbd_corr}
mkdir -p "$out"

for tool in iverilog vvp verilator; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

sources="
  $root/rtl/dbd_pkg.sv
  $root/rtl/dbd_corr_lane.sv
  $root/rtl/dbd_corr.sv
  $root/tb/models/ICGx1_ASAP7_75t_L.sv
  $root/tests/unit/dbd_corr/dbd_corr_tb.sv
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

if ! iverilog -g2012 -P dbd_corr_tb.CORR_LANES=7 -o "$out/icarus.vvp" $sources > "$out/icarus_build.log" 2>&1; then
  echo "FAIL: Icarus build (see $out/icarus_build.log)"
  exit 1
fi
timeout 600 vvp -n "$out/icarus.vvp" > "$out/icarus.log" 2>&1 || true
grep -v "finish called" "$out/icarus.log" > "$out/icarus_run.log" || true
check "$out/icarus_run.log" "Icarus, four-state, 7 lanes"

for lanes in 7 8 9 10 11 12; do
  if ! verilator --binary --timing -j 4 --assert --top-module dbd_corr_tb -GCORR_LANES=$lanes \
    -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/verilator_$lanes" $sources > "$out/verilator_build_$lanes.log" 2>&1; then
    echo "FAIL: Verilator build, $lanes lanes (see $out/verilator_build_$lanes.log)"
    exit 1
  fi
  for seed in 1 2; do
    timeout 600 "$out/verilator_$lanes/Vdbd_corr_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
      > "$out/verilator_${lanes}_$seed.log" 2>&1 || true
    grep -v "^- \|finish" "$out/verilator_${lanes}_$seed.log" > "$out/verilator_run_${lanes}_$seed.log" || true
    check "$out/verilator_run_${lanes}_$seed.log" "Verilator, $lanes lanes, random start, seed $seed"
  done
done

exit $status
