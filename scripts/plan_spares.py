#!/usr/bin/env python3
# Spare cluster places

import argparse
import os
import re
import sys


def read_plan(path):
    plan = {"cells": [], "seeds": [], "clusters": None, "reach_um": None, "tie": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if key == "cell" and len(words) == 4:
                plan["cells"].append((words[1], words[2], int(words[3])))
            elif key == "tie" and len(words) == 3:
                plan["tie"] = (words[1], words[2])
            elif key == "seed" and len(words) == 3:
                plan["seeds"].append((words[1], int(words[2])))
            elif key == "clusters" and len(words) == 2:
                plan["clusters"] = int(words[1])
            elif key == "reach_um" and len(words) == 2:
                plan["reach_um"] = float(words[1])
            else:
                sys.exit(f"spare plan: cannot read line {number} of {path}: {line.strip()}")
    if not plan["cells"] or plan["tie"] is None or plan["clusters"] is None or not plan["seeds"]:
        sys.exit(f"spare plan: {path} lacks cells, a tie cell, a cluster count or seeds")
    return plan


def read_cells(path, units):
    """Places of the units' logic cells, in um, from the DEF's components.

    Macros and taps are fixed in the layout and the logic is placed, so only placed cells count.
    """
    sizes = {}
    cells = {unit: [] for unit in units}
    scale = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    in_components = False
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if not match:
                    continue
                name, master, x, y = match.groups()
                unit = name.split(".")[0]
                if unit in cells and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
                    cells[unit].append((int(x) / scale, int(y) / scale))
    if scale is None:
        sys.exit(f"spare plan: no DEF units in {path}")
    for unit, points in cells.items():
        if not points:
            sys.exit(f"spare plan: no cell of {unit} in {path}")
    return cells


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def medians(points, count, rounds=30):
    """k-medians of a unit's cells, started from its farthest points."""
    sample = points[::7] or points
    centres = [sample[len(sample) // 2]]
    while len(centres) < count:
        far = max(sample, key=lambda point: min(distance(point, centre) for centre in centres))
        centres.append(far)
    for _ in range(rounds):
        groups = [[] for _ in centres]
        for point in points:
            nearest = min(range(len(centres)), key=lambda index: distance(point, centres[index]))
            groups[nearest].append(point)
        centres = [
            (sorted(p[0] for p in group)[len(group) // 2], sorted(p[1] for p in group)[len(group) // 2])
            if group else centres[index]
            for index, group in enumerate(groups)
        ]
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = read_plan(args.plan)
    units = [unit for unit, _ in plan["seeds"]]
    print(f"spare plan: reading the logic of {len(units)} units from {args.def_path}")
    cells = read_cells(args.def_path, units)

    # Seed each unit's clusters in its own logic
    # A median can fall on a macro, so each seed moves to the unit's cell nearest it.
    targets = []
    for unit, count in plan["seeds"]:
        for centre in medians(cells[unit], count):
            nearest = min(cells[unit], key=lambda point: distance(point, centre))
            targets.append((unit, nearest))
    if len(targets) > plan["clusters"]:
        sys.exit(f"spare plan: {len(targets)} seeds for {plan['clusters']} clusters")

    # Add clusters where the logic lies farthest from any
    # Every fifth cell in order of place stands for the logic, which keeps the search short and its result fixed.
    sample = [(unit, point) for unit in units for point in sorted(cells[unit])[::5]]
    reach = [min(distance(point, centre) for _, centre in targets) for _, point in sample]
    while len(targets) < plan["clusters"]:
        index = max(range(len(sample)), key=lambda i: reach[i])
        unit, point = sample[index]
        targets.append((unit, point))
        reach = [min(old, distance(p, point)) for old, (_, p) in zip(reach, sample)]

    # Name each cluster after the unit with most cells around it
    lines = ["# cluster unit x_um y_um, written by scripts/plan_spares.py\n"]
    for number, (_, centre) in enumerate(targets):
        near = {unit: sum(1 for point in cells[unit] if distance(point, centre) <= 10.0) for unit in units}
        unit = max(units, key=lambda name: (near[name], -units.index(name)))
        lines.append(f"{number:02d} {unit} {centre[0]:.3f} {centre[1]:.3f}\n")

    # Rewrite the places only when they change, so that the spare stage is not redone for a new file time
    text = "".join(lines)
    if not os.path.exists(args.out) or open(args.out).read() != text:
        with open(args.out, "w") as handle:
            handle.write(text)
    for unit in units:
        worst = max(min(distance(point, centre) for _, centre in targets) for point in cells[unit])
        print(f"spare plan: {unit} lies within {worst:.1f} um of a cluster's place")
    print(f"spare plan: {len(targets)} cluster places in {args.out}")


if __name__ == "__main__":
    main()
