#!/usr/bin/env python3
# Spare cell list

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--targets", required=True, help="cluster places with the unit of each")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="list of the spares that fixes connect, one name a line")
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.split("#")[0].strip() for line in handle} - {""}

    units = {}
    with open(args.targets) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                units[words[0]] = words[1]

    # Read the spares from the components
    component = re.compile(r"^\s*-\s+(spare_c(\d+)_\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    scale = None
    spares = []
    in_components = False
    print(f"spare list: reading {args.def_path}")
    with open(args.def_path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "spare_c" in line:
                match = component.match(line)
                if not match:
                    sys.exit(f"spare list: cannot read the component line: {line.strip()}")
                name, cluster, master, x, y, orient = match.groups()
                if cluster not in units:
                    sys.exit(f"spare list: {name} belongs to no planned cluster")
                spares.append((cluster, name, master, int(x) / scale, int(y) / scale, orient))
    if scale is None or not spares:
        sys.exit(f"spare list: no units or no spare cells in {args.def_path}")
    unknown = used - {spare[1] for spare in spares}
    if unknown:
        sys.exit(f"spare list: {', '.join(sorted(unknown))} listed as used but not in {args.def_path}")

    # Write one line a cell, by cluster
    with open(args.out, "w") as handle:
        handle.write("# Spare cells of release 1.4 by cluster, written by scripts/list_spares.py from the final DEF\n")
        handle.write("# cluster unit instance master x_um y_um orientation (lower left corner)\n")
        if args.used:
            handle.write("# a spare that a fix connects ends with the word used\n")
        for cluster, name, master, x, y, orient in sorted(spares):
            mark = " used" if name in used else ""
            handle.write(f"{cluster} {units[cluster]} {name} {master} {x:.3f} {y:.3f} {orient}{mark}\n")
    print(f"spare list: {len(spares)} cells of {len(set(s[0] for s in spares))} clusters in {args.out}, "
          f"{len(used)} used by fixes")


if __name__ == "__main__":
    main()
