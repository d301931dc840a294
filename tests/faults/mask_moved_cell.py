# Copy of a GDS with one standard cell moved by a placement site, which compare_masks.py must fail (klayout -b -r)
import os
import re
import sys

import pya

STEP = "mask_moved_cell"


def stop(message):
    # KLayout exits with 0 on sys.exit with a message, so print it and exit 1
    print(f"{STEP}: {message}")
    sys.exit(1)


source = os.environ.get("TXE_MASK_IN", "")
target = os.environ.get("TXE_MASK_OUT", "")
top_name = os.environ.get("TXE_MASK_TOP", "txe")
shift = float(os.environ.get("TXE_MASK_DX", "0.054"))
if not os.path.isfile(source) or not target:
    stop("TXE_MASK_IN must name a GDS and TXE_MASK_OUT the copy")

layout = pya.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    stop(f"{source} has no cell {top_name}")

# Logic cells only, not fillers, taps or decaps
logic = re.compile(r"_ASAP7_75t_[RLS]L?$")
physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
centre = top.dbbox().center()
chosen = None
best = None
for instance in top.each_inst():
    name = instance.cell.name
    if not logic.search(name) or physical.match(name) or instance.is_regular_array():
        continue
    place = instance.dcplx_trans.disp
    distance = abs(place.x - centre.x) + abs(place.y - centre.y)
    if best is None or distance < best:
        chosen = instance
        best = distance
if chosen is None:
    stop(f"no standard-cell instance in {top_name}")

before = chosen.dcplx_trans.disp
label = chosen.property(1) or "(no name)"
chosen.transform(pya.DCplxTrans(shift, 0))
layout.write(target)
print(f"{STEP}: {label} ({chosen.cell.name}) moved from ({before.x:.3f}, {before.y:.3f}) "
      f"by {shift} um in x into {target}")
