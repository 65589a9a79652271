#!/usr/bin/env python3
# ============================================================
# check_floorplan.py   Floorplan rules of a placed level, from DEF
# ============================================================
"""Hold a placed DEF to the floorplan rules of its level; exit 1 on any failure."""

import argparse
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

RULES = {
    "ec_slice": {
        "signal_top": "M6",
        "supply_top": "M6",
        "pin_layers": {"M4"},
        "port_span_um": 100.0,
        "max_free_utilization_pct": 65.0,
        "max_slvt_pct": 25.0,
        "banks": 16,
        "min_channel_um": 10.0,
    },
    "ec_top": {
        "signal_top": "M7",
        "supply_top": "M9",
        "max_slvt_pct": 25.0,
        "max_channel_um": 10.0,
        "pll_keepout_um": 8.0,
        "keepout_layers": ["M1", "M2", "M3", "M4", "M5", "M6"],
        "start_utilization_pct": (60.0, 66.0),
        "slice_orients": {"u_slice_se": "N", "u_slice_sw": "FN", "u_slice_ne": "FS", "u_slice_nw": "S"},
    },
}

SLVT_SUFFIX = "_ASAP7_75t_SL"
SUPPLIES = {"VDD", "VSS", "VDD_PLL", "VSS_PLL"}


class Design:
    """The parts of a DEF that the rules need, in um."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.place_blockages = []
        self.route_blockages = []
        self.wire_layers = set()
        self.supply_layers = set()
        self.read(path)

    def um(self, value):
        return int(value) / self.units

    def statements(self, path):
        """DEF statements, each joined onto one line; END lines carry no semicolon."""
        pending = []
        with open(path) as handle:
            for raw in handle:
                stripped = raw.strip()
                if not pending and stripped.startswith("END "):
                    yield stripped
                    continue
                pending.append(stripped)
                if stripped.endswith(";"):
                    yield " ".join(" ".join(pending)[:-1].split())
                    pending = []

    def read(self, path):
        section = None
        for line in self.statements(path):
            if not line:
                continue
            head = line.split()[0]
            if head == "UNITS":
                self.units = int(line.split()[3])
            elif head == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                self.die = tuple(self.um(n) for n in (min(numbers[0::2]), min(numbers[1::2]),
                                                       max(numbers[0::2]), max(numbers[1::2])))
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = head
                continue
            elif head == "END":
                section = None
                continue
            if section == "COMPONENTS" and line.startswith("-"):
                words = line.split()
                found = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    self.components[words[1]] = (words[2], self.um(found.group(2)), self.um(found.group(3)),
                                                 found.group(4))
            elif section == "PINS" and line.startswith("-"):
                name = line.split()[1]
                layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if layer and place:
                    self.pins[name] = (layer.group(1), self.um(place.group(2)), self.um(place.group(3)))
            elif section == "BLOCKAGES" and line.startswith("-"):
                rects = [tuple(self.um(n) for n in box)
                         for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)]
                found = re.search(r"- LAYER (\w+)", line)
                if found:
                    self.route_blockages += [(found.group(1), rect) for rect in rects]
                elif line.startswith("- PLACEMENT"):
                    self.place_blockages += rects
            elif section == "NETS":
                self.wire_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", line))
            elif section == "SPECIALNETS":
                self.supply_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", line))


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes, classes


def read_lef_layers(paths):
    """Default widths of routing layers and the shapes of fixed vias, in um."""
    widths, vias = {}, {}
    for path in paths:
        layer = via = via_layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) >= 2 and via is None:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths and len(words) >= 2:
                widths[layer] = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via, layer = words[1], None
                vias[via] = []
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT" and len(words) >= 5:
                vias[via].append((via_layer, tuple(float(n) for n in words[1:5])))
            elif words[0] == "END" and len(words) >= 2 and words[1] in (via, layer):
                via = layer = None
    return widths, vias


def read_metrics(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                figures[words[0]] = words[1]
    return figures


def box_of(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


class Checker:
    def __init__(self, pending=()):
        self.failures = 0
        self.pending = set(pending)

    def check(self, passed, what, key=None):
        # A miss listed in signoff/pending under its key is printed as open and not counted
        if not passed and key in self.pending:
            print(f"OPEN  {what} (listed as {key})")
            return
        print(f"{'PASS' if passed else 'FAIL'}  {what}")
        if not passed:
            self.failures += 1


ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def def_vias(statement, units):
    """Layer shapes of one via of a DEF VIAS section, in um about its origin."""
    words = statement.split()
    name, shapes = words[1], []
    for layer, *box in re.findall(r"RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        shapes.append((layer, tuple(int(n) / units for n in box)))
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\w+) (\w+) (\w+).*\+ CUTSPACING (\d+) (\d+)"
                     r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
    if rule:
        cut_w, cut_h = int(rule.group(1)), int(rule.group(2))
        bottom, top = rule.group(3), rule.group(5)
        space_x, space_y = int(rule.group(6)), int(rule.group(7))
        enclosure = [int(rule.group(n)) for n in range(8, 12)]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = columns * cut_w + (columns - 1) * space_x
        height = rows * cut_h + (rows - 1) * space_y
        origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", statement)
        ox, oy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
        for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
            box = (ox - width / 2 - ex, oy - height / 2 - ey, ox + width / 2 + ex, oy + height / 2 + ey)
            shapes.append((layer, tuple(n / units for n in box)))
    return name, shapes


def routed_shapes(design, path, widths, vias):
    """Every wire, patch and via shape of NETS and SPECIALNETS, as (net, layer, box) in um."""
    vias = dict(vias)
    rules = {}
    section = None
    for line in design.statements(path):
        head = line.split()[0] if line else ""
        if head in ("VIAS", "NONDEFAULTRULES", "NETS", "SPECIALNETS"):
            section = head
            continue
        if head == "END":
            section = None
            continue
        if section == "VIAS" and line.startswith("-"):
            name, shapes = def_vias(line, design.units)
            vias[name] = shapes
        elif section == "NONDEFAULTRULES" and line.startswith("-"):
            rules[line.split()[1]] = {layer: max(widths.get(layer, 0.0), int(width) / design.units)
                                      for layer, width in re.findall(r"\+ LAYER (\w+) WIDTH (\d+)", line)}
        elif section in ("NETS", "SPECIALNETS") and line.startswith("-"):
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", line)
            own = dict(widths, **rules.get(rule.group(1), {})) if rule else widths
            yield from net_shapes(design, line, section == "SPECIALNETS", own, vias)


def net_shapes(design, line, special, widths, vias):
    words = line.split()
    net = words[1]
    index, count = 2, len(words)

    def number(word, previous):
        return previous if word == "*" else int(word) / design.units

    while index < count:
        word = words[index]
        if word == "+" and index + 1 < count and words[index + 1] == "RECT" and special:
            layer = words[index + 2]
            numbers = [int(n) / design.units for n in words[index + 3:index + 13] if re.match(r"-?\d+$", n)][:4]
            yield net, layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                               max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            index += 11
            continue
        if not (word == "NEW" or (word in ROUTING_KEYWORDS and words[index - 1] == "+")):
            index += 1
            continue

        # One routing segment: layer, width of special wires, then points, patches and vias
        layer = words[index + 1]
        index += 2
        width = widths.get(layer, 0.0)
        extension = width / 2
        if special and index < count and re.match(r"\d+$", words[index]):
            width, extension = int(words[index]) / design.units, 0.0
            index += 1
        if index < count and words[index] in ("TAPER", "TAPERRULE"):
            index += 1 if words[index] == "TAPER" else 2
        point = None
        while index < count and words[index] != "NEW":
            word = words[index]
            if word == "+" and index + 1 < count and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word == "+":
                break
            elif word == "(":
                x = number(words[index + 1], point[0] if point else 0.0)
                y = number(words[index + 2], point[1] if point else 0.0)
                closing = words.index(")", index)
                if point is not None and words[index - 1] != "VIRTUAL":
                    yield net, layer, (min(point[0], x) - extension - (width / 2 if point[0] == x else 0),
                                       min(point[1], y) - extension - (width / 2 if point[1] == y else 0),
                                       max(point[0], x) + extension + (width / 2 if point[0] == x else 0),
                                       max(point[1], y) + extension + (width / 2 if point[1] == y else 0))
                point = (x, y)
                index = closing + 1
            elif word == "RECT":
                numbers = [int(n) / design.units for n in words[index + 2:index + 6]]
                yield net, layer, (point[0] + numbers[0], point[1] + numbers[1],
                                   point[0] + numbers[2], point[1] + numbers[3])
                index += 7
            elif word in ("MASK", "VIRTUAL") or word in ORIENTATIONS:
                index += 2 if word == "MASK" else 1
            else:
                if word not in vias:
                    raise ValueError(f"net {net}: via {word} has no definition")
                for via_layer, box in vias[word]:
                    yield net, via_layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3])
                index += 1


def check_ring_routing(checker, design, path, sizes, widths, vias, rules):
    plls = [name for name, c in design.components.items() if c[0] == "ec_pll"]
    if len(plls) != 1:
        checker.check(False, "one PLL, for the keep-out ring of the routed layout")
        return
    box = box_of(design, sizes, plls[0])
    keep = rules["pll_keepout_um"]
    ring = (box[0] - keep, box[1] - keep, box[2] + keep, box[3] + keep)

    cells = [name for name, c in design.components.items()
             if name != plls[0] and c[0] in sizes and overlaps(box_of(design, sizes, name), ring)]
    checker.check(not cells, f"no cell, tap or filler in the PLL keep-out ring of the routed layout "
                  f"({len(cells)} found{': ' + ' '.join(cells[:5]) if cells else ''})")

    layers = set(rules["keepout_layers"])
    found, shapes = [], 0
    try:
        for net, layer, shape in routed_shapes(design, path, widths, vias):
            shapes += 1
            if layer in layers and overlaps(shape, ring):
                found.append(f"{net} {layer} ({shape[0]:.3f} {shape[1]:.3f}) ({shape[2]:.3f} {shape[3]:.3f})")
    except (ValueError, IndexError, TypeError) as error:
        checker.check(False, f"routed wires of {path} read: {error}")
        return
    checker.check(shapes > 0, f"{shapes} routed shapes read")
    checker.check(not found, f"no {min(layers)} to {max(layers)} wire or via in the PLL keep-out ring "
                  f"({len(found)} found)")
    for item in found[:10]:
        print(f"      {item}")


def check_common(checker, design, sizes, classes, rules, metrics):
    cells = [c for c in design.components.values() if classes.get(c[0]) == "CORE"]
    logic = [c for c in cells if not re.match(r"(TAPCELL|FILLER|DECAP)", c[0])]
    slvt = sum(1 for c in logic if c[0].endswith(SLVT_SUFFIX))
    share = 100.0 * slvt / max(1, len(logic))
    checker.check(share <= rules["max_slvt_pct"],
                  f"SLVT share {share:.1f}% of {len(logic)} cells, limit {rules['max_slvt_pct']}%")

    top = LAYER_ORDER.index(rules["signal_top"])
    signal_pins = {p[0] for n, p in design.pins.items() if n not in SUPPLIES}
    high = sorted(layer for layer in design.wire_layers | signal_pins if LAYER_ORDER.index(layer) > top)
    checker.check(not high, f"signal wires and pins at or below {rules['signal_top']}"
                  + (f": found {' '.join(high)}" if high else ""))
    top = LAYER_ORDER.index(rules["supply_top"])
    supply_pins = {p[0] for n, p in design.pins.items() if n in SUPPLIES}
    high = sorted(layer for layer in design.supply_layers | supply_pins if LAYER_ORDER.index(layer) > top)
    checker.check(not high, f"supply wires at or below {rules['supply_top']}"
                  + (f": found {' '.join(high)}" if high else ""))
    unplaced = [name for name, c in design.components.items() if c[0] not in sizes]
    checker.check(not unplaced, f"every component has a LEF size ({len(unplaced)} without)")


def check_slice(checker, design, sizes, classes, rules, metrics):
    x0, y0, x1, y1 = design.die
    height = y1 - y0

    signals = {name: pin for name, pin in design.pins.items() if name not in SUPPLIES}
    west = [name for name, (layer, x, y) in signals.items() if abs(x - x0) < 1.0]
    checker.check(len(west) == len(signals), f"{len(west)} of {len(signals)} signal pins on the west edge")
    layers = {layer for layer, x, y in signals.values()}
    checker.check(layers <= rules["pin_layers"], f"pin layers {sorted(layers)} within {sorted(rules['pin_layers'])}")

    data = [signals[name][2] for name in signals if name != "clk"]
    span = max(data) - min(data)
    checker.check(span >= rules["port_span_um"], f"ports span {span:.1f} um, at least {rules['port_span_um']}")
    centre = sum(data) / len(data)
    checker.check(centre < y0 + height / 2, f"ports centred at y {centre:.1f} um, in the south half")
    clock = signals.get("clk")
    checker.check(clock is not None and clock[2] > max(data) and clock[2] > y0 + 0.75 * height,
                  "clock pin on the west edge at the north end")

    banks = {name: c for name, c in design.components.items() if c[0] == "fakeram7_64x256"}
    checker.check(len(banks) == rules["banks"], f"{len(banks)} parity banks, {rules['banks']} wanted")
    checker.check(all(c[3] in ("N", "FN") for c in banks.values()), "banks in R0 or MY only")
    edges = {}
    for name, c in banks.items():
        box = box_of(design, sizes, name)
        edges[name] = (box[0] if c[3] == "N" else box[2], box, c[3])
    facing = 0
    for name, (edge, box, orient) in edges.items():
        for other, (other_edge, other_box, other_orient) in edges.items():
            if other == name or abs(box[1] - other_box[1]) > 0.01:
                continue
            gap = edge - other_edge if orient == "N" else other_edge - edge
            if orient != other_orient and rules["min_channel_um"] <= gap <= 3 * rules["min_channel_um"]:
                facing += 1
                break
    checker.check(facing == len(banks), f"{facing} of {len(banks)} banks face a partner across a channel")
    rows = sorted({round(c[2], 2) for c in banks.values()})
    checker.check(len(rows) == 4 and all(sum(1 for c in banks.values() if round(c[2], 2) == r) == 4 for r in rows),
                  f"banks in {len(rows)} rows of four")

    tables = [name for name, c in design.components.items() if c[0] == "fakeram_256x64"]
    first_bank = min(box_of(design, sizes, name)[0] for name in banks) if banks else x1
    checker.check(len(tables) == 1 and design.components[tables[0]][3] == "N"
                  and box_of(design, sizes, tables[0])[2] <= first_bank,
                  "hazard table R0 in the logic column")

    if "free_utilization" in metrics:
        checker.check(metrics["free_utilization"] <= rules["max_free_utilization_pct"],
                      f"utilization of the free core {metrics['free_utilization']:.1f}%, "
                      f"limit {rules['max_free_utilization_pct']}%")


def check_top(checker, design, sizes, classes, rules, metrics, slice_metrics):
    x0, y0, x1, y1 = design.die
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)

    for name, orient in rules["slice_orients"].items():
        c = design.components.get(name)
        checker.check(c is not None and c[3] == orient, f"{name} placed {orient}")
    boxes = {name: box_of(design, sizes, name) for name in rules["slice_orients"] if name in design.components}
    corners = {"u_slice_sw": (x0, y0), "u_slice_se": (x1, y0), "u_slice_nw": (x0, y1), "u_slice_ne": (x1, y1)}
    for name, (cx, cy) in corners.items():
        box = boxes.get(name)
        checker.check(box is not None and (abs(box[0] - cx) < 0.01 or abs(box[2] - cx) < 0.01)
                      and (abs(box[1] - cy) < 0.01 or abs(box[3] - cy) < 0.01), f"{name} in its corner")
    if len(boxes) == 4:
        channel = boxes["u_slice_nw"][1] - boxes["u_slice_sw"][3]
        checker.check(0 <= channel <= rules["max_channel_um"],
                      f"channel between south and north slices {channel:.2f} um, at most {rules['max_channel_um']}")

    plls = [name for name, c in design.components.items() if c[0] == "ec_pll"]
    checker.check(len(plls) == 1, "one PLL")
    if plls:
        box = box_of(design, sizes, plls[0])
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        checker.check(abs(middle[0] - centre[0]) < 1 and abs(middle[1] - centre[1]) < 1, "PLL at the die centre")
        keep = rules["pll_keepout_um"]
        ring = (box[0] - keep, box[1] - keep, box[2] + keep, box[3] + keep)
        inside = [name for name, c in design.components.items()
                  if classes.get(c[0]) == "CORE" and overlaps(box_of(design, sizes, name), ring)]
        checker.check(not inside, f"no cell in the PLL keep-out ring ({len(inside)} found)")
        checker.check(any(covers(b, ring) for b in design.place_blockages), "placement blockage over the ring")
        for layer in rules["keepout_layers"]:
            checker.check(any(l == layer and covers(b, ring) for l, b in design.route_blockages),
                          f"routing blockage on {layer} over the ring")
        tables = [name for name, c in design.components.items() if c[0] == "fakeram7_64x256"]
        checker.check(len(tables) == 1 and box_of(design, sizes, tables[0])[3] <= ring[1],
                      "coefficient table south of the PLL")

    south = {n for n, p in design.pins.items() if abs(p[2] - y0) < 1.0}
    north = {n for n, p in design.pins.items() if abs(p[2] - y1) < 1.0}
    for prefix, side, name in (("wr_", south, "south"), ("rt_", south, "south"),
                               ("cap0_", north, "north"), ("cap1_", north, "north")):
        ports = [n for n in design.pins if n.startswith(prefix)]
        checker.check(ports and all(n in side for n in ports), f"{prefix}* ports on the {name} edge")
    ref = design.pins.get("ref_clk")
    checker.check(ref is not None and "ref_clk" in south and abs(ref[1] - centre[0]) < 2.0,
                  "ref_clk at the south edge centre")

    if slice_metrics and "cell_area" in metrics:
        macros = sum((lambda b: (b[2] - b[0]) * (b[3] - b[1]))(box_of(design, sizes, n))
                     for n, c in design.components.items() if c[0] in ("ec_pll", "fakeram7_64x256"))
        content = metrics["cell_area"] + len(boxes) * (slice_metrics["cell_area"] + slice_metrics["macro_area"]) + macros
        start = 100.0 * content / metrics["core_area"]
        low, high = rules["start_utilization_pct"]
        checker.check(low <= start <= high, f"starting utilization {start:.1f}%, within {low} to {high}%",
                      key="floorplan_utilization_ec_top")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(RULES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--metrics", help="figures of the stage, as written by the flow")
    parser.add_argument("--slice-metrics", help="floorplan figures of the slice, for the top's utilization")
    parser.add_argument("--pending", help="the pending list, whose own keys mark misses that are known")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed: also hold its wires and vias out of the PLL keep-out ring")
    args = parser.parse_args()

    design = Design(args.def_file)
    if design.die is None or not design.components:
        sys.exit(f"FAIL  {args.def_file}: no die or no components")
    sizes, classes = read_lef_sizes(args.lef)
    metrics = read_metrics(args.metrics) if args.metrics else {}
    rules = RULES[args.level]

    pending = []
    if args.pending:
        pending = [line.split()[0] for line in open(args.pending) if line.strip() and not line.startswith("#")]
    checker = Checker(pending)
    check_common(checker, design, sizes, classes, rules, metrics)
    if args.level == "ec_slice":
        check_slice(checker, design, sizes, classes, rules, metrics)
    else:
        slice_metrics = read_metrics(args.slice_metrics) if args.slice_metrics else None
        checker.check(slice_metrics is not None, "slice figures given for the starting utilization")
        check_top(checker, design, sizes, classes, rules, metrics, slice_metrics)
        if args.routed:
            widths, vias = read_lef_layers(args.lef)
            check_ring_routing(checker, design, args.def_file, sizes, widths, vias, rules)

    print(f"{args.level}: {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
