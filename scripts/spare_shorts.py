#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ("M1", "M2", "M3")
BUCKET = 500
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def tech_geometry(path):
    """Wire widths of M1 to M3 and the metal rectangles of each fixed via, in
    DEF units of 1/1000 um."""
    widths = {}
    vias = {}
    layer = None
    via = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer in LAYERS and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = {}
        elif via is not None and words[0] == "LAYER":
            layer = words[1]
        elif via is not None and words[0] == "RECT" and layer in LAYERS:
            vias[via].setdefault(layer, []).append(tuple(round(float(value) * 1000) for value in words[1:5]))
        elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
            layer = None
    missing = [name for name in LAYERS if name not in widths]
    if missing:
        raise ValueError(f"{path}: no width for {', '.join(missing)}")
    return widths, vias


def def_vias(text, vias):
    """Adds the DEF's own vias that are given as rectangles."""
    start = text.find("\nVIAS ")
    if start < 0:
        return
    stop = text.index("\nEND VIAS", start)
    for entry in text[start:stop].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or "+ VIARULE" in entry:
            continue
        rects = vias.setdefault(match.group(1), {})
        for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if layer in LAYERS:
                rects.setdefault(layer, []).append(tuple(int(value) for value in values))


def net_shapes(text, widths, vias):
    """Rectangles of every regular net's wiring on M1 to M3, by layer."""
    shapes = defaultdict(list)
    start = text.index("\nNETS ")
    stop = text.index("\nEND NETS", start)
    for entry in text[start:stop].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        net = match.group(1)
        wiring = entry.find("+ ROUTED")
        if wiring < 0:
            continue
        for path in re.split(r"\+ ROUTED|\bNEW\b", entry[wiring:])[1:]:
            tokens = TOKEN.findall(path)
            layer = tokens[0]
            points = []
            last = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    values = []
                    index += 1
                    while tokens[index] != ")":
                        values.append(tokens[index])
                        index += 1
                    index += 1
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    last = (x, y)
                    points.append((x, y, extension))
                elif token == "RECT":
                    x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:index + 6])
                    if layer in LAYERS:
                        shapes[layer].append((net, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
                    index += 7
                elif token == "TAPER":
                    index += 1
                elif token in ("TAPERRULE", "STYLE"):
                    index += 2
                elif token in ("+", "VIRTUAL", "MASK") or token.startswith("+"):
                    raise ValueError(f"net {net}: cannot read wiring token {token}")
                else:
                    if token not in vias:
                        raise ValueError(f"net {net}: via {token} is not defined as rectangles")
                    for via_layer, rects in vias[token].items():
                        for x0, y0, x1, y1 in rects:
                            shapes[via_layer].append((net, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
                    index += 1
            if layer in LAYERS and len(points) == 2:
                half = widths[layer] // 2
                (xa, ya, ea), (xb, yb, eb) = points
                ea = half if ea is None else ea
                eb = half if eb is None else eb
                if ya == yb:
                    low, high = (xa, xb) if xa <= xb else (xb, xa)
                    ends = (ea, eb) if xa <= xb else (eb, ea)
                    shapes[layer].append((net, (low - ends[0], ya - half, high + ends[1], ya + half)))
                elif xa == xb:
                    low, high = (ya, yb) if ya <= yb else (yb, ya)
                    ends = (ea, eb) if ya <= yb else (eb, ea)
                    shapes[layer].append((net, (xa - half, low - ends[0], xa + half, high + ends[1])))
                else:
                    raise ValueError(f"net {net}: diagonal wire on {layer}")
            elif layer in LAYERS and len(points) > 2:
                raise ValueError(f"net {net}: a path of {len(points)} points on {layer}")
    return shapes


def touching(shapes, tie_pattern):
    """Pairs of a tie net's shape and another net's shape that overlap on one
    layer."""
    found = []
    for layer in LAYERS:
        grid = defaultdict(list)
        for net, box in shapes[layer]:
            if re.fullmatch(tie_pattern, net):
                for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                    for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                        grid[bx, by].append((net, box))
        for net, box in shapes[layer]:
            if re.fullmatch(tie_pattern, net):
                continue
            seen = set()
            for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    for tie, tie_box in grid.get((bx, by), []):
                        if (tie, tie_box) in seen:
                            continue
                        seen.add((tie, tie_box))
                        if box[0] < tie_box[2] and tie_box[0] < box[2] and box[1] < tie_box[3] and tie_box[1] < box[3]:
                            found.append((layer, tie, net, tie_box))
    return found


def check(text, widths, vias, tie_pattern):
    def_vias(text, vias)
    shapes = net_shapes(text, widths, vias)
    ties = {net for layer in LAYERS for net, _ in shapes[layer] if re.fullmatch(tie_pattern, net)}
    return ties, touching(shapes, tie_pattern)


def main():
    parser = argparse.ArgumentParser(description="No tie net's wire or via touches another net's wire on M1 to M3.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--ties", default=r"tie_[A-Za-z0-9]+")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        widths, vias = tech_geometry(args.tech_lef)
        text = args.def_file.read_text()
        if args.selftest:
            # One kept M2 segment is copied into the first tie net's wiring,
            # which must fail.
            kept = re.search(r"\n    - (?!tie_)\S+ .*?\+ ROUTED .*?(M2 \( \d+ \d+ \) \( \d+ \* \))", text, re.S)
            tie = re.search(r"\n    - tie_\S+ [^;]*?\+ ROUTED", text)
            if not kept or not tie:
                sys.exit("spare shorts self-test: FAIL, no kept M2 wire or no routed tie net to plant on")
            bad = text[:tie.end()] + f" {kept.group(1)}\n      NEW" + text[tie.end():]
            ties, found = check(bad, widths, vias, args.ties)
            if not found:
                sys.exit("spare shorts self-test: FAIL, a tie wire planted on a kept wire was not caught")
            layer, tie_net, net, box = found[0]
            print(f"spare shorts self-test: PASS, a planted tie wire fails the check: {tie_net} touches {net} on {layer}")
            return
        ties, found = check(text, widths, vias, args.ties)
    except (OSError, ValueError) as error:
        sys.exit(f"spare shorts: FAIL, cannot check: {error}")
    if not ties:
        sys.exit("spare shorts: FAIL, no routed tie net in the DEF")
    for layer, tie, net, box in found[:30]:
        print(f"spare shorts: {tie} touches {net} on {layer} at ({box[0] / 1000:.3f}, {box[1] / 1000:.3f}) um")
    print(f"spare shorts: {len(ties)} tie nets against every other net on M1 to M3, "
          f"{len(found)} overlaps: {'FAIL' if found else 'PASS'}")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
