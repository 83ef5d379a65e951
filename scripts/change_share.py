#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHANGE_LIMIT_PCT = 10.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECOMPOSED_PREFIX = "eco_banned_"
DRIVE_AND_VT = re.compile(r"^(\w+?)(x\d+(p\d+)?|xp\d+)([A-Za-z]*)_ASAP7_75t_(L|R|SL)$")
KINDS = ("added", "removed", "resized", "moved")
THRESHOLD_STEPS = {("SL", "L"): "SL to L", ("L", "R"): "L to R"}
SPARE_NAME = re.compile(r"^spare_r\d+c\d+_[A-Za-z0-9]+_\d+$")
SYNCHRONIZER = re.compile(r"^u_rst_(core|reg)_sync/")


# DATABASE READ
# This part runs inside openroad -python and writes every instance with its
# master, location and orientation, and the pins of every master, as JSON.

def extract(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None:
        raise RuntimeError(f"{odb_path} holds no design")
    block = db.getChip().getBlock()
    instances = {}
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        x, y = inst.getLocation()
        record = [master.getName(), x, y, inst.getOrient()]
        (macros if master.isBlock() else instances)[inst.getName()] = record
    pins = {master.getName(): sorted(mterm.getName() for mterm in master.getMTerms())
            for lib in db.getLibs() for master in lib.getMasters()}
    Path(json_path).write_text(json.dumps({"instances": instances, "macros": macros, "pins": pins}))


def read_database(odb_path):
    if not odb_path.exists():
        raise RuntimeError(f"{odb_path} is missing")
    with tempfile.TemporaryDirectory() as scratch:
        facts_path = Path(scratch) / "instances.json"
        environment = dict(os.environ, DBD_CHANGE_EXTRACT=str(facts_path), DBD_CHANGE_ODB=str(odb_path))
        command = ["openroad", "-python", "-exit", str(Path(__file__).resolve())]
        print(f"ran: {' '.join(command)} on {odb_path}")
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not facts_path.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise RuntimeError(f"could not read {odb_path} (openroad exit {result.returncode})")
        return json.loads(facts_path.read_text())


# Release 1.2's swap list, as cell, master before and master after. Only
# the reset synchronizers' lines are kept.
def read_synchronizer_swaps(path):
    swaps = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path} line {number}: {line!r} is not 'CELL BEFORE AFTER'")
        if SYNCHRONIZER.match(fields[0]):
            swaps[fields[0]] = (fields[1], fields[2])
    if not swaps:
        raise ValueError(f"{path} lists no synchronizer cell")
    return swaps


def read_banned(banned_path):
    banned = set()
    for number, line in enumerate(banned_path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{banned_path} line {number}: {line!r} is not 'CELL RULE'")
        banned.add(fields[0])
    if not banned:
        raise ValueError(f"{banned_path} lists no cell")
    return banned


# CHANGE COUNT

def same_function(old, new, pins):
    old_name = DRIVE_AND_VT.match(old)
    new_name = DRIVE_AND_VT.match(new)
    return (old_name is not None and new_name is not None and old_name[1] == new_name[1]
            and pins.get(old) is not None and pins.get(old) == pins.get(new))


# Returns "SL to L" or "L to R" for a swap to the same family and drive one
# threshold step up, else None.
def threshold_step(old, new, pins):
    old_name = DRIVE_AND_VT.match(old)
    new_name = DRIVE_AND_VT.match(new)
    if old_name is None or new_name is None or old_name.group(1, 2, 4) != new_name.group(1, 2, 4):
        return None
    if pins.get(old) is None or pins.get(old) != pins.get(new):
        return None
    return THRESHOLD_STEPS.get((old_name[5], new_name[5]))


def check(frozen, eco, banned, limit_pct=CHANGE_LIMIT_PCT, threshold_swaps=False, spares=False,
          synchronizer_swaps=None):
    pins = dict(frozen["pins"], **eco["pins"])

    def split(instances):
        logic = {name: record for name, record in instances.items() if not PHYSICAL_ONLY.match(record[0])}
        return logic, len(instances) - len(logic)

    before, before_physical = split(frozen["instances"])
    after, after_physical = split(eco["instances"])
    if not before:
        raise ValueError("the frozen database holds no standard cell")

    changed = Counter()
    replaced = Counter()
    swaps = Counter()
    swap_examples = []
    spare_cells = []
    swapped_back = []
    examples = {kind: [] for kind in KINDS}
    banned_removed = 0
    for name, record in before.items():
        if name not in after:
            if record[0] in banned:
                replaced["removed"] += 1
                banned_removed += 1
            else:
                changed["removed"] += 1
                examples["removed"].append(name)
            continue
        new = after[name]
        if new[0] != record[0]:
            step = threshold_step(record[0], new[0], pins) if threshold_swaps and new[1:] == record[1:] else None
            listed = (synchronizer_swaps or {}).get(name) if SYNCHRONIZER.match(name) else None
            if record[0] in banned and new[0] not in banned and same_function(record[0], new[0], pins):
                replaced["resized"] += 1
            elif step:
                swaps[step] += 1
                swap_examples.append(f"{name} ({record[0]} -> {new[0]})")
            elif listed and (new[0], record[0]) == listed and new[1:] == record[1:]:
                swapped_back.append(f"{name} ({record[0]} -> {new[0]})")
            else:
                changed["resized"] += 1
                examples["resized"].append(f"{name} ({record[0]} -> {new[0]})")
        elif new[1:] != record[1:]:
            changed["moved"] += 1
            examples["moved"].append(name)
    for name in after:
        if name in before:
            continue
        if name.startswith(DECOMPOSED_PREFIX) and banned_removed > 0:
            replaced["added"] += 1
        elif spares and SPARE_NAME.match(name):
            spare_cells.append(name)
        else:
            changed["added"] += 1
            examples["added"].append(name)

    print(f"frozen: {len(before)} standard-cell instances, {before_physical} fill, tap and decap cells"
          f" and {len(frozen['macros'])} macros left out")
    print(f"ECO:    {len(after)} standard-cell instances, {after_physical} fill, tap and decap cells"
          f" and {len(eco['macros'])} macros left out")
    print("an instance counts once, as resized where its master changed, else as moved where its location or"
          " orientation changed")
    print("banned replacement: a banned master changed to an allowed one of the same family and pins, a removed"
          f" banned instance, or a new {DECOMPOSED_PREFIX}* instance where banned instances were removed")
    if threshold_swaps:
        print("threshold swap: a master changed in place to the same family, drive and pins one threshold step up"
              " (SL to L or L to R), not counted; a swap down or by two steps counts as resized")
    if spares:
        print("spare: a new instance named spare_<group>_<master>_<index>, a spare cell or its group's tie,"
              " not counted")
    if synchronizer_swaps is not None:
        print("synchronizer swap back: a reset synchronizer cell changed in place back to its master before the"
              " listed swap, not counted")
    print(f"{'change':8} {'counted':>8} {'banned replacement':>19}")
    for kind in KINDS:
        print(f"{kind:8} {changed[kind]:8d} {replaced[kind]:19d}" +
              (f"  e.g. {', '.join(sorted(examples[kind])[:3])}" if examples[kind] else ""))
    if threshold_swaps:
        steps = ", ".join(f"{swaps[step]} {step}" for step in THRESHOLD_STEPS.values())
        print(f"{'vt swap':8} {'-':>8} {'-':>19}  {sum(swaps.values())} threshold swaps ({steps}) not counted" +
              (f", e.g. {', '.join(sorted(swap_examples)[:2])}" if swap_examples else ""))
    if spares:
        groups = {name.split("_")[1] for name in spare_cells}
        print(f"{'spare':8} {'-':>8} {'-':>19}  {len(spare_cells)} spare and tie cells added in {len(groups)} groups,"
              f" not counted, by master {spare_masters(spare_cells, after)}")
    if synchronizer_swaps is not None:
        print(f"{'sync':8} {'-':>8} {'-':>19}  {len(swapped_back)} synchronizer swaps back, not counted" +
              (f": {', '.join(sorted(swapped_back))}" if swapped_back else ""))
    total = sum(changed.values())
    share = 100.0 * total / len(before)
    passed = share <= limit_pct
    excluded = [f"{sum(replaced.values())} banned replacements"]
    if threshold_swaps:
        excluded.append(f"{sum(swaps.values())} threshold swaps")
    if spares:
        excluded.append(f"{len(spare_cells)} spare cells")
    if synchronizer_swaps is not None:
        excluded.append(f"{len(swapped_back)} synchronizer swaps back")
    excluded = ", ".join(excluded[:-1]) + " and " + excluded[-1] if len(excluded) > 1 else excluded[0]
    also = ""
    if spares or synchronizer_swaps is not None:
        counted = total + len(spare_cells) + len(swapped_back)
        also = (f"; with the spare cells and synchronizer swaps counted, {counted} of {len(before)},"
                f" {percent(counted, len(before))}%")
    print(f"{'PASS' if passed else 'FAIL'} change share: {total} of {len(before)} standard cells,"
          f" {percent(total, len(before))}% against at most {limit_pct}% ({excluded} not counted){also}")
    return passed


def percent(count, total):
    share = 100.0 * count / total
    return f"{share:.2f}" if count == 0 or share >= 0.01 else f"{share:.4f}"


def spare_masters(names, instances):
    masters = Counter(instances[name][0] for name in names)
    return ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) or "none"


def run(frozen_path, eco_path, banned_path, limit_pct, threshold_swaps, spares, swaps_path):
    banned = read_banned(banned_path)
    synchronizer_swaps = read_synchronizer_swaps(swaps_path) if swaps_path else None
    return 0 if check(read_database(frozen_path), read_database(eco_path), banned, limit_pct, threshold_swaps,
                      spares, synchronizer_swaps) else 1


# SELF-TEST
# The frozen database is compared with planted copies of its own instance
# list. Banned masters are planted in the frozen copy so that their
# replacements can be told apart from counted changes.

def plant(frozen, banned, counted_pct, replacements):
    instances = dict(frozen["instances"])
    pins = frozen["pins"]
    before = json.loads(json.dumps(frozen))
    names = sorted(name for name, record in instances.items() if not PHYSICAL_ONLY.match(record[0]))
    banned_by_stem = {}
    for cell in sorted(banned):
        stem = DRIVE_AND_VT.match(cell)
        if stem and cell in pins:
            banned_by_stem.setdefault((stem[1], stem[5]), cell)

    # Banned replacements, swapped and decomposed
    swapped = decomposed = 0
    position = 0
    while swapped < replacements and position < len(names):
        name = names[position]
        position += 1
        stem = DRIVE_AND_VT.match(instances[name][0])
        cell = stem and banned_by_stem.get((stem[1], stem[5]))
        if cell and cell != instances[name][0] and same_function(cell, instances[name][0], pins):
            before["instances"][name][0] = cell
            instances[name] = list(instances[name])
            instances[name][1] += 54
            swapped += 1
    for index in range(replacements // 4):
        name = names[-1 - index]
        before["instances"][name][0] = sorted(banned)[0]
        del instances[name]
        instances[f"{DECOMPOSED_PREFIX}{index}_a"] = ["INVx1_ASAP7_75t_L", 0, 0, "R0"]
        instances[f"{DECOMPOSED_PREFIX}{index}_b"] = ["NAND2x1_ASAP7_75t_L", 0, 0, "R0"]
        decomposed += 1
    if swapped < replacements:
        raise RuntimeError(f"only {swapped} banned replacements could be planted")

    # Counted changes, spread over the four kinds
    wanted = int(counted_pct / 100.0 * len(names)) + 1
    free = names[position:len(names) - replacements // 4]
    for index in range(wanted):
        name = free[index]
        kind = KINDS[index % 4]
        if kind == "added":
            instances[f"planted_buffer_{index}"] = ["BUFx2_ASAP7_75t_L", 0, 0, "R0"]
        elif kind == "removed":
            del instances[name]
        elif kind == "resized":
            instances[name] = [instances[name][0].replace("_ASAP7_75t_L", "_ASAP7_75t_R")
                               if instances[name][0].endswith("_L") else "BUFx3_ASAP7_75t_L"] + instances[name][1:]
        else:
            master, x, y, orient = instances[name]
            instances[name] = [master, x, y + 270, orient]
    eco = {"instances": instances, "macros": frozen["macros"], "pins": pins}
    print(f"selftest: {swapped} swapped and {decomposed} decomposed banned cells, {wanted} counted changes")
    return before, eco


# Every second logic cell that has a twin one threshold step up gets it. The
# extra change, if any, goes to a cell outside that set.
def plant_threshold_swaps(frozen, extra=None):
    pins = frozen["pins"]
    instances = {name: list(record) for name, record in frozen["instances"].items()}
    names = sorted(name for name, record in instances.items() if not PHYSICAL_ONLY.match(record[0]))

    def twin(master, old_vt, new_vt):
        stem = DRIVE_AND_VT.match(master)
        if stem is None or stem[5] != old_vt:
            return None
        candidate = master[:stem.start(5)] + new_vt
        return candidate if pins.get(candidate) is not None and pins[candidate] == pins.get(master) else None

    steps = Counter()
    kept = []
    eligible = 0
    for name in names:
        master = instances[name][0]
        target = twin(master, "SL", "L") or twin(master, "L", "R")
        eligible += target is not None
        if target and eligible % 2:
            instances[name][0] = target
            steps[threshold_step(master, target, pins)] += 1
        else:
            kept.append(name)
    if not steps["SL to L"] or not steps["L to R"]:
        raise RuntimeError(f"only {dict(steps)} threshold swaps could be planted")

    label = ""
    if extra == "moved":
        instances[kept[0]][2] += 270
        label = f", {kept[0]} moved by 270"
    elif extra is not None:
        old_vt, new_vt = {"down": ("L", "SL"), "two steps": ("SL", "R")}[extra]
        name = next((name for name in kept if twin(instances[name][0], old_vt, new_vt)), None)
        if name is None:
            raise RuntimeError(f"no {old_vt} cell with a {new_vt} twin to plant")
        master = instances[name][0]
        instances[name][0] = twin(master, old_vt, new_vt)
        label = f", {name} {master} -> {instances[name][0]}"
    print(f"selftest: {steps['SL to L']} SL to L and {steps['L to R']} L to R swaps planted{label}")
    return frozen, {"instances": instances, "macros": frozen["macros"], "pins": pins}


# The synchronizer cells go one threshold step up in the copy taken as the
# earlier release, as the leakage swaps did, and come back in the other
# copy, which also gains two spare groups. The extra change, if any, is a
# listed swap back of a cell outside the synchronizers or an added cell
# that is not a spare.
def plant_spares(frozen, extra=None):
    pins = frozen["pins"]
    before = {name: list(record) for name, record in frozen["instances"].items()}
    after = {name: list(record) for name, record in frozen["instances"].items()}
    swaps = {}
    for name in sorted(before):
        stem = DRIVE_AND_VT.match(before[name][0])
        if not SYNCHRONIZER.match(name) or stem is None or stem[5] != "L":
            continue
        twin = before[name][0][:stem.start(5)] + "R"
        if pins.get(twin) is not None and pins[twin] == pins.get(before[name][0]):
            swaps[name] = (before[name][0], twin)
            before[name][0] = twin
    if not swaps:
        raise RuntimeError("no LVT synchronizer cell with an RVT twin to plant")
    for group in ("r0c00", "r0c01"):
        for master, count in (("NAND2xp5", 2), ("SDFHx1", 1), ("TIELOx1", 1)):
            for index in range(count):
                after[f"spare_{group}_{master}_{index}"] = [f"{master}_ASAP7_75t_R", 0, 0, "R0"]
    label = ""
    if extra == "swap back":
        name = next(name for name in sorted(before) if not SYNCHRONIZER.match(name) and not PHYSICAL_ONLY.match(
            before[name][0]) and DRIVE_AND_VT.match(before[name][0]) and before[name][0].endswith("_L")
            and pins.get(before[name][0][:-1] + "R") == pins.get(before[name][0]))
        swaps[name] = (before[name][0], before[name][0][:-1] + "R")
        before[name][0] = swaps[name][1]
        label = f", {name} swapped back as well"
    elif extra == "added":
        after["planted_buffer"] = ["BUFx2_ASAP7_75t_R", 0, 0, "R0"]
        label = ", planted_buffer added"
    print(f"selftest: {len(swaps)} listed swaps back and 8 spare cells in 2 groups planted{label}")
    return ({"instances": before, "macros": frozen["macros"], "pins": pins},
            {"instances": after, "macros": frozen["macros"], "pins": pins}, swaps)


def selftest(frozen_path, banned_path):
    banned = read_banned(banned_path)
    frozen = read_database(frozen_path)
    count = sum(1 for record in frozen["instances"].values() if not PHYSICAL_ONLY.match(record[0]))
    results = []

    print("selftest: frozen database against itself")
    results.append(check(frozen, frozen, banned))

    print("selftest: 9.5% counted changes and 5% banned replacements")
    results.append(check(*plant(frozen, banned, 9.5, count // 20), banned))

    print("selftest: 10.5% counted changes and 5% banned replacements")
    results.append(not check(*plant(frozen, banned, 10.5, count // 20), banned))

    # Release 1.2 settings
    print("selftest: upward threshold swaps only, --threshold-swaps --limit-pct 0")
    results.append(check(*plant_threshold_swaps(frozen), banned, 0.0, True))

    print("selftest: the same swaps and one moved cell, --threshold-swaps --limit-pct 0")
    results.append(not check(*plant_threshold_swaps(frozen, "moved"), banned, 0.0, True))

    print("selftest: the same swaps and one L to SL swap, --threshold-swaps --limit-pct 0")
    results.append(not check(*plant_threshold_swaps(frozen, "down"), banned, 0.0, True))

    print("selftest: the same swaps and one SL to R swap, --threshold-swaps --limit-pct 0")
    results.append(not check(*plant_threshold_swaps(frozen, "two steps"), banned, 0.0, True))

    # Release 1.3 settings
    def spare_check(extra=None):
        before, after, swaps = plant_spares(frozen, extra)
        return check(before, after, banned, 0.0, True, True, swaps)

    print("selftest: spare groups and synchronizer swaps back, --threshold-swaps --spares --limit-pct 0")
    results.append(spare_check())

    print("selftest: the same and a listed swap back outside the synchronizers")
    results.append(not spare_check("swap back"))

    print("selftest: the same and an added cell that is not a spare")
    results.append(not spare_check("added"))

    if not all(results):
        print("selftest FAIL: a planted change set was judged wrongly")
        return 1
    print("selftest PASS: the six change sets that break their limit failed and the four others passed")
    return 0


def main():
    if "DBD_CHANGE_EXTRACT" in os.environ:
        extract(os.environ["DBD_CHANGE_ODB"], os.environ["DBD_CHANGE_EXTRACT"])
        return 0
    parser = argparse.ArgumentParser(description="Counts the standard cells that the ECO changed or moved.")
    parser.add_argument("--frozen", type=Path, default=ROOT / "build" / "dbd" / "6_final.odb",
                        help="frozen routed database")
    parser.add_argument("--eco", type=Path, help="ECO database")
    parser.add_argument("--banned", type=Path, required=True, help="banned_cells.txt of the kit update")
    parser.add_argument("--limit-pct", type=float, default=CHANGE_LIMIT_PCT,
                        help=f"largest share of counted changes in percent (default {CHANGE_LIMIT_PCT})")
    parser.add_argument("--threshold-swaps", action="store_true",
                        help="leave in-place swaps one threshold step up (SL to L, L to R) out of the share")
    parser.add_argument("--spares", action="store_true",
                        help="leave added spare cells and ties (spare_<group>_<master>_<index>) out of the share")
    parser.add_argument("--synchronizer-swaps", type=Path, metavar="SWAPS_TSV",
                        help="release 1.2 swap list; a reset synchronizer cell that takes back its listed master"
                             " of before the swap is left out of the share")
    parser.add_argument("--selftest", action="store_true",
                        help="plant change sets at the default settings, at --threshold-swaps --limit-pct 0 and"
                             " with spares and synchronizer swaps back, and expect a FAIL wherever a limit is broken")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args.frozen, args.banned)
        if args.eco is None:
            raise ValueError("--eco is needed")
        if not 0.0 <= args.limit_pct <= 100.0:
            raise ValueError(f"--limit-pct {args.limit_pct} is not between 0 and 100")
        return run(args.frozen, args.eco, args.banned, args.limit_pct, args.threshold_swaps, args.spares,
                   args.synchronizer_swaps)
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
