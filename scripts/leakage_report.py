#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
CLASSES = (("clock", "clock network"), ("flops", "flops"), ("hold", "hold buffers"),
           ("port", "port buffers"), ("other", "other logic"), ("total", "total"))
THRESHOLDS = ("LVT", "RVT", "SLVT")


def read_tsv(path):
    return [line.split("\t") for line in Path(path).read_text().splitlines() if line]


def timing(path):
    table = {row[0]: row[1:] for row in read_tsv(path)}
    columns = list(zip(table["mode"], table["corner"]))
    if len(columns) != 6:
        raise ValueError(f"{path}: expected six sessions")
    return {key: dict(zip(columns, values)) for key, values in table.items()}


def power(path):
    figures = {}
    label = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(idle|workload) power at TT \(mW\)", line)
        if match:
            label = match[1]
        match = re.match(r"^\s+standard cells\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)$", line)
        if match and label:
            figures[label] = [float(value) for value in match.groups()]
            label = None
        if re.match(r"^PASS idle power check", line):
            figures["verdict"] = "PASS"
    if set(figures) != {"idle", "workload", "verdict"}:
        raise ValueError(f"{path}: idle and workload standard-cell power and a PASS verdict not found")
    return figures


def clock(path):
    text = Path(path).read_text()
    patterns = {"skew": r"clk_core skew ([0-9.]+) ps", "insertion": r"clk_core insertion ([0-9.]+) ps",
                "clk_reg": r"clk_reg mean against clk_core mean (-?[0-9.]+) ps"}
    figures = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, text)
        if not match:
            raise ValueError(f"{path}: no {key} figure")
        figures[key] = float(match[1])
    if not re.search(r"^clock_skew: PASS$", text, re.M):
        raise ValueError(f"{path}: the clock check did not pass")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Writes the record of the leakage-recovery stage.")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    build = args.build
    try:
        before = json.loads((build / "before.json").read_text())
        after = json.loads((build / "after.json").read_text())
        swaps = read_tsv(build / "swaps.tsv")
        undone = read_tsv(build / "undone.tsv") if (build / "undone.tsv").read_text() else []
        time_before = timing(build / "timing_before" / "summary.tsv")
        time_after = timing(build / "timing_after" / "summary.tsv")
        power_before = power(build / "power_before.txt")
        power_after = power(build / "power_after.txt")
        clock_before = clock(build / "clock_before.txt")
        clock_after = clock(build / "clock_after.txt")
        stage = (build / "stage.txt").read_text()
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"leakage report: FAIL: {error}")
        return 1

    lines = []
    add = lines.append
    add("Release 1.2 leakage recovery")
    add(f"start:  {before['database']}")
    add(f"result: {after['database']}")
    add("")

    # TRIAL
    # Every cell that may be swapped, by its worst setup slack at SS in
    # functional mode before any swap, with the saving if all of them were.
    try:
        master_leakage = {row[0]: [float(value) for value in row[1:4]]
                          for row in read_tsv(build / "master_leakage.tsv")[1:]}
        candidates = read_tsv(build / "candidates.tsv")
        near = [row for row in read_tsv(build / "timing_before" / "func" / "SS" / "ends.tsv") if row[0] == "setup"]
    except (OSError, ValueError) as error:
        print(f"leakage report: FAIL: {error}")
        return 1
    edges = (20, 50, 100, 150, 200, 300, float("inf"))
    bins = {edge: [0, 0.0, 0.0, 0.0] for edge in edges}
    below = 0
    for name, old, new, slack in candidates:
        slack = float(slack)
        if slack < 20:
            below += 1
            continue
        edge = next(edge for edge in edges[1:] if slack < edge)
        bins[edge][0] += 1
        for index in range(3):
            bins[edge][index + 1] += (master_leakage[old][index] - master_leakage[new][index]) / 1000.0
    add("TRIAL ON RELEASE 1.1 (worst setup slack through each cell at SS, func; saving if every cell swapped, uW)")
    add(f"  setup endpoints within 20 ps: {len(near)}, with {len({inst for row in near for inst in row[3:]})} cells on their worst paths")
    add(f"  cells that may be swapped: {len(candidates)}; {below} of them under 20 ps keep their cells")
    add(f"  {'slack (ps)':14} {'cells':>7} {'SS':>9} {'TT':>9} {'FF':>9}")
    low = 20
    total = [0, 0.0, 0.0, 0.0]
    for edge in edges[1:]:
        count, *saving = bins[edge]
        label = f"{low} to {edge}" if edge != float("inf") else f"{low} and over"
        add(f"  {label:14} {count:7d} " + " ".join(f"{value:9.2f}" for value in saving))
        total = [a + b for a, b in zip(total, [count, *saving])]
        low = edge
    add(f"  {'all':14} {total[0]:7d} " + " ".join(f"{value:9.2f}" for value in total[1:]))
    add("")

    # SWAPS
    kinds = Counter(f"{row[1].rsplit('_', 1)[1]}->{row[2].rsplit('_', 1)[1]}" for row in swaps)
    if set(kinds) - {"SL->L", "L->R"}:
        print(f"leakage report: FAIL: swaps other than SL->L and L->R: {dict(kinds)}")
        return 1
    add("SWAPS")
    add(f"  {len(swaps)} cells swapped: {kinds['SL->L']} SLVT to LVT, {kinds['L->R']} LVT to RVT")
    add(f"  {len(undone)} swaps undone after the checks at every corner and mode")
    for line in stage.splitlines():
        add(f"  stage: {line}")
    add(f"  {'class':16} {'SLVT->LVT':>10} {'LVT->RVT':>10}")
    by_class = Counter()
    for key, name in CLASSES:
        down = before["thresholds"][key]["SLVT"] - after["thresholds"][key]["SLVT"]
        up = after["thresholds"][key]["RVT"] - before["thresholds"][key]["RVT"]
        by_class[key] = down + up
        add(f"  {name:16} {down:10d} {up:10d}")
    if by_class["total"] != len(swaps) or before["cells"]["total"] != after["cells"]["total"]:
        print("leakage report: FAIL: the threshold counts do not add up to the swap list")
        return 1
    add("")

    # LEAKAGE
    add("STANDARD-CELL LEAKAGE (uW, from the libraries' state-dependent leakage)")
    add(f"  {'class':16} " + " ".join(f"{corner + ' 1.1':>9} {corner + ' 1.2':>9}" for corner in CORNERS))
    for key, name in CLASSES:
        add(f"  {name:16} " + " ".join(f"{before['leakage_uw'][key][corner]:9.2f} {after['leakage_uw'][key][corner]:9.2f}"
                                       for corner in CORNERS))
    for corner in CORNERS:
        old = before["leakage_uw"]["total"][corner]
        new = after["leakage_uw"]["total"][corner]
        add(f"  {corner}: {old:.2f} to {new:.2f} uW, {100.0 * (old - new) / old:.1f}% less")
    add(f"  SRAM macros, not in the sum: {after['macros']['leakage_uw']:.1f} uW"
        f" (estimate, {after['macros']['view']})")
    add(f"  instances without Liberty, not in the sum: {after['no_liberty']['instances']}")
    add("")

    add("CELLS BY THRESHOLD")
    add(f"  {'':16} " + " ".join(f"{vt:>9}" for vt in THRESHOLDS))
    add("  release 1.1      " + " ".join(f"{before['thresholds']['total'][vt]:9d}" for vt in THRESHOLDS))
    add("  release 1.2      " + " ".join(f"{after['thresholds']['total'][vt]:9d}" for vt in THRESHOLDS))
    add("")

    # POWER
    add("STANDARD-CELL POWER AT TT (mW: internal, switching, leakage, total)")
    for label, name in (("idle", "idle"), ("workload", "full load")):
        for release, figures in (("1.1", power_before), ("1.2", power_after)):
            add(f"  {name:10} {release} " + " ".join(f"{value:9.4f}" for value in figures[label]))
    for release, figures in (("1.1", power_before), ("1.2", power_after)):
        add(f"  idle share {release}: {100.0 * figures['idle'][3] / figures['workload'][3]:.2f}% of full load")
    add("")

    # TIMING
    add("TIMING (ps; each mode and corner in its own session; shift with test_mode free)")
    add(f"  {'mode':6} {'corner':6} {'setup 1.1':>10} {'setup 1.2':>10} {'hold 1.1':>9} {'hold 1.2':>9}"
        f" {'<20 1.1':>8} {'<20 1.2':>8}")
    for column in time_after["mode"]:
        add(f"  {column[0]:6} {column[1]:6} {float(time_before['setup_ps'][column]):10.3f} {float(time_after['setup_ps'][column]):10.3f}"
            f" {float(time_before['hold_ps'][column]):9.3f} {float(time_after['hold_ps'][column]):9.3f}"
            f" {time_before['setup_within_20ps'][column]:>8} {time_after['setup_within_20ps'][column]:>8}")
    for key in ("unclocked_register_pins", "max_slew_violations", "max_capacitance_violations", "max_fanout_violations"):
        values = [int(value) for value in time_after[key].values()]
        add(f"  release 1.2 {key.replace('_', ' ')}: {max(values)} at worst over the six sessions")
    add("")

    # CLOCK
    add("CLOCK (ps, slow corner)")
    for key, name in (("skew", "clk_core skew"), ("insertion", "clk_core insertion"), ("clk_reg", "clk_reg mean against clk_core")):
        add(f"  {name:32} {clock_before[key]:7.1f} {clock_after[key]:7.1f}")

    args.out.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
