#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")


def def_nets(path, section):
    """Entries of a DEF section by net name, as (connections, wiring) text with
    the white space normalized."""
    entries = {}
    inside = False
    current = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(f"{section} "):
                    inside = True
                continue
            if stripped.startswith(f"END {section}"):
                break
            current.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(current)
                current = []
                if not text.startswith("- "):
                    raise ValueError(f"{path}: cannot read {section} entry: {text[:80]}")
                name = text[2:].split()[0]
                match = WIRING.search(text)
                if match:
                    entries[name] = (" ".join(text[:match.start()].split()), " ".join(text[match.start():].split()))
                else:
                    entries[name] = (" ".join(text.split()), "")
    if not inside:
        raise ValueError(f"{path}: no {section} section")
    return entries


def compare(start, final, tie_pattern):
    errors = []
    ties = []
    start_nets = def_nets(start, "NETS")
    final_nets = def_nets(final, "NETS")
    for name, entry in final_nets.items():
        if re.fullmatch(tie_pattern, name):
            ties.append(name)
            if name in start_nets:
                errors.append(f"tie net {name} was already in the start database")
            if not entry[1]:
                errors.append(f"tie net {name} has no wiring")
            continue
        if name not in start_nets:
            errors.append(f"net {name} is new and not a tie net")
        elif entry[0] != start_nets[name][0]:
            errors.append(f"net {name} changed its connections")
        elif entry[1] != start_nets[name][1]:
            errors.append(f"net {name} changed its wiring")
    for name in start_nets:
        if name not in final_nets:
            errors.append(f"net {name} was removed")
    start_special = def_nets(start, "SPECIALNETS")
    final_special = def_nets(final, "SPECIALNETS")
    if sorted(start_special) != sorted(final_special):
        errors.append("the special nets differ")
    for name, entry in final_special.items():
        if name in start_special and entry[1] != start_special[name][1]:
            errors.append(f"special net {name} changed its wiring")
    return len(start_nets), ties, errors


def main():
    parser = argparse.ArgumentParser(description="Every kept net of the start DEF keeps its pins and wires.")
    parser.add_argument("--start", type=Path, required=True)
    parser.add_argument("--final", type=Path, required=True)
    parser.add_argument("--ties", default=r"tie_[A-Za-z0-9]+")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        # The start DEF against itself passes, and against a copy with one
        # wire point moved it fails.
        count, ties, errors = compare(args.start, args.start, args.ties)
        if errors:
            sys.exit(f"spare wires self-test: FAIL, the start DEF differs from itself: {errors[:3]}")
        bad = args.final
        text = args.start.read_text()
        match = re.search(r"\+ ROUTED (\S+) \( (\d+) (\d+) \)", text)
        if not match:
            sys.exit("spare wires self-test: FAIL, no routed wire to move")
        moved = match.group(0).replace(f"( {match.group(2)} ", f"( {int(match.group(2)) + 36} ", 1)
        bad.write_text(text[:match.start()] + moved + text[match.end():])
        count, ties, errors = compare(args.start, bad, args.ties)
        bad.unlink()
        if not any("changed its wiring" in error for error in errors):
            sys.exit("spare wires self-test: FAIL, a moved wire point was not caught")
        print(f"spare wires self-test: PASS, a moved wire point fails the check: {errors[0]}")
        return

    count, ties, errors = compare(args.start, args.final, args.ties)
    for error in errors[:50]:
        print(f"spare wires: {error}")
    print(f"spare wires: {count} nets of {args.start.name} compared with {args.final.name}, "
          f"{len(ties)} tie nets added, {len(errors)} differences: {'FAIL' if errors else 'PASS'}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
