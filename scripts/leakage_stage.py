#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SETUP_MARGIN_PS = 20.0
ROUNDS = 4


# SESSIONS

def openroad(script, env, log, threads):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    with open(log, "w") as stream:
        status = subprocess.run(command, env={**os.environ, **env}, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise RuntimeError(f"{script.name} failed ({log}):\n" + "\n".join(tail))


def time_all(args, odb, spef, out_dir, dump):
    """Times both modes at the three corners, one session each."""
    threads = max(1, args.threads // 4)
    out_dir.mkdir(parents=True, exist_ok=True)

    def one(job):
        mode, corner = job
        env = {"DBD_IN": str(odb), "DBD_SPEF": str(spef), "DBD_SDC": str(args.flow / f"constraints/dbd_{mode}.sdc"),
               "DBD_MODE": mode, "DBD_CORNER": corner, "DBD_OUT": str(out_dir / mode / corner),
               "DBD_THREADS": str(threads), "DBD_PLATFORM": str(args.platform)}
        if dump:
            env["DBD_DUMP"] = "1"
        openroad(args.flow / "leakage_sta.tcl", env, out_dir / f"{mode}_{corner}.log", threads)

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        list(pool.map(one, jobs))


def read_tsv(path):
    return [line.split("\t") for line in Path(path).read_text().splitlines() if line]


def summary(path):
    return {row[0]: row[1] for row in read_tsv(path)}


# CHECKS AFTER THE SWAPS
# Returns the swaps to undo and the reasons, from one set of sessions.

def failures(out_dir, swaps):
    undo = {}
    for mode in MODES:
        for corner in CORNERS:
            where = out_dir / mode / corner
            figures = summary(where / "summary.tsv")
            if int(figures["unclocked_register_pins"]) != 0:
                raise RuntimeError(f"{where}: unclocked registers")
            if corner == "SS":
                for name, master, setup, hold in read_tsv(where / "insts.tsv"):
                    if name in swaps and float(setup) < SETUP_MARGIN_PS:
                        undo.setdefault(name, f"setup {setup} ps in {mode} at {corner}")
            for row in read_tsv(where / "ends.tsv"):
                kind, pin, slack, *insts = row
                if kind != "hold":
                    continue
                endpoint = insts[0] if insts else ""
                if endpoint not in swaps:
                    raise RuntimeError(f"hold fails at {pin} ({slack} ps, {mode} at {corner}) "
                                       "and its capture register was not swapped")
                undo.setdefault(endpoint, f"hold {slack} ps at {pin} in {mode} at {corner}")
            violations = sum(int(figures[key]) for key in
                             ("max_slew_violations", "max_capacitance_violations", "max_fanout_violations"))
            listed = read_tsv(where / "electrical.tsv")
            if bool(violations) != bool(listed):
                raise RuntimeError(f"{where}: {violations} electrical violations counted, {len(listed)} listed")
            for row in listed:
                pin, *drivers = row
                swapped = [driver for driver in drivers if driver in swaps]
                if not swapped:
                    raise RuntimeError(f"electrical limit broken at {pin} ({mode} at {corner}) without a swapped driver")
                for driver in swapped:
                    undo.setdefault(driver, f"electrical limit at {pin} in {mode} at {corner}")
    return undo


# TIMING ONLY
# The figures of one database, with a table of both modes at every corner.

def time_only(args):
    time_all(args, args.start, args.spef, args.work, dump=True)
    table = {}
    for mode in MODES:
        for corner in CORNERS:
            for key, value in summary(args.work / mode / corner / "summary.tsv").items():
                table.setdefault(key, []).append(value)
    if table.get("mode") != [mode for mode in MODES for corner in CORNERS]:
        raise RuntimeError(f"{args.work}: incomplete summaries")
    text = "".join("\t".join([key] + values) + "\n" for key, values in table.items())
    (args.work / "summary.tsv").write_text(text)
    print(text, end="")
    unclocked = [int(value) for value in table["unclocked_register_pins"]]
    return 1 if any(unclocked) else 0


# SELF-TEST
# A shift session that holds test_mode at 1 leaves the gated flops
# unclocked, and the unclocked-register check must stop it.

def selftest(args):
    args.work.mkdir(parents=True, exist_ok=True)
    env = {"DBD_IN": str(args.start), "DBD_SPEF": str(args.spef), "DBD_SDC": str(args.flow / "constraints/dbd_shift.sdc"),
           "DBD_MODE": "shift", "DBD_CORNER": "SS", "DBD_OUT": str(args.work / "shift_held"),
           "DBD_THREADS": str(args.threads), "DBD_PLATFORM": str(args.platform), "DBD_HOLD_TEST_MODE": "1"}
    log = args.work / "shift_held.log"
    try:
        openroad(args.flow / "leakage_sta.tcl", env, log, args.threads)
    except RuntimeError:
        for line in log.read_text().splitlines():
            if line.startswith("Error: ") and "unclocked register pins in shift at SS" in line:
                print(f"unclocked-register self-test: PASS, the session with test_mode held at 1 stopped: {line[7:]}")
                return 0
        print("unclocked-register self-test: FAIL, the session stopped for another reason")
        return 1
    print("unclocked-register self-test: FAIL, the session with test_mode held at 1 passed")
    return 1


# A functional flop whose clock pin is held at 0 must stop the session,
# because only a spare flop's clock may be constant.

def selftest_tied_clock(args):
    args.work.mkdir(parents=True, exist_ok=True)
    flop = "u_ingest/beat_valid$_DFF_P_"
    env = {"DBD_IN": str(args.start), "DBD_SPEF": str(args.spef), "DBD_SDC": str(args.flow / "constraints/dbd_func.sdc"),
           "DBD_MODE": "func", "DBD_CORNER": "SS", "DBD_OUT": str(args.work / "clock_tied"),
           "DBD_THREADS": str(args.threads), "DBD_PLATFORM": str(args.platform), "DBD_TIE_CLOCK": flop}
    log = args.work / "clock_tied.log"
    try:
        openroad(args.flow / "leakage_sta.tcl", env, log, args.threads)
    except RuntimeError:
        for line in log.read_text().splitlines():
            if line.startswith("Error: constant clock pin on a register that is not a spare flop") and flop in line:
                print(f"constant-clock self-test: PASS, the session with the clock of {flop} tied stopped: {line[7:]}")
                return 0
        print("constant-clock self-test: FAIL, the session stopped for another reason")
        return 1
    print("constant-clock self-test: FAIL, the session with a functional flop's clock tied passed")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Threshold swaps on a routed database, checked at every corner and mode.")
    parser.add_argument("--start", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--before", type=Path, help="timing folder of the start database")
    parser.add_argument("--pairs", type=Path)
    parser.add_argument("--master-leakage", type=Path)
    parser.add_argument("--flow", required=True, type=Path, help="run-time copy of flow/")
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--time-only", action="store_true")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return max(selftest(args), selftest_tied_clock(args))
    if args.time_only:
        return time_only(args)
    if None in (args.before, args.pairs, args.master_leakage, args.out):
        raise RuntimeError("--before, --pairs, --master-leakage and --out are needed")

    work = args.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Slow-corner leakage column of the per-master table.
    leakage = work / "master_leakage_ss.tsv"
    rows = read_tsv(args.master_leakage)
    if rows[0][:2] != ["master", "SS_nW"]:
        raise RuntimeError(f"{args.master_leakage}: unexpected header {rows[0]}")
    leakage.write_text("".join(f"{row[0]}\t{row[1]}\n" for row in rows[1:]))

    # SWAPS
    odb = work / "swap_0.odb"
    swap_list = work / "swaps_0.tsv"
    openroad(args.flow / "leakage.tcl", {
        "DBD_IN": str(args.start), "DBD_SPEF": str(args.spef), "DBD_SDC": str(args.flow / "constraints/dbd_func.sdc"),
        "DBD_PAIRS": str(args.pairs), "DBD_MASTER_LEAKAGE": str(leakage), "DBD_BEFORE": str(args.before),
        "DBD_SWAPS": str(swap_list), "DBD_CANDIDATES": str(args.out.with_name("candidates.tsv")),
        "DBD_OUT": str(odb), "DBD_THREADS": str(args.threads),
        "DBD_PLATFORM": str(args.platform)}, work / "swap.log", args.threads)
    swaps = {row[0]: row[1:] for row in read_tsv(swap_list)}
    stage_lines = [line for line in (work / "swap.log").read_text().splitlines()
                   if re.match(r"^(clock network|hold guard|excluded|candidates|batch|one at a time|electrical|slow corner)", line)]
    for line in stage_lines:
        print(f"leakage stage: {line}")
    print(f"leakage stage: {len(swaps)} swaps at the slow corner in functional mode")

    # CHECKS AND UNDO
    # The swap changes no wire, so the start database's parasitics serve.
    undone = {}
    for round_number in range(1, ROUNDS + 1):
        timing = work / f"check_{round_number}"
        time_all(args, odb, args.spef, timing, dump=True)
        undo = failures(timing, swaps)
        print(f"leakage stage: check {round_number}: {len(undo)} swaps to undo")
        for name, reason in sorted(undo.items()):
            print(f"  undo {name} {swaps[name][0]} <- {swaps[name][1]}: {reason}")
        if not undo:
            break
        undo_list = work / f"undo_{round_number}.tsv"
        undo_list.write_text("".join(f"{name}\t{swaps[name][0]}\n" for name in sorted(undo)))
        next_odb = work / f"swap_{round_number}.odb"
        openroad(args.flow / "leakage_undo.tcl", {"DBD_IN": str(odb), "DBD_UNDO": str(undo_list), "DBD_OUT": str(next_odb),
                                                   "DBD_PLATFORM": str(args.platform)},
                 work / f"undo_{round_number}.log", args.threads)
        for name, reason in undo.items():
            undone[name] = swaps.pop(name) + [reason]
        odb = next_odb
    else:
        raise RuntimeError(f"the checks still fail after {ROUNDS} rounds of undo")

    # RESULT
    # The database is written once more with its DEF, without changes.
    empty = work / "undo_none.tsv"
    empty.write_text("")
    openroad(args.flow / "leakage_undo.tcl", {"DBD_IN": str(odb), "DBD_UNDO": str(empty), "DBD_OUT": str(args.out) + ".tmp",
                                               "DBD_DEF": str(args.out.with_suffix(".def")), "DBD_PLATFORM": str(args.platform)},
             work / "write.log", args.threads)
    args.out.with_name("swaps.tsv").write_text("".join(f"{name}\t{row[0]}\t{row[1]}\n" for name, row in sorted(swaps.items())))
    args.out.with_name("undone.tsv").write_text(
        "".join(f"{name}\t{row[0]}\t{row[1]}\t{row[2]}\n" for name, row in sorted(undone.items())))
    stage_lines.append(f"checks: {round_number} rounds at every corner and mode, {len(undone)} swaps undone, {len(swaps)} kept")
    args.out.with_name("stage.txt").write_text("\n".join(stage_lines) + "\n")
    os.replace(str(args.out) + ".tmp", args.out)
    print(f"leakage stage: {len(swaps)} swaps kept, {len(undone)} undone")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, KeyError, ValueError, IndexError) as error:
        print(f"leakage stage: FAIL: {error}")
        sys.exit(1)
