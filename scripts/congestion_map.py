#!/usr/bin/env python3
# ============================================================
# congestion_map.py   Congestion picture from the router's crowded places
# ============================================================
"""Draw the crowded places of a global route over the macro outlines of a DEF, as a PNG."""

import argparse
import re
import struct
import sys
import zlib


def read_def_outline(path):
    """Die box and placed macro boxes (um) of a DEF; macros are the components with a LEF size given."""
    units = 1000
    die = None
    components = []
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                components.append(line)
            elif in_components and components and ("PLACED" in line or "FIXED" in line):
                components[-1] += line
    return die, units, components


def macro_boxes(components, units, sizes):
    boxes = []
    for text in components:
        words = text.split()
        master = words[2]
        if master not in sizes:
            continue
        found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        if not found:
            continue
        x, y, orient = int(found.group(1)) / units, int(found.group(2)) / units, found.group(3)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    return boxes


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 4 and words[0] == "CLASS" and words[1] != "BLOCK":
                    sizes.pop(macro, None)
                    macro = None
    return sizes


def read_crowded(path):
    places = []
    count = None
    with open(path) as handle:
        for line in handle:
            found = re.search(r"comment: (\d+) violations", line)
            if found:
                count = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and count is not None:
                box = tuple(float(found.group(k)) for k in range(1, 5))
                places.append((box, count))
                count = None
    return places


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def heat(value):
    """Blue through yellow to red for 0 to 1."""
    value = max(0.0, min(1.0, value))
    if value < 0.5:
        share = value / 0.5
        return (int(40 + 215 * share), int(60 + 195 * share), int(160 - 120 * share))
    share = (value - 0.5) / 0.5
    return (255, int(255 - 225 * share), int(40 - 40 * share))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--crowded", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    die, units, components = read_def_outline(args.def_file)
    if die is None:
        sys.exit(f"{args.def_file}: no DIEAREA")
    boxes = macro_boxes(components, units, read_lef_sizes(args.lef))
    places = read_crowded(args.crowded)

    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray([24, 24, 32] * width * height)

    def paint(box, colour, outline=False):
        x0 = int((box[0] - die[0]) * args.scale)
        x1 = int((box[2] - die[0]) * args.scale)
        y0 = int((box[1] - die[1]) * args.scale)
        y1 = int((box[3] - die[1]) * args.scale)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = height - 1 - y
            for x in range(max(0, x0), min(width, x1 + 1)):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                at = (row * width + x) * 3
                pixels[at:at + 3] = bytes(colour)

    for box in boxes:
        paint(box, (70, 70, 90))
    # Colours run up to the 98th percentile, so that a few tiny boxes do not wash out the rest.
    densities = [count / max(1.0, (b[2] - b[0]) * (b[3] - b[1])) for b, count in places]
    ranked = sorted(densities)
    top = ranked[int(0.98 * (len(ranked) - 1))] if ranked else 1.0
    for (box, count), density in sorted(zip(places, densities), key=lambda item: item[1]):
        paint(box, heat(density / top))
    for box in boxes:
        paint(box, (200, 200, 220), outline=True)

    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {len(places)} crowded places, {len(boxes)} macros, "
          f"worst {top:.1f} violations per um2")


if __name__ == "__main__":
    main()
