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
SLVT_LIMIT_PCT = 25.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SPARE_NAME = re.compile(r"^spare_r\d+c\d+_[A-Za-z0-9]+_\d+$")


# DATABASE READ
# This part runs inside openroad -python and writes the instance count of
# every master as JSON, with the spare cells counted apart.

def extract(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None:
        raise RuntimeError(f"{odb_path} holds no design")
    block = db.getChip().getBlock()
    masters = Counter()
    macros = Counter()
    spares = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] += 1
        elif SPARE_NAME.match(inst.getName()):
            spares[master.getName()] += 1
        else:
            masters[master.getName()] += 1
    Path(json_path).write_text(json.dumps({"masters": masters, "macros": macros, "spares": spares}))


def read_database(odb_path):
    if not odb_path.exists():
        raise RuntimeError(f"{odb_path} is missing")
    with tempfile.TemporaryDirectory() as scratch:
        facts_path = Path(scratch) / "masters.json"
        environment = dict(os.environ, DBD_SLVT_EXTRACT=str(facts_path), DBD_SLVT_ODB=str(odb_path))
        command = ["openroad", "-python", "-exit", str(Path(__file__).resolve())]
        print(f"ran: {' '.join(command)} on {odb_path}")
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not facts_path.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise RuntimeError(f"could not read {odb_path} (openroad exit {result.returncode})")
        return json.loads(facts_path.read_text())


# CHECK

def vt_counts(masters):
    by_vt = Counter()
    for master, count in masters.items():
        suffix = VT_SUFFIX.search(master)
        if suffix is None:
            raise ValueError(f"master {master} has no ASAP7 Vt suffix")
        by_vt[VT_NAMES[suffix[1]]] += count
    return by_vt


def check(facts):
    physical = sum(count for master, count in facts["masters"].items() if PHYSICAL_ONLY.match(master))
    by_vt = vt_counts({master: count for master, count in facts["masters"].items() if not PHYSICAL_ONLY.match(master)})
    spares = vt_counts(facts["spares"])
    total = sum(by_vt.values())
    if total == 0:
        raise ValueError("the database holds no standard cell")

    print(f"{physical} physical-only cells (taps, fillers, decaps) and {sum(facts['macros'].values())} macros left out")
    print(f"{sum(spares.values())} spare cells (spare_*) listed apart, not in the share"
          + (": " + ", ".join(f"{spares[vt]} {vt}" for vt in ("LVT", "RVT", "SLVT")) if spares else ""))
    print(f"{'Vt':6} {'cells':>8} {'share':>8}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{vt:6} {by_vt[vt]:8d} {100.0 * by_vt[vt] / total:7.2f}%")
    print(f"{'total':6} {total:8d}")
    share = 100.0 * by_vt["SLVT"] / total
    passed = share <= SLVT_LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'} SLVT share: {by_vt['SLVT']} of {total} cells, {share:.2f}%"
          f" against at most {SLVT_LIMIT_PCT}%")
    return passed


def run(odb_path):
    return 0 if check(read_database(odb_path)) else 1


# SELF-TEST
# Two planted faults on the real cell list: LVT cells renamed to SLVT until
# SLVT holds 30% of the cells, and a master without a Vt suffix.

def selftest(odb_path):
    facts = read_database(odb_path)
    masters = Counter(facts["masters"])
    total = sum(count for master, count in masters.items() if not PHYSICAL_ONLY.match(master))
    wanted = int(0.30 * total) - sum(count for master, count in masters.items() if master.endswith("_ASAP7_75t_SL"))
    for master in sorted(masters):
        if wanted <= 0:
            break
        if master.endswith("_ASAP7_75t_L") and not PHYSICAL_ONLY.match(master):
            moved = min(wanted, masters[master])
            masters[master] -= moved
            masters[master[:-1] + "SL"] += moved
            wanted -= moved
    caught = []

    print("selftest: cell list with LVT cells renamed to SLVT up to 30%")
    caught.append(not check({"masters": masters, "macros": facts["macros"], "spares": facts["spares"]}))

    print("selftest: cell list with a master that has no Vt suffix")
    try:
        check({"masters": dict(facts["masters"], PLANTED_CELL=1), "macros": facts["macros"], "spares": facts["spares"]})
        caught.append(False)
    except ValueError as error:
        print(f"FAIL cannot check: {error}")
        caught.append(True)

    if not all(caught):
        print("selftest FAIL: a planted fault passed")
        return 1
    print("selftest PASS: both planted faults failed the check")
    return 0


def main():
    if "DBD_SLVT_EXTRACT" in os.environ:
        extract(os.environ["DBD_SLVT_ODB"], os.environ["DBD_SLVT_EXTRACT"])
        return 0
    parser = argparse.ArgumentParser(description="Counts the Vt classes of the standard cells against the SLVT cap.")
    parser.add_argument("--odb", type=Path, default=ROOT / "build" / "dbd" / "6_final.odb", help="database to count")
    parser.add_argument("--selftest", action="store_true", help="plant faults in the cell list and expect a FAIL")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args.odb)
        return run(args.odb)
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
