"""ECO 2 routing check: the router's design-rule checker on the routed database, around the changed nets.

The stage routes in a scratch database with the held nets as obstructions and
copies the new wires back, so this run checks the result where every net is a
net again: every tile of 5 um that a changed net's wiring touches (each shape
widened by 0.5 um), in runs of tiles along each row. A marker between a
changed net and another net fails the stage; the others are listed.
"""

import os
import sys
import time

import odb
from openroad import Design, Tech

TILE_UM = 5
MARGIN_UM = 0.5

env = os.environ
run_start = time.time()


def fail(message):
    print("eco2_drc: " + message, flush=True)
    sys.exit(1)


with open(env["TXE_ECO2_CHANGED"]) as file:
    changed = [line.strip() for line in file if line.strip()]
with open(env["TXE_ECO2_RELEASE"]) as file:
    changed += [line.split()[0] for line in file if line.strip() and not line.startswith("#")]

tech = Tech()
design = Design(tech)
design.readDb(env["TXE_ECO2_ROUTED"])
block = design.getBlock()
tile = TILE_UM * block.getDbUnitsPerMicron()
margin = int(MARGIN_UM * block.getDbUnitsPerMicron())
die = block.getDieArea()

# Tiles of 5 um that a changed net's wiring touches, each shape widened by
# 0.5 um, far more than any rule's reach
tiles = set()
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    if net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            for i in range((shape.xMin() - margin - die.xMin()) // tile,
                           (shape.xMax() + margin - die.xMin()) // tile + 1):
                for j in range((shape.yMin() - margin - die.yMin()) // tile,
                               (shape.yMax() + margin - die.yMin()) // tile + 1):
                    tiles.add((i, j))
if not tiles:
    fail("the changed nets have no wiring")

# Runs of tiles along each row, clipped to the die. The checker's time
# follows the area checked, so the boxes stay close to the wiring.
boxes = []
for j in sorted({j for _, j in tiles}):
    row = sorted(i for i, jj in tiles if jj == j)
    first = previous = row[0]
    for i in row[1:] + [None]:
        if i is not None and i == previous + 1:
            previous = i
            continue
        x1 = max(die.xMin(), die.xMin() + first * tile)
        y1 = max(die.yMin(), die.yMin() + j * tile)
        x2 = min(die.xMax(), die.xMin() + (previous + 1) * tile)
        y2 = min(die.yMax(), die.yMin() + (j + 1) * tile)
        if x2 > x1 and y2 > y1:
            boxes.append((x1, y1, x2, y2))
        if i is not None:
            first = previous = i

report = env["TXE_ECO2_DRC"]
markers = []
for index, (x1, y1, x2, y2) in enumerate(boxes):
    part = f"{report}.{index}"
    design.evalTclString(f"drt::check_drc -box {{{x1} {y1} {x2} {y2}}} -output_file {part} -marker_name eco2_{index}")
    if not os.path.exists(part):
        fail(f"the checker wrote no report for box {index}")
    with open(part) as file:
        kind = None
        for line in file:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("srcs:"):
                markers.append((kind, line.split(":", 1)[1].strip()))
            elif line.strip().startswith("bbox") and markers:
                markers[-1] = markers[-1] + (line.strip(),)
    os.remove(part)

changed_set = set(changed)


def nets_of(marker):
    return {source[4:].replace("\\", "") for source in marker[1].split() if source.startswith("net:")}


# Judged: a marker between a changed net and another net, the class of fault
# that the scratch router could not see. A marker of one net alone (minimum
# width, a net's own end of line) is the router's own business, checked in
# its session; those and markers between held nets alone are listed.
judged = [marker for marker in markers if nets_of(marker) & changed_set and len(nets_of(marker)) > 1]
other = [marker for marker in markers if marker not in judged]
own = [marker for marker in other if nets_of(marker) & changed_set]
held_only = [marker for marker in other if not nets_of(marker) & changed_set]
area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes) / block.getDbUnitsPerMicron() ** 2
with open(env["TXE_ECO2_REPORT"], "a") as out:
    out.write("\n# ECO 2 routing check, written by eco/eco2_drc.py\n")
    out.write(f"{'boxes checked':34s} {len(boxes)} ({area:.0f} um2)\n")
    out.write(f"{'markers, changed and another net':34s} {len(judged)}\n")
    out.write(f"{'markers of one changed net':34s} {len(own)}\n")
    out.write(f"{'markers of held nets only':34s} {len(held_only)}\n")
    for marker in judged:
        out.write("judged marker " + " | ".join(marker) + "\n")
    for marker in own:
        out.write("own marker " + " | ".join(marker) + "\n")
    for marker in held_only:
        out.write("held marker " + " | ".join(marker) + "\n")
    out.write(f"{'check seconds':34s} {time.time() - run_start:.1f}\n")
with open(report, "w") as out:
    for marker in judged + own + held_only:
        out.write(" | ".join(marker) + "\n")
print(f"eco2_drc: {len(boxes)} boxes ({area:.0f} um2), {len(judged)} markers between a changed net and "
      f"another, {len(own)} of one changed net, {len(held_only)} of held nets only, "
      f"{time.time() - run_start:.1f} s", flush=True)
if judged:
    fail(f"{len(judged)} markers between a changed net and another net (see {report})")
