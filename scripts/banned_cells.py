#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

RULES = ("xp33", "slvt_icg", "slvt_aoi_oai_3")
SHOWN = 5


# DATABASE READ
# This part runs inside openroad -python and writes every standard-cell
# instance with its master as JSON.

def extract(odb_path, banned_path, json_path, plant):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None:
        raise RuntimeError(f"{odb_path} holds no design")
    block = db.getChip().getBlock()
    planted = None

    # SELF-TEST FAULT
    # One instance gets a banned master with the same pins, in memory only.
    if plant:
        banned = read_banned(Path(banned_path))
        masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}

        def pins(master):
            return sorted(mterm.getName() for mterm in master.getMTerms())

        for name in sorted(banned):
            target = masters.get(name)
            if target is None:
                continue
            for inst in block.getInsts():
                master = inst.getMaster()
                if master.getName() not in banned and not master.isBlock() and pins(master) == pins(target):
                    original = master.getName()
                    if inst.swapMaster(target):
                        planted = {"instance": inst.getName(), "from": original, "to": name}
                    break
            if planted:
                break
        if planted is None:
            raise RuntimeError("no instance could take a banned master")

    instances = [[inst.getName(), inst.getMaster().getName()]
                 for inst in block.getInsts() if not inst.getMaster().isBlock()]
    Path(json_path).write_text(json.dumps({"instances": instances, "planted": planted}))


def read_database(odb_path, banned_path, plant=False):
    if not odb_path.exists():
        raise RuntimeError(f"{odb_path} is missing")
    with tempfile.TemporaryDirectory() as scratch:
        facts_path = Path(scratch) / "instances.json"
        environment = dict(os.environ, DBD_BANNED_EXTRACT=str(facts_path), DBD_BANNED_ODB=str(odb_path),
                           DBD_BANNED_LIST=str(banned_path), DBD_BANNED_PLANT="1" if plant else "")
        command = ["openroad", "-python", "-exit", str(Path(__file__).resolve())]
        print(f"ran: {' '.join(command)} on {odb_path}")
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not facts_path.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise RuntimeError(f"could not read {odb_path} (openroad exit {result.returncode})")
        return json.loads(facts_path.read_text())


# BANNED LIST

def read_banned(banned_path):
    banned = {}
    for number, line in enumerate(banned_path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or fields[1] not in RULES:
            raise ValueError(f"{banned_path} line {number}: {line!r} is not 'CELL RULE'")
        banned[fields[0]] = fields[1]
    if not banned:
        raise ValueError(f"{banned_path} lists no cell")
    return banned


# CHECK

def check(facts, banned):
    found = defaultdict(list)
    for name, master in facts["instances"]:
        if master in banned:
            found[banned[master]].append(f"{name} ({master})")
    if not facts["instances"]:
        raise ValueError("the database holds no standard cell")

    print(f"{len(facts['instances'])} cell instances besides macros, fill included, against {len(banned)} banned cells")
    for rule in RULES:
        names = sorted(found[rule])
        shown = ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")
        print(f"{rule:16} {len(names):6d}" + (f"  {shown}" if names else ""))
    total = sum(len(names) for names in found.values())
    print(f"{'PASS' if total == 0 else 'FAIL'} banned instances: {total}")
    return total == 0


def run(odb_path, banned_path):
    banned = read_banned(banned_path)
    return 0 if check(read_database(odb_path, banned_path), banned) else 1


def selftest(odb_path, banned_path):
    banned = read_banned(banned_path)
    facts = read_database(odb_path, banned_path, plant=True)
    planted = facts["planted"]
    print(f"selftest: {planted['instance']} swapped from {planted['from']} to {planted['to']} in memory")
    if check(facts, banned):
        print("selftest FAIL: the planted banned instance passed")
        return 1
    print("selftest PASS: the planted banned instance failed the check")
    return 0


def main():
    if "DBD_BANNED_EXTRACT" in os.environ:
        extract(os.environ["DBD_BANNED_ODB"], os.environ["DBD_BANNED_LIST"], os.environ["DBD_BANNED_EXTRACT"],
                os.environ.get("DBD_BANNED_PLANT") == "1")
        return 0
    parser = argparse.ArgumentParser(description="Counts instances of banned cells in a database.")
    parser.add_argument("--odb", type=Path, required=True, help="database to check")
    parser.add_argument("--banned", type=Path, required=True, help="banned_cells.txt of the kit update")
    parser.add_argument("--selftest", action="store_true", help="plant a banned instance and expect a FAIL")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args.odb, args.banned)
        return run(args.odb, args.banned)
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
