#!/usr/bin/env python3
# ============================================================
# grid_drop_parts.py   Share of each layer in a slice's grid drop
# ============================================================
"""Split the drop at a slice's supply terminal by layer, from grid_drop.tcl's results."""

import argparse
import collections
import csv
import re
import sys


def node(token):
    found = re.match(r"(?:ITerm)?Node_(\w+?)_(\d+)_(\d+)$", token)
    return (found.group(1), int(found.group(2)), int(found.group(3))) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spice", required=True, help="deck of the net from grid_drop.tcl")
    parser.add_argument("--currents", required=True, help="wire currents from grid_drop.tcl")
    parser.add_argument("--box", nargs=4, type=float, default=[0, 0, 240, 250],
                        help="region of one slice and its feeds, um")
    parser.add_argument("--slice-mw", type=float, required=True)
    args = parser.parse_args()
    box = [round(value * 1000) for value in args.box]

    def inside(point):
        return box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]

    # Resistance of every piece in the region
    ohms = {}
    with open(args.spice) as handle:
        for line in handle:
            if not line.startswith("R"):
                continue
            words = line.split()
            first, second = node(words[1]), node(words[2])
            if first is None or second is None or not inside(first):
                continue
            ohms[(first, second)] = ohms[(second, first)] = float(words[3].split("=")[1])

    # Power lost in each layer, over the slice's current, is that layer's part of the drop
    loss = collections.Counter()
    missing = 0
    with open(args.currents) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            first = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000))
            second = (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
            if not inside(first):
                continue
            if (first, second) not in ohms:
                missing += 1
                continue
            part = first[0] if first[0] == second[0] else "via"
            loss[part] += float(row[6]) ** 2 * ohms[(first, second)]
    if missing:
        sys.exit(f"{missing} wire pieces of the currents file are not in the deck")
    if not loss:
        sys.exit("no wire piece in the region")

    current = args.slice_mw / 1000 / 0.7
    for part, watts in sorted(loss.items(), key=lambda item: -item[1]):
        print(f"{part:6s} {watts / current * 1000:7.2f} mV")
    print(f"{'sum':6s} {sum(loss.values()) / current * 1000:7.2f} mV")


if __name__ == "__main__":
    main()
