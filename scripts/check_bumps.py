# Bump pitch and rail assignment of the sign-off feed points (openroad
# -python; TXE_ODB names a database with the power grid, TXE_TOML the
# sign-off configuration, signoff/txe.toml unless given). Exits 1 on any
# miss, and when it can't run.
import math
import os
import sys
import tomllib

import odb

# Bump map of the design plan (Floorplan, Power grid and bumps): a 50 um
# grid at x = 25 + 50i (i = 0 to 9) and y = 20 + 50j (j = 0 to 2), every
# site used. The south row alternates VDD_TX and VSS over the TX region,
# VDD_TX first, then VDD and VSS from x = 375; the two rows above it are a
# VDD and VSS checkerboard.
PITCH = 50.0
GRID_X = 25.0
GRID_Y = 20.0
COLUMNS = 10
ROWS = 3
RAILS = ("VDD", "VDD_TX", "VSS")

# The configuration feeds each bump on its net's M9 straps under a 16 um
# pad, so every feed point lies within 8 um of its bump's centre both ways.
PAD = 16.0


def cannot_run(message):
    print(f"check_bumps: cannot run: {message}")
    sys.exit(1)


def planned_south_row(column):
    if column <= 6:
        return "VDD_TX" if column % 2 == 0 else "VSS"
    return "VDD" if column % 2 == 1 else "VSS"


root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
database_path = os.environ.get("TXE_ODB", "")
toml_path = os.environ.get("TXE_TOML", os.path.join(root, "signoff", "txe.toml"))
if not database_path or not os.access(database_path, os.R_OK):
    cannot_run("set TXE_ODB to a readable database")
if not os.access(toml_path, os.R_OK):
    cannot_run(f"{toml_path} is not readable")

# Feed points by rail
try:
    with open(toml_path, "rb") as stream:
        configuration = tomllib.load(stream)
except tomllib.TOMLDecodeError as error:
    cannot_run(f"{toml_path}: {error}")
sources = configuration.get("power", {}).get("sources", {})
points = {}
for rail in RAILS:
    if rail not in sources or not isinstance(sources[rail], list) or not sources[rail]:
        cannot_run(f"{toml_path} has no [power] sources.{rail}")
    points[rail] = []
    for entry in sources[rail]:
        if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                and all(isinstance(value, (int, float)) for value in entry[1:])):
            cannot_run(f"sources.{rail} holds {entry!r}, not [layer, x, y]")
        points[rail].append((entry[0], float(entry[1]), float(entry[2])))
for rail in sources:
    if rail not in RAILS:
        cannot_run(f"sources.{rail} is not one of the rails {', '.join(RAILS)}")

# TX region and M9 straps from the database
database = odb.read_db(odb.dbDatabase.create(), database_path)
if database is None or database.getChip() is None:
    cannot_run(f"{database_path} holds no design")
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
region = block.findRegion("TX")
if region is None or not region.getBoundaries():
    cannot_run("the database has no region TX")
box = region.getBoundaries()[0]
tx_box = tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

straps = {}
for rail in RAILS:
    net = block.findNet(rail)
    if net is None:
        cannot_run(f"the database has no net {rail}")
    straps[rail] = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer()
            if layer is not None and layer.getName() == "M9":
                straps[rail].append(tuple(value / scale for value in (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())))
    if not straps[rail]:
        cannot_run(f"{rail} has no M9 straps; give a database with the power grid")


def covers(rectangle, x, y):
    tolerance = 1.0 / scale
    return (rectangle[0] - tolerance <= x <= rectangle[2] + tolerance
            and rectangle[1] - tolerance <= y <= rectangle[3] + tolerance)


def inside_tx(x, y):
    return tx_box[0] < x < tx_box[2] and tx_box[1] < y < tx_box[3]


faults = []

# Each point on its own net's M9 strap and on the rail's side of the TX
# region
for rail in RAILS:
    for layer, x, y in points[rail]:
        where = f"{rail} point ({x:.3f}, {y:.3f})"
        if layer != "M9":
            faults.append(f"{where} is on {layer}, not M9")
        elif not any(covers(strap, x, y) for strap in straps[rail]):
            others = [other for other in RAILS if other != rail and any(covers(strap, x, y) for strap in straps[other])]
            faults.append(f"{where} is on no {rail} M9 strap" + (f", but on {others[0]}'s" if others else ""))
        if rail == "VDD_TX" and not inside_tx(x, y):
            faults.append(f"{where} lies outside the TX region")
        if rail == "VDD" and inside_tx(x, y):
            faults.append(f"{where} lies over the TX region")

# Bumps: the points of one rail that lie within a pad of each other. A bump
# whose points all lie under the pad of one grid site stands at that site.
bumps = []
for rail in RAILS:
    groups = []
    for _, x, y in points[rail]:
        joined = [group for group in groups if any(abs(x - gx) <= PAD and abs(y - gy) <= PAD for gx, gy in group)]
        merged = [(x, y)]
        for group in joined:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    for group in groups:
        xs = [x for x, _ in group]
        ys = [y for _, y in group]
        column = round(((min(xs) + max(xs)) / 2 - GRID_X) / PITCH)
        row = round(((min(ys) + max(ys)) / 2 - GRID_Y) / PITCH)
        site_x = GRID_X + PITCH * column
        site_y = GRID_Y + PITCH * row
        if (0 <= column < COLUMNS and 0 <= row < ROWS
                and all(abs(x - site_x) <= PAD / 2 and abs(y - site_y) <= PAD / 2 for x, y in group)):
            bumps.append((rail, site_x, site_y, (column, row)))
        else:
            centre_x = (min(xs) + max(xs)) / 2
            centre_y = (min(ys) + max(ys)) / 2
            faults.append(f"{rail} bump of {len(group)} points about ({centre_x:.1f}, {centre_y:.1f}) is off the 50 um bump grid")
            bumps.append((rail, centre_x, centre_y, None))

# At least a pitch between bumps of two rails
nearest = math.inf
closest = None
for rail, x, y, _ in bumps:
    for other_rail, other_x, other_y, _ in bumps:
        if rail < other_rail and math.hypot(x - other_x, y - other_y) < nearest:
            nearest = math.hypot(x - other_x, y - other_y)
            closest = (rail, x, y, other_rail, other_x, other_y)
if nearest < PITCH - 0.5:
    rail, x, y, other_rail, other_x, other_y = closest
    faults.append(f"{rail} bump at ({x:.1f}, {y:.1f}) and {other_rail} bump at ({other_x:.1f}, {other_y:.1f}) "
                  f"stand {nearest:.1f} um apart, closer than the {PITCH:.0f} um pitch")

sites = {}
for rail, _, _, site in bumps:
    if site is not None:
        sites.setdefault(site, set()).add(rail)
count = {rail: sum(1 for bump in bumps if bump[0] == rail) for rail in RAILS}

# Every site as the plan assigns it
for column in range(COLUMNS):
    for row in range(ROWS):
        site = f"({GRID_X + PITCH * column:.0f}, {GRID_Y + PITCH * row:.0f})"
        found = sites.get((column, row), set())
        if not found:
            faults.append(f"no bump at {site}")
            continue
        if len(found) > 1:
            continue
        rail = next(iter(found))
        if row == 0 and rail != planned_south_row(column):
            faults.append(f"bump at {site} feeds {rail}, the plan has {planned_south_row(column)}")
        if row > 0:
            if rail not in ("VDD", "VSS"):
                faults.append(f"bump at {site} feeds {rail}, the plan has VDD or VSS")
            for neighbour in ((column + 1, row), (column, row + 1)):
                if neighbour[1] > 0 and sites.get(neighbour) == found:
                    faults.append(f"bumps at {site} and ({GRID_X + PITCH * neighbour[0]:.0f}, {GRID_Y + PITCH * neighbour[1]:.0f}) both feed {rail}, not a checkerboard")

# Every region of each rail holds a bump of it
def region_bumps(rail, over_tx):
    return sum(1 for (column, row), rails in sites.items()
               if rail in rails and inside_tx(GRID_X + PITCH * column, GRID_Y + PITCH * row) == over_tx)


for rail, over_tx, region_name in (("VDD_TX", True, "the TX region"), ("VSS", True, "the TX region"),
                                   ("VDD", False, "the always-on area"), ("VSS", False, "the always-on area")):
    if region_bumps(rail, over_tx) == 0:
        faults.append(f"{region_name} has no {rail} bump")

counts = ", ".join(f"{rail} {count[rail]} bumps ({len(points[rail])} points)" for rail in RAILS)
spacing = "none" if nearest == math.inf else f"{nearest:.1f} um"
print(f"check_bumps: {os.path.basename(database_path)}, {os.path.relpath(toml_path, root)}: {counts}; "
      f"nearest bumps of two rails {spacing}")
if faults:
    for fault in faults[:50]:
        print(f"  {fault}")
    print(f"check_bumps: FAIL, {len(faults)} faults")
    sys.exit(1)
print("check_bumps: PASS")
