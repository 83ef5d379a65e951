#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

SPARE_MIX = {"SDFHx1": 1, "XOR2xp5": 1, "BUFx4f": 1, "NOR2xp67": 2, "AOI22xp5": 1, "OAI22xp5": 1,
             "AND2x2": 1, "OR2x2": 1, "NAND2xp5": 2, "INVx2": 2, "TIELOx1": 1}
TIE = "TIELOx1"
TIE_OUTPUT = "L"
SPARE_VT = "_ASAP7_75t_R"
SPARE_NAME = re.compile(r"^spare_(r\d+c\d+)_([A-Za-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^tie_(r\d+c\d+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GRID_PITCH_UM = 16.0
FLOP = "SDFHx1"
# The flop alone may be packed up to 24 um from its group's point, 8 um
# farther than the rest of the group.
FLOP_EXTRA_UM = 8.0
SHOWN = 5


# DATABASE READ
# This part runs inside openroad -python. It writes every standard cell with
# its centre, the pins of every spare cell and the pins of every tie net.

def extract(odb_path, json_path, plant):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None:
        raise RuntimeError(f"{odb_path} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    supply = ("POWER", "GROUND")

    # SELF-TEST FAULTS
    # Planted in memory only, the database file is not written. The flow
    # marks spares and tie nets dont_touch, which bars both edits.
    planted = None
    spares = sorted((inst for inst in block.getInsts() if SPARE_NAME.match(inst.getName())),
                    key=lambda inst: inst.getName())
    groups = sorted({SPARE_NAME.match(inst.getName())[1] for inst in spares})
    if plant and not groups:
        raise RuntimeError("the database holds no spare group to plant a fault in")
    if plant == "missing":
        name = f"spare_{groups[0]}_NAND2xp5_1"
        inst = block.findInst(name)
        if inst is None:
            raise RuntimeError(f"{name} is not in the database")
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
        odb.dbInst.destroy(inst)
        planted = f"{name} removed"
    elif plant == "open":
        name = f"spare_{groups[-1]}_SDFHx1_0"
        inst = block.findInst(name)
        iterm = inst.findITerm("SE") if inst is not None else None
        if iterm is None or iterm.getNet() is None:
            raise RuntimeError(f"{name}/SE is not in the database or not connected")
        inst.setDoNotTouch(False)
        iterm.getNet().setDoNotTouch(False)
        iterm.disconnect()
        planted = f"{name}/SE disconnected"
    elif plant == "flops":
        flops = [inst for inst in spares if SPARE_NAME.match(inst.getName())[2] == FLOP]
        if len(flops) < 2:
            raise RuntimeError("the database holds fewer than two spare flops")
        for inst in flops[1:]:
            inst.setDoNotTouch(False)
            for iterm in inst.getITerms():
                if iterm.getNet() is not None:
                    iterm.getNet().setDoNotTouch(False)
            odb.dbInst.destroy(inst)
        planted = f"{len(flops) - 1} of {len(flops)} spare flops removed"

    cells = []
    spare_pins = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        box = inst.getBBox()
        cells.append([inst.getName(), master.getName(), (box.xMin() + box.xMax()) / 2.0 / dbu,
                      (box.yMin() + box.yMax()) / 2.0 / dbu, bool(inst.isPlaced())])
        if inst.getName().startswith("spare_"):
            spare_pins[inst.getName()] = [
                [iterm.getMTerm().getName(), iterm.getMTerm().getIoType(),
                 iterm.getNet().getName() if iterm.getNet() is not None else None]
                for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in supply]

    tie_nets = {}
    for net in block.getNets():
        if not net.getName().startswith("tie_"):
            continue
        tie_nets[net.getName()] = {
            "iterms": [[iterm.getInst().getName(), iterm.getMTerm().getName(), iterm.getMTerm().getIoType()]
                       for iterm in net.getITerms()],
            "bterms": [bterm.getName() for bterm in net.getBTerms()],
        }
    channels = [[box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
                for box in (blockage.getBBox() for blockage in block.getBlockages())]
    core = block.getCoreArea()
    Path(json_path).write_text(json.dumps({"cells": cells, "spare_pins": spare_pins, "tie_nets": tie_nets,
                                           "channels": channels, "planted": planted,
                                           "core": [core.xMin() / dbu, core.yMin() / dbu,
                                                    core.xMax() / dbu, core.yMax() / dbu]}))


def read_database(odb_path, plant=""):
    if not odb_path.exists():
        raise RuntimeError(f"{odb_path} is missing")
    with tempfile.TemporaryDirectory() as scratch:
        facts_path = Path(scratch) / "spares.json"
        environment = dict(os.environ, DBD_SPARE_EXTRACT=str(facts_path), DBD_SPARE_ODB=str(odb_path),
                           DBD_SPARE_PLANT=plant)
        command = ["openroad", "-python", "-exit", str(Path(__file__).resolve())]
        print(f"ran: {' '.join(command)} on {odb_path}" + (f" with the planted fault '{plant}'" if plant else ""))
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not facts_path.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise RuntimeError(f"could not read {odb_path} (openroad exit {result.returncode})")
        facts = json.loads(facts_path.read_text())
    if facts["planted"]:
        print(f"planted fault: {facts['planted']}")
    return facts


# CHECKS

class Checks:
    def __init__(self):
        self.failed = {}

    def item(self, name, problems, figure):
        shown = ", ".join(problems[:SHOWN]) + (f" and {len(problems) - SHOWN} more" if len(problems) > SHOWN else "")
        print(f"{'PASS' if not problems else 'FAIL'} {name}: {figure}" + (f"; {shown}" if problems else ""))
        if problems:
            self.failed[name] = problems


def expected_members():
    return {(short, index) for short, count in SPARE_MIX.items() for index in range(count)}


# The grid as the stage builds it: the core cut into columns and rows of
# about one pitch each. The bound stays the diagonal of the nominal pitch,
# and the built grid's own diagonal is printed beside it.
def grid_diagonal(core):
    width = core[2] - core[0]
    height = core[3] - core[1]
    columns = max(1, round(width / GRID_PITCH_UM))
    rows = max(1, round(height / GRID_PITCH_UM))
    return math.hypot(width / columns, height / rows), columns, rows


def check(facts, max_distance_um):
    checks = Checks()
    diagonal, columns, rows = grid_diagonal(facts["core"])
    if max_distance_um is None:
        max_distance_um = GRID_PITCH_UM * math.sqrt(2.0)
    print(f"grid of {columns} by {rows} over the core, cell diagonal {diagonal:.2f} um;"
          f" bound {max_distance_um:.2f} um")
    cells = {name: (master, x, y, placed) for name, master, x, y, placed in facts["cells"]}
    spare_pins = facts["spare_pins"]
    tie_nets = facts["tie_nets"]

    # NAMES AND MASTERS
    groups = defaultdict(dict)
    bad_names = []
    for name in sorted(spare_pins):
        match = SPARE_NAME.match(name)
        master, _, _, placed = cells[name]
        if match is None:
            bad_names.append(f"{name} does not read as spare_<group>_<master>_<index>")
            continue
        group, short, index = match[1], match[2], int(match[3])
        if master != short + SPARE_VT:
            bad_names.append(f"{name} is a {master}")
        if not placed:
            bad_names.append(f"{name} is not placed")
        groups[group][(short, index)] = name
    spare_count = len(spare_pins)
    checks.item("spare names and masters", bad_names,
                f"{spare_count} spare_* cells, each named by group, master and index, RVT and placed")
    if not groups:
        checks.item("spare groups", ["no spare group in the database"], "0 groups")
        return checks

    # GROUP MIX
    wanted = expected_members()
    incomplete = []
    for group, members in sorted(groups.items()):
        missing = sorted(f"{short}_{index}" for short, index in wanted - set(members))
        extra = sorted(f"{short}_{index}" for short, index in set(members) - wanted)
        if missing or extra:
            incomplete.append(f"{group} " + " ".join((["lacks " + " ".join(missing)] if missing else [])
                                                    + (["has extra " + " ".join(extra)] if extra else [])))
    complete = sorted(group for group in groups if set(groups[group]) == wanted)
    per_group = sum(SPARE_MIX.values())
    print(f"{len(groups)} groups, {len(complete)} complete: {' '.join(sorted(groups))}")
    print(f"{'master':22} {'a group':>7} {'groups':>7} {'cells':>7}")
    by_master = Counter(short for members in groups.values() for short, _ in members)
    holding = Counter(short for members in groups.values() for short in {short for short, _ in members})
    for short in list(SPARE_MIX) + sorted(set(by_master) - set(SPARE_MIX)):
        print(f"{short + SPARE_VT:22} {SPARE_MIX.get(short, 0):7d} {holding[short]:7d} {by_master[short]:7d}")
    print(f"{'total':22} {per_group:7d} {len(groups):7d} {sum(by_master.values()):7d}")
    checks.item("group mix", incomplete, f"{len(complete)} of {len(groups)} groups hold exactly the {per_group} cells")

    # TIE NETS
    tie_problems = []
    foreign = []
    for group in sorted(groups):
        net_name = f"tie_{group}"
        net = tie_nets.get(net_name)
        if net is None:
            tie_problems.append(f"{net_name} is missing")
            continue
        tie = f"spare_{group}_{TIE}_0"
        drivers = [f"{inst}/{pin}" for inst, pin, io in net["iterms"] if io != "INPUT"]
        if drivers != [f"{tie}/{TIE_OUTPUT}"]:
            tie_problems.append(f"{net_name} is driven by {' '.join(drivers) or 'nothing'}")
        for inst, pin, io in net["iterms"]:
            match = SPARE_NAME.match(inst)
            if match is None:
                foreign.append(f"{inst}/{pin} on {net_name}")
            elif match[1] != group:
                tie_problems.append(f"{inst}/{pin} of group {match[1]} is on {net_name}")
        foreign += [f"port {port} on {net_name}" for port in net["bterms"]]
    for net_name, net in sorted(tie_nets.items()):
        match = TIE_NET.match(net_name)
        if match is None or match[1] not in groups:
            tie_problems.append(f"{net_name} belongs to no group")
            foreign += [f"{inst}/{pin} on {net_name}" for inst, pin, _ in net["iterms"]
                        if not SPARE_NAME.match(inst)]
    checks.item("tie nets", tie_problems,
                f"{len(tie_nets)} tie_* nets, each driven by its own group's {TIE}/{TIE_OUTPUT} alone")
    checks.item("no other pin on a tie net", foreign,
                f"{len(foreign)} pins or ports of non-spare cells on tie nets")

    # SPARE PINS
    open_inputs = []
    connected_outputs = []
    inputs = outputs = 0
    for name, pins in sorted(spare_pins.items()):
        match = SPARE_NAME.match(name)
        if match is None or match[2] == TIE:
            continue
        for pin, io, net in pins:
            if io == "INPUT":
                inputs += 1
                if net != f"tie_{match[1]}":
                    open_inputs.append(f"{name}/{pin} on {net or 'no net'}")
            else:
                outputs += 1
                if net is not None:
                    connected_outputs.append(f"{name}/{pin} on {net}")
    checks.item("spare inputs on their tie net", open_inputs,
                f"{inputs} inputs, {inputs - len(open_inputs)} on their own group's tie net")
    checks.item("spare outputs open", connected_outputs,
                f"{outputs} outputs, {len(connected_outputs)} connected")

    # DISTANCE
    # A group's point is the centroid of its cells. Every placed logic cell
    # outside the groups is measured to the nearest complete group.
    points = {}
    for group in complete:
        members = [cells[name] for name in groups[group].values()]
        points[group] = (sum(cell[1] for cell in members) / len(members),
                         sum(cell[2] for cell in members) / len(members))
    logic = [(name, x, y) for name, (master, x, y, placed) in cells.items()
             if placed and not PHYSICAL_ONLY.match(master) and name not in spare_pins]
    if not points or not logic:
        checks.item("distance to a complete group", ["no complete group" if not points else "no placed logic cell"],
                    "not measured")
        return checks
    # Cells in the channels between the SRAM pairs, where no group may go,
    # are held to the channel's depth plus one grid pitch instead.
    channels = facts["channels"]
    channel_bound = max((box[3] - box[1] for box in channels), default=0.0) + GRID_PITCH_UM
    anchors = list(points.items())
    for label, bound, inside in (("open rows", max_distance_um, False), ("channels", channel_bound, True)):
        members = [cell for cell in logic
                   if any(box[0] <= cell[1] <= box[2] and box[1] <= cell[2] <= box[3] for box in channels) == inside]
        if not members:
            checks.item(f"distance to a complete group, {label}", [] if inside else ["no placed logic cell"],
                        "no placed logic cell")
            continue
        worst = (-1.0, None, None)
        beyond = 0
        for name, x, y in members:
            nearest = min(((x - px) ** 2 + (y - py) ** 2, group) for group, (px, py) in anchors)
            beyond += nearest[0] > bound ** 2
            if nearest[0] > worst[0]:
                worst = (nearest[0], name, nearest[1])
        distance = math.sqrt(worst[0])
        master, x, y, _ = cells[worst[1]]
        px, py = points[worst[2]]
        checks.item(f"distance to a complete group, {label}", [f"{beyond} cells beyond {bound:.2f} um"] if beyond else [],
                    f"largest {distance:.2f} um against at most {bound:.2f} um over {len(members)} placed logic"
                    f" cells, at {worst[1]} ({master}) at ({x:.2f}, {y:.2f}) um from group {worst[2]} at"
                    f" ({px:.2f}, {py:.2f}) um")

    # DISTANCE BY MASTER
    # The largest distance from a placed logic cell in the open rows to the
    # nearest spare of each master. The flop is held to its own bound,
    # because it alone may sit farther from its group's point.
    open_rows = [cell for cell in logic
                 if not any(box[0] <= cell[1] <= box[2] and box[1] <= cell[2] <= box[3] for box in channels)]
    print("largest distance from a placed logic cell in the open rows to the nearest spare of each master:")
    flop_item = None
    for short in SPARE_MIX:
        if short == TIE:
            continue
        spots = [(cells[name][1], cells[name][2]) for members in groups.values()
                 for (member, _), name in members.items() if member == short]
        if not spots or not open_rows:
            checks.item(f"distance to a spare {short}", [f"no spare {short}" if not spots else "no placed logic cell"],
                        "not measured")
            continue
        largest = max((min((x - sx) ** 2 + (y - sy) ** 2 for sx, sy in spots), name) for name, x, y in open_rows)
        print(f"  {short + SPARE_VT:22} {math.sqrt(largest[0]):6.2f} um at {largest[1]}")
        if short == FLOP:
            flop_bound = max_distance_um + FLOP_EXTRA_UM
            beyond = sum(min((x - sx) ** 2 + (y - sy) ** 2 for sx, sy in spots) > flop_bound ** 2
                         for _, x, y in open_rows)
            flop_item = ([f"{beyond} cells beyond {flop_bound:.2f} um"] if beyond else [],
                         f"largest {math.sqrt(largest[0]):.2f} um against at most {flop_bound:.2f} um"
                         f" ({max_distance_um:.2f} + {FLOP_EXTRA_UM:g}) at {largest[1]}")
    if flop_item is not None:
        checks.item("distance to a spare flop, open rows", *flop_item)
    return checks


def run(odb_path, max_distance_um):
    checks = check(read_database(odb_path), max_distance_um)
    failed = ", ".join(checks.failed)
    print(f"{'PASS' if not checks.failed else 'FAIL'} spare cells: "
          + (f"{len(checks.failed)} items failed ({failed})" if checks.failed else "every item passed"))
    return 0 if not checks.failed else 1


# SELF-TEST
# Each fault is planted in memory in its own read of the database and must
# fail its own item, whatever the other items give.

def selftest(odb_path, max_distance_um):
    faults = (("missing", "group mix", "a group without one NAND2xp5"),
              ("open", "spare inputs on their tie net", "a spare flop's SE input disconnected"),
              ("flops", "distance to a spare flop, open rows", "every spare flop but one removed"))
    caught = []
    for plant, item, label in faults:
        print(f"selftest: {label}")
        checks = check(read_database(odb_path, plant), max_distance_um)
        found = item in checks.failed
        print(f"selftest: '{item}' {'failed' if found else 'passed'}")
        caught.append(found)
    if not all(caught):
        print("selftest FAIL: a planted fault passed")
        return 1
    print("selftest PASS: every planted fault failed the check")
    return 0


def main():
    if "DBD_SPARE_EXTRACT" in os.environ:
        extract(os.environ["DBD_SPARE_ODB"], os.environ["DBD_SPARE_EXTRACT"], os.environ.get("DBD_SPARE_PLANT", ""))
        return 0
    parser = argparse.ArgumentParser(description="Checks the spare groups, their tie nets and their reach.")
    parser.add_argument("--odb", type=Path, required=True, help="database with the spare groups")
    # One grid pitch in x and in y, so that a cell in a grid square without a
    # group still reaches the group of a neighbouring square.
    parser.add_argument("--max-distance-um", type=float, default=None,
                        help="largest distance from a placed cell in the open rows to the nearest complete group"
                             f" (default {GRID_PITCH_UM * math.sqrt(2.0):.2f}, the diagonal of the {GRID_PITCH_UM:g} um grid)")
    parser.add_argument("--selftest", action="store_true", help="plant faults in memory and expect a FAIL")
    args = parser.parse_args()
    try:
        if args.max_distance_um is not None and args.max_distance_um <= 0.0:
            raise ValueError(f"--max-distance-um {args.max_distance_um} is not positive")
        if args.selftest:
            return selftest(args.odb, args.max_distance_um)
        return run(args.odb, args.max_distance_um)
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
