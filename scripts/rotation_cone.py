#!/usr/bin/env python3
"""Works out the release 1.4 netlist edit on the release 1.3 database, as the release 1.1 edit does."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import failsafe_cone  # noqa: E402
from failsafe_cone import FLOW_HOME, Edit, Failure, Netlist, cone_cells, read_liberty, register_functions  # noqa: E402

# The release 1.1 edit named its cells failsafe_N, which the database
# still holds.
failsafe_cone.PREFIX = "rotation_"
SPARE_PREFIX = "spare_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", type=Path, required=True, help="release 1.1 synthesized netlist, as dumped")
    parser.add_argument("--new", type=Path, required=True, help="release 1.4 synthesized netlist, as dumped")
    parser.add_argument("--database", type=Path, required=True, help="release 1.3 database, as dumped")
    parser.add_argument("--liberty", type=Path, default=FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM")
    parser.add_argument("--out", type=Path, required=True, help="edit to write")
    args = parser.parse_args()
    try:
        cells = read_liberty(args.liberty)
        frozen = Netlist(args.frozen, cells)
        new = Netlist(args.new, cells)
        database = Netlist(args.database, cells)
        before = register_functions(frozen)
        after = register_functions(new)
        # The spare flops of release 1.3 are tied off and in no netlist.
        placed = {key: value for key, value in register_functions(database).items()
                  if not value[0].startswith(SPARE_PREFIX)}
        print(f"registers: {len(before)} release 1.1, {len(after)} release 1.4, {len(placed)} in the database"
              " without the spare flops")

        # CHANGED REGISTERS
        removed = sorted(set(before) - set(after))
        added = sorted(set(after) - set(before))
        changed = sorted(key for key in set(before) & set(after) if before[key][1:] != after[key][1:])
        if removed or added:
            raise Failure(f"the change removes or adds registers: {' '.join(removed + added)}")
        for key in changed:
            how = [part for part, index in (("next state", 1), ("clock", 2)) if before[key][index] != after[key][index]]
            print(f"changed: {key} ({', '.join(how)})")
            if before[key][2] != after[key][2]:
                raise Failure(f"{key} changes its clock, which the edit cannot do")
        if not changed:
            raise Failure("no register changed")

        # The database must hold the release 1.1 logic, or a match by
        # signature means nothing.
        differ = sorted(key for key in before if key not in placed or placed[key][1:] != before[key][1:])
        print(f"database against the release 1.1 netlist: {len(before) - len(differ)} registers alike,"
              f" {len(differ)} differ")
        if differ or len(placed) != len(before):
            raise Failure(f"the database differs from the release 1.1 netlist: {' '.join(differ[:10])}")

        # EDIT
        edit = Edit(new, database)
        roots = {key: edit.resolve(new.pins[after[key][0]]["D"], database.locations[placed[key][0]])
                 for key in changed}
        print(f"edit: {len(edit.cells)} new cells, {len(edit.matched)} nets of the new netlist found in the database")
        lines = [f"# edit of {args.database} from {args.new}, by scripts/rotation_cone.py"]
        for entry in edit.cells:
            pins = [f"{pin}={reference}" for pin, reference in entry["inputs"]]
            lines.append("\t".join(["cell", entry["name"], entry["master"], *pins,
                                    f"{entry['output'][0]}=new:{entry['output'][1]}", f"# {entry['source']}"]))
        for key in changed:
            lines.append("\t".join(["register", placed[key][0], f"D={roots[key]}"]))

        # FIGURES
        full = set()
        for key in changed:
            full |= cone_cells(new, new.pins[after[key][0]]["D"])
        old = set()
        for key in changed:
            old |= cone_cells(database, database.pins[placed[key][0]]["D"])
        figures = {"changed_registers": len(changed), "added_registers": 0,
                   "new_cone_cells": len(full), "database_cone_cells": len(old), "edit_cells": len(edit.cells)}
        for name, value in figures.items():
            lines.append(f"# {name} {value}")
            print(f"{name} {value}")
        for net, found in sorted(edit.matched.items()):
            lines.append(f"# match {net} {found}")
        args.out.write_text("\n".join(lines) + "\n")
        print(f"edit written to {args.out}")
    except (Failure, OSError, KeyError) as error:
        print(f"FAIL cannot work out the edit: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
