#!/usr/bin/env bash
set -euo pipefail

views=$1
work=$2
threads=${THREADS:-4}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
passed=0
failed=0

# Runs one read-back on a faulted copy, which must fail with the pattern.
run_case() {
  local name=$1 pattern=$2
  shift 2
  local status=0
  env DBD_THREADS="$threads" "$@" > "$work/$name.log" 2>&1 || status=$?
  local summary
  summary=$(grep 'views: .* FAIL' "$work/$name.log" | tail -1 || true)
  if [[ $status -ne 0 && $summary == *"$pattern"* ]]; then
    echo "PASS $name: caught ($summary)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit status $status, expected '$pattern', see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Makes the faulted copy and fails the case if the edit changed nothing.
plant() {
  local name=$1 source=$2 target=$3
  shift 3
  "$@" < "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "FAIL $name: the planted edit did not apply"
    failed=$((failed + 1))
    return 1
  fi
}

session=(openroad -no_init -no_splash -threads "$threads" -exit flow/views/read_back.tcl)

# GDS AGAINST A NARROWER ABSTRACT
if plant gds_extent "$views/dbd.lef" "$work/narrow.lef" sed 's/^\( *SIZE\) [0-9.]* BY/\1 190.000 BY/'; then
  run_case gds_extent "extent" "$python" flow/views/read_gds.py --gds "$views/dbd.gds" --lef "$work/narrow.lef"
fi

# ABSTRACT WITH AN M8 OBSTRUCTION
if plant lef_m8 "$views/dbd.lef" "$work/dbd.lef" sed 's/^    LAYER M7 ;$/    LAYER M8 ;\n     RECT  0 0 1 1 ;\n&/'; then
  run_case lef_m8 "obstructions on" DBD_KIND=lef DBD_VIEW="$work/dbd.lef" "${session[@]}"
fi

# TIMING MODEL WITHOUT ONE PIN
if plant lib_pin "$views/dbd_SS.lib" "$work/dbd_SS.lib" sed 's/pin("vrd_valid")/pin("vrd_valid_spare")/'; then
  run_case lib_pin "missing" DBD_KIND=liberty DBD_VIEW="$work/dbd_SS.lib" DBD_LEF="$views/dbd.lef" "${session[@]}"
fi

# TIMING MODEL WITHOUT LEAKAGE
# The copy loses any leakage it had, and the read-back is told to expect it.
# The figure in the planted JSON is never reached.
sed '/cell_leakage_power/d' "$views/dbd_SS.lib" > "$work/dbd_SS_leakage.lib"
printf '{"leakage_uw": {"total": {"SS": 1000.0}}}\n' > "$work/leakage.json"
run_case lib_leakage "cell_leakage_power" DBD_KIND=liberty DBD_VIEW="$work/dbd_SS_leakage.lib" DBD_LEF="$views/dbd.lef" \
  DBD_LEAKAGE="$work/leakage.json" DBD_CORNER=SS "${session[@]}"

# NETLIST WITH AN UNKNOWN CELL
if plant netlist_cell "$views/dbd.v" "$work/dbd.v" sed '0,/^ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_Q /'; then
  run_case netlist_cell "not found" DBD_KIND=netlist DBD_PHYSICAL=0 DBD_VIEW="$work/dbd.v" "${session[@]}"
fi

# PHYSICAL NETLIST WITH A SUPPLY PIN ON THE WRONG NET
if plant physical_supply "$views/dbd_physical.v" "$work/dbd_physical.v" sed '0,/\.VDD(VDD)/s//.VDD(VSS)/'; then
  run_case physical_supply "not on VDD or VSS" DBD_KIND=netlist DBD_PHYSICAL=1 DBD_VIEW="$work/dbd_physical.v" "${session[@]}"
fi

# PARASITICS WITHOUT ONE NET
if plant spef_net "$views/dbd.spef" "$work/dbd.spef" awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }'; then
  run_case spef_net "with a load" DBD_KIND=spef DBD_VIEW="$work/dbd.spef" DBD_NETLIST="$views/dbd.v" "${session[@]}"
fi

# CONSTRAINTS WITH A MISSING REFERENCE REGISTER
if plant sdc_pin "$views/dbd_func.sdc" "$work/dbd_func.sdc" sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/'; then
  run_case sdc_pin "not found" DBD_KIND=sdc DBD_VIEW="$work/dbd_func.sdc" DBD_NETLIST="$views/dbd.v" "${session[@]}"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -eq 8 ]]
