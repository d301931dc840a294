#!/usr/bin/env python3
"""Spare group centres for each supply, so that every row point lies within
the reach of a group of its own supply.

The input holds one line per sample point of the standard-cell rows,
'point X Y SUPPLY' in um. Centres are taken from the points on a coarser
grid, so that each group sits on rows of its own supply. The choice sweeps
across the rows column by column, from the west and from the east, drops
groups that others make redundant, and keeps the sweep with fewer groups.
"""

import argparse
import heapq
import sys
from bisect import bisect_left, bisect_right
from collections import defaultdict


def read_points(path):
    points = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] != "point" or len(fields) != 4:
                sys.exit(f"spare_groups: {path}:{number}: cannot read '{line.strip()}'")
            points[fields[3]].append((float(fields[1]), float(fields[2])))
    if not points:
        sys.exit(f"spare_groups: {path} holds no points")
    return points


def choose_centres(points, reach, pitch):
    # Candidates: points on a coarser grid in x, each with the points it reaches
    candidates = sorted({p for p in points if abs(p[0] / pitch - round(p[0] / pitch)) < 1e-6})
    by_x = sorted(range(len(points)), key=lambda i: points[i][0])
    xs = [points[i][0] for i in by_x]
    reaches = []
    for cx, cy in candidates:
        low = bisect_left(xs, cx - reach)
        high = bisect_right(xs, cx + reach)
        reaches.append({by_x[k] for k in range(low, high)
                        if abs(points[by_x[k]][0] - cx) + abs(points[by_x[k]][1] - cy) <= reach})
    reached_by = defaultdict(list)
    for index, reached in enumerate(reaches):
        for k in reached:
            reached_by[k].append(index)

    # Sweep from the west. The westmost column with points not yet reached
    # takes the candidate that reaches the most of that column, then the most
    # points not yet reached overall, then the westmost and lowest.
    columns = defaultdict(list)
    for k, (x, y) in enumerate(points):
        columns[x].append(k)
    covered = [False] * len(points)
    chosen = []
    for x in sorted(columns):
        while True:
            column = [k for k in columns[x] if not covered[k]]
            if not column:
                break
            options = {c for k in column for c in reached_by[k]}
            if not options:
                sys.exit(f"spare_groups: the point {points[column[0]]} is out of reach of every candidate")
            best = max(options, key=lambda c: (
                sum(1 for k in column if k in reaches[c]),
                sum(1 for k in reaches[c] if not covered[k]),
                -candidates[c][0], -candidates[c][1]))
            for k in reaches[best]:
                covered[k] = True
            chosen.append(best)

    # Groups whose every point another group also reaches are dropped, the
    # one with the fewest points of its own first
    while True:
        count = defaultdict(int)
        for c in chosen:
            for k in reaches[c]:
                count[k] += 1
        spare = [c for c in chosen if all(count[k] > 1 for k in reaches[c])]
        if not spare:
            break
        chosen.remove(min(spare, key=lambda c: (len(reaches[c]), candidates[c])))

    count = defaultdict(int)
    for c in chosen:
        for k in reaches[c]:
            count[k] += 1
    return [(candidates[c][0], candidates[c][1], sum(1 for k in reaches[c] if count[k] == 1)) for c in chosen]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, required=True, help="planned reach of a group, um")
    parser.add_argument("--pitch", type=float, required=True, help="grid of candidate centres in x, um")
    parser.add_argument("--prefix", action="append", default=[], help="SUPPLY=PREFIX for group names")
    args = parser.parse_args()

    prefixes = dict(entry.split("=", 1) for entry in args.prefix)
    points = read_points(args.points)
    lines = []
    for supply in sorted(points):
        if supply not in prefixes:
            sys.exit(f"spare_groups: no group prefix for supply {supply}")
        # Both sweeps, west to east and east to west; the one with fewer groups
        eastward = choose_centres(points[supply], args.reach, args.pitch)
        mirrored = [(-x, y) for x, y in points[supply]]
        westward = [(-x, y, only) for x, y, only in choose_centres(mirrored, args.reach, args.pitch)]
        centres = westward if len(westward) < len(eastward) else eastward
        centres.sort(key=lambda c: (c[0], c[1]))
        for number, (x, y, fresh) in enumerate(centres, 1):
            lines.append(f"group {prefixes[supply]}{number} {supply} {x:.3f} {y:.3f} {fresh}")
        print(f"spare_groups: {supply}: {len(points[supply])} points, {len(centres)} groups "
              f"(sweeps from the west {len(eastward)}, from the east {len(westward)})")

    with open(args.out, "w") as handle:
        handle.write("# Spare groups: name, supply, centre x and y (um), points that only it reaches;\n")
        handle.write(f"# written by eco/spare_groups.py with a reach of {args.reach} um\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
