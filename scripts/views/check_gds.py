# GDS view against the abstract and the netlist (klayout -b -r). Exits 1 on
# any fault, and when it can't run.
import os
import re
import sys

import pya

STEP = "check_gds"


def cannot_run(message):
    print(f"{STEP}: cannot run: {message}")
    sys.exit(1)


folder = os.environ.get("TXE_VIEW_DIR")
if not folder:
    cannot_run("TXE_VIEW_DIR is not set")
paths = {name: os.path.join(folder, name) for name in ("txe.gds", "txe.lef", "txe.v")}
for path in paths.values():
    if not os.path.isfile(path):
        cannot_run(f"no view {path}")

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(paths["txe.lef"]).read(), re.M)
if not size:
    cannot_run(f"{paths['txe.lef']} has no SIZE")
width, height = float(size[1]), float(size[2])

keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
masters = set()
for match in re.finditer(r"^\s*(\w+)\s+\S+\s*\(", open(paths["txe.v"]).read(), re.M):
    if match[1] not in keywords:
        masters.add(match[1])
if not masters:
    cannot_run(f"no cell in {paths['txe.v']}")

layout = pya.Layout()
layout.read(paths["txe.gds"])
faults = []

tops = [cell.name for cell in layout.top_cells()]
if tops != ["txe"]:
    faults.append(f"{len(tops)} top cells ({', '.join(tops[:3])} ...), not txe alone")
else:
    box = layout.top_cell().dbbox()
    if box.left < 0 or box.bottom < 0 or box.right > width + 1e-6 or box.top > height + 1e-6:
        faults.append(f"extent {box} leaves the outline 0,0;{width},{height}")

empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
# The kit gives the SRAMs as abstracts, so only they may be empty
for name in sorted(masters):
    cell = layout.cell(name)
    if cell is None:
        faults.append(f"master {name} has no cell")
    elif cell.bbox().empty() and "_ASAP7_75t_" in name:
        faults.append(f"standard cell {name} is empty")

for fault in faults[:20]:
    print(f"{STEP}: {fault}")
box = layout.top_cell().dbbox() if len(tops) == 1 else None
print(f"{STEP}: {paths['txe.gds']}: top {tops[:3]}, extent {box}, outline {width} x {height} um, "
      f"{layout.cells()} cells, {len(masters)} masters of the netlist, empty: {', '.join(empty) or 'none'}")
if faults:
    print(f"{STEP}: FAIL ({len(faults)} faults)")
    sys.exit(1)
print(f"{STEP}: PASS")
