"""The spare map with a column that marks the spares in use."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="spare map written by scripts/views/spare_map.tcl")
parser.add_argument("--used", required=True, help="names of the spares in use, apart by spaces")
parser.add_argument("--out", required=True)
args = parser.parse_args()

used = set(args.used.split())
found = set()
lines = []
with open(args.map) as file:
    for line in file:
        line = line.rstrip("\n")
        if line.startswith("#"):
            lines.append(line + "; column use added by eco/spare_map_used.py")
        elif line.startswith("name,"):
            lines.append(line + ",use")
        else:
            name = line.split(",")[0]
            lines.append(line + ("," + ("in use" if name in used else "free")))
            if name in used:
                found.add(name)
missing = used - found
if missing:
    sys.exit("spare_map_used: not in the map: " + " ".join(sorted(missing)))
with open(args.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"spare_map_used: {len(found)} of {len(lines) - 2} spares in use")
