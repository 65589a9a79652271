#!/usr/bin/env python3
# ============================================================
# check_abstract.py   Abstract of a level against its routed DEF
# ============================================================

import argparse
import re
import sys
from collections import Counter

GRID = 0.001


class Unreadable(Exception):
    pass


def key(layer, rect):
    return (layer,) + tuple(round(v / GRID) for v in rect)


# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------
def read_lef(path):
    """Macro name, size and pins: {name: {"direction", "use", "shapes": [(layer, rect)], "vias": n}}."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    macro, size, pins, origin = None, None, {}, (0.0, 0.0)
    pin, layer, depth = None, None, None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#")[0].strip()
        where = f"{path}, line {number}"
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            if macro is not None:
                raise Unreadable(f"{where}: a second macro {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                raise Unreadable(f"{where}: unread SIZE: {line}")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and pin is None:
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                raise Unreadable(f"{where}: pin {pin} twice")
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": [], "vias": 0}
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin, layer = None, None
        elif pin is not None:
            if words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [w for w in words[1:] if w != "MASK"]
                if layer is None or len(numbers) != 4:
                    raise Unreadable(f"{where}: unread RECT: {line}")
                x1, y1, x2, y2 = (float(n) for n in numbers)
                pins[pin]["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] == "VIA":
                pins[pin]["vias"] += 1
            elif words[0] in ("PORT", "END", "SHAPE", "CLASS"):
                pass
            elif words[0] in ("POLYGON", "PATH"):
                raise Unreadable(f"{where}: {words[0]} in pin {pin} is not read")
        elif words[0] == "END" and len(words) == 2 and words[1] == macro:
            break
    if macro is None or size is None:
        raise Unreadable(f"{path}: no macro with a size")
    if origin != (0.0, 0.0):
        raise Unreadable(f"{path}: origin {origin}, the check reads macros at 0 0 only")
    return macro, size, pins


# ------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def place(rect, at, orient):
    turn = ORIENT[orient]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2) + at[0], min(y1, y2) + at[1], max(x1, x2) + at[0], max(y1, y2) + at[1])


def read_def(path, supply_layer, supplies):
    """Design, die box, pins and the supply straps on the supply layer, all in um."""
    design, units, die = None, None, None
    pins, straps = {}, {net: [] for net in supplies}
    section, pin, shapes, net, layer, width = None, None, [], None, None, None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path}, line {number}"
            if section is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4 or units is None:
                        raise Unreadable(f"{where}: unread DIEAREA: {line}")
                    die = tuple(n / units for n in numbers)
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if line.startswith("END PINS") or line.startswith("END SPECIALNETS"):
                if section == "special":
                    break
                section = None
                continue

            if section == "pins":
                found = re.match(r"- (\S+) \+ NET (\S+)", line)
                if found:
                    pin = found.group(1)
                    use = re.search(r"\+ USE (\w+)", line)
                    direction = re.search(r"\+ DIRECTION (\w+)", line)
                    pins[pin] = {"use": use.group(1) if use else "SIGNAL",
                                 "direction": direction.group(1) if direction else None, "shapes": []}
                    shapes = []
                    continue
                found = re.match(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found and pin:
                    shapes.append((found.group(1), tuple(float(found.group(i)) / units for i in range(2, 6))))
                    continue
                found = re.match(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found and pin:
                    at = (float(found.group(1)) / units, float(found.group(2)) / units)
                    if found.group(3) not in ORIENT:
                        raise Unreadable(f"{where}: orientation {found.group(3)}")
                    for shape_layer, rect in shapes:
                        pins[pin]["shapes"].append((shape_layer, place(rect, at, found.group(3))))
                    shapes = []
                    continue
                if line.startswith("+ PORT") or line.startswith("+ DIRECTION") or line.startswith("+ USE") \
                        or line.startswith("+ SPECIAL") or line == ";" or line.startswith("+ NET"):
                    continue
                raise Unreadable(f"{where}: unread pin line: {line}")

            if section == "special":
                found = re.match(r"- (\S+)", line)
                if found:
                    net = found.group(1)
                    layer = None
                found = re.search(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\S+) (\d+)(.*)$", line)
                if not found or net not in straps:
                    continue
                layer, width, rest = found.group(1), float(found.group(2)) / units, found.group(3)
                if layer != supply_layer:
                    continue
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
                if len(points) < 2:
                    continue
                last = None
                for x_text, y_text in points:
                    x = last[0] if x_text == "*" else float(x_text) / units
                    y = last[1] if y_text == "*" else float(y_text) / units
                    if last is not None:
                        half = width / 2
                        if x == last[0]:
                            rect = (x - half, min(y, last[1]), x + half, max(y, last[1]))
                        elif y == last[1]:
                            rect = (min(x, last[0]), y - half, max(x, last[0]), y + half)
                        else:
                            raise Unreadable(f"{where}: diagonal strap")
                        straps[net].append(rect)
                    last = (x, y)
    if design is None or die is None:
        raise Unreadable(f"{path}: no design or die area")
    if section != "special":
        raise Unreadable(f"{path}: no SPECIALNETS section")
    return design, die, pins, straps


# ------------------------------------------------------------
# Comparison
# ------------------------------------------------------------
def side(rect, size):
    centre_x, centre_y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    gaps = {"west": centre_x, "east": size[0] - centre_x, "south": centre_y, "north": size[1] - centre_y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description="Compare a level's abstract with its routed DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--supply", nargs="+", required=True)
    args = parser.parse_args()

    try:
        macro, size, lef_pins = read_lef(args.lef)
        design, die, def_pins, straps = read_def(args.def_file, args.supply_layer, args.supply)
    except (Unreadable, ValueError) as error:
        print(f"cannot run: {error}")
        return 2

    misses, blocked = [], []
    if macro != design:
        misses.append(f"macro {macro} for design {design}")

    # Outline
    if die[0] != 0 or die[1] != 0:
        blocked.append(f"die area starts at {die[0]} {die[1]}, not at the origin")
    outline = (die[2] - die[0], die[3] - die[1])
    if abs(size[0] - outline[0]) > GRID / 2 or abs(size[1] - outline[1]) > GRID / 2:
        misses.append(f"outline {size[0]:.3f} x {size[1]:.3f} um, routed die {outline[0]:.3f} x {outline[1]:.3f} um")

    # Signal pins: name, direction, layer and position
    signal_def = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    signal_lef = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signal_def:
        blocked.append("no signal pins in the DEF")
    for name in sorted(set(signal_def) - set(signal_lef)):
        misses.append(f"pin {name} is missing from the abstract")
    for name in sorted(set(signal_lef) - set(signal_def)):
        misses.append(f"pin {name} of the abstract is not in the routed layout")
    placed = Counter()
    for name in sorted(set(signal_def) & set(signal_lef)):
        routed, abstract = signal_def[name], signal_lef[name]
        if not routed["shapes"]:
            blocked.append(f"pin {name} has no shape in the DEF")
            continue
        if routed["direction"] != abstract["direction"]:
            misses.append(f"pin {name}: direction {abstract['direction']} in the abstract, {routed['direction']} routed")
        want = Counter(key(layer, rect) for layer, rect in routed["shapes"])
        have = Counter(key(layer, rect) for layer, rect in abstract["shapes"])
        if want != have:
            first = routed["shapes"][0]
            got = abstract["shapes"][0] if abstract["shapes"] else ("none", ())
            misses.append(f"pin {name}: {got[0]} {tuple(round(v, 3) for v in got[1])} in the abstract, "
                          f"{first[0]} {tuple(round(v, 3) for v in first[1])} routed")
        for layer, rect in routed["shapes"]:
            placed[(side(rect, size), layer)] += 1

    # Supply pins on the supply layer
    for net in args.supply:
        pin = lef_pins.get(net)
        if pin is None:
            misses.append(f"supply pin {net} is missing from the abstract")
            continue
        if pin["use"] not in ("POWER", "GROUND"):
            misses.append(f"supply pin {net} has USE {pin['use']}")
        other = sorted({layer for layer, _ in pin["shapes"] if layer != args.supply_layer})
        if other or pin["vias"]:
            misses.append(f"supply pin {net} has shapes on {', '.join(other) or 'vias'}, not on {args.supply_layer} alone")
        if not straps[net]:
            blocked.append(f"net {net} has no strap on {args.supply_layer} in the DEF")
            continue
        want = Counter(key(args.supply_layer, rect) for rect in straps[net])
        have = Counter(key(layer, rect) for layer, rect in pin["shapes"] if layer == args.supply_layer)
        lost, extra = want - have, have - want
        if lost:
            misses.append(f"supply pin {net}: {sum(lost.values())} of {sum(want.values())} "
                          f"{args.supply_layer} straps are not pins")
        if extra:
            misses.append(f"supply pin {net}: {sum(extra.values())} shapes on no routed strap")
        print(f"supply {net:<8} {sum(have.values()):4d} pin shapes on {args.supply_layer}, "
              f"{sum(want.values()):4d} routed straps")

    print(f"outline {size[0]:.3f} x {size[1]:.3f} um, routed die {outline[0]:.3f} x {outline[1]:.3f} um")
    print(f"signal pins: {len(signal_lef)} in the abstract, {len(signal_def)} routed")
    for (edge, layer), count in sorted(placed.items()):
        print(f"  {edge:<6} {layer:<4} {count:5d}")
    for text in blocked:
        print(f"cannot run: {text}")
    for text in misses[:30]:
        print(f"miss: {text}")
    if len(misses) > 30:
        print(f"miss: ... {len(misses) - 30} more")
    if blocked:
        return 2
    if misses:
        print(f"abstract: fail, {len(misses)} differences")
        return 1
    print("abstract: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
