#!/usr/bin/env python3
# ============================================================
# check_model.py   Timing models of a level against flat timing
# ============================================================

import argparse
import csv
import re
import sys

# Figures of the flat session by model arc: (timing type, early) to the flat kind
KINDS = {
    ("setup_rising", False): "setup",
    ("hold_rising", False): "hold",
    ("rising_edge", False): "clock_to_output_max",
    ("rising_edge", True): "clock_to_output_min",
    ("combinational", False): "input_to_output",
    ("min_clock_tree_path", False): "min_clock_tree_path",
    ("max_clock_tree_path", False): "max_clock_tree_path",
}
NOT_COMPARED = {"min_pulse_width", "minimum_period"}
REQUIRED = ["setup", "hold", "min_clock_tree_path", "max_clock_tree_path"]


class Unreadable(Exception):
    pass


# ------------------------------------------------------------
# Liberty
# ------------------------------------------------------------
def groups(text, start):
    """Yield (head, body, end) for each group directly inside text[start:]."""
    depth, head_start, index = 0, start, start
    while index < len(text):
        char = text[index]
        if char == "{":
            if depth == 0:
                head, body_start = text[head_start:index].strip(), index + 1
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                yield head.split(";")[-1].strip(), text[body_start:index], index + 1
                head_start = index + 1
            elif depth < 0:
                return
        elif char == ";" and depth == 0:
            head_start = index + 1
        index += 1


def first_value(body, names, path, where):
    """The table value at the first index point of each named table, which must be zero."""
    values = {}
    for head, table, _ in groups(body, 0):
        found = re.match(r"(\w+)\s*\(\s*(\w*)\s*\)", head)
        if not found or found.group(1) not in names:
            continue
        numbers = re.search(r'values\s*\(\s*"([^"]*)"', table)
        if not numbers:
            raise Unreadable(f"{path}: {where}: no values in {found.group(1)}")
        values[found.group(1)] = float(numbers.group(1).split(",")[0])
    return values


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    templates = {}
    for found in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        indexes = re.findall(r'index_\d\s*\(\s*"([^"]*)"', found.group(2))
        templates[found.group(1)] = indexes
    for name, indexes in templates.items():
        for index in indexes:
            if float(index.split(",")[0]) != 0.0:
                raise Unreadable(f"{path}: template {name} does not start at zero, so its first value is no "
                                 "zero-transition figure")
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
    if not cell:
        raise Unreadable(f"{path}: no cell")

    arcs, skipped = {}, []

    def walk(body):
        for head, inner, _ in groups(body, 0):
            found = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', head)
            if not found:
                continue
            if found.group(1) == "bus":
                walk(inner)
                continue
            pin = found.group(2)
            for timing_head, timing, _ in groups(inner, 0):
                if not timing_head.startswith("timing"):
                    continue
                kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
                kind = kind.group(1) if kind else "combinational"
                related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing)
                early = "sdf_cond" in timing
                if kind in NOT_COMPARED:
                    skipped.append(f"{pin} {kind}")
                    continue
                if (kind, early) not in KINDS:
                    raise Unreadable(f"{path}: pin {pin}: timing type {kind} is not read")
                names = ("rise_constraint", "fall_constraint") if "constraint" in timing else ("cell_rise", "cell_fall")
                values = first_value(timing, names, path, f"pin {pin} {kind}")
                if not values:
                    raise Unreadable(f"{path}: pin {pin} {kind}: no table")
                entry = (pin, KINDS[(kind, early)])
                arcs[entry] = {"related": related.group(1) if related else None,
                               "rise": values.get(names[0]), "fall": values.get(names[1])}

    cell_body = text[cell.end():]
    walk(cell_body)
    if not arcs:
        raise Unreadable(f"{path}: no timing arcs")
    return cell.group(1), arcs, skipped


# ------------------------------------------------------------
# Flat figures
# ------------------------------------------------------------
def read_flat(path):
    try:
        rows = list(csv.reader(open(path), delimiter="\t"))
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not rows or rows[0] != ["pin", "kind", "rise", "fall"]:
        raise Unreadable(f"{path}: no header")
    figures = {}
    for number, fields in enumerate(rows[1:], 2):
        if len(fields) != 4:
            raise Unreadable(f"{path}, line {number}: {len(fields)} fields")
        values = []
        for text in fields[2:]:
            try:
                values.append(float(text) if text else None)
            except ValueError:
                raise Unreadable(f"{path}, line {number}: not a number: {text!r}")
        figures[(fields[0], fields[1])] = {"rise": values[0], "fall": values[1]}
    return figures


def compare(corner, arcs, figures, tolerance, derates):
    misses, rows = [], []
    for kind in REQUIRED:
        if not any(k == kind for _, k in figures):
            raise Unreadable(f"{corner}: the flat figures have no {kind}")
    for entry in sorted(set(arcs) | set(figures)):
        pin, kind = entry
        model, flat = arcs.get(entry), figures.get(entry)
        if model is None:
            misses.append(f"{corner}: {pin} {kind} in flat timing, not in the model")
            continue
        if flat is None:
            misses.append(f"{corner}: {pin} {kind} in the model, not in flat timing")
            continue
        for edge in ("rise", "fall"):
            have, want = model[edge], flat[edge]
            # The model states its clock-tree paths underated, as the chip's timer derates them like
            # any cell arc, while its setup and hold already hold the derates.
            if have is not None and kind in derates:
                have *= derates[kind]
            if have is None and want is None:
                continue
            if have is None or want is None:
                misses.append(f"{corner}: {pin} {kind} {edge}: model {have}, flat {want}")
                continue
            rows.append((corner, pin, kind, edge, have, want, have - want))
            if abs(have - want) > tolerance:
                misses.append(f"{corner}: {pin} {kind} {edge}: model {have:.2f} ps, flat {want:.2f} ps "
                              f"({have - want:+.2f}, tolerance {tolerance:.2f})")
    return misses, rows


def main():
    parser = argparse.ArgumentParser(description="Hold a level's timing models against flat timing.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "FLAT"))
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--latency-derate", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    args = parser.parse_args()

    misses, rows = [], []
    try:
        for corner, liberty, flat in args.corner:
            cell, arcs, skipped = read_liberty(liberty)
            figures = read_flat(flat)
            derates = {"min_clock_tree_path": args.latency_derate[0], "max_clock_tree_path": args.latency_derate[1]}
            found, table = compare(corner, arcs, figures, args.tolerance, derates)
            misses += found
            rows += table
            counts = " ".join(f"{kind} {sum(1 for _, k in arcs if k == kind)}/{sum(1 for _, k in figures if k == kind)}"
                              for kind in sorted(set(KINDS.values())))
            print(f"{corner}: {cell}, arcs in the model/flat: {counts}; not compared: {', '.join(skipped) or 'none'}")
    except (Unreadable, ValueError) as error:
        print(f"cannot run: {error}")
        return 2
    if not rows:
        print("cannot run: no figure compared")
        return 2

    print(f"{'corner':<6} {'pin':<14} {'figure':<20} {'edge':<5} {'model':>8} {'flat':>8} {'diff':>6}")
    for corner, pin, kind, edge, have, want, diff in rows:
        print(f"{corner:<6} {pin:<14} {kind:<20} {edge:<5} {have:8.2f} {want:8.2f} {diff:+6.2f}")
    worst = max(abs(row[6]) for row in rows)
    print(f"largest difference {worst:.2f} ps over {len(rows)} figures, tolerance {args.tolerance:.2f} ps")
    for text in misses:
        print(f"miss: {text}")
    if misses:
        print(f"models: fail, {len(misses)} differences")
        return 1
    print("models: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
