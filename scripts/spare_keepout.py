#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def main():
    parser = argparse.ArgumentParser(description="Nets and cells that spare groups and tie wires keep away from.")
    parser.add_argument("--timing", type=Path, required=True, help="timing folder of the start database")
    parser.add_argument("--setup-ps", type=float, default=10.0)
    parser.add_argument("--slew-margin-ps", type=float, default=5.0)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    nets = {}
    cells = {}
    for mode in MODES:
        for corner in CORNERS:
            where = args.timing / mode / corner
            for name in ("ends.tsv", "near_slew.tsv", "summary.tsv"):
                if not (where / name).exists():
                    sys.exit(f"spare keep-out: {where / name} is missing")
            for line in (where / "ends.tsv").read_text().splitlines():
                kind, pin, slack, *insts = line.split("\t")
                if kind != "setup" or float(slack) >= args.setup_ps:
                    continue
                for inst in insts:
                    cells.setdefault(inst, f"on the setup path to {pin}, {slack} ps in {mode} at {corner}")
            for line in (where / "near_slew.tsv").read_text().splitlines():
                fields = line.split("\t")
                if len(fields) != 3:
                    sys.exit(f"spare keep-out: cannot read {where / 'near_slew.tsv'}: {line}")
                pin, slew, net = fields
                nets.setdefault(net, f"slew {slew} ps at {pin} in {mode} at {corner}")

    lines = [f"net\t{name}\t{reason}" for name, reason in sorted(nets.items())]
    lines += [f"cell\t{name}\t{reason}" for name, reason in sorted(cells.items())]
    args.out.write_text("".join(line + "\n" for line in lines))
    print(f"spare keep-out: {len(nets)} nets within {args.slew_margin_ps:g} ps of the slew limit, "
          f"{len(cells)} cells on setup paths within {args.setup_ps:g} ps")


if __name__ == "__main__":
    main()
