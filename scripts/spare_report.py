#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from leakage_report import clock, power, read_tsv, timing  # noqa: E402

CORNERS = ("SS", "TT", "FF")
SPARE_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_([A-Za-z0-9]+)_([0-9]+)$")


def edit_summary(path):
    figures = {}
    swaps = []
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "swapped":
            swaps.append(value.split())
        else:
            figures[key] = value
    for key in ("groups", "groups_moved", "cells_added", "cells_removed", "cells_resized", "cells_moved",
                "tie_nets", "nets_with_changed_pins", "route_markers", "farthest_cell_um"):
        if key not in figures:
            raise ValueError(f"{path}: no {key}")
    return figures, swaps


def def_locations(path):
    """Placed components of a DEF as name: (x, y) in DEF units, and the units."""
    locations = {}
    units = None
    inside = False
    pattern = re.compile(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line.strip())
                if match and not match[2].startswith(("FILLER", "DECAP", "TAPCELL")):
                    locations[match[1].replace("\\", "")] = (int(match[4]), int(match[5]))
    if units is None or not locations:
        raise ValueError(f"{path}: no units or no placed components")
    return locations, units


def main():
    parser = argparse.ArgumentParser(description="Writes the record of the spare-cell stage.")
    parser.add_argument("--build", required=True, type=Path, help="build folder of release 1.3")
    parser.add_argument("--before", required=True, type=Path, help="build folder of release 1.2")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    build = args.build
    try:
        edit, swaps = edit_summary(build / "spare_edit.txt")
        spares = read_tsv(build / "spare_map.tsv")[1:]
        moved = read_tsv(build / "spare_moved.tsv") if (build / "spare_moved.tsv").read_text() else []
        masters = {row[0]: [float(value) for value in row[1:]] for row in read_tsv(args.before / "master_leakage.tsv")[1:]}
        leakage_before = json.loads((args.before / "after.json").read_text())["leakage_uw"]["total"]
        leakage_after = json.loads((build / "after.json").read_text())["leakage_uw"]["total"]
        power_before = power(args.before / "power_after.txt")
        power_after = power(build / "power_after.txt")
        clock_before = clock(args.before / "clock_after.txt")
        clock_after = clock(build / "clock_after.txt")
        time_before = timing(build / "timing_before" / "summary.tsv")
        time_after = timing(build / "timing_after" / "summary.tsv")
        locations, units = def_locations(build / "6_spare.def")
        slacks = {row[0]: float(row[2]) for row in read_tsv(build / "timing_after" / "func" / "SS" / "insts.tsv")}
    except (OSError, ValueError, KeyError) as error:
        print(f"spare report: {error}")
        return 1

    lines = []
    add = lines.append
    add("RELEASE 1.3 SPARE CELLS")
    add("")

    # GROUPS
    by_master = Counter()
    by_group = Counter()
    spare_leakage = [0.0, 0.0, 0.0]
    for instance, master, group, *_ in spares:
        match = SPARE_NAME.match(instance)
        if not match or match[1] != group:
            print(f"spare report: cannot read spare instance {instance}")
            return 1
        by_master[master] += 1
        by_group[group] += 1
        if master not in masters:
            print(f"spare report: no leakage figure for {master}")
            return 1
        for index in range(3):
            spare_leakage[index] += masters[master][index] / 1000.0
    add(f"groups {edit['groups']}, spare and tie cells {len(spares)}, tie nets {edit['tie_nets']}")
    add(f"cells per group {min(by_group.values())} to {max(by_group.values())}")
    for master, count in sorted(by_master.items()):
        add(f"  {master:28} {count:5}")
    distance, cell, group = edit["farthest_cell_um"].split()
    add(f"farthest standard cell from its nearest group: {distance} um ({cell}, group {group})")
    add(f"groups moved: {len(moved)}")
    for row in moved:
        add(f"  {row[0]}: {row[1]}")
    add("")

    # CHANGES
    add("CHANGES AGAINST RELEASE 1.2")
    for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_with_changed_pins", "route_markers"):
        add(f"  {key.replace('_', ' '):26} {edit[key]}")
    for name, before, after in swaps:
        add(f"  {name}: {before} back to {after}")
    add("")

    # LEAKAGE AND POWER
    add("LEAKAGE (uW, standard cells)")
    add(f"  {'corner':6} {'release 1.2':>12} {'release 1.3':>12} {'change':>9} {'spares':>9}")
    for index, corner in enumerate(CORNERS):
        add(f"  {corner:6} {leakage_before[corner]:12.3f} {leakage_after[corner]:12.3f}"
            f" {leakage_after[corner] - leakage_before[corner]:9.3f} {spare_leakage[index]:9.3f}")
    idle_before = power_before["idle"][-1]
    idle_after = power_after["idle"][-1]
    load_after = power_after["workload"][-1]
    add(f"idle power at TT, standard cells: {idle_before:.4f} mW in release 1.2, {idle_after:.4f} mW in release 1.3"
        f" ({100.0 * idle_after / load_after:.2f}% of the workload's {load_after:.4f} mW)")
    add("")

    # TIMING
    add("TIMING (ps; each mode and corner in its own session; shift with test_mode free)")
    add(f"  {'mode':6} {'corner':6} {'setup 1.2':>10} {'setup 1.3':>10} {'hold 1.2':>9} {'hold 1.3':>9}"
        f" {'slew 1.2':>9} {'slew 1.3':>9}")
    for column in time_after["mode"]:
        add(f"  {column[0]:6} {column[1]:6} {float(time_before['setup_ps'][column]):10.3f} {float(time_after['setup_ps'][column]):10.3f}"
            f" {float(time_before['hold_ps'][column]):9.3f} {float(time_after['hold_ps'][column]):9.3f}"
            f" {float(time_before['worst_slew_ps'][column]):9.2f} {float(time_after['worst_slew_ps'][column]):9.2f}")
    for key in ("unclocked_register_pins", "constant_clock_pins", "max_slew_violations", "max_capacitance_violations",
                "max_fanout_violations"):
        values = [int(value) for value in time_after[key].values()]
        add(f"  release 1.3 {key.replace('_', ' ')}: {max(values)} at worst over the six sessions")
    add("")

    # SLACK NEAR EACH GROUP
    # The worst setup slack through any cell within reach of the group's
    # centroid, in functional mode at the slow corner, for a fix that would
    # use an RVT spare there.
    reach_um = 8.0
    # The spare flop may sit farther out than the rest of its group, so it
    # gets its own place and slack.
    add(f"SETUP SLACK NEAR EACH GROUP AND ITS FLOP (ps, func at SS, worst cell within {reach_um:g} um of the group"
        f" centroid and of the spare flop)")
    members = {}
    flops = {}
    for instance, master, group, x_um, y_um, *_ in spares:
        members.setdefault(group, []).append((float(x_um), float(y_um)))
        if master.startswith("SDFHx1"):
            flops[group] = (float(x_um), float(y_um))
    cells = [(x / units, y / units, slacks[name]) for name, (x, y) in locations.items()
             if name in slacks and not name.startswith("spare_")]

    def worst_near(px, py):
        near = [slack for x, y, slack in cells if (x - px) ** 2 + (y - py) ** 2 <= reach_um ** 2]
        return (f"{min(near):9.1f}" if near else f"{'none':>9}") + f" ({len(near):4d} cells)"

    add(f"  {'group':6} {'centroid (um)':>16} {'slack':>9} {'':12} {'flop (um)':>16} {'from centroid':>14} {'slack':>9}")
    farthest_flop = (0.0, None)
    for group in sorted(members):
        points = members[group]
        cx = sum(point[0] for point in points) / len(points)
        cy = sum(point[1] for point in points) / len(points)
        if group not in flops:
            print(f"spare report: group {group} has no spare flop")
            return 1
        fx, fy = flops[group]
        offset = math.hypot(fx - cx, fy - cy)
        farthest_flop = max(farthest_flop, (offset, group))
        add(f"  {group:6} {cx:7.2f} {cy:8.2f} {worst_near(cx, cy)} {fx:7.2f} {fy:8.2f} {offset:14.2f} {worst_near(fx, fy)}")
    add(f"  farthest spare flop from its group centroid: {farthest_flop[0]:.2f} um (group {farthest_flop[1]})")
    add("")

    # CLOCK
    add("CLOCK (ps, slow corner)")
    for key, name in (("skew", "clk_core skew"), ("insertion", "clk_core insertion"), ("clk_reg", "clk_reg mean against clk_core")):
        add(f"  {name:32} {clock_before[key]:7.1f} {clock_after[key]:7.1f}")

    args.out.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
