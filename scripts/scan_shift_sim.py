#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBRARY_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
VT_FLAVOURS = ("LVT", "RVT", "SLVT")
PROJECT_MODELS = sorted((ROOT / "tb" / "models").glob("*.sv"))
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CHAIN_COUNT = 16
PATTERN_MARGIN = 64
SELFTEST_CHAIN = 9
SPARE_NAME = re.compile(r"^spare_r\d+c\d+_[A-Za-z0-9]+_\d+$")
TIMEOUT_S = 1800


class Failure(Exception):
    pass


def run(command, log, timeout=TIMEOUT_S):
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run([str(part) for part in command], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        raise Failure(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return seconds


# NETLIST FROM THE DATABASE
# Cells without an output pin (tap cells here) carry no function and have no
# simulation model, so they are left out of the netlist.
WRITE_NETLIST_TCL = """\
read_db $::env(SIM_ODB)
set removed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {$outputs == 0} {
    dict incr removed [$master getName]
  }
}
dict for {name count} $removed {
  puts "removed $count $name"
}
write_verilog -remove_cells [dict keys $removed] $::env(SIM_NETLIST)
"""


def write_netlist(odb, work):
    if not odb.is_file():
        raise Failure(f"{odb} not found")
    script = work / "write_netlist.tcl"
    script.write_text(WRITE_NETLIST_TCL)
    netlist = work / "netlist.v"
    netlist.unlink(missing_ok=True)
    os.environ["SIM_ODB"] = str(odb)
    os.environ["SIM_NETLIST"] = str(netlist)
    seconds = run(["openroad", "-no_init", "-no_splash", "-exit", script], work / "write_netlist.log")
    if not netlist.is_file():
        raise Failure(f"openroad wrote no netlist, see {work / 'write_netlist.log'}")
    removed = re.findall(r"^removed (\d+) (\S+)$", (work / "write_netlist.log").read_text(), re.M)
    print(f"netlist: {odb} written in {seconds:.0f} s, left out "
          + (", ".join(f"{count} {name}" for count, name in removed) or "nothing"))
    return netlist


# CELL MODELS
# The clock gates have no function in the Liberty and are skipped by
# read_liberty, so the project's own ICG model stands in for them.
def cell_models(work):
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavour in VT_FLAVOURS:
            found = sorted(NLDM.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib*"))
            if len(found) != 1:
                raise Failure(f"expected one {group} {flavour} SS Liberty in {NLDM}, found {len(found)}")
            libraries.append(found[0])
    models = work / "cells.v"
    reads = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    seconds = run(["yosys", "-q", "-p", f"{reads} opt_clean; write_verilog -noattr {models}"],
                  work / "cells.log")
    print(f"cell models: {len(libraries)} SS Liberty files in {seconds:.0f} s")
    return [models, *PROJECT_MODELS]


def compile_bench(bench, top, netlist, models, work):
    binary = work / f"{top}.vvp"
    seconds = run(["iverilog", "-g2012", "-I", work, "-o", binary, "-s", top, bench, netlist, *models],
                  work / f"{top}_compile.log")
    print(f"compile: iverilog {netlist.name} in {seconds:.0f} s")
    return binary


# CHAIN LIST
def read_chains(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        header = re.match(r"^chain (\d+) domain (\S+) length (\d+) in (\S+) out (\S+)$", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"domain": header.group(2), "length": int(header.group(3)), "members": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["members"].append(line.strip().replace("\\", ""))
        elif not line.startswith("exempt "):
            raise Failure(f"{path}: cannot read line '{line}'")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise Failure(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for index, chain in chains.items():
        if len(chain["members"]) != chain["length"]:
            raise Failure(f"{path}: chain {index} lists {len(chain['members'])} flops, header says {chain['length']}")
    return chains


def instance_text(netlist_text, name):
    found = re.search(r"^ \S+ \\?" + re.escape(name) + r" +\(.*?\);$", netlist_text, re.M | re.S)
    if not found:
        raise Failure(f"instance {name} not found in the netlist")
    return found


# SHIFT
def shift(netlist, models, chains, work, seed):
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + PATTERN_MARGIN
    generator = random.Random(seed)
    pattern = [generator.getrandbits(CHAIN_COUNT) for _ in range(cycles)]
    pattern_file = work / "pattern.txt"
    pattern_file.write_text("".join(f"{word:016b}\n" for word in pattern))
    trace_file = work / "trace.txt"
    trace_file.unlink(missing_ok=True)

    binary = compile_bench(BENCH, "scan_shift_tb", netlist, models, work)
    seconds = run(["vvp", "-n", binary, f"+pattern={pattern_file}", f"+trace={trace_file}",
                   f"+cycles={cycles}"], work / "shift.log")
    trace = trace_file.read_text().split() if trace_file.is_file() else []
    if len(trace) != cycles or any(not re.fullmatch(r"[01xz]{16}", word) for word in trace):
        raise Failure(f"trace has {len(trace)} readable words of {cycles}, see {work / 'shift.log'}")
    print(f"shift: {cycles} cycles at 100 MHz, pattern seed {seed}, vvp {seconds:.0f} s")

    # Each stage stores the inverse of its scan input, so scan_out is the
    # input delayed by the chain length and inverted when the length is odd.
    results = {}
    for index, chain in chains.items():
        length = chain["length"]
        inverted = length % 2
        wrong = []
        for cycle in range(length, cycles):
            expected = str(((pattern[cycle - length] >> index) & 1) ^ inverted)
            if trace[cycle][CHAIN_COUNT - 1 - index] != expected:
                wrong.append(cycle)
        results[index] = wrong
        polarity = "inverted" if inverted else "true"
        verdict = "PASS" if not wrong else f"FAIL {len(wrong)} wrong, first at cycle {wrong[0]}"
        print(f"chain {index:2d} {chain['domain']:8s} length {length:3d} {polarity:8s}"
              f" {cycles - length} bits compared  {verdict}")
    return results


def check(odb, chain_file, work, seed, break_chain=None):
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(chain_file)
    print(f"chains: {chain_file}, lengths and polarity taken from this list")
    netlist = write_netlist(odb, work)
    text = netlist.read_text()

    # Spare flops are on no chain, so they are counted apart.
    names = re.findall(r"^ SDFH\w+ \\?(\S+) ", text, re.M)
    spares = [name for name in names if SPARE_NAME.match(name)]
    scan_flops = len(names) - len(spares)
    listed = sum(chain["length"] for chain in chains.values())
    if scan_flops != listed:
        raise Failure(f"netlist has {scan_flops} scan flops besides {len(spares)} spare flops, the chain list {listed}")
    chained = [name for chain in chains.values() for name in chain["members"] if SPARE_NAME.match(name)]
    if chained:
        raise Failure(f"the chain list holds spare flops, first {chained[0]}")
    print(f"scan flops: {scan_flops} in the netlist, as many as in the chain list;"
          f" {len(spares)} spare flops (spare_*) on no chain, set apart")

    if break_chain is not None:
        # Planted fault: one flop in the middle of the chain takes the scan
        # input of the flop before it, so the chain loses a stage.
        members = chains[break_chain]["members"]
        middle = len(members) // 2
        before = re.search(r"\.SI\(([^()]*)\)", instance_text(text, members[middle - 1]).group(0))
        target = instance_text(text, members[middle])
        broken = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({before.group(1)})", target.group(0))
        text = text[:target.start()] + broken + text[target.end():]
        netlist = work / "netlist_broken.v"
        netlist.write_text(text)
        print(f"planted fault: {members[middle]} of chain {break_chain} takes SI {before.group(1).strip()}")

    models = cell_models(work)
    return shift(netlist, models, chains, work, seed)


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through the 16 scan chains of dbd.")
    parser.add_argument("--odb", type=Path, default=ROOT / "build" / "dbd" / "6_final.odb")
    parser.add_argument("--chains", type=Path, help="chain list (default: scan_chains.txt beside the database)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "sim_scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true",
                        help=f"drop one stage of chain {SELFTEST_CHAIN} in a copy of the netlist and expect it to fail")
    args = parser.parse_args()
    chain_file = args.chains or args.odb.parent / "scan_chains.txt"
    start = time.monotonic()
    try:
        if args.selftest:
            results = check(args.odb, chain_file, args.work / "selftest", args.seed, SELFTEST_CHAIN)
            failed = sorted(index for index, wrong in results.items() if wrong)
            passed = failed == [SELFTEST_CHAIN]
            print(f"{'PASS' if passed else 'FAIL'} selftest: chains failing {failed or 'none'},"
                  f" expected only {SELFTEST_CHAIN} ({time.monotonic() - start:.0f} s)")
        else:
            results = check(args.odb, chain_file, args.work, args.seed)
            failed = sorted(index for index, wrong in results.items() if wrong)
            passed = not failed
            print(f"{'PASS' if passed else 'FAIL'} scan shift: {CHAIN_COUNT - len(failed)} of {CHAIN_COUNT}"
                  f" chains ({time.monotonic() - start:.0f} s)")
    except (Failure, OSError) as error:
        print(f"FAIL cannot check: {error} ({time.monotonic() - start:.0f} s)")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
