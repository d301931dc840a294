#!/usr/bin/env python3
"""Release 2.0's power goals that the sign-off command has no figure for."""
import csv
import json
import sys
import tomllib
from pathlib import Path

# Release 1.4: power_mw 64.989 less its macro power 46.932 mW, 90% of the rest
STANDARD_CELL_MAX_MW = 16.25
FRAME_BUFFER_MIN_MW = 1.5
BANK_MIN_MW = 4.0
FRAME_BUFFERS = 2
BANKS = 9


def fail(message):
    print(f"check_power_goals: cannot run: {message}")
    print("check_power_goals: FAIL")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: check_power_goals.py SIGNOFF_RUN_FOLDER CONFIGURATION")
run = Path(sys.argv[1])
configuration = Path(sys.argv[2])
report_path = run / "report.json"
table_path = run / "power" / "instances.tsv"
for path in (report_path, table_path, configuration):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no {path}")

# Figures of the power check
try:
    report = json.loads(report_path.read_text())
    power = report["checks"]["power"]
    figures = power["figures"]
    total_mw = float(figures["power_mw"]["value"])
    macro_mw = float(figures["macro_power_mw"]["value"])
except (KeyError, TypeError, ValueError) as error:
    fail(f"{report_path} has no power figures ({error})")
if power.get("status") != "pass":
    fail(f"the power check of {report_path} did not pass ({power.get('status')})")

# The configuration's power.macro_mw, which the check adds to each instance
try:
    macro_added = tomllib.loads(configuration.read_text()).get("power", {}).get("macro_mw", {})
except tomllib.TOMLDecodeError as error:
    fail(f"{configuration} does not parse ({error})")

# Each SRAM's row, with its add
frame_buffers = {}
banks = {}
with table_path.open() as table:
    reader = csv.DictReader(table, delimiter="\t")
    if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
        fail(f"{table_path} has columns {reader.fieldnames}")
    for row in reader:
        try:
            watts = float(row["total_w"])
        except (TypeError, ValueError):
            fail(f"{table_path}: unparsed row {row}")
        milliwatts = watts * 1000 + float(macro_added.get(row["cell"], 0.0))
        if row["cell"] == "fakeregfile_128x64":
            frame_buffers[row["instance"]] = milliwatts
        elif row["cell"] == "fakeram7_256x256":
            banks[row["instance"]] = milliwatts

faults = []
standard_mw = total_mw - macro_mw
print(f"standard cells {standard_mw:.3f} mW (power_mw {total_mw:.3f} less macros {macro_mw:.3f}),"
      f" at most {STANDARD_CELL_MAX_MW}")
if standard_mw > STANDARD_CELL_MAX_MW:
    faults.append(f"standard cells {standard_mw:.3f} mW over {STANDARD_CELL_MAX_MW}")

for name, rows, count, floor in (("frame buffer", frame_buffers, FRAME_BUFFERS, FRAME_BUFFER_MIN_MW),
                                 ("bank", banks, BANKS, BANK_MIN_MW)):
    if len(rows) != count:
        faults.append(f"{len(rows)} {name} rows, expected {count}")
    for instance, milliwatts in sorted(rows.items()):
        print(f"{name} {instance} {milliwatts:.3f} mW, at least {floor}")
        if milliwatts < floor:
            faults.append(f"{name} {instance} at {milliwatts:.3f} mW, under {floor}")

for fault in faults:
    print(f"  {fault}")
print("check_power_goals: " + ("FAIL" if faults else "PASS"))
sys.exit(1 if faults else 0)
