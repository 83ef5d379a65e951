#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# UNITS DRAWN
# name, colour, instance name pattern. Names in the database escape the
# brackets of a generate block (g_lane\[3\].u_lane).
LANE = r"g_lane\\?\[{}\\?\]\.u_lane/"
UNITS = [
    ("ingest", 0xe6194b, r"u_ingest/"),
    ("lanes 0-1", 0x4363d8, LANE.format("[01]")),
    ("lanes 2-3", 0x42d4f4, LANE.format("[23]")),
    ("lanes 4-5", 0x3cb44b, LANE.format("[45]")),
    ("lanes 6-7", 0xbfef45, LANE.format("[67]")),
    ("pre-path", 0xf58231, r"u_prepath/"),
    ("correlator", 0xf032e6, r"u_corr/"),
    ("decision", 0xffe119, r"u_decision/"),
    ("register port", 0xdcbeff, r"(u_axi|u_regs|u_mem_port)/"),
    ("clock control", 0xffffff, r"u_clock_ctrl/"),
]
OTHER = ("buffers and others", 0x808080)
# Repair and clock tree buffers stay grey inside a unit too
BUFFER_NAME = re.compile(r"(^|/)((hold|rebuffer|split|wire|load_slew|input|output|clkload)\d+|(clkbuf|delaybuf)_\S+)$")
MACRO_COLOUR = 0xe0e0e0
TEXT_COLOUR = 0xffffff
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
MACRO_LABELS = [
    (re.compile(r"^g_lane\\?\[(\d+)\\?\]"), "B{}"),
    (re.compile(r"u_template_ram/"), "TPL"),
    (re.compile(r"u_log_ram/"), "LOG"),
]


# DATABASE READ
# This part runs inside openroad -python and writes the die, the macros and
# every placed standard cell as JSON.

def extract(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None:
        raise RuntimeError(f"{odb_path} holds no design")
    block = db.getChip().getBlock()
    die = block.getDieArea()
    cells = []
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or PHYSICAL_ONLY.match(master.getName()):
            continue
        box = inst.getBBox()
        shape = [inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        (macros if master.isBlock() else cells).append(shape)
    facts = {
        "dbu": block.getDbUnitsPerMicron(),
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "cells": cells,
        "macros": macros,
    }
    Path(json_path).write_text(json.dumps(facts))


def read_database(odb_path):
    if not odb_path.exists():
        raise RuntimeError(f"{odb_path} is missing")
    with tempfile.TemporaryDirectory() as scratch:
        facts_path = Path(scratch) / "cells.json"
        environment = dict(os.environ, DBD_UNIT_EXTRACT=str(facts_path), DBD_UNIT_ODB=str(odb_path))
        command = ["openroad", "-python", "-exit", str(Path(__file__).resolve())]
        print(f"ran: {' '.join(command)} on {odb_path}")
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not facts_path.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise RuntimeError(f"could not read {odb_path} (openroad exit {result.returncode})")
        return json.loads(facts_path.read_text())


# UNIT OF EACH CELL

def classify(cells, units):
    patterns = [re.compile("^" + pattern) for _, _, pattern in units]
    groups = {name: [] for name, *_ in units}
    groups[OTHER[0]] = []
    for name, *box in cells:
        unit = OTHER[0]
        if not BUFFER_NAME.search(name):
            unit = next((units[index][0] for index, pattern in enumerate(patterns) if pattern.match(name)), OTHER[0])
        groups[unit].append(box)
    return groups


def check_units(groups, units):
    empty = [name for name, *_ in units if not groups[name]]
    for name in empty:
        print(f"FAIL no instance matches the prefix of unit '{name}'")
    return not empty


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        found = pattern.search(name)
        if found:
            return label.format(*found.groups())
    return name.split("/")[0]


# DRAWING

def draw(facts, groups, png_path, width):
    import klayout.db as db
    import klayout.lay as lay

    picture = db.Layout()
    picture.dbu = 1.0 / facts["dbu"]
    cell = picture.create_cell("dbd")
    micron = facts["dbu"]
    text = db.TextGenerator.default_generator()

    def label(layer, string, x, y, height, centred=False):
        region = text.text(string, picture.dbu, height * picture.dbu / text.dheight())
        box = region.bbox()
        if centred:
            region.move(x - box.center().x, y - box.center().y)
        else:
            region.move(x - box.left, y - box.center().y)
        cell.shapes(layer).insert(region)

    # Units
    entries = [(name, colour) for name, colour, _ in UNITS] + [OTHER]
    layers = {}
    for number, (name, _) in enumerate(entries):
        layers[name] = picture.layer(number + 1, 0)
        for box in groups[name]:
            cell.shapes(layers[name]).insert(db.Box(*box))

    die = db.Box(*facts["die"])
    die_layer = picture.layer(100, 0)
    cell.shapes(die_layer).insert(die)

    # Macros, outlined and labelled
    macro_layer = picture.layer(101, 0)
    text_layer = picture.layer(102, 0)
    for name, *box in facts["macros"]:
        outline = db.Box(*box)
        cell.shapes(macro_layer).insert(outline)
        label(text_layer, macro_label(name), outline.center().x, outline.center().y, 2.5 * micron, centred=True)

    # Legend below the die, three columns
    rows = (len(entries) + 2) // 3
    row_height = 4 * micron
    column_width = die.width() // 3
    legend_top = die.bottom - 2 * micron
    for number, (name, _) in enumerate(entries):
        column, row = divmod(number, rows)
        x = die.left + column * column_width
        y = legend_top - row * row_height - row_height // 2
        swatch = db.Box(x, y - micron, x + 2 * micron, y + micron)
        cell.shapes(layers[name]).insert(swatch)
        label(text_layer, f"{name} ({len(groups[name])})", x + 3 * micron, y, 2 * micron)
    frame = db.Box(die.left, legend_top - rows * row_height, die.right, die.top)

    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.clear_layers()
    # The first layer listed is drawn on top.
    styles = [("102/0", "text", TEXT_COLOUR, 0), ("101/0", "macros", MACRO_COLOUR, 1), ("100/0", "die", 0x808080, 1)]
    styles += [(f"{number + 1}/0", name, colour, 0) for number, (name, colour) in enumerate(entries)]
    for source, name, colour, dither in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{source}@1"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    margin = 2 * micron
    view.zoom_box(frame.enlarged(margin, margin).to_dtype(picture.dbu))
    height = int(width * (frame.height() + 2 * margin) / (frame.width() + 2 * margin))
    view.save_image(str(png_path), width, height)
    print(f"wrote {png_path} ({width} x {height}, {png_path.stat().st_size // 1024} kB)")


def report(groups):
    total = sum(len(boxes) for boxes in groups.values())
    print(f"{'unit':20} {'cells':>7} {'share':>7}")
    for name, boxes in groups.items():
        print(f"{name:20} {len(boxes):7d} {100.0 * len(boxes) / total:6.1f}%")
    print(f"{'total':20} {total:7d}")


# SELF-TEST
# The ingest prefix is replaced by one that exists nowhere, which must fail.

def selftest(odb_path):
    facts = read_database(odb_path)
    planted = [(name, colour, "u_ingest_planted/" if name == "ingest" else pattern) for name, colour, pattern in UNITS]
    print("selftest: ingest prefix replaced by u_ingest_planted/")
    if check_units(classify(facts["cells"], planted), planted):
        print("selftest FAIL: the planted prefix passed")
        return 1
    print("selftest PASS: the planted prefix failed")
    return 0


def main():
    if "DBD_UNIT_EXTRACT" in os.environ:
        extract(os.environ["DBD_UNIT_ODB"], os.environ["DBD_UNIT_EXTRACT"])
        return 0
    parser = argparse.ArgumentParser(description="Draws the standard cells of a dbd database coloured by unit.")
    parser.add_argument("--odb", type=Path, required=True, help="placed or routed database")
    parser.add_argument("--out", type=Path, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--selftest", action="store_true", help="plant a bad unit prefix and expect a FAIL")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args.odb)
        if args.out is None:
            parser.error("--out is needed")
        facts = read_database(args.odb)
        groups = classify(facts["cells"], UNITS)
        report(groups)
        if not check_units(groups, UNITS):
            return 1
        if not facts["macros"]:
            print(f"FAIL {args.odb} holds no macro")
            return 1
        draw(facts, groups, args.out, args.width)
        return 0
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL cannot draw: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
