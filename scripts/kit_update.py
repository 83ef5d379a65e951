#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

CAP_SCALE = 1.12
SCALED_METALS = range(1, 8)
UPDATED_FILES = ("setRC.tcl", "rcx_patterns.rules")
RULE_ORDER = ("xp33", "slvt_icg", "slvt_aoi_oai_3")
USED_VTS = ("L", "R", "SL")


class KitError(Exception):
    pass


def scaled(value):
    return value * CAP_SCALE


# LAYER RC SCRIPT
# Every line must be one of the three known forms, so a kit change in this
# file stops the update instead of passing through unscaled.

LAYER_LINE = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
VIA_LINE = re.compile(r"^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$")
WIRE_LINE = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise KitError(f"{where}: {text!r} is not a number") from None


def update_layer_rc(source, target):
    lines = source.read_text().splitlines()
    output = []
    changes = []
    layers_seen = Counter()
    wires_seen = Counter()
    for index, line in enumerate(lines, 1):
        where = f"{source.name} line {index}"
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            output.append(line)
            continue
        layer = LAYER_LINE.match(stripped)
        wire = WIRE_LINE.match(stripped)
        if layer:
            name, capacitance_text = layer[1], layer[3]
            number(layer[2], where)
            layers_seen[name] += 1
            scale = re.fullmatch(r"M(\d+)", name) and int(name[1:]) in SCALED_METALS
            label = f"layer {name}"
        elif wire:
            name, capacitance_text = wire[1], wire[3]
            number(wire[2], where)
            wires_seen[name] += 1
            scale = True
            label = f"wire -{name}"
        elif VIA_LINE.match(stripped):
            number(VIA_LINE.match(stripped)[2], where)
            output.append(line)
            continue
        else:
            raise KitError(f"{where}: cannot parse {stripped!r}")
        old = number(capacitance_text, where)
        if not scale:
            output.append(line)
            changes.append((label, old, None))
            continue
        new = scaled(old)
        output.append(line.replace(f"-capacitance {capacitance_text}", f"-capacitance {new:.5E}"))
        changes.append((label, old, new))

    for metal in SCALED_METALS:
        if layers_seen[f"M{metal}"] != 1:
            raise KitError(f"{source.name}: M{metal} has {layers_seen[f'M{metal}']} set_layer_rc lines, expected 1")
    for kind in ("signal", "clock"):
        if wires_seen[kind] != 1:
            raise KitError(f"{source.name}: {wires_seen[kind]} set_wire_rc -{kind} lines, expected 1")
    target.write_text("\n".join(output) + "\n")
    return changes


# EXTRACTION RULES
# A DIST row of an OVER, UNDER, DIAGUNDER or OVERUNDER table holds spacing,
# coupling capacitance, fringe capacitance and resistance per unit length.
# A RESOVER row holds two neighbour spacings, an unused column and the
# resistance, so RESOVER tables hold no capacitance and stay as they are.

SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)$|^Metal (\d+) OVER (\d+) UNDER (\d+)$")
DIST_HEAD = re.compile(r"^DIST count (\d+) width (\S+)")
WIDTH_LINE = re.compile(r"^WIDTH Table (\d+) entries:(.*)$")
HEADER_LINE = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \S+|LayerCount \d+|DensityRate .*"
                         r"|DensityModel \d+|END DensityModel \d+)$")


def format_rule(value):
    return "0" if value == 0 else f"{value:.6g}"


def update_rules(source, target):
    lines = source.read_text().splitlines()
    output = []
    tables = defaultdict(Counter)
    values = Counter()
    section = None
    metal = None
    widths = None
    index = 0
    while index < len(lines):
        line = lines[index]
        where = f"{source.name} line {index + 1}"
        stripped = line.strip()
        index += 1
        if not stripped or HEADER_LINE.match(stripped):
            output.append(line)
            continue
        header = SECTION.match(stripped)
        if header:
            metal, section = int(header[1]), header[2]
            widths = None
            output.append(line)
            continue
        width_line = WIDTH_LINE.match(stripped)
        if width_line:
            widths = int(width_line[1])
            if section is None or len(width_line[2].split()) != widths:
                raise KitError(f"{where}: width table does not match its section")
            output.append(line)
            continue
        table = TABLE.match(stripped)
        if not table:
            raise KitError(f"{where}: cannot parse {stripped!r}")
        table_metal = int(table[1] or table[4])
        if section is None or table_metal != metal:
            raise KitError(f"{where}: table of metal {table_metal} outside its section")
        kind = table[2] or "OVERUNDER"
        if kind != section:
            raise KitError(f"{where}: {kind} table inside the {section} section")
        if widths is None:
            raise KitError(f"{where}: table before the width table of its section")
        output.append(line)
        scale = kind != "RESOVER" and metal in SCALED_METALS

        # One DIST block per entry of the width table
        for _ in range(widths):
            while index < len(lines) and not lines[index].strip():
                output.append(lines[index])
                index += 1
            if index >= len(lines) or not DIST_HEAD.match(lines[index].strip()):
                raise KitError(f"{where}: table without its DIST line")
            count = int(DIST_HEAD.match(lines[index].strip())[1])
            output.append(lines[index])
            index += 1
            rows = lines[index:index + count]
            first_row = index + 1
            index += count
            if index >= len(lines) or lines[index].strip() != "END DIST" or len(rows) != count:
                raise KitError(f"{where}: table does not hold exactly {count} rows before END DIST")
            for row_number, row in enumerate(rows, first_row):
                fields = row.split()
                if len(fields) != 4:
                    raise KitError(f"{source.name} line {row_number}: {row!r} is not a 4-column DIST row")
                numbers = [number(field, f"{source.name} line {row_number}") for field in fields]
                if not scale:
                    output.append(row)
                    continue
                output.append(" ".join([fields[0], format_rule(scaled(numbers[1])),
                                        format_rule(scaled(numbers[2])), fields[3]]))
                values[metal] += sum(1 for value in numbers[1:3] if value != 0)
            output.append(lines[index])
            index += 1
            if scale:
                tables[metal][kind] += 1
                tables[metal]["rows"] += count

    for metal in SCALED_METALS:
        if values[metal] == 0:
            raise KitError(f"{source.name}: no capacitance table found for metal {metal}")
    target.write_text("\n".join(output) + "\n")
    return tables, values


# BANNED CELLS
# Names are read from every Liberty file of the kit, so a cell that the kit
# adds later is caught by its name alone.

CELL_LINE = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
AOI_OAI = re.compile(r"^(AOI|OAI)(\d+)x(p?\d+)(DC)?$")


def liberty_cells(library_dir):
    files = sorted(path for path in library_dir.iterdir()
                   if path.name.endswith(".lib") or path.name.endswith(".lib.gz"))
    if not files:
        raise KitError(f"no Liberty file in {library_dir}")
    cells = set()
    for path in files:
        opener = gzip.open if path.name.endswith(".gz") else open
        found = 0
        with opener(path, "rt", errors="replace") as stream:
            for line in stream:
                match = CELL_LINE.match(line)
                if match:
                    cells.add(match[1])
                    found += 1
        if found == 0:
            raise KitError(f"{path.name}: no cell found")
    return files, cells


def cell_rules(base, vt):
    rules = []
    if base.endswith("xp33"):
        rules.append("xp33")
    if vt == "SL" and base.startswith("ICG"):
        rules.append("slvt_icg")
    if vt == "SL" and base.startswith(("AOI", "OAI")):
        parts = AOI_OAI.match(base)
        if parts is None:
            raise KitError(f"cannot read the input groups of {base}_ASAP7_75t_{vt}")
        if "3" in parts[2]:
            rules.append("slvt_aoi_oai_3")
    return rules


def find_banned(library_dir):
    files, cells = liberty_cells(library_dir)
    banned = {}
    matches = Counter()
    skipped = Counter()
    for cell in sorted(cells):
        name = STANDARD_CELL.match(cell)
        if name is None:
            skipped["other"] += 1
            continue
        if name[2] not in USED_VTS:
            skipped[name[2]] += 1
            continue
        rules = cell_rules(name[1], name[2])
        for rule in rules:
            matches[rule] += 1
        if rules:
            banned[cell] = rules[0]
    for rule in RULE_ORDER:
        if matches[rule] == 0:
            raise KitError(f"rule {rule} bans no cell of {library_dir}")
    return files, cells, banned, matches, skipped


# PLATFORM COPY

def prepare_out(out, platform):
    if out.resolve() == platform.resolve() or platform.resolve() in out.resolve().parents:
        raise KitError(f"{out} lies inside the installed kit")
    own = {"platform", "banned_cells.txt", "dont_use_banned.tcl"}
    if out.exists() and not {entry.name for entry in out.iterdir()} <= own:
        raise KitError(f"{out} holds files of its own, so it is left alone")
    if out.exists():
        shutil.rmtree(out)
    (out / "platform").mkdir(parents=True)


def update(platform, out):
    platform = platform.resolve()
    for name in ("lef", "lib") + UPDATED_FILES:
        if not (platform / name).exists():
            raise KitError(f"{platform} has no {name}")
    prepare_out(out, platform)
    try:
        return write_update(platform, out)
    except Exception:
        # A half-written platform must not be taken for an updated one
        shutil.rmtree(out / "platform")
        raise


def write_update(platform, out):
    kit = out / "platform"

    links = 0
    for entry in sorted(platform.iterdir()):
        if entry.name not in UPDATED_FILES:
            os.symlink(entry, kit / entry.name)
            links += 1
    print(f"platform {kit}: {links} entries linked to {platform}, {', '.join(UPDATED_FILES)} updated")
    print(f"capacitance scale {CAP_SCALE} on M1 to M7, resistance unchanged")

    # Layer RC
    changes = update_layer_rc(platform / "setRC.tcl", kit / "setRC.tcl")
    print("setRC.tcl:")
    for label, old, new in changes:
        if new is None:
            print(f"  {label:12} {old:.5E} unchanged")
        else:
            print(f"  {label:12} {old:.5E} -> {new:.5E}")
    print("  vias unchanged")

    # Extraction rules
    tables, values = update_rules(platform / "rcx_patterns.rules", kit / "rcx_patterns.rules")
    print("rcx_patterns.rules: coupling and fringe columns of the tables of metal n scaled for n = 1 to 7,")
    print("  RESOVER tables, resistance column and metals 8 and up unchanged")
    for metal in SCALED_METALS:
        kinds = ", ".join(f"{kind} {tables[metal][kind]}" for kind in ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
                          if tables[metal][kind])
        print(f"  M{metal}: {kinds} tables, {tables[metal]['rows']} rows, {values[metal]} capacitances scaled")

    # Banned cells
    files, cells, banned, matches, skipped = find_banned(platform / "lib" / "NLDM")
    print(f"Liberty: {len(cells)} cell names in {len(files)} files of lib/NLDM, "
          f"{skipped['SRAM']} SRAM-Vt cells not read by the flow and {skipped['other']} macros left out")
    by_rule = Counter(banned.values())
    for rule in RULE_ORDER:
        print(f"  {rule:16} {matches[rule]:4d} cells, {by_rule[rule]:4d} listed under this rule")
    print(f"  total {len(banned)} banned cells (a cell that two rules ban is listed under the first)")
    names = sorted(banned)
    (out / "banned_cells.txt").write_text("".join(f"{cell} {banned[cell]}\n" for cell in names))
    (out / "dont_use_banned.tcl").write_text(
        "set_dont_use [get_lib_cells {\n" + "".join(f"  {cell}\n" for cell in names) + "}]\n")
    print(f"wrote {out / 'banned_cells.txt'} and {out / 'dont_use_banned.tcl'}")
    return len(banned)


# SELF-TEST
# Each case runs the update on a planted copy of the kit and must fail.

def plant_platform(platform, scratch, name, rc_text=None, rules_text=None, drop_libraries=None):
    copy = scratch / name / "kit"
    copy.mkdir(parents=True)
    for entry in sorted(platform.iterdir()):
        if entry.name not in UPDATED_FILES + ("lib",):
            os.symlink(entry, copy / entry.name)
    (copy / "setRC.tcl").write_text(rc_text if rc_text is not None else (platform / "setRC.tcl").read_text())
    (copy / "rcx_patterns.rules").write_text(
        rules_text if rules_text is not None else (platform / "rcx_patterns.rules").read_text())
    library = copy / "lib" / "NLDM"
    library.mkdir(parents=True)
    for entry in sorted((platform / "lib" / "NLDM").iterdir()):
        if drop_libraries is None or not re.search(drop_libraries, entry.name):
            os.symlink(entry, library / entry.name)
    return copy


def selftest(platform, out):
    platform = platform.resolve()
    rc_text = (platform / "setRC.tcl").read_text()
    rules_text = (platform / "rcx_patterns.rules").read_text()
    metal4 = re.compile(r"^Metal 4 .*?(?=^Metal 5 )", re.S | re.M)
    cases = [
        ("setRC without M7", dict(rc_text=re.sub(r"(?m)^set_layer_rc -layer M7 .*\n", "", rc_text))),
        ("setRC with an unknown line", dict(rc_text=rc_text + "set_layer_rc -layer M3 -capacitance 0.2\n")),
        ("rules without metal 4", dict(rules_text=metal4.sub("", rules_text, count=1))),
        ("rules with a short DIST row", dict(rules_text=rules_text.replace(
            "0.018 9.49676e-05 1.51331e-05 0.0156435", "0.018 9.49676e-05 0.0156435", 1))),
        ("Liberty without the SLVT sequential cells", dict(drop_libraries=r"_SEQ_SLVT_")),
    ]
    results = []
    with tempfile.TemporaryDirectory() as scratch_name:
        scratch = Path(scratch_name)
        for index, (label, plant) in enumerate(cases):
            if plant.get("rc_text") == rc_text or plant.get("rules_text") == rules_text:
                print(f"selftest: {label}: the plant did not change the file")
                results.append(False)
                continue
            kit = plant_platform(platform, scratch, f"case{index}", **plant)
            print(f"selftest: {label}")
            try:
                update(kit, scratch / f"case{index}" / "out")
                print("  not caught")
                results.append(False)
            except KitError as error:
                print(f"  FAIL {error}")
                results.append(True)
    print("selftest: unchanged kit")
    clean = update(platform, out) > 0
    if not all(results) or not clean:
        print("selftest FAIL: a planted fault passed or the unchanged kit failed")
        return 1
    print(f"selftest PASS: {len(results)} planted faults failed and the unchanged kit passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Applies the kit update to a copy of the ASAP7 platform.")
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7", help="installed platform folder")
    parser.add_argument("--out", type=Path, required=True, help="folder for the updated platform and cell lists")
    parser.add_argument("--selftest", action="store_true", help="plant faults in copies of the kit and expect a FAIL")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args.platform, args.out)
        update(args.platform, args.out)
        print("KIT UPDATE PASS")
        return 0
    except (KitError, OSError) as error:
        print(f"KIT UPDATE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
