#!/usr/bin/env python3
"""Times the paths between clk_core and clk_reg and gives the arrival window of clk_reg."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("SS", "FF")
PAIRS = (("clk_core", "clk_reg"), ("clk_reg", "clk_core"))
LINE = re.compile(r"^window (\S+) (\S+) (\S+) (setup|hold) (-?\d+\.\d) (\S+)$")


def time_corner(args, corner, log):
    env = dict(os.environ, DBD_IN=str(args.odb), DBD_SPEF=str(args.spef), DBD_SDC=str(args.sdc),
               DBD_CORNER=corner, DBD_THREADS=str(args.threads))
    if args.platform:
        env["DBD_PLATFORM"] = str(args.platform)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "clock_window.tcl")],
                            env=env, capture_output=True, text=True, timeout=3600)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"{corner}: openroad exited {result.returncode} (see {log})")
    figures = {}
    for line in result.stdout.splitlines():
        match = LINE.match(line)
        if match:
            figures[match.group(2), match.group(3), match.group(4)] = (float(match.group(5)), match.group(6))
    wanted = [(launch, capture, check) for launch, capture in PAIRS for check in ("setup", "hold")]
    missing = [key for key in wanted if key not in figures]
    if missing:
        raise RuntimeError(f"{corner}: no figure for {missing} (see {log})")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow/constraints/dbd_func.sdc")
    parser.add_argument("--platform", type=Path, help="updated platform, for the databases after the kit update")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--selftest", action="store_true",
                        help="declare the clocks asynchronous in a copy of the constraints and expect a FAIL")
    args = parser.parse_args()

    if args.selftest:
        planted = args.out.with_suffix(".selftest.sdc")
        planted.parent.mkdir(parents=True, exist_ok=True)
        planted.write_text(args.sdc.read_text() + "\nset_clock_groups -asynchronous -group clk_core -group clk_reg\n")
        print(f"planted fault: clk_core and clk_reg asynchronous in {planted}")
        args.sdc = planted
        args.out = args.out.with_suffix(".selftest.txt")
        status = window(args)
        print("clock window selftest: " + ("PASS, the check failed on the planted fault" if status else
                                           "FAIL, the check passed on the planted fault"))
        return 0 if status else 1
    return window(args)


def window(args):
    for path in (args.odb, args.spef, args.sdc):
        if not path.is_file():
            print(f"clock window: FAIL, {path} not found")
            return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    try:
        figures = {corner: time_corner(args, corner, args.out.with_suffix(f".{corner}.log")) for corner in CORNERS}
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"clock window: FAIL, {error}")
        return 1

    lines = [f"database {args.odb}", f"parasitics {args.spef}", f"constraints {args.sdc}", ""]
    lines.append("paths                  corner  setup (ps)  hold (ps)  worst setup end, worst hold end")
    for launch, capture in PAIRS:
        for corner in CORNERS:
            setup, setup_end = figures[corner][launch, capture, "setup"]
            hold, hold_end = figures[corner][launch, capture, "hold"]
            lines.append(f"{launch} to {capture:9s} {corner:6s} {setup:+10.1f} {hold:+10.1f}  {setup_end}, {hold_end}")

    # A late clk_reg edge adds its delay to the hold of clk_core to clk_reg
    # paths and to the setup of clk_reg to clk_core paths, an early one to
    # the other two.
    late = min(min(figures[corner]["clk_core", "clk_reg", "hold"][0],
                   figures[corner]["clk_reg", "clk_core", "setup"][0]) for corner in CORNERS)
    early = min(min(figures[corner]["clk_core", "clk_reg", "setup"][0],
                    figures[corner]["clk_reg", "clk_core", "hold"][0]) for corner in CORNERS)
    lines.append("")
    lines.append(f"window clk_reg at most {late:.1f} ps after clk_core and at most {early:.1f} ps before it")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
