import argparse
import json
import math
import os
import re
import sys

POWER_UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}
UNIT = re.compile(r'^\s*leakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*(pW|nW|uW|mW|W)\s*"?\s*;', re.M)
NOMINAL = re.compile(r"^\s*nom_(temperature|voltage)\s*:\s*([-0-9.eE+]+)\s*;", re.M)
CELL = re.compile(r'^([ \t]*)cell\s*\(\s*"?dbd"?\s*\)\s*\{[ \t]*$', re.M)


def fail(name, message):
    print(f"views: {name} FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="timing model from write_timing_model")
parser.add_argument("--leakage", required=True, help="figures of scripts/leakage.py for the same database")
parser.add_argument("--corner", required=True, choices=("SS", "TT", "FF"))
parser.add_argument("--out", required=True)
args = parser.parse_args()
name = os.path.basename(args.out)

# FIGURE
try:
    with open(args.leakage) as stream:
        facts = json.load(stream)
    figure_uw = facts["leakage_uw"]["total"][args.corner]
    corner = facts["libraries"]["corners"][args.corner]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(name, f"no standard-cell leakage at {args.corner} in {args.leakage} ({error!r})")
if not isinstance(figure_uw, (int, float)) or not math.isfinite(figure_uw) or figure_uw <= 0:
    fail(name, f"standard-cell leakage at {args.corner} is {figure_uw}")

# MODEL
with open(args.model) as stream:
    model = stream.read()
units = UNIT.findall(model)
if len(units) != 1:
    fail(name, f"{len(units)} leakage_power_unit attributes in {args.model}")
unit_w = float(units[0][0]) * POWER_UNITS[units[0][1]]
nominal = {key: float(value) for key, value in NOMINAL.findall(model)}
if nominal != {"temperature": corner["temperature_c"], "voltage": corner["voltage_v"]}:
    fail(name, f"model at {nominal}, leakage figures at {corner['temperature_c']} C {corner['voltage_v']} V")
cells = list(CELL.finditer(model))
if len(cells) != 1 or "cell_leakage_power" in model:
    fail(name, f"{len(cells)} cells dbd and {model.count('cell_leakage_power')} leakage attributes in {args.model}")

# LEAKAGE ATTRIBUTE
# The SRAM macros are left out, because their only Liberty is typical and
# gives the same figure at every corner.
value = figure_uw * 1e-6 / unit_w
indent = cells[0][1] + "  "
lines = (f"\n{indent}/* standard cells only, SRAM macros not included, {args.corner} "
         f"{corner['temperature_c']:g} C {corner['voltage_v']:g} V */"
         f"\n{indent}cell_leakage_power : {value:.3f};")
position = cells[0].end()
with open(args.out + ".tmp", "w") as stream:
    stream.write(model[:position] + lines + model[position:])
os.replace(args.out + ".tmp", args.out)
print(f"views: {name} leakage {figure_uw:.3f} uW of the standard cells at {args.corner}, written as "
      f"cell_leakage_power {value:.3f} at {units[0][0]}{units[0][1]}")
