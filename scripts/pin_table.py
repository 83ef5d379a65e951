#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

SUPPLY_NETS = ("VDD", "VSS")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
INTERFACES = (("cir_", "CIR stream"), ("vrd_", "verdicts"), ("axi_", "register port"), ("clk_", "clocks, resets"),
              ("rst_", "clocks, resets"), ("test_mode", "test"), ("scan_", "test"))


# DATABASE READ
# This part runs inside openroad -python and writes every pin box as JSON.

def extract(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None:
        raise RuntimeError(f"{odb_path} holds no design")
    block = db.getChip().getBlock()
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        for box in boxes:
            pins.append({
                "name": bterm.getName(),
                "layer": box.getTechLayer().getName(),
                "box": [box.xMin(), box.yMin(), box.xMax(), box.yMax()],
            })
        if not boxes:
            pins.append({"name": bterm.getName(), "layer": None, "box": None})
    facts = {
        "dbu": block.getDbUnitsPerMicron(),
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "pins": pins,
    }
    Path(json_path).write_text(json.dumps(facts))


def read_database(odb_path):
    if not odb_path.exists():
        raise RuntimeError(f"{odb_path} is missing")
    with tempfile.TemporaryDirectory() as scratch:
        facts_path = Path(scratch) / "pins.json"
        environment = dict(os.environ, DBD_PINS_EXTRACT=str(facts_path), DBD_PINS_ODB=str(odb_path))
        command = ["openroad", "-python", "-exit", str(Path(__file__).resolve())]
        print(f"pin_table: reading {odb_path}", file=sys.stderr)
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not facts_path.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:], file=sys.stderr)
            raise RuntimeError(f"could not read {odb_path} (openroad exit {result.returncode})")
        return json.loads(facts_path.read_text())


# EDGES
# West and east pins are listed from south to north, south pins from west
# to east, so each group reads in the order it lies along its edge.

def edge_of(box, die):
    x0, y0, x1, y1 = box
    touching = []
    if x0 == die[0]:
        touching.append("west")
    if x1 == die[2]:
        touching.append("east")
    if y0 == die[1]:
        touching.append("south")
    if y1 == die[3]:
        touching.append("north")
    if len(touching) != 1:
        raise ValueError(f"pin box {box} touches {len(touching)} die edges")
    return touching[0]


def position(box, edge, dbu):
    x0, y0, x1, y1 = box
    if edge in ("west", "east"):
        return (y0 + y1) / 2.0 / dbu
    return (x0 + x1) / 2.0 / dbu


def split_bus(name):
    match = BUS_BIT.match(name)
    if match is None:
        return name, None
    return match[1], int(match[2])


def interface_of(name):
    for prefix, interface in INTERFACES:
        if name.startswith(prefix):
            return interface
    raise ValueError(f"port {name} belongs to no interface")


def group_signal_pins(pins, die, dbu):
    edges = {}
    for pin in pins:
        if pin["box"] is None:
            raise ValueError(f"port {pin['name']} has no pin shape")
        edge = edge_of(pin["box"], die)
        edges.setdefault(edge, []).append((position(pin["box"], edge, dbu), pin["name"], pin["layer"]))

    # Runs of one interface, and within a run the buses and single ports
    table = []
    placed = set()
    for edge in ("west", "south", "east", "north"):
        runs = []
        for place, name, layer in sorted(edges.get(edge, [])):
            interface = interface_of(name)
            if not runs or runs[-1]["interface"] != interface:
                if interface in placed:
                    raise ValueError(f"{interface} ports are split, the second part on the {edge} edge")
                placed.add(interface)
                runs.append({"interface": interface, "places": [], "layers": set(), "groups": []})
            run = runs[-1]
            run["places"].append(place)
            run["layers"].add(layer)
            base, bit = split_bus(name)
            groups = run["groups"]
            if groups and groups[-1]["base"] == base and bit is not None:
                groups[-1]["bits"].append(bit)
            else:
                groups.append({"base": base, "bits": [] if bit is None else [bit]})
        table.append((edge, runs))
    return table


def describe(group):
    base = group["base"]
    if not group["bits"]:
        return f"``{base}``"
    first, last = group["bits"][0], group["bits"][-1]
    step = 1 if last >= first else -1
    if group["bits"] != list(range(first, last + step, step)):
        raise ValueError(f"bits of {base} are not in sequence along the edge: {group['bits']}")
    return f"``{base}[{first}:{last}]``"


def pitches(places):
    return Counter(round(b - a, 3) for a, b in zip(places, places[1:]))


# SUPPLY PINS

def supply_rows(pins, die, dbu):
    rows = []
    for net in SUPPLY_NETS:
        shapes = [pin for pin in pins if pin["name"] == net]
        if not shapes:
            raise ValueError(f"supply port {net} has no pin")
        layers = {pin["layer"] for pin in shapes}
        centres = sorted({(pin["box"][0] + pin["box"][2]) / 2.0 / dbu for pin in shapes})
        widths = {round((pin["box"][2] - pin["box"][0]) / dbu, 3) for pin in shapes}
        lengths = {round((pin["box"][3] - pin["box"][1]) / dbu, 3) for pin in shapes}
        edges = Counter(edge_of(pin["box"], die) for pin in shapes)
        steps = pitches(centres)
        if len(steps) != 1 or len(widths) != 1 or len(lengths) != 1 or len(layers) != 1:
            raise ValueError(f"{net} pins are not a regular row: pitches {dict(steps)}, widths {widths}, lengths {lengths}")
        if set(edges) != {"south", "north"} or edges["south"] != edges["north"]:
            raise ValueError(f"{net} pins are not paired at the south and north edges: {dict(edges)}")
        rows.append((net, layers.pop(), len(centres), centres[0], centres[-1], steps.most_common(1)[0][0],
                     widths.pop(), lengths.pop()))
    return rows


# TABLES

def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines)


def render(facts):
    dbu = facts["dbu"]
    die = facts["die"]
    signal = [pin for pin in facts["pins"] if pin["name"] not in SUPPLY_NETS]
    if not signal:
        raise ValueError("the database has no signal port")

    rows = []
    for edge, runs in group_signal_pins(signal, die, dbu):
        if not runs:
            rows.append([edge, "none", "", "", "", "", ""])
            continue
        for run in runs:
            steps = pitches(run["places"])
            if len(steps) > 1 or len(run["layers"]) != 1:
                raise ValueError(f"{run['interface']} pins are not one row: pitches {dict(steps)}, layers {run['layers']}")
            pitch = f"{steps.most_common(1)[0][0]:.3f}" if steps else ""
            rows.append([edge, run["interface"], ", ".join(describe(group) for group in run["groups"]),
                         str(len(run["places"])), f"{run['places'][0]:.3f}", f"{run['places'][-1]:.3f}",
                         f"{run['layers'].pop()}, {pitch}"])
            edge = ""
    signal_table = list_table(["Edge", "Interface", "Ports, in order", "Pins", "First (um)", "Last (um)",
                               "Layer, pitch (um)"], rows, [7, 13, 44, 6, 10, 10, 10])

    supply = [[f"``{net}``", layer, str(count), f"{first:.3f}", f"{last:.3f}", f"{pitch:.3f}", f"{width:.3f} x {length:.3f}"]
              for net, layer, count, first, last, pitch, width, length in supply_rows(facts["pins"], die, dbu)]
    supply_table = list_table(["Net", "Layer", "Straps", "First x (um)", "Last x (um)", "Pitch (um)", "Pin (um)"],
                              supply, [10, 10, 10, 15, 15, 15, 25])
    return signal_table + "\n\n" + supply_table + "\n"


# The planted fault moves one CIR pin to the east edge, which splits the
# interface, so rendering must stop.
def selftest(facts):
    planted = json.loads(json.dumps(facts))
    pin = next(pin for pin in planted["pins"] if pin["name"] == "cir_valid")
    x0, y0, x1, y1 = pin["box"]
    pin["box"] = [planted["die"][2] - (x1 - x0), y0, planted["die"][2], y1]
    try:
        render(planted)
    except ValueError as error:
        print(f"pin_table: self-test PASS, the planted fault stopped the table: {error}", file=sys.stderr)
        return 0
    print("pin_table: self-test FAIL, a CIR pin on the east edge went through", file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser(description="Pin and supply-pin tables of a database, in reStructuredText.")
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    try:
        facts = read_database(arguments.odb)
        if arguments.selftest:
            return selftest(facts)
        print(render(facts), end="")
    except (RuntimeError, ValueError) as error:
        print(f"pin_table: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    if "DBD_PINS_EXTRACT" in os.environ:
        extract(os.environ["DBD_PINS_ODB"], os.environ["DBD_PINS_EXTRACT"])
    else:
        sys.exit(main())
