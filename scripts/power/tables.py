#!/usr/bin/env python3
"""Power by group and by unit from a per-instance power table and the database's cell table."""

import argparse
import math
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units as unit_map  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock", "sequential", "combinational", "macro", "physical"]


def fail(message):
    sys.exit("POWER FAIL tables: " + message)


def read_power(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts, from the sign-off command's layout."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail("%s: columns %s, expected %s" % (path, " ".join(header), " ".join(COLUMNS)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail("%s line %d: %d fields, expected %d" % (path, number, len(fields), len(COLUMNS)))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail("%s line %d: a power that is not a number: %s" % (path, number, line.strip()))
            if not all(math.isfinite(value) and value >= 0 for value in values):
                fail("%s line %d: a power that is negative or not finite" % (path, number))
            if abs(sum(values[:3]) - values[3]) > 1e-3 * values[3] + 1e-15:
                fail("%s line %d: the total is not the sum of its parts" % (path, number))
            if fields[0] in rows:
                fail("%s line %d: %s is listed twice" % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail("%s holds no instance" % path)
    return rows


def macro_power(config):
    """{macro: mW added to each instance}, as the sign-off configuration's power.macro_mw states it."""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    return settings.get("power", {}).get("macro_mw", {})


def table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(value if isinstance(value, str) else "%.4f" % value if isinstance(value, float)
                                   else str(value) for value in row) + "\n")


def text_table(header, rows):
    cells = [[value if isinstance(value, str) else "%.3f" % value if isinstance(value, float) else str(value)
              for value in row] for row in [header, *rows]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for row in cells:
        lines.append("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="per-instance power, sign-off columns")
    parser.add_argument("--cells", required=True, help="cells.tsv of the same database")
    parser.add_argument("--config", required=True, help="sign-off configuration with power.macro_mw")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    power = read_power(args.power)
    try:
        cells = unit_map.read_cells(args.cells)
        units = unit_map.assign(cells)
    except unit_map.UnmappedError as error:
        fail(str(error))
    if unknown := sorted(set(power) - set(cells)):
        fail("%d instances of the power table are not in the database, first %s" % (len(unknown), unknown[0]))
    if missing := sorted(name for name, (_, group, _) in cells.items() if group != "physical" and name not in power):
        fail("%d instances of the database have no power, first %s" % (len(missing), missing[0]))

    added_mw = macro_power(args.config)
    for macro, milliwatts in added_mw.items():
        if not any(cell == macro for cell, _, _ in cells.values()):
            fail("power.macro_mw names %s, which the database does not hold" % macro)

    # Sums in mW: internal, switching, leakage, added, total
    by_group = {group: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    by_unit = {unit: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for unit in unit_map.UNITS}
    listing = []
    for name, (cell, internal, switching, leakage, total) in power.items():
        added = added_mw.get(cell, 0.0) if cells[name][1] == "macro" else 0.0
        parts = [internal * 1e3, switching * 1e3, leakage * 1e3, added, total * 1e3 + added]
        for sums in (by_group[cells[name][1]], by_unit[units[name]]):
            sums[0] += 1
            for index, value in enumerate(parts, 1):
                sums[index] += value
        listing.append((name, cell, cells[name][1], units[name], parts[4]))
    grand = sum(sums[5] for sums in by_group.values())

    os.makedirs(args.out, exist_ok=True)
    header = ["internal_mw", "switching_mw", "leakage_mw", "macro_added_mw", "total_mw", "share_pct"]
    group_rows = [[group, sums[0], *sums[1:], 100 * sums[5] / grand] for group, sums in by_group.items() if sums[0]]
    unit_rows = [[unit, sums[0], *sums[1:], 100 * sums[5] / grand] for unit, sums in by_unit.items() if sums[0]]
    totals = ["total", sum(row[1] for row in group_rows)] + [sum(row[index] for row in group_rows) for index in range(2, 8)]
    table(os.path.join(args.out, "power_groups.tsv"), ["group", "instances", *header], group_rows + [totals])
    table(os.path.join(args.out, "power_units.tsv"), ["unit", "instances", *header], unit_rows + [totals])
    listing.sort(key=lambda row: -row[4])
    table(os.path.join(args.out, "power_instances_units.tsv"), ["instance", "cell", "group", "unit", "total_mw"], listing)

    macros = [row for row in listing if row[2] == "macro"]
    lines = [args.title, ""]
    lines += ["Total %.2f mW, of which %.2f mW is power.macro_mw added to the macros (%s)." %
              (grand, totals[5], ", ".join("%s %.2f mW each" % item for item in sorted(added_mw.items())) or "none")]
    lines += args.note
    lines += ["", "By group (mW)", text_table(["group", "instances", *header], group_rows + [totals])]
    lines += ["", "By unit (mW)", text_table(["unit", "instances", *header], unit_rows + [totals])]
    lines += ["", "Macros (mW, with any added power)", text_table(["instance", "cell", "group", "unit", "total_mw"], macros)]
    with open(os.path.join(args.out, "power_summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
