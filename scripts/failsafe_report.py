#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_timing(path):
    rows, worst = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("to", "from"):
            rows[(fields[0], fields[1])] = dict(zip(fields[2::2], fields[3::2]))
        elif fields[0] == "worst":
            worst = dict(zip(fields[2::2], fields[3::2]))
    if not worst:
        raise ValueError(f"{path} has no worst slack line")
    return rows, worst


def read_summary(path):
    figures, lines = {}, []
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key in ("rewired", "stitched"):
            lines.append(f"{key} {value}")
        else:
            figures[key] = value
    return figures, lines


def main():
    parser = argparse.ArgumentParser(description="Writes the record of the release 1.1 functional ECO.")
    parser.add_argument("--patch", type=Path, required=True)
    parser.add_argument("--edit", type=Path, required=True, help="netlist edit")
    parser.add_argument("--summary", type=Path, required=True, help="figures of the ECO stage")
    parser.add_argument("--before", type=Path, nargs=2, required=True, help="functional and shift timing before")
    parser.add_argument("--after", type=Path, nargs=2, required=True, help="functional and shift timing after")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--title", default="Release 1.1 functional ECO on the kit-update ECO database")
    args = parser.parse_args()
    try:
        patch_lines = len(args.patch.read_text().splitlines())
        edit = {}
        registers, flops = [], []
        for line in args.edit.read_text().splitlines():
            fields = line.split("\t")
            if line.startswith("# ") and len(line.split()) == 3:
                edit[line.split()[1]] = line.split()[2]
            elif fields[0] == "register":
                registers.append(fields[1])
            elif fields[0] == "flop":
                flops.append(fields[1])
        figures, connections = read_summary(args.summary)
        timing = [(read_timing(before), read_timing(after)) for before, after in zip(args.before, args.after)]
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot write the record: {error}")
        return 1

    out = [args.title,
           "Parasitics from the updated extraction rules, setup at SS and hold at FF, slack in ps",
           "",
           f"patch {args.patch}: {patch_lines} lines",
           f"changed registers {edit.get('changed_registers')}: {' '.join(registers)}",
           f"new registers {edit.get('added_registers')}: {' '.join(flops)}",
           f"cones of those registers: {edit.get('new_cone_cells')} cells in the resynthesized netlist,"
           f" {edit.get('database_cone_cells')} in the database before the edit",
           f"cells added {figures.get('cells_added')} ({edit.get('edit_cells')} logic, {len(flops)} flop{'s' if len(flops) != 1 else ''}),"
           f" removed {figures.get('cells_removed')} ({figures.get('cells_swept')} swept),"
           f" changed {figures.get('cells_rewired')} (pins rejoined), resized {figures.get('cells_resized')},"
           f" moved {figures.get('cells_moved')}",
           f"nets rerouted {figures.get('nets_rerouted')} ({figures.get('neighbour_nets')} of them on neighbouring cells),"
           f" detailed-route markers {figures.get('route_markers')} (attempt {figures.get('route_attempts')})",
           f"banned instances {figures.get('banned_instances')}",
           *connections,
           ""]
    for mode, ((before_rows, before_worst), (after_rows, after_worst)) in zip(("func", "shift"), timing):
        out.append(f"{mode} mode")
        out.append(f"  {'path':64s} {'setup before':>13s} {'after':>8s} {'hold before':>12s} {'after':>8s}")
        for key in after_rows:
            before = before_rows.get(key, {})
            after = after_rows[key]
            out.append(f"  {key[0] + ' ' + key[1]:64s} {before.get('setup_SS', 'absent'):>13s} {after['setup_SS']:>8s}"
                       f" {before.get('hold_FF', 'absent'):>12s} {after['hold_FF']:>8s}")
        out.append("")
        out.append(f"  {'worst slack of the design':64s} {'before':>13s} {'after':>8s}")
        for name in ("setup_SS", "hold_FF", "setup_FF", "hold_SS"):
            out.append(f"  {name.replace('_', ' at '):64s} {before_worst.get(name, ''):>13s} {after_worst.get(name, ''):>8s}")
        out.append("")
    args.out.write_text("\n".join(out))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
