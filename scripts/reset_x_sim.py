#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import ROOT, Failure, cell_models, compile_bench, run, write_netlist  # noqa: E402

BENCH = ROOT / "tests" / "scan" / "reset_x_tb.sv"
SELFTEST_FLOP = "vrd_valid"
SELFTEST_SPARE = "spare_r99c99_INVx2_0"
SPARE_NAME = re.compile(r"^spare_r\d+c\d+_[A-Za-z0-9]+_\d+$")
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+) +\((.*?)\);$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")

# Trace columns after the core edge count and the phase, with the clock of
# each output and whether an unknown fails the run. vrd_data and vrd_seg_data
# are 0 after reset, the AXI response fields are defined only with their valid.
OUTPUTS = (
    ("vrd_valid", "core", True),
    ("vrd_seg_valid", "core", True),
    ("axi_awready", "reg", True),
    ("axi_wready", "reg", True),
    ("axi_bvalid", "reg", True),
    ("axi_arready", "reg", True),
    ("axi_rvalid", "reg", True),
    ("scan_out", "static", True),
    ("vrd_data", "core", True),
    ("vrd_seg_data", "core", True),
    ("axi_bresp", "reg", False),
    ("axi_rresp", "reg", False),
    ("axi_rdata", "reg", False),
)

# Outputs reach their reset values at the third rising edge of their own
# clock after the reset input falls. clk_reg rises with core edges 1, 3, 5.
RESET_LAG_EDGES = 3


def checked_from(clock):
    if clock == "core":
        return RESET_LAG_EDGES
    if clock == "reg":
        return 2 * RESET_LAG_EDGES - 1
    return 0


# CLOCK GATES
# Icarus takes a 0 to x step of a gated clock as a rising edge, so a flop
# behind a gate with an unknown enable loads as if the gate were open and
# hides the unknown. The bench therefore counts unknown gate enables too.
def write_clock_gates(netlist, work):
    text = netlist.read_text()
    instances = {}
    for module in re.finditer(r"^module (\\\S+|\w+)(.*?)^endmodule", text, re.M | re.S):
        instances[module.group(1)] = re.findall(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", module.group(2), re.M)
    if "dbd" not in instances:
        raise Failure(f"{netlist}: no module dbd")
    gates = []

    def walk(module, path):
        for kind, name in instances[module]:
            reference = path + name + (" ." if name.startswith("\\") else ".")
            if kind.startswith("ICG"):
                gates.append(reference)
            elif kind in instances:
                walk(kind, reference)

    walk("dbd", "u_dbd.")
    if not gates:
        raise Failure(f"{netlist}: no clock gate found")
    lines = [f"localparam int GATE_COUNT = {len(gates)};", "wire [GATE_COUNT-1:0] gate_enable;"]
    lines += [f"assign gate_enable[{index}] = {gate}ENA | {gate}SE;" for index, gate in enumerate(gates)]
    (work / "clock_gates.svh").write_text("\n".join(lines) + "\n")
    return len(gates)


def simulate(netlist, models, work):
    gate_count = write_clock_gates(netlist, work)
    binary = compile_bench(BENCH, "reset_x_tb", netlist, models, work)
    trace_file = work / f"{netlist.stem}_trace.txt"
    trace_file.unlink(missing_ok=True)
    seconds = run(["vvp", "-n", binary, f"+trace={trace_file}"], work / f"{netlist.stem}_sim.log")
    rows = []
    for line in (trace_file.read_text().splitlines() if trace_file.is_file() else []):
        fields = line.split()
        if len(fields) != len(OUTPUTS) + 4 or not fields[0].isdigit() or not fields[-2].isdigit():
            raise Failure(f"{trace_file}: cannot read line '{line}'")
        rows.append((int(fields[0]), fields[1], fields[2:2 + len(OUTPUTS)], int(fields[-2])))
    phases = [phase for phase in ("both", "core", "reg") if any(row[1] == phase for row in rows)]
    if phases != ["both", "core", "reg"]:
        raise Failure(f"{trace_file}: phases {phases}, expected both, core and reg, see {work / (netlist.stem + '_sim.log')}")
    print(f"simulate: {len(rows)} clk_core cycles at 941 ps (clk_reg 1882 ps), vvp {seconds:.0f} s")

    unknown = []
    for column, (name, clock, fails) in enumerate(OUTPUTS):
        samples = [(edge, phase, values[column]) for edge, phase, values, _ in rows if edge >= checked_from(clock)]
        bad = [(edge, phase, value) for edge, phase, value in samples if re.search(r"[xz]", value)]
        counts = {phase: sum(1 for sample in bad if sample[1] == phase) for phase in phases}
        role = "checked" if fails else "reported"
        where = " ".join(f"{phase} {count}" for phase, count in counts.items())
        first = f", first at core edge {bad[0][0]} ({bad[0][2]})" if bad else ""
        print(f"  {name:14s} {clock:6s} from edge {checked_from(clock)}  {role:8s}"
              f" {len(samples)} samples, unknown in {where}{first}")
        if fails and bad:
            unknown.append(name)

    gated = [(edge, phase, count) for edge, phase, _, count in rows if edge >= checked_from("reg") and count]
    counts = " ".join(f"{phase} {sum(1 for sample in gated if sample[1] == phase)}" for phase in phases)
    first = f", first at core edge {gated[0][0]} ({gated[0][2]} gates)" if gated else ""
    print(f"  {'clock gates':14s} {'both':6s} from edge {checked_from('reg')}  checked "
          f" {gate_count} enables, cycles with an unknown enable in {counts}{first}")
    if gated:
        unknown.append("clock gate enables")
    return unknown


# SPARE CELLS
# A spare flop's clock is tied low, so it never loads and stays unknown.
# Spares are set apart from the simulation's figures, but every net that a
# spare drives must reach spare inputs only.
def spare_outputs(text, models):
    outputs = {}
    for module in re.finditer(r"^module (\w+)\(.*?\);(.*?)^endmodule", models.read_text(), re.M | re.S):
        outputs[module.group(1)] = set(re.findall(r"^\s*output (?:\[[^]]*\] )?(\w+);", module.group(2), re.M))
    declared = re.findall(r"^\s*(?:input|output|inout) (?:\[[^]]*\] )?(\S+);", text, re.M)
    ports = {port.lstrip("\\") for port in declared}
    assigned = set(re.findall(r"[^\s=;]+", " ".join(re.findall(r"^\s*assign (.*);$", text, re.M))))
    pins = {}
    driven = {}
    spares = Counter()
    for instance in INSTANCE.finditer(text):
        master, name = instance.group(1), instance.group(2).lstrip("\\")
        spare = SPARE_NAME.match(name) is not None
        if spare:
            if master not in outputs:
                raise Failure(f"spare {name} is a {master}, which has no cell model")
            spares["flops" if master.startswith("SDF") else "cells"] += 1
        for pin, net in CONNECTION.findall(instance.group(3)):
            net = net.strip()
            if not net:
                continue
            pins.setdefault(net, []).append((name, pin, spare and pin in outputs[master]))
            if spare and pin in outputs[master]:
                driven[net] = f"{name}/{pin}"

    # Any other pin of a functional cell, or another spare output, on a net
    # that a spare drives is a fault.
    problems = []
    for net, source in sorted(driven.items()):
        others = [f"{name}/{pin}" for name, pin, output in pins[net]
                  if f"{name}/{pin}" != source and (output or not SPARE_NAME.match(name))]
        if net.split("[")[0] in ports or net in assigned:
            others.append(f"port or assign {net}")
        if others:
            problems.append(f"{source} drives {', '.join(others[:3])}")
    print(f"  {'spare cells':14s} {spares['flops']} flops with the clock tied low, unknown and set apart,"
          f" {spares['cells']} other cells; {len(driven)} nets driven by spares,"
          f" {len(problems)} reaching a functional pin" + (f", first {problems[0]}" if problems else ""))
    return problems


# A functional inverter is renamed as a spare, so its loads become
# functional pins driven by a spare.
def plant_spare(netlist, work):
    text = netlist.read_text()
    found = next((instance for instance in INSTANCE.finditer(text) if instance.group(1).startswith("INVx")
                  and re.search(r"\.Y\([^()\s]+", instance.group(3))), None)
    if found is None:
        raise Failure(f"no connected inverter in {netlist}")
    start, end = found.span(2)
    copy = work / f"{netlist.stem}_spare.v"
    copy.write_text(text[:start] + SELFTEST_SPARE + text[end:])
    print(f"planted fault: inverter {found.group(2).strip()} renamed {SELFTEST_SPARE}")
    return copy


def plant_fault(netlist, work):
    # The flop behind the output loses its reset and takes its own output
    # instead, so it holds the unknown start value.
    text = netlist.read_text()
    pattern = r"^\s*\w+ \\(?:\S*/)?" + SELFTEST_FLOP + r"\$\S* +\((.*?)\);"
    found = list(re.finditer(pattern, text, re.M | re.S))
    if len(found) != 1:
        raise Failure(f"expected one {SELFTEST_FLOP} flop in {netlist}, found {len(found)}")
    pins = found[0].group(1)
    output = re.search(r"\.QN\(([^()]*)\)", pins)
    if not output or not re.search(r"\.D\([^()]*\)", pins):
        raise Failure(f"{SELFTEST_FLOP} flop has no D and QN pins")
    broken = re.sub(r"\.D\([^()]*\)", lambda _: f".D({output.group(1)})", pins)
    start, end = found[0].span(1)
    copy = work / f"{netlist.stem}_broken.v"
    copy.write_text(text[:start] + broken + text[end:])
    print(f"planted fault: the {SELFTEST_FLOP} flop takes D from its own QN {output.group(1).strip()}")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the dbd netlists.")
    parser.add_argument("--synth", type=Path, default=ROOT / "build" / "dbd" / "1_synth.v")
    parser.add_argument("--odb", type=Path, help="also simulate the netlist of this database")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "sim_reset")
    parser.add_argument("--selftest", action="store_true",
                        help=f"remove the reset of the {SELFTEST_FLOP} flop in a copy of each netlist and expect a failure")
    args = parser.parse_args()
    start = time.monotonic()
    work = args.work / "selftest" if args.selftest else args.work
    results = {}
    try:
        work.mkdir(parents=True, exist_ok=True)
        if not args.synth.is_file():
            raise Failure(f"{args.synth} not found")
        netlists = [args.synth]
        if args.odb:
            netlists.append(write_netlist(args.odb, work))
        models = cell_models(work)
        for netlist in netlists:
            final = netlist != args.synth
            if args.selftest:
                if final:
                    print(f"netlist: {netlist}")
                    spare_caught = bool(spare_outputs(plant_spare(netlist, work).read_text(), models[0]))
                netlist = plant_fault(netlist, work)
            print(f"netlist: {netlist}")
            results[netlist.name] = simulate(netlist, models, work)
            if final and not args.selftest and spare_outputs(netlist.read_text(), models[0]):
                results[netlist.name].append("spare outputs")
    except (Failure, OSError) as error:
        print(f"FAIL cannot check: {error} ({time.monotonic() - start:.0f} s)")
        return 1

    seconds = time.monotonic() - start
    if args.selftest:
        passed = all(SELFTEST_FLOP in unknown for unknown in results.values())
        summary = ", ".join(f"{name} unknown {unknown or 'none'}" for name, unknown in results.items())
        if args.odb:
            passed = passed and spare_caught
            summary += f", {SELFTEST_SPARE} {'caught' if spare_caught else 'passed'}"
        print(f"{'PASS' if passed else 'FAIL'} selftest: {summary}, expected {SELFTEST_FLOP}"
              + (f" and {SELFTEST_SPARE}" if args.odb else "") + f" ({seconds:.0f} s)")
    else:
        passed = not any(results.values())
        summary = ", ".join(f"{name} {'unknown ' + ' '.join(unknown) if unknown else 'clean'}"
                            for name, unknown in results.items())
        print(f"{'PASS' if passed else 'FAIL'} reset four-state: {summary} ({seconds:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
