import argparse
import re
import sys

import klayout.db as kdb

MACROS = {"fakeregfile_64x64": 8, "fakeram7_256x32": 1, "fakeram7_128x64": 1}


def fail(name, message):
    print(f"views: {name} FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
args = parser.parse_args()
name = args.gds.rsplit("/", 1)[-1]

# OUTLINE FROM THE ABSTRACT
with open(args.lef) as lef:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
if not size:
    fail(name, f"no SIZE in {args.lef}")
width, height = float(size.group(1)), float(size.group(2))

# LAYOUT
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(name, str(error).splitlines()[0])
tops = [cell.name for cell in layout.top_cells()]
if tops != ["dbd"]:
    fail(name, f"top cells {tops}, expected dbd alone")
top = layout.top_cell()
box = top.dbbox()
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
    fail(name, f"extent {box} against the abstract's {width} x {height} um")

macros = {}
for instance in top.each_inst():
    cell_name = instance.cell.name
    if cell_name in MACROS:
        macros[cell_name] = macros.get(cell_name, 0) + instance.size()
if macros != MACROS:
    fail(name, f"SRAM instances {macros}, expected {MACROS}")

print(f"views: {name} PASS, top cell dbd of {box.width():.3f} x {box.height():.3f} um as in the abstract, "
      f"{layout.cells()} cells, {layout.layers()} layers, 10 SRAMs")
