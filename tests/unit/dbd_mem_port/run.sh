#!/bin/sh
# Runs the memory port unit testbench in Icarus and in Verilator.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/dbd_mem_port}
mkdir -p "$out"

for tool in iverilog vvp verilator; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

sources="
  $root/rtl/dbd_pkg.sv
  $root/rtl/dbd_reset_sync.sv
  $root/rtl/dbd_clock_gate.sv
  $root/rtl/dbd_clock_ctrl.sv
  $root/rtl/dbd_template_ram.sv
  $root/rtl/dbd_log_ram.sv
  $root/rtl/dbd_mem_port.sv
  $root/rtl/dbd_axi.sv
  $root/rtl/dbd_regs.sv
  $root/tb/models/fakeram7_256x32.sv
  $root/tb/models/fakeram7_128x64.sv
  $root/tb/models/ICGx1_ASAP7_75t_L.sv
  $root/tests/unit/dbd_mem_port/dbd_mem_port_tb.sv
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
timeout 600 vvp -n "$out/icarus.vvp" > "$out/icarus.log" 2>&1 || true
grep -v "finish called" "$out/icarus.log" > "$out/icarus_run.log" || true
check "$out/icarus_run.log" "Icarus, four-state"

if ! verilator --binary --timing -j 4 --top-module dbd_mem_port_tb -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$out/verilator" $sources > "$out/verilator_build.log" 2>&1; then
  echo "FAIL: Verilator build (see $out/verilator_build.log)"
  exit 1
fi
for seed in 1 2 3; do
  timeout 600 "$out/verilator/Vdbd_mem_port_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$out/verilator_$seed.log" 2>&1 || true
  grep -v "^- \|finish" "$out/verilator_$seed.log" > "$out/verilator_run_$seed.log" || true
  check "$out/verilator_run_$seed.log" "Verilator, random start, seed $seed"
done

exit $status
