#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import random
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY_RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
VT_FLAVOURS = ("LVT", "RVT", "SLVT")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
FLOP_DRIVE = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$")
PREFIX = "failsafe_"

# Signatures are random simulations, keyed by the name of each register,
# port or macro pin, so that a signal has the same value in every netlist.
# Each group of words draws its ones with its own probability, to reach
# rare terms such as a saturated count.
WORD_BITS = 1024
WORD_GROUPS = ((1, False), (3, False), (3, True), (5, False), (5, True))  # ones at 1/2, 1/8, 7/8, 1/32, 31/32
MASK = (1 << (WORD_BITS * len(WORD_GROUPS))) - 1


class Failure(Exception):
    pass


# LIBERTY
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise Failure(f"unbalanced function {text!r}")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token in inputs:
            result = f"v[{inputs.index(token)}]"
        else:
            raise Failure(f"unknown term {token!r} in {text!r}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def both():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    code = either()
    if position != len(tokens):
        raise Failure(f"cannot read function {text!r}")
    return eval(f"lambda v: {code}", {"M": MASK})


def read_liberty(folder):
    cells = {}
    for group, release in LIBRARY_RELEASES.items():
        for flavour in VT_FLAVOURS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{release}.lib*"))
            if len(found) != 1:
                raise Failure(f"expected one {group} {flavour} SS Liberty of {release} in {folder}, found {len(found)}")
            opener = gzip.open if found[0].suffix == ".gz" else open
            with opener(found[0], "rt") as handle:
                text = handle.read()
            starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
            for index, match in enumerate(starts):
                body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
                sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
                pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
                inputs, outputs = [], {}
                for pin_index, pin in enumerate(pins):
                    chunk = body[pin.end():pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)]
                    direction = re.search(r"\bdirection\s*:\s*(\w+)", chunk)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                    if direction and direction.group(1) == "input":
                        inputs.append(pin.group(1))
                    elif direction and direction.group(1) == "output":
                        outputs[pin.group(1)] = function.group(1) if function else None
                cells[match.group(1)] = {"inputs": inputs, "outputs": outputs, "sequential": sequential}
    for cell in cells.values():
        cell["compiled"] = {}
        if not cell["sequential"]:
            for pin, function in cell["outputs"].items():
                if function is not None:
                    cell["compiled"][pin] = compile_function(function, cell["inputs"])
    return cells


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.masters = {}
        self.locations = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.clock_nets = set()
        self.ports = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "port" and len(fields) == 4:
                name, direction, net = fields[1:]
                self.ports[name] = (direction, net)
                if net and direction == "INPUT":
                    self.driver[net] = ("port", name)
                elif net:
                    self.loads.setdefault(net, []).append(("port", name))
            elif fields[0] == "inst" and len(fields) == 5:
                self.masters[fields[1]] = fields[2]
                self.locations[fields[1]] = (int(fields[3]), int(fields[4]))
                self.pins[fields[1]] = {}
            elif fields[0] == "pin" and len(fields) == 6:
                inst, pin, direction, net, kind = fields[1:]
                self.pins[inst][pin] = net
                if kind == "CLOCK":
                    self.clock_nets.add(net)
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise Failure(f"{path}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
            else:
                raise Failure(f"{path} line {number}: cannot read {line!r}")
        self.values = {}

    def cell(self, inst):
        return self.cells.get(self.masters[inst])

    def is_sequential(self, inst):
        cell = self.cell(inst)
        return cell is not None and cell["sequential"]

    def is_flop(self, inst):
        return self.is_sequential(inst) and "D" in self.pins[inst] and "CLK" in self.pins[inst]

    def is_gate(self, inst):
        return self.masters[inst].startswith("ICG")

    def leaf_key(self, net):
        source = self.driver.get(net)
        if source is None:
            return f"undriven:{net}"
        inst, pin = source
        if inst == "port":
            return f"port:{pin}"
        cell = self.cell(inst)
        if cell is None:
            return f"cell:{inst}/{pin}"
        if cell["sequential"]:
            if self.is_gate(inst):
                return f"gate:{inst}"
            return f"register:{REGISTER_SUFFIX.sub('', inst)}/{pin}"
        if pin not in cell["compiled"]:
            return f"cell:{inst}/{pin}"
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = leaf_value(key)
                stack.pop()
                continue
            inst, pin = self.driver[current]
            cell = self.cell(inst)
            inputs = [self.pins[inst].get(name) for name in cell["inputs"]]
            missing = [name for name in inputs if name is not None and name not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise Failure(f"{self.path}: combinational loop through {current}")
                stack.extend(missing)
                continue
            values = [self.values[name] if name is not None else 0 for name in inputs]
            self.values[current] = cell["compiled"][pin](values)
            stack.pop()
        return self.values[net]

    def flops(self):
        return [inst for inst in self.masters if self.is_flop(inst)]

    # The clock of a flop: its port and the enables of the gates on the way,
    # through buffers and inverters.
    def clock(self, inst):
        net = self.pins[inst]["CLK"]
        enables = []
        inverted = 0
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net)
            driver, pin = source
            if driver == "port":
                return (pin, inverted, tuple(enables))
            if self.is_gate(driver):
                enables.append(self.value(self.pins[driver]["ENA"]))
                net = self.pins[driver]["CLK"]
                continue
            cell = self.cell(driver)
            if cell is None or cell["sequential"] or len(cell["inputs"]) != 1:
                return ("cell", driver)
            function = cell["outputs"][pin]
            inverted ^= function.strip().startswith("!")
            net = self.pins[driver][cell["inputs"][0]]
        raise Failure(f"{self.path}: clock of {inst} does not reach a port")

    def gate_of(self, inst):
        net = self.pins[inst]["CLK"]
        for _ in range(64):
            driver, pin = self.driver[net]
            if driver == "port" or self.is_gate(driver):
                return driver
            cell = self.cell(driver)
            net = self.pins[driver][cell["inputs"][0]]
        return None


def leaf_value(key):
    generator = random.Random(hashlib.blake2b(key.encode(), digest_size=16).digest())
    full = (1 << WORD_BITS) - 1
    value = 0
    for index, (draws, inverted) in enumerate(WORD_GROUPS):
        word = full
        for _ in range(draws):
            word &= generator.getrandbits(WORD_BITS)
        if inverted:
            word ^= full
        value |= word << (index * WORD_BITS)
    return value


def register_key(inst):
    return REGISTER_SUFFIX.sub("", inst)


def register_functions(netlist):
    functions = {}
    for inst in netlist.flops():
        key = register_key(inst)
        if key in functions:
            raise Failure(f"{netlist.path}: two flops named {key}")
        functions[key] = (inst, netlist.value(netlist.pins[inst]["D"]), netlist.clock(inst))
    return functions


def cone_cells(netlist, net, stop=frozenset()):
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current in stop:
            continue
        seen.add(current)
        if netlist.leaf_key(current) is not None:
            continue
        inst, _ = netlist.driver[current]
        cells.add(inst)
        cell = netlist.cell(inst)
        stack.extend(netlist.pins[inst][name] for name in cell["inputs"] if name in netlist.pins[inst])
    return cells


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# EDIT
# A net of a changed cone joins the database net with the same signature,
# the one driven nearest to the register it feeds. Only where none exists
# is the driving cell copied, and its inputs are looked up in turn.
class Edit:
    def __init__(self, new, database):
        self.new = new
        self.database = database
        self.cells = []
        self.resolved = {}
        self.matched = {}
        self.by_value = {}
        for net, source in database.driver.items():
            if net in database.clock_nets or (source[0] != "port" and database.is_gate(source[0])):
                continue
            value = database.value(net)
            if value not in (0, MASK):
                self.by_value.setdefault(value, []).append(net)

    def driver_location(self, net, target):
        inst, _ = self.database.driver[net]
        return target if inst == "port" else self.database.locations[inst]

    def add_flop(self, net, reference):
        self.resolved[net] = reference

    def resolve(self, net, target):
        if net in self.resolved:
            return self.resolved[net]
        candidates = self.by_value.get(self.new.value(net))
        if candidates:
            best = min(candidates, key=lambda name: (distance(self.driver_location(name, target), target), name))
            self.resolved[net] = f"net:{best}"
            self.matched[net] = best
            return self.resolved[net]
        source = self.new.driver.get(net)
        if source is None or source[0] == "port" or self.new.is_sequential(source[0]):
            raise Failure(f"net {net} of the new netlist has no counterpart in the database")
        inst, pin = source
        index = len(self.cells)
        entry = {"name": f"{PREFIX}{index}", "master": self.new.masters[inst], "source": inst,
                 "inputs": [], "output": (pin, f"{PREFIX}net_{index}")}
        self.cells.append(entry)
        self.resolved[net] = f"new:{PREFIX}net_{index}"
        for input_pin in self.new.cell(inst)["inputs"]:
            input_net = self.new.pins[inst].get(input_pin)
            if input_net is not None:
                entry["inputs"].append((input_pin, self.resolve(input_net, target)))
        return self.resolved[net]


def main():
    parser = argparse.ArgumentParser(description="Works out the netlist edit that takes the changed cones of the "
                                     "resynthesized netlist into a database.")
    parser.add_argument("--frozen", type=Path, required=True, help="frozen synthesized netlist, as dumped")
    parser.add_argument("--new", type=Path, required=True, help="resynthesized netlist, as dumped")
    parser.add_argument("--database", type=Path, required=True, help="database to edit, as dumped")
    parser.add_argument("--liberty", type=Path, default=FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM")
    parser.add_argument("--out", type=Path, required=True, help="edit to write")
    args = parser.parse_args()
    try:
        cells = read_liberty(args.liberty)
        frozen = Netlist(args.frozen, cells)
        new = Netlist(args.new, cells)
        database = Netlist(args.database, cells)
        before = register_functions(frozen)
        after = register_functions(new)
        placed = register_functions(database)
        print(f"registers: {len(before)} frozen, {len(after)} new, {len(placed)} in the database")

        # CHANGED REGISTERS
        removed = sorted(set(before) - set(after))
        added = sorted(set(after) - set(before))
        changed = sorted(key for key in set(before) & set(after) if before[key][1:] != after[key][1:])
        if removed:
            raise Failure(f"registers removed by the change: {' '.join(removed)}")
        for key in changed:
            how = [part for part, index in (("next state", 1), ("clock", 2)) if before[key][index] != after[key][index]]
            print(f"changed: {key} ({', '.join(how)})")
        for key in added:
            print(f"added: {key}")
        if not changed and not added:
            raise Failure("no register changed")

        # The database must hold the frozen logic, or a match by signature means nothing.
        differ = sorted(key for key in before if key not in placed or placed[key][1:] != before[key][1:])
        print(f"database against the frozen netlist: {len(before) - len(differ)} registers alike, {len(differ)} differ")
        if differ or len(placed) != len(before):
            raise Failure(f"the database differs from the frozen netlist: {' '.join(differ[:10])}")
        for key in changed:
            if placed[key][2] != after[key][2]:
                raise Failure(f"{key} changes its clock, which the edit cannot do")

        # EDIT
        edit = Edit(new, database)
        locations = [database.locations[placed[key][0]] for key in changed]
        centre = (sum(x for x, _ in locations) // len(locations), sum(y for _, y in locations) // len(locations))
        outputs = {}
        for index, key in enumerate(added):
            outputs[key] = f"new:{PREFIX}net_q{index}"
            edit.add_flop(new.pins[after[key][0]]["QN"], outputs[key])
        roots = {}
        for key in changed:
            roots[key] = edit.resolve(new.pins[after[key][0]]["D"], database.locations[placed[key][0]])
        for key in added:
            roots[key] = edit.resolve(new.pins[after[key][0]]["D"], centre)
        print(f"edit: {len(edit.cells)} new cells, {len(edit.matched)} nets of the new netlist found in the database")

        lines = [f"# edit of {args.database} from {args.new}, by scripts/failsafe_cone.py"]
        for entry in edit.cells:
            pins = [f"{pin}={reference}" for pin, reference in entry["inputs"]]
            lines.append("\t".join(["cell", entry["name"], entry["master"], *pins,
                                    f"{entry['output'][0]}=new:{entry['output'][1]}", f"# {entry['source']}"]))

        # New flops take the scan twin of their drive, and the database's
        # clock gate whose enable is that of their own gate.
        for key in added:
            inst = after[key][0]
            drive = FLOP_DRIVE.match(new.masters[inst])
            if not drive:
                raise Failure(f"new register {inst} is a {new.masters[inst]}, which has no scan twin")
            gate = new.gate_of(inst)
            if gate is None or gate == "port":
                raise Failure(f"new register {inst} is behind no clock gate")
            enable = new.value(new.pins[gate]["ENA"])
            twins = sorted(name for name in database.masters
                           if database.is_gate(name) and database.value(database.pins[name]["ENA"]) == enable)
            if not twins:
                raise Failure(f"no clock gate of the database has the enable of {gate}, the gate of {inst}")
            lines.append("\t".join(["flop", inst, f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}",
                                    f"D={roots[key]}", f"QN={outputs[key]}", f"gate={twins[0]}", f"# {gate}"]))
            print(f"new flop {inst}: clock gate {twins[0]} of the database for {gate}")
        for key in changed:
            lines.append("\t".join(["register", placed[key][0], f"D={roots[key]}"]))

        # FIGURES
        full = set()
        for key in changed + added:
            full |= cone_cells(new, new.pins[after[key][0]]["D"])
        old = set()
        for key in changed:
            old |= cone_cells(database, database.pins[placed[key][0]]["D"])
        figures = {"changed_registers": len(changed), "added_registers": len(added),
                   "new_cone_cells": len(full), "database_cone_cells": len(old), "edit_cells": len(edit.cells)}
        for name, value in figures.items():
            lines.append(f"# {name} {value}")
            print(f"{name} {value}")
        for net, found in sorted(edit.matched.items()):
            lines.append(f"# match {net} {found}")
        args.out.write_text("\n".join(lines) + "\n")
        print(f"edit written to {args.out}")
    except (Failure, OSError, KeyError) as error:
        print(f"FAIL cannot work out the edit: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
