#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module (\S+)\s*\(.*?^endmodule$", re.M | re.S)
ATTRIBUTE = re.compile(r"^\s*\(\*.*?\*\)\s*\n", re.M)
CELL = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


# Attributes carry the source paths, which differ for a copy.
def modules(path):
    text = ATTRIBUTE.sub("", path.read_text())
    found = {match.group(1): match.group(0) for match in MODULE.finditer(text)}
    if not found:
        raise ValueError(f"{path} holds no module")
    return found


def cell_counts(body):
    counts = {}
    for kind, _ in CELL.findall(body):
        if kind not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[kind] = counts.get(kind, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Compares two hierarchical netlists module by module.")
    parser.add_argument("--frozen", type=Path, required=True)
    parser.add_argument("--new", type=Path, required=True)
    parser.add_argument("--expect", nargs="*", default=None,
                        help="the modules that may differ; any other difference fails")
    args = parser.parse_args()
    try:
        before = modules(args.frozen)
        after = modules(args.new)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot compare: {error}")
        return 1

    differ = []
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            differ.append(name)
            print(f"{name}: only in {'the new' if name in after else 'the frozen'} netlist")
            continue
        if before[name] == after[name]:
            continue
        differ.append(name)
        old = sum(cell_counts(before[name]).values())
        new = sum(cell_counts(after[name]).values())
        print(f"{name}: differs, {old} cells frozen, {new} new")
    same = len(set(before) & set(after)) - len([name for name in differ if name in before and name in after])
    print(f"{same} modules identical, {len(differ)} differ: {' '.join(differ) or 'none'}")
    if args.expect is not None:
        unexpected = sorted(set(differ) - set(args.expect))
        if unexpected:
            print(f"FAIL modules differ beyond {' '.join(args.expect)}: {' '.join(unexpected)}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
