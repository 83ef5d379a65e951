#!/usr/bin/env python3
import argparse
import re
import sys
import tempfile
from pathlib import Path

VT_LEFS = {"L": "asap7sc7p5t_28_L_1x_220121a.lef", "R": "asap7sc7p5t_28_R_1x_220121a.lef",
           "SL": "asap7sc7p5t_28_SL_1x_220121a.lef"}
TECH_LEF = "asap7_tech_1x_201209.lef"

# A swap goes one step up in threshold.
STEPS = (("SL", "L"), ("L", "R"))


# LEF READ

def layer_types(tech_path):
    types = {}
    layer = None
    for line in tech_path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and words[:1] == ["TYPE"]:
            types[layer] = words[1].rstrip(";")
            layer = None
    if not any(kind == "ROUTING" for kind in types.values()):
        raise RuntimeError(f"{tech_path}: no routing layer found")
    return types


def shapes(lines, keep):
    found = []
    layer = None
    for words in lines:
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise RuntimeError(f"shape without a layer: {' '.join(words)}")
            if keep(layer):
                found.append((layer, words[0], tuple(round(float(x), 4) for x in words[1:] if x != ";")))
        elif words[0] in ("END", "PORT", "CLASS", "MASK"):
            continue
        else:
            raise RuntimeError(f"unparsed geometry line: {' '.join(words)}")
    return sorted(found)


def read_macros(lef_path, keep):
    macros = {}
    macro = None
    section = None
    for number, line in enumerate(lef_path.read_text().splitlines(), 1):
        words = line.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        if macro is None:
            if words[0] == "MACRO":
                macro = {"name": words[1], "head": {}, "pins": {}, "obs": []}
            continue
        try:
            if section is None:
                if words[0] == "END" and words[1:2] == [macro["name"]]:
                    macros[macro["name"]] = finish(macro, keep)
                    macro = None
                elif words[0] == "PIN":
                    section = ("pin", words[1], {"head": {}, "geometry": []})
                elif words[0] == "OBS":
                    section = ("obs", None, [])
                elif words[0] == "FOREIGN":
                    continue
                elif words[0] in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                    macro["head"][words[0]] = " ".join(w for w in words[1:] if w != ";")
                else:
                    raise RuntimeError("unparsed macro line")
            elif section[0] == "pin":
                pin = section[2]
                if words[0] == "END" and words[1:2] == [section[1]]:
                    macro["pins"][section[1]] = pin
                    section = None
                elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                    pin["head"][words[0]] = words[1]
                else:
                    pin["geometry"].append(words)
            else:
                if words == ["END"]:
                    macro["obs"] = section[2]
                    section = None
                else:
                    section[2].append(words)
        except (RuntimeError, IndexError) as error:
            raise RuntimeError(f"{lef_path}:{number}: {error}: {line.strip()}") from None
    if macro is not None or not macros:
        raise RuntimeError(f"{lef_path}: no complete macro read")
    return macros


def finish(macro, keep):
    pins = {name: (pin["head"], shapes(pin["geometry"], lambda layer: True)) for name, pin in macro["pins"].items()}
    return {"head": macro["head"], "pins": pins, "obs": shapes(macro["obs"], keep)}


# COMPARISON
# Size, site, symmetry, pins and the obstructions on routing and cut
# layers must match. The threshold implants differ by design.

def differences(low, high):
    found = []
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        if low["head"].get(key) != high["head"].get(key):
            found.append(f"{key} {low['head'].get(key)} against {high['head'].get(key)}")
    if set(low["pins"]) != set(high["pins"]):
        found.append(f"pins {sorted(low['pins'])} against {sorted(high['pins'])}")
    for name in sorted(set(low["pins"]) & set(high["pins"])):
        if low["pins"][name][0] != high["pins"][name][0]:
            found.append(f"pin {name} attributes")
        if low["pins"][name][1] != high["pins"][name][1]:
            found.append(f"pin {name} shapes")
    if low["obs"] != high["obs"]:
        found.append("routing or cut obstructions")
    return found


def compare(lef_dir, overrides=None):
    overrides = overrides or {}
    types = layer_types(lef_dir / TECH_LEF)

    def keep(layer):
        if layer not in types:
            raise RuntimeError(f"layer {layer} is not in the technology LEF")
        return types[layer] in ("ROUTING", "CUT")

    libraries = {vt: read_macros(overrides.get(vt, lef_dir / name), keep) for vt, name in VT_LEFS.items()}
    pairs = []
    failures = []
    for low_vt, high_vt in STEPS:
        for low_name, low in sorted(libraries[low_vt].items()):
            base = re.sub(rf"_ASAP7_75t_{low_vt}$", "", low_name)
            high_name = f"{base}_ASAP7_75t_{high_vt}"
            if high_name not in libraries[high_vt]:
                continue
            found = differences(low, libraries[high_vt][high_name])
            if found:
                failures.append((low_name, high_name, found))
            else:
                pairs.append((low_name, high_name))
    return pairs, failures


def report(pairs, failures):
    for low_name, high_name, found in failures:
        print(f"master check: {low_name} -> {high_name} differs: {'; '.join(found)}")
    print(f"master check: {len(pairs)} pairs identical, {len(failures)} differ")


# SELF-TEST
# A run-time copy of the RVT LEF with one pin of BUFx2 moved by one
# track must fail the check.

def selftest(lef_dir):
    text = (lef_dir / VT_LEFS["R"]).read_text()
    start = text.index("MACRO BUFx2_ASAP7_75t_R")
    pin = text.index("PIN Y", start)
    rect = text.index("RECT 0.145 0.225 0.252 0.243", pin)
    moved = text[:rect] + "RECT 0.145 0.279 0.252 0.297" + text[rect + len("RECT 0.145 0.225 0.252 0.243"):]
    with tempfile.TemporaryDirectory() as scratch:
        bad = Path(scratch) / VT_LEFS["R"]
        bad.write_text(moved)
        pairs, failures = compare(lef_dir, {"R": bad})
    report(pairs, failures)
    caught = [f for f in failures if f[1] == "BUFx2_ASAP7_75t_R" and "pin Y shapes" in f[2]]
    if len(failures) != 1 or not caught:
        print("master check self-test: FAIL, the moved pin was not caught")
        return 1
    print("master check self-test: the moved pin of BUFx2_ASAP7_75t_R failed the check, as it must")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compares each cell with its next higher threshold variant.")
    parser.add_argument("--lef-dir", required=True, type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args.lef_dir)
        pairs, failures = compare(args.lef_dir)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"master check: FAIL: {error}")
        return 1
    report(pairs, failures)
    if failures or not pairs:
        print("master check: FAIL")
        return 1
    if args.out:
        args.out.write_text("".join(f"{low}\t{high}\n" for low, high in pairs))
    print("master check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
