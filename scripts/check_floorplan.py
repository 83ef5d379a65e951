#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ASPECT_RATIO = 1.5
UTILIZATION_PCT = 53.0
HALO_UM = 2.0
CHAIN_COUNT = 16
CLOCK_PORTS = ("clk_core", "clk_reg")
RESET_PORTS = ("rst_core_n", "rst_reg_n")
TOP_SIGNAL_LAYER = 7
PASS_THROUGH = re.compile(r"^(BUF|INV|HB[0-9]|CKINV)")
SPARE_NAME = re.compile(r"^spare_r\d+c\d+_[A-Za-z0-9]+_\d+$")


# DESIGN EXTRACTION
# This part runs inside openroad -python and writes the facts as JSON.

def extract(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def input_net(inst, pin=None):
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and (pin is None or iterm.getMTerm().getName() == pin):
                return iterm.getNet()
        return None

    def port_behind(net, through_gates):
        seen = set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            for bterm in net.getBTerms():
                return bterm.getName()
            source = driver(net)
            if source is None:
                return ""
            master = source.getInst().getMaster().getName()
            if through_gates and master.startswith("ICG"):
                net = input_net(source.getInst(), "CLK")
            elif PASS_THROUGH.match(master):
                net = input_net(source.getInst())
            else:
                return ""
        return ""

    def source(net):
        # The driver of a net, looking through the buffers that repair adds
        while net is not None:
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return "port " + bterm.getName()
            iterm = driver(net)
            if iterm is None:
                return None
            inst = iterm.getInst()
            if not re.match(r"^(BUF|HB[0-9])", inst.getMaster().getName()):
                return f"pin {inst.getName()}/{iterm.getMTerm().getName()}"
            net = input_net(inst)
        return None

    def pin_source(inst, pin):
        iterm = inst.findITerm(pin)
        return source(iterm.getNet()) if iterm else None

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}

    macros = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        halo = inst.getHalo()
        signal_x = [iterm.getBBox().xMin() / dbu for iterm in inst.getITerms()
                    if iterm.getMTerm().getSigType() == "SIGNAL"]
        macros.append({
            "name": inst.getName(),
            "master": inst.getMaster().getName(),
            "orient": inst.getOrient(),
            "box": box(inst.getBBox()),
            "halo": [halo.xMin() / dbu, halo.yMin() / dbu, halo.xMax() / dbu, halo.yMax() / dbu] if halo else None,
            "pin_x": sum(signal_x) / len(signal_x) if signal_x else None,
        })
    facts["macros"] = macros

    facts["blockages"] = [{"box": box(blockage.getBBox()), "soft": blockage.isSoft(),
                           "max_density": blockage.getMaxDensity()} for blockage in block.getBlockages()]

    keep_out = [(m["box"][0] - HALO_UM, m["box"][1] - HALO_UM, m["box"][2] + HALO_UM, m["box"][3] + HALO_UM)
                for m in macros]
    intruders = []
    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = master.getName()
        if inst.isPlaced():
            x0, y0, x1, y1 = box(inst.getBBox())
            for kx0, ky0, kx1, ky1 in keep_out:
                if x0 < kx1 and kx0 < x1 and y0 < ky1 and ky0 < y1:
                    intruders.append(inst.getName())
                    break
        if not re.match(r"^(DFF|SDF|DHL|DLL)", name):
            continue
        clock = inst.findITerm("CLK")
        flops.append({
            "name": inst.getName(),
            "master": name,
            "domain": port_behind(clock.getNet(), True) if clock and clock.getNet() else "",
            "reset_port": port_behind(inst.findITerm("D").getNet(), False) if inst.findITerm("D").getNet() else "",
            "si": pin_source(inst, "SI"), "se": pin_source(inst, "SE"),
        })
    facts["keep_out_intruders"] = intruders
    facts["flops"] = flops

    pins = []
    for bterm in block.getBTerms():
        boxes = [box(bpin.getBBox()) for bpin in bterm.getBPins()]
        layers = sorted({shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()})
        net = bterm.getNet()
        pins.append({"name": bterm.getName(), "sig_type": bterm.getSigType(), "boxes": boxes, "layers": layers,
                     "net": net.getName() if net else None})
    facts["pins"] = pins

    gates = {}
    for bterm in block.getBTerms():
        if bterm.getIoType() != "OUTPUT" or bterm.getNet() is None:
            continue
        output = source(bterm.getNet())
        if output is None or not output.startswith("pin "):
            continue
        inst = block.findInst(output[4:].rsplit("/", 1)[0])
        if inst is not None and inst.getMaster().getName().startswith("AND2"):
            gates[bterm.getName()] = {"a": pin_source(inst, "A"), "b": pin_source(inst, "B")}
    facts["output_gates"] = gates

    supply_layers = {}
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        layers = set()
        if net is not None:
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if not sbox.isVia():
                        layers.add(sbox.getTechLayer().getName())
        supply_layers[net_name] = sorted(layers)
    facts["supply_layers"] = supply_layers

    signal_layers = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                signal_layers.add(decoder.getLayer().getName())
            opcode = decoder.next()
    facts["signal_wire_layers"] = sorted(signal_layers)

    Path(json_path).write_text(json.dumps(facts))


# CHECKS

class Checks:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {figure}")
        if not ok:
            self.failed.append(name)


def read_report(path):
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = float(fields[1])
    return values


def read_chains(path):
    chains, exempt = [], {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.match(r"^chain (\d+) domain (\S+) length (\d+) in (\S+) out (\S+)$", line)
        if header:
            chains.append({"index": int(header[1]), "domain": header[2], "length": int(header[3]),
                           "in": header[4], "out": header[5], "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        elif line.startswith("exempt "):
            fields = line.split()
            exempt[fields[1]] = fields[-1]
        elif line.strip():
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
    return chains, exempt


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"unknown layer {name}")
    return int(match[1])


def pin_side(pin, die):
    x0, y0, x1, y1 = pin["boxes"][0]
    sides = []
    if abs(x0 - die[0]) < 1e-3:
        sides.append("west")
    if abs(x1 - die[2]) < 1e-3:
        sides.append("east")
    if abs(y0 - die[1]) < 1e-3:
        sides.append("south")
    if abs(y1 - die[3]) < 1e-3:
        sides.append("north")
    return sides


def expected_side(name):
    if name.startswith("cir_"):
        return "west"
    if name.startswith("vrd_"):
        return "east"
    if re.match(r"^(axi_|clk_|rst_|scan_|test_mode$)", name):
        return "south"
    return None


def check_floorplan(facts, report, checks):
    die, core = facts["die"], facts["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    checks.item("aspect ratio", abs(ratio / ASPECT_RATIO - 1.0) <= 0.01,
                f"{width:.3f} x {height:.3f} um, {ratio:.4f} against {ASPECT_RATIO} within 1%")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if abs(core_area - report["core_area_um2"]) > 0.01 * core_area:
        raise ValueError(f"floorplan report core area {report['core_area_um2']} differs from the design's {core_area:.3f}")
    utilization = 100.0 * (report["cell_area_um2"] + report["macro_area_um2"]) / core_area
    checks.item("starting utilization", abs(utilization - UTILIZATION_PCT) <= 1.0,
                f"{utilization:.2f}% (cells {report['cell_area_um2']:.1f} + macros {report['macro_area_um2']:.1f} um2"
                f" over core {core_area:.1f} um2) against {UTILIZATION_PCT}% within 1 point")


def check_macros(facts, checks):
    macros = facts["macros"]
    core = facts["core"]
    halos = [min(m["halo"]) if m["halo"] else 0.0 for m in macros]
    checks.item("macro halos", len(macros) == 10 and min(halos) >= HALO_UM,
                f"{len(macros)} macros, smallest halo {min(halos):.2f} um against {HALO_UM} um")
    intruders = facts["keep_out_intruders"]
    checks.item("keep-outs empty", not intruders,
                f"{len(intruders)} cells inside a macro or its {HALO_UM} um halo"
                + (f", first {intruders[0]}" if intruders else ""))
    hard = [b for b in facts["blockages"] if not b["soft"] and b["max_density"] == 0.0]
    soft = [b for b in facts["blockages"] if b["soft"] or b["max_density"] > 0.0]
    checks.item("channel blockages", len(soft) >= 4,
                f"{len(soft)} soft or partial blockages, {len(hard)} hard")

    turned = [m["name"] for m in macros if m["orient"] not in ("R0", "MY", "MX", "R180")]
    checks.item("no 90-degree rotation", not turned, f"{len(turned)} turned macros")

    banks = []
    for m in macros:
        if m["master"] != "fakeregfile_64x64":
            continue
        lane = re.search(r"lane[^0-9/]*([0-9]+)", m["name"])
        banks.append((int(lane[1]) if lane else -1, m))
    banks.sort(key=lambda entry: entry[0])
    problems = []
    if [lane for lane, _ in banks] != list(range(8)):
        problems.append(f"bank lanes {[lane for lane, _ in banks]}")
    else:
        for pair in range(4):
            left, right = banks[2 * pair][1], banks[2 * pair + 1][1]
            channel = right["box"][0] - left["box"][2]
            if left["orient"] != "MY" or right["orient"] != "R0":
                problems.append(f"pair {pair} is {left['orient']}/{right['orient']}")
            if not (left["pin_x"] > (left["box"][0] + left["box"][2]) / 2 and
                    right["pin_x"] < (right["box"][0] + right["box"][2]) / 2):
                problems.append(f"pair {pair} pins do not face the channel")
            if not 14.0 <= channel <= 18.0:
                problems.append(f"pair {pair} channel {channel:.2f} um")
            for bank in (left, right):
                if core[3] - bank["box"][3] > 2.2:
                    problems.append(f"{bank['name']} is {core[3] - bank['box'][3]:.2f} um below the north edge")
    checks.item("bank pairs", not problems and len(banks) == 8,
                "; ".join(problems) if problems else "4 pairs MY/R0 facing inward, flush with the north edge")

    south = {m["master"]: m for m in macros if m["master"] in ("fakeram7_256x32", "fakeram7_128x64")}
    problems = []
    if len(south) != 2:
        problems.append("template or log macro missing")
    else:
        template, log = south["fakeram7_256x32"], south["fakeram7_128x64"]
        for m in (template, log):
            if m["pin_x"] >= (m["box"][0] + m["box"][2]) / 2:
                problems.append(f"{m['name']} pins face east")
            if m["box"][1] - core[1] > 2.2:
                problems.append(f"{m['name']} is {m['box'][1] - core[1]:.2f} um above the south edge")
        gap = log["box"][0] - template["box"][2]
        if gap < 10.0:
            problems.append(f"template to log {gap:.2f} um")
        if core[2] - log["box"][2] > 2.2:
            problems.append("log is not at the east end")
    checks.item("template and log", not problems,
                "; ".join(problems) if problems else "pins facing west, flush with the south edge, 10 um or more apart")


def check_pins(facts, checks):
    die = facts["die"]
    wrong, unplaced, north = [], [], []
    signal_pins = [p for p in facts["pins"] if p["sig_type"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        if not pin["boxes"]:
            unplaced.append(pin["name"])
            continue
        sides = pin_side(pin, die)
        if "north" in sides:
            north.append(pin["name"])
        side = expected_side(pin["name"])
        if side is None or side not in sides:
            wrong.append(f"{pin['name']} on {'/'.join(sides) or 'no edge'}")
    checks.item("pin sides", not wrong and not unplaced,
                f"{len(signal_pins)} pins, {len(wrong)} on a wrong side, {len(unplaced)} unplaced"
                + (f", first {(wrong + unplaced)[0]}" if wrong or unplaced else ""))
    checks.item("no north pins", not north, f"{len(north)} signal pins on the north edge")


def check_scan(facts, chains, exempt, checks):
    # Spare flops are on no chain, so they are set apart from full scan.
    flops = {f["name"]: f for f in facts["flops"] if not SPARE_NAME.match(f["name"])}
    spares = {f["name"] for f in facts["flops"] if SPARE_NAME.match(f["name"])}
    chained = sorted(spares & {name for chain in chains for name in chain["flops"]})
    checks.item("spare flops on no chain", not chained,
                f"{len(spares)} spare flops (spare_*) set apart, {len(chained)} of them in the chain list"
                + (f", first {chained[0]}" if chained else ""))

    non_scan = [f["name"] for f in flops.values() if not f["master"].startswith("SDFH") and f["name"] not in exempt]
    checks.item("every flop a scan flop", not non_scan,
                f"{len(flops)} flops, {len(exempt)} synchronizer first stages exempt, {len(non_scan)} others without scan"
                + (f", first {non_scan[0]}" if non_scan else ""))
    bad_exempt = [name for name in exempt if name not in flops or flops[name]["reset_port"] not in RESET_PORTS]
    missing_ports = [port for port in RESET_PORTS if port not in exempt.values()]
    checks.item("exempt flops are synchronizer first stages", not bad_exempt and not missing_ports,
                f"{len(exempt)} exempt, {len(bad_exempt)} not fed from a reset port, ports without one {missing_ports}")

    checks.item("chain count", len(chains) == CHAIN_COUNT, f"{len(chains)} chains against {CHAIN_COUNT}")

    broken, mixed, listed = [], [], set()
    for chain in chains:
        domains = {flops[name]["domain"] if name in flops else "missing" for name in chain["flops"]}
        if domains != {chain["domain"]} or chain["domain"] not in CLOCK_PORTS:
            mixed.append(f"chain {chain['index']} {sorted(domains)}")
        if len(chain["flops"]) != chain["length"]:
            broken.append(f"chain {chain['index']} lists {len(chain['flops'])} of {chain['length']}")
        previous = "port " + chain["in"]
        for name in chain["flops"]:
            flop = flops.get(name)
            listed.add(name)
            if flop is None or flop["si"] != previous or flop["se"] != "port scan_en":
                broken.append(f"chain {chain['index']} at {name}")
                break
            previous = f"pin {name}/QN"
        gate = facts["output_gates"].get(chain["out"])
        if gate is None or gate["a"] != previous or gate["b"] != "port test_mode":
            broken.append(f"chain {chain['index']} output {chain['out']} is not QN AND test_mode")
    scan_flops = {f["name"] for f in flops.values() if f["master"].startswith("SDFH")}
    unlisted = sorted(scan_flops - listed)
    checks.item("chains stitched", not broken and not unlisted,
                "; ".join(broken[:3]) if broken else f"{len(listed)} flops in chains, {len(unlisted)} outside")
    checks.item("one domain a chain", not mixed, "; ".join(mixed[:3]) if mixed else "every chain in clk_core or clk_reg")

    lengths = {}
    for chain in chains:
        lengths.setdefault(chain["domain"], []).append(len(chain["flops"]))
    spread = {domain: max(values) - min(values) for domain, values in lengths.items()}
    checks.item("balanced within a domain", all(value <= 1 for value in spread.values()) and "clk_reg" in lengths,
                ", ".join(f"{domain} {len(lengths[domain])} chains of {min(lengths[domain])} to {max(lengths[domain])}"
                          for domain in sorted(lengths)))


def check_layers(facts, flow, checks):
    found, too_high = [], []
    for script in sorted(flow.glob("*.tcl")) + sorted(flow.glob("lib/*.tcl")):
        for line in script.read_text().splitlines():
            if re.match(r"^\s*set_routing_layers\b", line):
                for low, high in re.findall(r"(M\d+)-(M\d+)", line):
                    found.append(f"{script.name} {low}-{high}")
                    if layer_number(high) > TOP_SIGNAL_LAYER:
                        too_high.append(f"{script.name} {low}-{high}")
    config = flow / "config.mk"
    if config.exists():
        for line in config.read_text().splitlines():
            match = re.match(r"^\s*export\s+(MAX_ROUTING_LAYER|MAX_CLK_ROUTING_LAYER)\s*\??=\s*(M\d+)", line)
            if match:
                found.append(f"config.mk {match[1]} {match[2]}")
                if layer_number(match[2]) > TOP_SIGNAL_LAYER:
                    too_high.append(f"config.mk {match[1]} {match[2]}")
    checks.item("signal layers M1 to M7", found and not too_high,
                ("above M7: " + ", ".join(too_high)) if too_high else (", ".join(found) or "no set_routing_layers found"))

    stripes = []
    for line in (flow / "pdn.tcl").read_text().splitlines():
        match = re.match(r"^\s*add_pdn_stripe\b.*-layer\s+(M\d+)", line)
        if match:
            stripes.append(match[1])
    mesh = "M8" in stripes and "M9" in stripes and "M7" not in stripes
    checks.item("supply mesh on M8 and M9", mesh,
                f"pdn stripes on {', '.join(sorted(set(stripes)))}; drawn VDD {', '.join(facts['supply_layers']['VDD'])}")
    drawn = facts["supply_layers"]["VDD"] + facts["supply_layers"]["VSS"]
    checks.item("supply straps drawn", "M8" in drawn and "M9" in drawn and "M7" not in drawn,
                f"layers with supply wires: {', '.join(sorted(set(drawn)))}")
    high = [layer for layer in facts["signal_wire_layers"] if layer_number(layer) > TOP_SIGNAL_LAYER]
    checks.item("no signal wire above M7", not high,
                f"signal wires on {', '.join(facts['signal_wire_layers']) or 'no layer yet'}")


def run(odb_path, build, flow):
    for path in (odb_path, build / "floorplan.rpt", build / "scan_chains.txt", flow / "pdn.tcl"):
        if not path.exists():
            raise RuntimeError(f"{path} is missing")
    checks = Checks()
    with tempfile.TemporaryDirectory() as scratch:
        facts_path = Path(scratch) / "facts.json"
        environment = dict(os.environ, DBD_CHECK_EXTRACT=str(facts_path), DBD_CHECK_ODB=str(odb_path))
        result = subprocess.run(["openroad", "-python", "-exit", str(Path(__file__).resolve())],
                                env=environment, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not facts_path.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise RuntimeError(f"could not read {odb_path} (openroad exit {result.returncode})")
        facts = json.loads(facts_path.read_text())
    report = read_report(build / "floorplan.rpt")
    chains, exempt = read_chains(build / "scan_chains.txt")

    check_floorplan(facts, report, checks)
    check_macros(facts, checks)
    check_pins(facts, checks)
    check_scan(facts, chains, exempt, checks)
    check_layers(facts, flow, checks)
    print(f"{len(checks.failed)} of the checks failed" if checks.failed else "all checks passed")
    return checks.failed


def selftest(odb_path, build, flow):
    patch = ROOT / "tests" / "cases" / "floorplan" / "m7_strap.patch"
    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch) / "flow"
        shutil.copytree(flow, copy)
        result = subprocess.run(["patch", "-p1", "-d", scratch, "-i", str(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"patch failed: {result.stdout}{result.stderr}")
        print(f"selftest: {patch.relative_to(ROOT)} applied to a copy of the flow")
        failed = run(odb_path, build, copy)
    expected = {"signal layers M1 to M7", "supply mesh on M8 and M9"}
    if set(failed) != expected:
        print(f"selftest FAIL: expected {sorted(expected)} to fail, got {sorted(failed)}")
        return 1
    print("selftest PASS: the planted M9 signal layer and M7 strap were caught")
    return 0


def main():
    if "DBD_CHECK_EXTRACT" in os.environ:
        extract(os.environ["DBD_CHECK_ODB"], os.environ["DBD_CHECK_EXTRACT"])
        return 0
    parser = argparse.ArgumentParser(description="Holds the placed dbd to its floorplan and scan targets.")
    parser.add_argument("--odb", required=True, type=Path, help="placed database")
    parser.add_argument("--build", type=Path, help="folder with floorplan.rpt and scan_chains.txt (default: the database's)")
    parser.add_argument("--flow", type=Path, default=ROOT / "flow", help="flow scripts")
    parser.add_argument("--selftest", action="store_true", help="plant a fault in a copy of the flow and expect a FAIL")
    args = parser.parse_args()
    build = args.build or args.odb.parent
    try:
        if args.selftest:
            return selftest(args.odb, build, args.flow)
        return 1 if run(args.odb, build, args.flow) else 0
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
