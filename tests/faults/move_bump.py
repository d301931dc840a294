#!/usr/bin/env python3
"""Deliberate bad input for scripts/check_bumps.py: a copy of a sign-off
configuration in which the feed points of one bump are moved.

usage: move_bump.py IN.toml OUT.toml RAIL X Y DX DY

Every RAIL point within 8 um of (X, Y) both ways moves by (DX, DY) um.
"""
import re
import sys
import tomllib

source, target, rail = sys.argv[1:4]
x, y, dx, dy = (float(value) for value in sys.argv[4:8])

with open(source, "rb") as stream:
    points = tomllib.load(stream)["power"]["sources"][rail]
moved = 0
lines = []
for layer, point_x, point_y in points:
    if abs(point_x - x) <= 8.0 and abs(point_y - y) <= 8.0:
        point_x += dx
        point_y += dy
        moved += 1
    lines.append(f'  ["{layer}", {point_x:.3f}, {point_y:.3f}],')
if moved == 0:
    sys.exit(f"move_bump: no {rail} point within 8 um of ({x}, {y})")

with open(source) as stream:
    text = stream.read()
block = f"sources.{rail} = [\n" + "\n".join(lines) + "\n]"
text, found = re.subn(rf"^sources\.{rail} = \[.*?^\]", lambda match: block, text, flags=re.M | re.S)
if found != 1:
    sys.exit(f"move_bump: sources.{rail} is not one array in {source}")
with open(target, "w") as stream:
    stream.write(text)
print(f"move_bump: {moved} {rail} points near ({x}, {y}) moved by ({dx}, {dy}) um into {target}")
