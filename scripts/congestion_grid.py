#!/usr/bin/env python3
"""Global route overflow by bin"""

import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--markers", required=True, help="the router's congestion marker file")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bin", type=float, default=8.0, help="bin size in um")
    arguments = parser.parse_args()

    # Sum each marker's overflow into the bin of its lower left corner
    text = open(arguments.markers).read()
    markers = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\)", text, re.S)
    if text.count("violation type:") != len(markers):
        sys.exit(f"congestion_grid: FAIL {text.count('violation type:') - len(markers)} markers could not be read")
    bins = defaultdict(int)
    columns = defaultdict(int)
    for kind, overflow, x, y in markers:
        column, row = int(float(x) // arguments.bin), int(float(y) // arguments.bin)
        bins[(column, row)] += int(overflow)
        columns[column] += int(overflow)
    total = sum(bins.values())
    print(f"congestion_grid: {len(markers)} markers, {total} tracks over capacity, {arguments.bin:g} um bins")

    # Print the grid, north at the top, and the total of each column
    count_x = int(arguments.width // arguments.bin) + 1
    count_y = int(arguments.height // arguments.bin) + 1
    for row in range(count_y - 1, -1, -1):
        cells = "".join(" ." if bins[(column, row)] == 0 else f"{min(bins[(column, row)], 99):2d}" for column in range(count_x))
        print(f"{row * arguments.bin:6.0f} {cells}")
    for column in sorted(columns, key=lambda column: -columns[column])[:5]:
        print(f"congestion_grid: x {column * arguments.bin:g} to {(column + 1) * arguments.bin:g} um holds {columns[column]} tracks")


if __name__ == "__main__":
    main()
