#!/usr/bin/env python3
"""Checks an edited database by the next-state functions of its registers, against the resynthesized RTL."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from failsafe_cone import FLOW_HOME, Failure, Netlist, read_liberty, register_functions  # noqa: E402

SPARE_PREFIX = "spare_"


def functional(functions):
    return {key: value for key, value in functions.items() if not value[0].startswith(SPARE_PREFIX)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", type=Path, required=True, help="database before the edit, as dumped")
    parser.add_argument("--new", type=Path, required=True, help="resynthesized netlist, as dumped")
    parser.add_argument("--edited", type=Path, required=True, help="database after the edit, as dumped")
    parser.add_argument("--liberty", type=Path, default=FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM")
    parser.add_argument("--registers", type=Path, help="list of the changed registers to write, for their timing")
    args = parser.parse_args()
    try:
        cells = read_liberty(args.liberty)
        start = functional(register_functions(Netlist(args.start, cells)))
        new = register_functions(Netlist(args.new, cells))
        edited = functional(register_functions(Netlist(args.edited, cells)))
        print(f"registers: {len(start)} before the edit, {len(new)} resynthesized, {len(edited)} after the edit")
        if set(start) != set(new) or set(edited) != set(new):
            missing = sorted((set(new) ^ set(start)) | (set(new) ^ set(edited)))
            raise Failure(f"the register names differ: {' '.join(missing[:10])}")

        # The change must be needed, and the edit must make it and nothing else.
        needed = sorted(key for key in new if start[key][1:] != new[key][1:])
        wrong = sorted(key for key in new if edited[key][1:] != new[key][1:])
        for key in needed:
            print(f"changed by the RTL: {key}")
        if not needed:
            raise Failure("the resynthesized netlist changes no register, so the edit has nothing to do")
        if wrong:
            for key in wrong[:20]:
                print(f"differs from the RTL after the edit: {key}")
            raise Failure(f"{len(wrong)} registers differ from the resynthesized netlist after the edit")
        if args.registers:
            args.registers.write_text("".join(f"register\t{edited[key][0]}\n" for key in needed))
        print(f"edit check: PASS, {len(needed)} registers changed, every register as resynthesized")
    except (Failure, OSError, KeyError) as error:
        print(f"edit check: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
