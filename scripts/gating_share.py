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
GATED_LIMIT_PCT = 90.0
CLOCK_PORTS = ("clk_core", "clk_reg")
CLOCK_GATE = re.compile(r"^ICG")
FLOP_NAME = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(BUF|HB[0-9]|INV|CKINV)")
SPARE_NAME = re.compile(r"^spare_r\d+c\d+_[A-Za-z0-9]+_\d+$")


# DATABASE READ
# This part runs inside openroad -python. For every flop it writes the
# clock port behind its clock pin and the clock gates passed on the way.

def extract(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None:
        raise RuntimeError(f"{odb_path} holds no design")
    block = db.getChip().getBlock()

    def clock_input(inst):
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK":
                return iterm
        return None

    def signal_input(inst):
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        return inputs[0] if len(inputs) == 1 else None

    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    # SELF-TEST FAULTS
    # Planted in memory only, the database file is not written.
    plant = os.environ.get("DBD_GATING_PLANT", "")
    if plant == "bypass":
        for inst in block.getInsts():
            if CLOCK_GATE.match(inst.getMaster().getName()):
                upstream = clock_input(inst).getNet()
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        for load in list(output.getNet().getITerms()):
                            if load.getInst().getId() != inst.getId():
                                load.disconnect()
                                load.connect(upstream)
    elif plant == "logic":
        logic = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("AND2"))
        flop = next(inst for inst in block.getInsts() if inst.getMaster().isSequential()
                    and not inst.getMaster().isBlock() and not CLOCK_GATE.match(inst.getMaster().getName()))
        clock = clock_input(flop)
        clock.disconnect()
        clock.connect(logic.findITerm("Y").getNet())

    # CLOCK TRACE
    # A clock net's source, as the port and the gates passed, or the cell
    # that drives it where that is neither a buffer nor a gate.
    traced = {}

    def trace(net):
        path = []
        result = None
        while net is not None:
            if net.getId() in traced:
                result = traced[net.getId()]
                break
            path.append(net)
            if len(path) > 10000:
                raise RuntimeError(f"clock net {net.getName()} loops")
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                result = {"source": "port " + ports[0], "gates": []}
                break
            source = driver(net)
            if source is None:
                result = {"source": "undriven net " + net.getName(), "gates": []}
                break
            inst = source.getInst()
            master = inst.getMaster().getName()
            if CLOCK_GATE.match(master):
                upstream = clock_input(inst)
                inner = trace(upstream.getNet()) if upstream and upstream.getNet() else \
                    {"source": f"unclocked gate {inst.getName()}", "gates": []}
                result = {"source": inner["source"], "gates": [inst.getName()] + inner["gates"]}
                break
            if PASS_THROUGH.match(master) and signal_input(inst) is not None:
                net = signal_input(inst).getNet()
                continue
            result = {"source": f"cell {inst.getName()} ({master})", "gates": []}
            break
        if result is None:
            result = {"source": "unconnected clock pin", "gates": []}
        for visited in path:
            traced[visited.getId()] = result
        return result

    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        sequential = master.isSequential() or FLOP_NAME.match(master.getName())
        if master.isBlock() or not sequential or CLOCK_GATE.match(master.getName()):
            continue
        clock = clock_input(inst)
        found = trace(clock.getNet()) if clock and clock.getNet() else {"source": "unconnected clock pin", "gates": []}
        flops.append({"name": inst.getName(), "master": master.getName(), "source": found["source"],
                      "gates": len(found["gates"])})
    gates = sum(1 for inst in block.getInsts() if CLOCK_GATE.match(inst.getMaster().getName()))
    Path(json_path).write_text(json.dumps({"flops": flops, "clock_gates": gates}))


def read_database(odb_path, plant=""):
    if not odb_path.exists():
        raise RuntimeError(f"{odb_path} is missing")
    with tempfile.TemporaryDirectory() as scratch:
        facts_path = Path(scratch) / "flops.json"
        environment = dict(os.environ, DBD_GATING_EXTRACT=str(facts_path), DBD_GATING_ODB=str(odb_path),
                           DBD_GATING_PLANT=plant)
        command = ["openroad", "-python", "-exit", str(Path(__file__).resolve())]
        print(f"ran: {' '.join(command)} on {odb_path}" + (f" with the planted fault '{plant}'" if plant else ""))
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not facts_path.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise RuntimeError(f"could not read {odb_path} (openroad exit {result.returncode})")
        return json.loads(facts_path.read_text())


# CHECK

def module_prefix(name):
    name = name.replace("\\", "")
    return name.rsplit("/", 1)[0] if "/" in name else "(top)"


def check(facts):
    flops = [flop for flop in facts["flops"] if not SPARE_NAME.match(flop["name"])]
    spares = [flop for flop in facts["flops"] if SPARE_NAME.match(flop["name"])]
    if not flops:
        raise ValueError("the database holds no flop")
    ports = {f"port {port}" for port in CLOCK_PORTS}
    unclocked = [flop for flop in flops if flop["source"] not in ports]
    gated = [flop for flop in flops if flop["source"] in ports and flop["gates"] > 0]
    ungated = [flop for flop in flops if flop["source"] in ports and flop["gates"] == 0]

    print(f"{len(flops)} flops (sequential cells without clock gates and macros), {facts['clock_gates']} clock gates")
    # Spare flops have their clock pin on their group's tie net.
    sources = Counter(re.sub(r"spare_r\d+c\d+_", "spare_<group>_", flop["source"]) for flop in spares)
    print(f"{len(spares)} spare flops (spare_*) listed apart, not in the share"
          + (": " + ", ".join(f"{count} clocked from {source}" for source, count in sources.most_common()) if spares
             else ""))
    for port in CLOCK_PORTS:
        in_domain = [flop for flop in flops if flop["source"] == f"port {port}"]
        behind = sum(1 for flop in in_domain if flop["gates"] > 0)
        print(f"  {port}: {len(in_domain)} flops, {behind} behind a gate")
    depth = Counter(flop["gates"] for flop in gated)
    print("  gates passed: " + (", ".join(f"{levels} on {count} flops" for levels, count in sorted(depth.items())) or "none"))

    if ungated:
        print(f"ungated flops by module ({len(ungated)}):")
        for prefix, count in sorted(Counter(module_prefix(flop["name"]) for flop in ungated).items()):
            print(f"  {count:6d}  {prefix}")
    if unclocked:
        print(f"flops whose clock comes from no clock port ({len(unclocked)}):")
        for source, count in Counter(flop["source"] for flop in unclocked).most_common(10):
            print(f"  {count:6d}  {source}")

    share = 100.0 * len(gated) / len(flops)
    passed = share >= GATED_LIMIT_PCT and not unclocked
    print(f"{'PASS' if passed else 'FAIL'} flops behind clock gates: {len(gated)} of {len(flops)}, {share:.2f}%"
          f" against at least {GATED_LIMIT_PCT}%" + (f", {len(unclocked)} not clocked from a port" if unclocked else ""))
    return passed


def run(odb_path):
    return 0 if check(read_database(odb_path)) else 1


# SELF-TEST
# Two faults planted in the database as it is read: every clock gate
# bypassed, its loads moved onto its clock input, and one flop clocked
# from a logic gate.

def selftest(odb_path):
    caught = []

    print("selftest: every clock gate bypassed")
    caught.append(not check(read_database(odb_path, "bypass")))

    print("selftest: one flop clocked from an AND gate")
    caught.append(not check(read_database(odb_path, "logic")))

    if not all(caught):
        print("selftest FAIL: a planted fault passed")
        return 1
    print("selftest PASS: both planted faults failed the check")
    return 0


def main():
    if "DBD_GATING_EXTRACT" in os.environ:
        extract(os.environ["DBD_GATING_ODB"], os.environ["DBD_GATING_EXTRACT"])
        return 0
    parser = argparse.ArgumentParser(description="Counts the flops whose clock passes a clock gate.")
    parser.add_argument("--odb", type=Path, default=ROOT / "build" / "dbd" / "6_final.odb", help="database to trace")
    parser.add_argument("--selftest", action="store_true", help="plant faults in the flop list and expect a FAIL")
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
