#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import heapq
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBRARY_RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
THRESHOLDS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = {"SS": 100.0, "TT": 25.0, "FF": 0.0}       # nominal temperature, C
MACRO_NAMES = ("fakeregfile_64x64", "fakeram7_256x32", "fakeram7_128x64")
CLOCK_PORTS = ("clk_core", "clk_reg")
HOLD_NAME = re.compile(r"(^|/)hold[0-9]+$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLASSES = {"spare": "spare cells", "clock": "clock network", "flops": "flops", "hold": "hold buffers",
           "port": "port buffers", "other": "other logic"}
SPARE_NAME = re.compile(r"^spare_r\d+c\d+_[A-Za-z0-9]+_\d+$")
SYNCHRONIZER = re.compile(r"^u_rst_(core|reg)_sync/")
POWER_SCALE = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6, "W": 1e9}  # to nW
# Sums taken in another order differ in their last bits, so a rise may pass
# its allowance by this share of the total, far below the leakage of any
# one cell of the kit.
ROUNDING_SHARE = 1e-12

# A state's leakage is the sum of its leakage_power groups over related_pg_pin
# (the kit gives VDD and VSS, and VSS is zero). The states of combinational
# cells and of most flops are the full minterms of their inputs and stored
# bit, so the plain mean would do. Clock gates, latches and DFFASRHQNx1 list
# only the reachable states (GCLK low while CLK is low, for example), and
# their plain mean, which is the kit's own default value, overweights the
# minterms with two states. The weighting below keeps every input at 0.5.
LEAKAGE_RULE = (
    "cell leakage is the expectation over its leakage_power states with every input at probability 0.5: "
    "each input minterm weighs 2^-n and its weight is split equally among the states the library lists "
    "for it (the stored bit or an output such as GCLK, Q or QN); where the states are the full minterms "
    "(combinational cells, most flops) this is the plain mean of the states, and a cell whose states "
    "leave an input minterm out or do not name every input stops the run")
CLASS_RULES = {
    "spare": "every cell whose instance name is spare_<group>_<master>_<index> (a spare cell or its group's "
             "tie), taken first, so that no spare is in another class",
    "clock": "every cell reached from the ports clk_core and clk_reg by following nets through the inputs "
             "and outputs of cells that are neither flops, latches nor macros (buffers, inverters, clock "
             "gates and any other cell on the way); the walk stops at flop, latch and macro pins",
    "flops": "every other cell whose Liberty has an ff, latch or statetable group and is not a clock gate "
             "(clock_gating_integrated_cell)",
    "hold": "every other cell whose instance leaf name is hold followed by digits (hold repair's buffers)",
    "port": "every other buffer (one input, one output, function equal to the input) whose input net is "
            "a top-level input port's net, directly or through hold buffers only, or whose output net is a "
            "top-level output port's net",
    "other": "every remaining standard cell that has Liberty",
}


def library_dir():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    return flow_home / "platforms" / "asap7" / "lib" / "NLDM"


# LIBERTY

class LibertyError(ValueError):
    pass


COMMENT = re.compile(rb"/\*.*?\*/", re.S)
BRACE = re.compile(rb"[{}]")
STATEMENT = re.compile(
    rb"[;{}]\s*(cell|pin|leakage_power|ff|latch|ff_bank|latch_bank|statetable|cell_leakage_power"
    rb"|clock_gating_integrated_cell|clock|direction|function|leakage_power_unit|nom_temperature|nom_voltage)\b"
    rb"\s*(?:\(([^()]*)\)\s*(?=\{)|:\s*([^;{}]*)(?=;))")
GROUP_STARTS = {name: re.compile(name + rb"\s*\(") for name in (b"cell", b"leakage_power")}
LEAKAGE_ATTRIBUTE = re.compile(rb'\s*(\w+)\s*:\s*("[^"]*"|[^;"\s]+)\s*;')
LITERAL = re.compile(r"^(!?)([A-Za-z_]\w*)(')?$")
UNIT = re.compile(r'^"?\s*([0-9.]+)\s*(pW|nW|uW|mW|W)\s*"?$')
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


def read_bytes(path):
    with open(path, "rb") as stream:
        raw = stream.read()
    return gzip.decompress(raw) if path.name.endswith(".gz") else raw


def parse_number(text, where):
    try:
        return float(text.strip().strip('"'))
    except ValueError:
        raise LibertyError(f"{where}: '{text.strip()}' is not a number") from None


def parse_when(text, where):
    body = text.strip().strip('"').strip()
    while body.startswith("(") and body.endswith(")"):
        body = body[1:-1].strip()
    literals = {}
    for term in re.split(r"\s*[*&]\s*|\s+", body):
        match = LITERAL.match(term)
        if match is None or (match[1] and match[3]):
            raise LibertyError(f"{where}: cannot read the condition {text.strip()} (only AND of literals is read)")
        if match[2] in literals:
            raise LibertyError(f"{where}: {match[2]} is named twice in {text.strip()}")
        literals[match[2]] = not (match[1] or match[3])
    return frozenset(literals.items())


def parse_leakage_group(raw, start, where):
    end = raw.find(b"}", start)
    body = raw[start:end].replace(b"\\\n", b" ")
    if end < 0 or b"{" in body:
        raise LibertyError(f"{where}: a leakage_power group is not closed or holds a group")
    group = {"when": None, "pg_pin": None, "value": None}
    position = 0
    while body[position:].strip():
        match = LEAKAGE_ATTRIBUTE.match(body, position)
        if match is None:
            raise LibertyError(f"{where}: cannot read '{body[position:].strip()[:60].decode()}' in leakage_power")
        name, value = match[1].decode(), match[2].decode()
        if name == "value":
            group["value"] = parse_number(value, where)
        elif name == "when":
            group["when"] = parse_when(value, where)
        elif name == "related_pg_pin":
            group["pg_pin"] = value.strip('"')
        else:
            raise LibertyError(f"{where}: unexpected attribute {name} in leakage_power")
        position = match.end()
    if group["value"] is None:
        raise LibertyError(f"{where}: leakage_power without a value")
    return group


def parse_liberty(path):
    raw = read_bytes(path)
    library = {"path": str(path), "sha256": hashlib.sha256(raw).hexdigest(), "attributes": {}, "cells": {}}
    raw = COMMENT.sub(b" ", raw)
    braces = ((match.start(), 0, match[0]) for match in BRACE.finditer(raw))
    statements = ((match.start(1), 1, match) for match in STATEMENT.finditer(raw))
    depth = 0
    stack = []
    for position, kind, item in heapq.merge(braces, statements, key=lambda event: event[0]):
        if kind == 0:
            if item == b"{":
                depth += 1
                continue
            depth -= 1
            if depth < 0:
                raise LibertyError(f"{path}: unbalanced '}}' at byte {position}")
            while stack and stack[-1][2] > depth:
                stack.pop()
            continue

        keyword = item[1].decode()
        top_kind, top, top_depth = stack[-1] if stack else (None, None, None)
        inside_cell = top_kind == "cell" and top_depth == depth
        if item[2] is not None:
            argument = item[2].decode().strip().strip('"')
            if keyword == "cell":
                if depth != 1:
                    raise LibertyError(f"{path}: cell {argument} is not at library level")
                if argument in library["cells"]:
                    raise LibertyError(f"{path}: cell {argument} is defined twice")
                cell = {"name": argument, "leakage": [], "cell_leakage_power": None, "sequential": False,
                        "clock_gate": False, "pins": {}}
                library["cells"][argument] = cell
                stack.append(("cell", cell, depth + 1))
            elif keyword == "leakage_power":
                if not inside_cell:
                    raise LibertyError(f"{path}: leakage_power outside a cell at byte {position}")
                top["leakage"].append(parse_leakage_group(raw, item.end() + 1, f"{path} cell {top['name']}"))
            elif keyword == "pin" and inside_cell:
                pin = {"direction": None, "function": None, "clock": None}
                top["pins"][argument] = pin
                stack.append(("pin", pin, depth + 1))
            elif keyword in SEQUENTIAL_GROUPS and inside_cell:
                top["sequential"] = True
            continue

        value = item[3].decode().strip()
        if depth == 1 and keyword in ("leakage_power_unit", "nom_temperature", "nom_voltage"):
            if keyword in library["attributes"]:
                raise LibertyError(f"{path}: {keyword} is given twice")
            library["attributes"][keyword] = value
        elif keyword == "cell_leakage_power" and inside_cell:
            top["cell_leakage_power"] = parse_number(value, f"{path} cell {top['name']}")
        elif keyword == "clock_gating_integrated_cell" and inside_cell:
            top["clock_gate"] = True
        elif keyword in ("direction", "function", "clock") and top_kind == "pin" and top_depth == depth:
            top[keyword] = value.strip('"')
    if depth != 0:
        raise LibertyError(f"{path}: {depth} groups are not closed")

    # Every cell and leakage_power header in the file must have been read.
    headers = Counter()
    for name, pattern in GROUP_STARTS.items():
        for match in pattern.finditer(raw):
            before = raw[match.start() - 1:match.start()]
            headers[name] += not (before.isalnum() or before in (b"_", b"."))
    read = sum(len(cell["leakage"]) for cell in library["cells"].values())
    if headers[b"cell"] != len(library["cells"]) or headers[b"leakage_power"] != read:
        raise LibertyError(f"{path}: read {len(library['cells'])} of {headers[b'cell']} cells and {read} of "
                           f"{headers[b'leakage_power']} leakage_power groups")
    for name in ("leakage_power_unit", "nom_temperature", "nom_voltage"):
        if name not in library["attributes"]:
            raise LibertyError(f"{path}: no {name}")
    unit = UNIT.match(library["attributes"]["leakage_power_unit"])
    if unit is None:
        raise LibertyError(f"{path}: cannot read leakage_power_unit {library['attributes']['leakage_power_unit']}")
    library["scale"] = float(unit[1]) * POWER_SCALE[unit[2]]
    library["temperature"] = parse_number(library["attributes"]["nom_temperature"], f"{path} nom_temperature")
    library["voltage"] = parse_number(library["attributes"]["nom_voltage"], f"{path} nom_voltage")
    return library


def state_leakage(cell, where):
    inputs = sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")
    states = defaultdict(float)
    for group in cell["leakage"]:
        if group["when"] is not None:
            states[group["when"]] += group["value"]
    if not states:
        raise LibertyError(f"{where}: no leakage_power group with a when condition")

    by_minterm = defaultdict(list)
    for state, value in states.items():
        literals = dict(state)
        unknown = set(literals) - set(cell["pins"])
        if unknown or not set(inputs) <= set(literals):
            raise LibertyError(f"{where}: state {sorted(state)} does not name exactly the cell's pins and "
                               f"every input {inputs}")
        by_minterm[tuple(literals[name] for name in inputs)].append(value)
    if len(by_minterm) != 2 ** len(inputs):
        raise LibertyError(f"{where}: states cover {len(by_minterm)} of {2 ** len(inputs)} input minterms")
    weighted = sum(sum(values) / len(values) for values in by_minterm.values()) / len(by_minterm)
    plain = sum(states.values()) / len(states)
    full = len({len(values) for values in by_minterm.values()}) == 1
    return weighted, plain, full


def is_buffer(cell, inverted):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0]["function"] is None:
        return False
    function = outputs[0]["function"].replace(" ", "").strip("()")
    return function in ((f"!{inputs[0]}", f"{inputs[0]}'") if inverted else (inputs[0],))


def load_liberty():
    directory = library_dir()
    jobs = []
    for group, release in LIBRARY_RELEASES.items():
        for threshold in THRESHOLDS:
            for corner in CORNERS:
                found = sorted(directory.glob(f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{release}.lib*"))
                if len(found) != 1:
                    raise LibertyError(f"expected one Liberty file for {group} {threshold} {corner} {release} in "
                                       f"{directory}, found {len(found)}")
                jobs.append((threshold, corner, found[0]))
    macro_paths = {name: directory / f"{name}.lib" for name in MACRO_NAMES}
    for path in macro_paths.values():
        if not path.is_file():
            raise LibertyError(f"{path} is missing")

    # The 45 files take about 15 s to parse on one core.
    with ProcessPoolExecutor(max_workers=4) as pool:
        parsed = list(pool.map(parse_liberty, [job[2] for job in jobs] + list(macro_paths.values())))

    cells = {}
    corners = {}
    files = []
    for (threshold, corner, path), library in zip(jobs, parsed):
        if library["temperature"] != CORNERS[corner]:
            raise LibertyError(f"{path}: nom_temperature {library['temperature']} is not {CORNERS[corner]} C")
        voltage = corners.setdefault(corner, {"temperature_c": library["temperature"],
                                              "voltage_v": library["voltage"]})["voltage_v"]
        if voltage != library["voltage"]:
            raise LibertyError(f"{path}: nom_voltage {library['voltage']} differs from {voltage} V at {corner}")
        files.append({"file": path.name, "resolves_to": path.resolve().name, "sha256": library["sha256"]})
        for name, cell in library["cells"].items():
            suffix = VT_SUFFIX.search(name)
            if suffix is None or VT_NAMES[suffix[1]] != threshold:
                raise LibertyError(f"{path}: cell {name} does not carry the {threshold} suffix")
            weighted, plain, full = state_leakage(cell, f"{path.name} cell {name}")
            entry = cells.setdefault(name, {"leakage_nw": {}, "plain_mean_nw": {}, "full_minterms": full,
                                            "sequential": cell["sequential"] and not cell["clock_gate"],
                                            "clock_gate": cell["clock_gate"],
                                            "buffer": is_buffer(cell, False), "inverter": is_buffer(cell, True),
                                            "clock_pins": sorted(pin for pin, facts in cell["pins"].items()
                                                                 if facts["clock"] == "true")})
            if corner in entry["leakage_nw"]:
                raise LibertyError(f"{path}: cell {name} is defined in two {corner} files")
            entry["leakage_nw"][corner] = weighted * library["scale"]
            entry["plain_mean_nw"][corner] = plain * library["scale"]
            entry["full_minterms"] = entry["full_minterms"] and full
    for name, entry in cells.items():
        if set(entry["leakage_nw"]) != set(CORNERS):
            raise LibertyError(f"cell {name} has Liberty at {sorted(entry['leakage_nw'])} only")

    macros = {}
    for (name, path), library in zip(macro_paths.items(), parsed[len(jobs):]):
        cell = library["cells"].get(name)
        if cell is None or cell["cell_leakage_power"] is None:
            raise LibertyError(f"{path}: no cell_leakage_power for {name}")
        macros[name] = {"leakage_nw": cell["cell_leakage_power"] * library["scale"],
                        "temperature_c": library["temperature"], "voltage_v": library["voltage"]}
        files.append({"file": path.name, "resolves_to": path.resolve().name, "sha256": library["sha256"]})
    if not cells:
        raise LibertyError("no standard cell was read")
    digest = hashlib.sha256("".join(f"{item['file']} {item['sha256']}\n" for item in files).encode()).hexdigest()
    return {"cells": cells, "macros": macros, "corners": corners, "files": files, "digest": digest}


def write_masters(liberty, path):
    lines = ["master\tSS_nW\tTT_nW\tFF_nW"]
    for name in sorted(liberty["cells"]):
        leakage = liberty["cells"][name]["leakage_nw"]
        lines.append("\t".join([name] + [f"{leakage[corner]:.6g}" for corner in CORNERS]))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"wrote {path} ({len(lines) - 1} masters)")


# DATABASE READ
# This part runs inside openroad -python and writes the masters, the ports
# and every instance with its signal pins and their nets as JSON.

def extract(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None:
        raise RuntimeError(f"{odb_path} holds no design")
    block = db.getChip().getBlock()
    supply = ("POWER", "GROUND")

    masters = {}
    for library in db.getLibs():
        for master in library.getMasters():
            signal_pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in supply)
            masters[master.getName()] = {"type": master.getType(), "block": bool(master.isBlock()),
                                         "signal_pins": signal_pins}

    ports = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        ports[bterm.getName()] = [bterm.getIoType(), net.getId() if net is not None else None]

    instances = []
    for inst in block.getInsts():
        pins = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            mterm = iterm.getMTerm()
            if net is None or mterm.getSigType() in supply:
                continue
            pins.append([mterm.getName(), mterm.getIoType(), net.getId()])
        instances.append([inst.getName(), inst.getMaster().getName(), pins])
    Path(json_path).write_text(json.dumps({"database": odb_path, "block": block.getName(), "masters": masters,
                                           "ports": ports, "instances": instances}))


def read_database(odb_path):
    odb_path = Path(odb_path)
    if not odb_path.is_file():
        raise RuntimeError(f"{odb_path} is missing")
    with tempfile.TemporaryDirectory() as scratch:
        facts_path = Path(scratch) / "design.json"
        environment = dict(os.environ, DBD_LEAKAGE_EXTRACT=str(facts_path), DBD_LEAKAGE_ODB=str(odb_path.resolve()))
        command = ["openroad", "-python", "-exit", str(Path(__file__).resolve())]
        print(f"ran: {' '.join(command)} on {odb_path}")
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not facts_path.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise RuntimeError(f"could not read {odb_path} (openroad exit {result.returncode})")
        return json.loads(facts_path.read_text())


# CLASSES

def classify(design, liberty):
    cells = liberty["cells"]
    instances = design["instances"]
    masters = design["masters"]

    standard = []
    macros = Counter()
    no_liberty = Counter()
    unknown = Counter()
    for index, (name, master, pins) in enumerate(instances):
        if master in cells:
            standard.append(index)
        elif master in liberty["macros"]:
            macros[master] += 1
        elif master not in masters or masters[master]["block"] or masters[master]["signal_pins"]:
            unknown[master] += 1
        else:
            no_liberty[master] += 1
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items()))
        raise ValueError(f"instances with signal pins or macros but no Liberty: {listed}")
    if not standard:
        raise ValueError("the database holds no standard cell with Liberty")

    # Clock network walk
    loads = defaultdict(list)
    for index, (name, master, pins) in enumerate(instances):
        for pin, direction, net in pins:
            if direction in ("INPUT", "INOUT"):
                loads[net].append((index, pin))
    ports = design["ports"]
    pending = []
    for port in CLOCK_PORTS:
        if port not in ports or ports[port][1] is None:
            raise ValueError(f"clock port {port} is missing or unconnected")
        pending.append(ports[port][1])
    visited = set(pending)
    clock = set()
    sinks = Counter()
    while pending:
        net = pending.pop()
        for index, pin in loads[net]:
            master = instances[index][1]
            cell = cells.get(master)
            if cell is None:
                sinks["macro pins"] += 1
                continue
            if cell["sequential"]:
                sinks["flop and latch clock pins" if pin in cell["clock_pins"] else "other flop and latch pins"] += 1
                continue
            if index in clock:
                continue
            clock.add(index)
            for _, direction, output in instances[index][2]:
                if direction == "OUTPUT" and output not in visited:
                    visited.add(output)
                    pending.append(output)

    # Hold repair puts its buffers right at many input ports, ahead of the
    # port buffer, so the input side follows the port's net through them.
    input_nets = {net for direction, net in ports.values() if direction == "INPUT" and net is not None}
    pending = list(input_nets)
    while pending:
        net = pending.pop()
        for index, pin in loads[net]:
            name, master, pins = instances[index]
            if master in cells and cells[master]["buffer"] and HOLD_NAME.search(name.replace("\\", "")):
                for _, direction, output in pins:
                    if direction == "OUTPUT" and output not in input_nets:
                        input_nets.add(output)
                        pending.append(output)
    output_nets = {net for direction, net in ports.values() if direction == "OUTPUT" and net is not None}
    classes = {}
    for index in standard:
        name, master, pins = instances[index]
        cell = cells[master]
        if SPARE_NAME.match(name):
            classes[index] = "spare"
        elif index in clock:
            classes[index] = "clock"
        elif cell["sequential"]:
            classes[index] = "flops"
        elif HOLD_NAME.search(name.replace("\\", "")):
            classes[index] = "hold"
        elif cell["buffer"] and any((direction == "INPUT" and net in input_nets)
                                    or (direction == "OUTPUT" and net in output_nets)
                                    for _, direction, net in pins):
            classes[index] = "port"
        else:
            classes[index] = "other"
    return {"classes": classes, "macros": macros, "no_liberty": no_liberty, "sinks": sinks}


# FIGURES

def figures(design, liberty):
    started = time.monotonic()
    cells = liberty["cells"]
    found = classify(design, liberty)
    by_class = {kind: Counter() for kind in CLASSES}
    for index, kind in found["classes"].items():
        by_class[kind][design["instances"][index][1]] += 1

    def total(counter, key):
        return {corner: sum(count * cells[master][key][corner] for master, count in sorted(counter.items())) / 1e3
                for corner in CORNERS}

    everything = sum(by_class.values(), Counter())
    leakage = {kind: total(counter, "leakage_nw") for kind, counter in by_class.items()}
    leakage["total"] = total(everything, "leakage_nw")
    thresholds = {kind: {vt: sum(count for master, count in counter.items()
                                 if VT_NAMES[VT_SUFFIX.search(master)[1]] == vt) for vt in THRESHOLDS}
                  for kind, counter in by_class.items()}
    thresholds["total"] = {vt: sum(thresholds[kind][vt] for kind in CLASSES) for vt in THRESHOLDS}
    clock = by_class["clock"]
    partial = Counter({master: count for master, count in everything.items() if not cells[master]["full_minterms"]})
    macro_total = sum(count * liberty["macros"][master]["leakage_nw"] for master, count in found["macros"].items())
    macro_views = sorted({(macro["temperature_c"], macro["voltage_v"]) for macro in liberty["macros"].values()})

    return {
        "database": str(design["database"]),
        "block": design["block"],
        "unit": "uW (per-cell figures in nW)",
        "libraries": {"corners": liberty["corners"], "files": liberty["files"], "digest": liberty["digest"]},
        "rules": dict({"leakage": LEAKAGE_RULE}, **{CLASSES[kind]: rule for kind, rule in CLASS_RULES.items()}),
        "leakage_uw": leakage,
        "cells": dict({kind: sum(counter.values()) for kind, counter in by_class.items()},
                      total=sum(everything.values())),
        "thresholds": thresholds,
        "clock_network": {
            "buffers": sum(count for master, count in clock.items() if cells[master]["buffer"]),
            "inverters": sum(count for master, count in clock.items() if cells[master]["inverter"]),
            "clock_gates": sum(count for master, count in clock.items() if cells[master]["clock_gate"]),
            "other": sum(count for master, count in clock.items() if not (
                cells[master]["buffer"] or cells[master]["inverter"] or cells[master]["clock_gate"])),
            "walk_stopped_at": dict(found["sinks"]),
        },
        "reachable_state_cells": {"instances": sum(partial.values()), "masters": dict(sorted(partial.items())),
                                  "total_with_plain_mean_uw": total(everything, "plain_mean_nw")},
        "no_liberty": {"instances": sum(found["no_liberty"].values()),
                       "masters": dict(sorted(found["no_liberty"].items()))},
        "macros": {"estimate": True,
                   "view": "typical Liberty (" + ", ".join(f"{temperature:g} C {voltage:g} V" for temperature, voltage
                                                            in macro_views) + ") used at every corner",
                   "instances": dict(sorted(found["macros"].items())),
                   "leakage_uw": macro_total / 1e3},
        "masters": {kind: dict(sorted(counter.items())) for kind, counter in by_class.items()},
        "synchronizers": {name: {"master": master, "leakage_nw": cells[master]["leakage_nw"]}
                          for name, master, _ in design["instances"] if SYNCHRONIZER.match(name) and master in cells},
        "seconds": round(time.monotonic() - started, 1),
    }


def report(facts):
    corners = facts["libraries"]["corners"]
    lines = [f"Standard-cell leakage of {facts['database']}",
             "Liberty corners: " + ", ".join(f"{corner} {corners[corner]['temperature_c']:g} C "
                                            f"{corners[corner]['voltage_v']:g} V" for corner in CORNERS)]
    lines += [f"{item['file']} is a link to {item['resolves_to']}" for item in facts["libraries"]["files"]
              if item["file"] != item["resolves_to"]]
    lines += ["", f"{'class':16} {'cells':>7} " + " ".join(f"{corner + ' uW':>10}" for corner in CORNERS)]
    for kind in list(CLASSES) + ["total"]:
        label = CLASSES.get(kind, "total")
        lines.append(f"{label:16} {facts['cells'][kind]:7d} "
                     + " ".join(f"{facts['leakage_uw'][kind][corner]:10.3f}" for corner in CORNERS))
    lines += ["", f"{'class':16} " + " ".join(f"{vt:>7}" for vt in THRESHOLDS)]
    for kind in list(CLASSES) + ["total"]:
        lines.append(f"{CLASSES.get(kind, 'total'):16} "
                     + " ".join(f"{facts['thresholds'][kind][vt]:7d}" for vt in THRESHOLDS))

    clock = facts["clock_network"]
    stops = ", ".join(f"{count} {what}" for what, count in sorted(clock["walk_stopped_at"].items()))
    lines += ["", f"Clock network: {clock['buffers']} buffers, {clock['inverters']} inverters, "
                  f"{clock['clock_gates']} clock gates, {clock['other']} other cells; the walk stopped at {stops}."]
    partial = facts["reachable_state_cells"]
    plain = partial["total_with_plain_mean_uw"]
    lines.append(f"{partial['instances']} instances ({', '.join(partial['masters'])}) list reachable states only; "
                 f"with the plain mean of their states the totals would be " + ", ".join(
                     f"{plain[corner]:.3f}" for corner in CORNERS) + " uW.")
    lines += ["", f"Without Liberty, not in the sum: {facts['no_liberty']['instances']} instances"]
    lines += [f"  {master:28} {count:7d}" for master, count in facts["no_liberty"]["masters"].items()]
    macros = facts["macros"]
    lines += ["", f"SRAM macros, not in the sum: {sum(macros['instances'].values())} instances, "
                  f"{macros['leakage_uw']:.1f} uW (estimate, {macros['view']})"]
    lines += [f"  {master:28} {count:7d}" for master, count in macros["instances"].items()]
    lines += ["", "Rules"]
    lines += [f"  {name}: {rule}" for name, rule in facts["rules"].items()]
    return "\n".join(lines)


def load_figures(source, liberty_loader):
    source = Path(source)
    if source.suffix == ".json":
        if not source.is_file():
            raise RuntimeError(f"{source} is missing")
        facts = json.loads(source.read_text())
    else:
        facts = figures(read_database(source), liberty_loader())
    try:
        for kind in kinds(facts) + ["total"]:
            for corner in CORNERS:
                value = facts["leakage_uw"][kind][corner]
                if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
                    raise ValueError(f"{source}: leakage of {kind} at {corner} is {value}")
        if facts["cells"]["total"] <= 0 or min(facts["leakage_uw"]["total"].values()) <= 0:
            raise ValueError(f"{source}: no standard-cell leakage")
        if not facts["libraries"]["digest"]:
            raise ValueError(f"{source}: names no Liberty files")
    except (KeyError, TypeError) as error:
        raise ValueError(f"{source}: not a figures file of this script ({error!r} missing)") from None
    return facts


# Figures written before the spare class was added lack it.
def kinds(*facts):
    return [kind for kind in CLASSES if kind != "spare" or all(kind in item["leakage_uw"] for item in facts)]


# CHECK

def compare(before, after, allow_spares=False):
    print(f"before: {before['database']}")
    print(f"after:  {after['database']}")
    if before["libraries"]["digest"] != after["libraries"]["digest"]:
        raise ValueError("the two figures were computed from different Liberty files")
    allowed = spare_allowance(before, after) if allow_spares else None
    print(f"{'class':16} {'corner':6} {'before uW':>11} {'after uW':>11} {'change':>9}")
    for kind in kinds(before, after) + ["total"]:
        for corner in CORNERS:
            old = before["leakage_uw"][kind][corner]
            new = after["leakage_uw"][kind][corner]
            change = f"{100.0 * (new - old) / old:+8.2f}%" if old else "       -"
            print(f"{CLASSES.get(kind, 'total'):16} {corner:6} {old:11.3f} {new:11.3f} {change}")
    print(f"{'cells':16} {'':6} {before['cells']['total']:11d} {after['cells']['total']:11d}")
    for vt in THRESHOLDS:
        print(f"{vt:16} {'':6} {before['thresholds']['total'][vt]:11d} {after['thresholds']['total'][vt]:11d}")
    old, new = before["leakage_uw"]["total"], after["leakage_uw"]["total"]
    if allowed is not None:
        print(f"{'corner':6} {'spare uW':>11} {'sync uW':>11} {'allowed uW':>11} {'rise uW':>11}")
        for corner in CORNERS:
            spare, sync = allowed[corner]
            print(f"{corner:6} {spare:11.4f} {sync:11.4f} {spare + sync:11.4f} {new[corner] - old[corner]:11.4f}")
        worse = [corner for corner in CORNERS
                 if new[corner] - old[corner] > sum(allowed[corner]) + ROUNDING_SHARE * old[corner]]
        if worse:
            print(f"FAIL standard-cell leakage rises by more than the spare cells and the synchronizer swaps back"
                  f" at {', '.join(worse)}")
            return False
        print("PASS standard-cell leakage rises by no more than the spare cells and the synchronizer swaps back"
              " at SS, TT or FF")
        return True
    worse = [corner for corner in CORNERS if new[corner] > old[corner]]
    if worse:
        print(f"FAIL standard-cell leakage rises at {', '.join(worse)}")
        return False
    print("PASS standard-cell leakage does not rise at SS, TT or FF")
    return True


# The rise allowed at each corner, as the spare cells' own leakage and the
# change of the reset synchronizers' cells, both taken from the figures.
def spare_allowance(before, after):
    for facts in (before, after):
        if "spare" not in facts["leakage_uw"] or "synchronizers" not in facts:
            raise ValueError(f"{facts['database']}: the figures have no spare class or synchronizer cells;"
                             " make them with this script or give the database")
    old, new = before["synchronizers"], after["synchronizers"]
    names = sorted(new)
    if not names or names != sorted(old):
        raise ValueError(f"synchronizer cells differ: {len(old)} before, {len(new)} after")
    swapped = [name for name in names if old[name]["master"] != new[name]["master"]]
    print(f"allowance: {after['cells']['spare']} spare cells after against {before['cells']['spare']} before,"
          f" and {len(swapped)} of {len(names)} synchronizer cells with another master")
    for name in swapped:
        print(f"  {name:40} {old[name]['master']} -> {new[name]['master']}")
    allowed = {}
    for corner in CORNERS:
        spare = after["leakage_uw"]["spare"][corner] - before["leakage_uw"]["spare"][corner]
        sync = sum(new[name]["leakage_nw"][corner] - old[name]["leakage_nw"][corner] for name in names) / 1e3
        allowed[corner] = (spare, sync)
    return allowed


def check(before_source, after_source, allow_spares=False):
    loaded = {}

    def liberty_loader():
        if "liberty" not in loaded:
            loaded["liberty"] = load_liberty()
        return loaded["liberty"]

    before = load_figures(before_source, liberty_loader)
    after = load_figures(after_source, liberty_loader)
    return compare(before, after, allow_spares)


# SELF-TEST
# The planted designs are made in memory from the real one. Swapping the
# other-logic LVT cells to their RVT twins is the good ECO. That pair
# exchanged, and one hold buffer swapped back to LVT after it, must fail,
# and so must every input that cannot be computed. For --allow-spares the
# earlier release has its synchronizer cells one step up, and the later one
# has them back and two spare groups: that passes with the allowance, fails
# without it, and fails with one more cell made worse.

BROKEN_LIBERTY = """library (broken) {
  leakage_power_unit : "1pW";
  nom_temperature : 100;
  nom_voltage : 0.63;
  cell (OR2x2_ASAP7_75t_L) {
    leakage_power () {
      value : 10;
      when : "(A + B)";
    }
  }
}
"""


def selftest(odb_path):
    liberty = load_liberty()
    design = read_database(odb_path)
    base = figures(design, liberty)
    found = classify(design, liberty)
    improved_design = dict(design, instances=[list(item) for item in design["instances"]])
    swapped = 0
    for index, kind in found["classes"].items():
        master = improved_design["instances"][index][1]
        twin = master[:-1] + "R"
        if kind == "other" and master.endswith("_ASAP7_75t_L") and twin in liberty["cells"]:
            improved_design["instances"][index][1] = twin
            swapped += 1
    improved_design["database"] = f"{odb_path} with {swapped} other-logic LVT cells swapped to RVT in memory"
    improved = figures(improved_design, liberty)
    worse_design = dict(improved_design, instances=[list(item) for item in improved_design["instances"]])
    hold = next(index for index, kind in found["classes"].items() if kind == "hold")
    worse_design["instances"][hold][1] = worse_design["instances"][hold][1][:-1] + "L"
    worse_design["database"] = f"the same copy with hold buffer {worse_design['instances'][hold][0]} swapped to LVT"
    worse = figures(worse_design, liberty)
    outcomes = []

    print("selftest: good ECO, the release database against its RVT-swapped copy")
    good = compare(base, improved)

    print("\nselftest: the same two exchanged")
    outcomes.append(not compare(improved, base))

    print("\nselftest: one cell made worse after the good ECO")
    outcomes.append(not compare(improved, worse))

    spared_before, spared_after, spared_worse = plant_spares(design, found, liberty)
    print("\nselftest: spare groups and synchronizer swaps back, --allow-spares")
    good_spares = compare(spared_before, spared_after, True)

    print("\nselftest: the same without --allow-spares")
    outcomes.append(not compare(spared_before, spared_after))

    print("\nselftest: the same and one more cell made worse, --allow-spares")
    outcomes.append(not compare(spared_before, spared_worse, True))

    planted = [
        ("an after database that is missing", lambda: load_figures(Path(odb_path).with_name("missing.odb"),
                                                                   lambda: liberty)),
        ("an after design with a logic cell that has no Liberty", lambda: figures(
            dict(design, instances=design["instances"] + [["planted", "PLANTED_CELL", []]],
                 masters=dict(design["masters"], PLANTED_CELL={"type": "CORE", "block": False, "signal_pins": 2})),
            liberty)),
        ("an after design without instances", lambda: figures(dict(design, instances=[]), liberty)),
        ("a Liberty file with a condition that is not read", lambda: parse_broken_liberty()),
    ]
    for label, attempt in planted:
        print(f"\nselftest: {label}")
        try:
            attempt()
            print("computed, which is wrong")
            outcomes.append(False)
        except (OSError, ValueError, KeyError, RuntimeError) as error:
            print(f"FAIL cannot check: {error}")
            outcomes.append(True)

    if not good or not good_spares or not all(outcomes):
        print("\nselftest FAIL: " + ("a good ECO failed" if not good or not good_spares else "a bad input passed"))
        return 1
    print(f"\nselftest PASS: both good ECOs passed and all {len(outcomes)} bad inputs failed")
    return 0


def plant_spares(design, found, liberty):
    cells = liberty["cells"]
    before = dict(design, instances=[list(item) for item in design["instances"]])
    swapped = 0
    for item in before["instances"]:
        stem = VT_SUFFIX.search(item[1])
        if SYNCHRONIZER.match(item[0]) and stem and stem[1] == "L" and item[1][:-1] + "R" in cells:
            item[1] = item[1][:-1] + "R"
            swapped += 1
    if not swapped:
        raise RuntimeError("no LVT synchronizer cell with an RVT twin to plant")
    before["database"] = f"{design['database']} with {swapped} synchronizer cells swapped to RVT in memory"
    spares = []
    for group in ("r0c00", "r0c01"):
        for master, count in (("SDFHx1", 1), ("NAND2xp5", 2), ("INVx2", 2), ("TIELOx1", 1)):
            spares += [[f"spare_{group}_{master}_{index}", f"{master}_ASAP7_75t_R", []] for index in range(count)]
    after = dict(design, instances=[list(item) for item in design["instances"]] + spares)
    after["database"] = f"{design['database']} with {len(spares)} spare cells in 2 groups added in memory"
    worse = dict(after, instances=[list(item) for item in after["instances"]])
    index = next(index for index, kind in found["classes"].items() if kind == "other"
                 and re.search(r"_ASAP7_75t_L$", worse["instances"][index][1])
                 and worse["instances"][index][1][:-1] + "SL" in cells)
    worse["instances"][index][1] = worse["instances"][index][1][:-1] + "SL"
    worse["database"] = f"the same with {worse['instances'][index][0]} swapped to SLVT"
    return figures(before, liberty), figures(after, liberty), figures(worse, liberty)


def parse_broken_liberty():
    with tempfile.TemporaryDirectory() as scratch:
        path = Path(scratch) / "broken.lib"
        path.write_text(BROKEN_LIBERTY)
        return parse_liberty(path)


def main():
    if "DBD_LEAKAGE_EXTRACT" in os.environ:
        extract(os.environ["DBD_LEAKAGE_ODB"], os.environ["DBD_LEAKAGE_EXTRACT"])
        return 0
    parser = argparse.ArgumentParser(description="Standard-cell leakage at SS, TT and FF from the ASAP7 Liberty.")
    parser.add_argument("--odb", type=Path, help="database to measure")
    parser.add_argument("--json", type=Path, help="write the figures of --odb here")
    parser.add_argument("--report", type=Path, help="write the text table of --odb here")
    parser.add_argument("--masters", type=Path, help="write the leakage of every kit master here (TSV, nW)")
    parser.add_argument("--check", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="fail if AFTER (.odb or .json) leaks more than BEFORE at any corner")
    parser.add_argument("--allow-spares", action="store_true",
                        help="with --check, allow a rise up to AFTER's spare cells' own leakage and the change"
                             " of the reset synchronizers' cells")
    parser.add_argument("--selftest", action="store_true",
                        help="expect the check to pass a good ECO and fail bad inputs made from --odb")
    args = parser.parse_args()
    started = time.monotonic()
    try:
        if args.selftest:
            return selftest(args.odb or ROOT / "build" / "dbd_failsafe" / "6_failsafe.odb")
        if args.allow_spares and not args.check:
            parser.error("--allow-spares needs --check")
        if args.check:
            return 0 if check(*args.check, args.allow_spares) else 1
        if not (args.odb or args.masters):
            parser.error("give --odb, --masters, --check or --selftest")
        liberty = load_liberty()
        if args.masters:
            write_masters(liberty, args.masters)
        if args.odb:
            facts = figures(read_database(args.odb), liberty)
            facts["seconds"] = round(time.monotonic() - started, 1)
            text = report(facts)
            print(text)
            for path, content in ((args.json, json.dumps(facts, indent=1)), (args.report, text)):
                if path:
                    path.parent.mkdir(parents=True, exist_ok=True)
                    path.write_text(content + "\n")
                    print(f"wrote {path}")
        return 0
    except (OSError, ValueError, KeyError, TypeError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL cannot check: {error}")
        return 1
    finally:
        print(f"{time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    sys.exit(main())
