#!/usr/bin/env bash
set -euo pipefail

netlist=$1
work=$2
threads=${THREADS:-4}
mkdir -p "$work"
passed=0
failed=0

run_case() {
  local name=$1 expected=$2 pattern=$3
  local sdc=$work/$name.sdc
  local status=0
  DBD_IN=$netlist DBD_SDC=$sdc DBD_BUILD=$work DBD_THREADS=$threads DBD_CHECK_ENDPOINTS=1 \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/check_constraints.tcl \
    > "$work/$name.log" 2>&1 || status=$?
  if [[ $expected == pass && $status -eq 0 ]] && grep -q "CONSTRAINTS PASS" "$work/$name.log"; then
    echo "PASS $name: clean constraints pass"
    passed=$((passed + 1))
  elif [[ $expected == fail && $status -ne 0 ]] && grep -q "CONSTRAINTS FAIL" "$work/$name.log" \
    && grep -q "$pattern" "$work/check_$name.rpt"; then
    echo "PASS $name: caught ($(grep -m1 "$pattern" "$work/check_$name.rpt"))"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected $expected, exit status $status, see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# CLEAN COPY
cp flow/constraints/dbd_func.sdc "$work/clean.sdc"
run_case clean pass ""

# NAME THAT MATCHES NOTHING
cp flow/constraints/dbd_func.sdc "$work/empty_match.sdc"
echo 'set_input_delay -clock clk_core 100 [get_ports cir_no_such_port]' >> "$work/empty_match.sdc"
run_case empty_match fail "not found"

# UNCONSTRAINED ENDPOINT
# Dropping the CIR input delays leaves the input registers without a path.
grep -v 'set_input_delay .*\$cir_inputs' flow/constraints/dbd_func.sdc > "$work/unconstrained.sdc"
if cmp -s flow/constraints/dbd_func.sdc "$work/unconstrained.sdc"; then
  echo "FAIL unconstrained: the CIR input delays were not found in the SDC"
  failed=$((failed + 1))
else
  run_case unconstrained fail "unconstrained endpoints"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
