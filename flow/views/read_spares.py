import argparse
import re
import sys
from collections import Counter, defaultdict

MIX = {"SDFHx1": 1, "XOR2xp5": 1, "BUFx4f": 1, "NOR2xp67": 2, "AOI22xp5": 1, "OAI22xp5": 1,
       "AND2x2": 1, "OR2x2": 1, "NAND2xp5": 2, "INVx2": 2, "TIELOx1": 1}
SPARE_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_([A-Za-z0-9]+)_([0-9]+)$")


def fail(name, message):
    print(f"views: {name} FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True)
parser.add_argument("--netlist", required=True)
args = parser.parse_args()
name = args.map.rsplit("/", 1)[-1]

# MAP
rows = [line.rstrip("\n").split("\t") for line in open(args.map) if line.strip()]
if not rows or rows[0] != ["instance", "master", "group", "x_um", "y_um", "orient"]:
    fail(name, "no header line of instance, master, group, x_um, y_um and orient")
spares = {}
groups = defaultdict(Counter)
for row in rows[1:]:
    if len(row) != 6:
        fail(name, f"cannot read line {row}")
    instance, master, group, x, y, orient = row
    match = SPARE_NAME.match(instance)
    if not match or match[1] != group or not master.startswith(match[2] + "_ASAP7_75t_R"):
        fail(name, f"instance {instance} does not match its group {group} and master {master}")
    try:
        float(x), float(y)
    except ValueError:
        fail(name, f"no location for {instance}")
    if instance in spares:
        fail(name, f"{instance} is listed twice")
    spares[instance] = master
    groups[group][match[2]] += 1
for group, counts in groups.items():
    if dict(counts) != MIX:
        fail(name, f"group {group} holds {dict(counts)}, not the mix")

# NETLIST
# Every spare of the map is in the netlist view with its master, and the
# netlist holds no other spare.
found = {}
pattern = re.compile(r"^\s*(\S+)\s+(\\?spare_\S+)\s*\(")
with open(args.netlist) as netlist:
    for line in netlist:
        match = pattern.match(line)
        if match:
            found[match[2].lstrip("\\")] = match[1]
if found != spares:
    missing = sorted(set(spares) - set(found))[:3]
    extra = sorted(set(found) - set(spares))[:3]
    wrong = sorted(key for key in spares if key in found and found[key] != spares[key])[:3]
    fail(name, f"the netlist differs from the map: missing {missing}, not in the map {extra}, other master {wrong}")
print(f"views: {name} PASS, {len(spares)} spare and tie cells in {len(groups)} complete groups, each in {args.netlist.rsplit('/', 1)[-1]} with its master")
