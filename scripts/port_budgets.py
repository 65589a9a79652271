#!/usr/bin/env python3
# ============================================================
# port_budgets.py   Slice port budgets: tables, SDC and check
# ============================================================

import argparse
import csv
import fnmatch
import os
import re
import sys

GROUPS = ["wr_*", "rt_*", "cap_*", "cfg_*", "rst_n", "slice_id*", "scan_*", "test_mode"]


class Unreadable(Exception):
    pass


def number(text, where):
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: not a number: {text!r}")


# ------------------------------------------------------------
# Figures of the budget sessions
# ------------------------------------------------------------
def read_figures(paths, period):
    """Budgets by (slice, port): direction and, by corner, max and min delay (None where untimed)."""
    budgets = {}
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable(f"{path}: missing")
        with open(path) as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
        if not rows or rows[0][:4] != ["slice", "corner", "port", "direction"]:
            raise Unreadable(f"{path}: no header")
        names = rows[0]
        if len(rows) < 2:
            raise Unreadable(f"{path}: no ports")
        for line, fields in enumerate(rows[1:], 2):
            where = f"{path}, line {line}"
            if len(fields) != len(names):
                raise Unreadable(f"{where}: {len(fields)} fields for {len(names)} columns")
            row = dict(zip(names, fields))
            if row["direction"] not in ("input", "output"):
                raise Unreadable(f"{where}: direction {row['direction']!r}")
            mean = number(row["clock_mean"], where)
            if mean is None:
                raise Unreadable(f"{where}: no clock mean")
            if row["direction"] == "input":
                high = number(row["arrival_max"], where)
                low = number(row["arrival_min"], where)
                delay_max = None if high is None else high - mean
                delay_min = None if low is None else low - mean
            else:
                high = number(row["required_max"], where)
                low = number(row["required_min"], where)
                delay_max = None if high is None else mean + period - high
                delay_min = None if low is None else mean - low
            entry = budgets.setdefault((row["slice"], row["port"]), {"direction": row["direction"], "corners": {}})
            if entry["direction"] != row["direction"]:
                raise Unreadable(f"{where}: {row['port']} changes direction")
            entry["corners"][row["corner"]] = (delay_max, delay_min)
    return budgets


def envelope(corners):
    """Largest max and smallest min delay over the corners; None where no corner times the port."""
    highs = [c[0] for c in corners.values() if c[0] is not None]
    lows = [c[1] for c in corners.values() if c[1] is not None]
    return (max(highs) if highs else None, min(lows) if lows else None)


def group_of(port):
    base = port.split("[")[0]
    for pattern in GROUPS:
        if fnmatch.fnmatchcase(base, pattern):
            return pattern
    return "other"


# ------------------------------------------------------------
# Tables and constraints for each copy
# ------------------------------------------------------------
def write_tables(budgets, corners, out, source):
    os.makedirs(out, exist_ok=True)
    slices = sorted({key[0] for key in budgets})
    summary = {}
    for slice_name in slices:
        ports = sorted(port for (name, port) in budgets if name == slice_name)
        with open(os.path.join(out, f"{slice_name}.csv"), "w", newline="") as handle:
            table = csv.writer(handle)
            table.writerow(["port", "direction"] + [f"{kind}_{corner}_ps" for corner in corners
                                                    for kind in ("max", "min")] + ["max_ps", "min_ps"])
            for port in ports:
                entry = budgets[(slice_name, port)]
                row = [port, entry["direction"]]
                for corner in corners:
                    high, low = entry["corners"].get(corner, (None, None))
                    row += ["" if high is None else f"{high:.1f}", "" if low is None else f"{low:.1f}"]
                high, low = envelope(entry["corners"])
                row += ["" if high is None else f"{high:.1f}", "" if low is None else f"{low:.1f}"]
                table.writerow(row)
                key = (slice_name, group_of(port), entry["direction"])
                record = summary.setdefault(key, [None, None, 0, 0])
                record[2] += 1
                if high is None and low is None:
                    record[3] += 1
                if high is not None:
                    record[0] = high if record[0] is None else max(record[0], high)
                if low is not None:
                    record[1] = low if record[1] is None else min(record[1], low)

        with open(os.path.join(out, f"{slice_name}.sdc"), "w") as handle:
            handle.write("# ============================================================\n")
            handle.write(f"# {slice_name}.sdc   Port budgets of {slice_name} in the routed top\n")
            handle.write("# ============================================================\n")
            handle.write(f"# Generated by scripts/port_budgets.py from {source}.\n")
            handle.write("# Delays in ps against the mean arrival of clk_core at the slice's registers, the\n")
            handle.write(f"# largest max and smallest min over the corners {', '.join(corners)}. Ports that the\n")
            handle.write("# top does not time in functional mode are left out.\n\n")
            handle.write("set outside [at_mean_arrival clk_core]\n\n")
            for port in ports:
                entry = budgets[(slice_name, port)]
                high, low = envelope(entry["corners"])
                command = "set_input_delay " if entry["direction"] == "input" else "set_output_delay"
                for flag, value in (("-max", high), ("-min", low)):
                    if value is not None:
                        handle.write(f"{command} {{*}}$outside {flag} {value:7.1f} [get_ports {{{port}}}]\n")

    with open(os.path.join(out, "budgets.rst"), "w") as handle:
        handle.write(".. Generated by scripts/port_budgets.py from " + source + ".\n\n")
        handle.write("The worst budget of each group of slice ports in each copy is listed below, in ps against\n")
        handle.write("the mean arrival of ``clk_core`` at the copy's registers, over the corners "
                     + ", ".join(corners) + ".\n\n")
        rule = "=" * 14 + " " + "=" * 12 + " " + "=" * 9 + " " + "=" * 7 + " " + "=" * 9 + " " + "=" * 9 + " " + "=" * 8
        handle.write(rule + "\n")
        handle.write(f"{'Copy':<14} {'Ports':<12} {'Direction':<9} {'Count':<7} {'Max':<9} {'Min':<9} Untimed\n")
        handle.write(rule + "\n")
        for (slice_name, group, direction), (high, low, count, untimed) in sorted(summary.items()):
            handle.write(f"{'``' + slice_name + '``':<14} {'``' + group + '``':<12} {direction:<9} {count:<7} "
                         f"{'--' if high is None else f'{high:.1f}':<9} {'--' if low is None else f'{low:.1f}':<9} "
                         f"{untimed}\n")
        handle.write(rule + "\n")


# ------------------------------------------------------------
# What the slice's own constraints assume
# ------------------------------------------------------------
def read_slice_sdc(path):
    """Budgets of the slice's functional constraints, as (direction, patterns, kind, value) entries."""
    if not os.path.exists(path):
        raise Unreadable(f"{path}: missing")
    values, groups, budgets = {}, {}, []
    for line_number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        where = f"{path}, line {line_number}"
        if not line:
            continue
        found = re.fullmatch(r"set (\w+)\s+(-?[0-9.]+)", line)
        if found:
            values[found.group(1)] = float(found.group(2))
            continue
        found = re.fullmatch(r'set (\w+)\s+\[get_ports(?: -filter "direction == (input|output)")?\s+(\{[^}]*\}|\S+)\]',
                             line)
        if found:
            groups[found.group(1)] = (found.group(2), found.group(3).strip("{}").split())
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            found = re.fullmatch(r"set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(\$\w+|-?[0-9.]+)\s+\$(\w+)",
                                 line)
            if not found:
                raise Unreadable(f"{where}: unread port delay: {line}")
            direction, kind, value, group = found.groups()
            if value.startswith("$"):
                if value[1:] not in values:
                    raise Unreadable(f"{where}: {value} is not set")
                value = values[value[1:]]
            if group not in groups:
                raise Unreadable(f"{where}: ${group} is not a port group")
            filtered, patterns = groups[group]
            if filtered and filtered != direction:
                raise Unreadable(f"{where}: {direction} delay on {filtered} ports")
            budgets.append((direction, patterns, kind, float(value)))
    if not budgets:
        raise Unreadable(f"{path}: no port delays")
    return budgets


def assumed(slice_budgets, direction, port):
    base = port.split("[")[0]
    found = {}
    for budget_direction, patterns, kind, value in slice_budgets:
        if budget_direction == direction and any(fnmatch.fnmatchcase(base, p) or fnmatch.fnmatchcase(port, p)
                                                 for p in patterns):
            found[kind] = value
    return found


def check(budgets, slice_budgets, untimed_patterns, slices):
    misses, blocked, margins = [], [], {}
    seen = sorted({key[0] for key in budgets})
    if seen != sorted(slices):
        blocked.append(f"copies in the figures {seen}, expected {sorted(slices)}")
    counts = {name: sum(1 for key in budgets if key[0] == name) for name in seen}
    if len(set(counts.values())) > 1:
        blocked.append(f"port counts differ between copies: {counts}")
    untimed = 0
    for (slice_name, port), entry in sorted(budgets.items()):
        direction = entry["direction"]
        high, low = envelope(entry["corners"])
        if high is None and low is None:
            if any(fnmatch.fnmatchcase(port.split("[")[0], p) for p in untimed_patterns):
                untimed += 1
                continue
            blocked.append(f"{slice_name}/{port}: not timed in the top")
            continue
        limits = assumed(slice_budgets, direction, port)
        if "max" not in limits or "min" not in limits:
            blocked.append(f"{slice_name}/{port}: no {direction} budget in the slice's constraints")
            continue
        if high is None or low is None:
            blocked.append(f"{slice_name}/{port}: timed at the top for one side only")
            continue
        # The top's max delay must stay within what the slice assumed, and its min delay at or above it
        late = limits["max"] - high
        early = low - limits["min"]
        key = (slice_name, group_of(port), direction)
        margin = margins.setdefault(key, [late, early, port, port])
        if late < margin[0]:
            margin[0], margin[2] = late, port
        if early < margin[1]:
            margin[1], margin[3] = early, port
        if late < 0:
            misses.append(f"{slice_name}/{port} ({direction}): max {high:.1f} ps over the slice's {limits['max']:.0f}")
        if early < 0:
            misses.append(f"{slice_name}/{port} ({direction}): min {low:.1f} ps under the slice's {limits['min']:.0f}")
    return misses, blocked, margins, untimed


def main():
    parser = argparse.ArgumentParser(description="Slice port budgets from the routed top.")
    parser.add_argument("command", choices=["tables", "check"])
    parser.add_argument("--figures", nargs="+", required=True, help="TSV of each budget session")
    parser.add_argument("--period", type=float, default=640.0)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--out", help="folder of the tables (tables)")
    parser.add_argument("--source", default="the routed top")
    parser.add_argument("--slice-sdc", help="the slice's functional constraints (check)")
    parser.add_argument("--slices", nargs="+", default=["u_slice_sw", "u_slice_se", "u_slice_nw", "u_slice_ne"])
    parser.add_argument("--untimed", nargs="*", default=[], help="port patterns the top may leave untimed")
    args = parser.parse_args()

    try:
        budgets = read_figures(args.figures, args.period)
        found = sorted({c for entry in budgets.values() for c in entry["corners"]})
        if found != sorted(args.corners):
            raise Unreadable(f"corners in the figures {found}, expected {sorted(args.corners)}")
        if args.command == "tables":
            if not args.out:
                raise Unreadable("tables need --out")
            write_tables(budgets, args.corners, args.out, args.source)
            print(f"budgets: {len(budgets)} ports of {len({k[0] for k in budgets})} copies written to {args.out}")
            return 0
        if not args.slice_sdc:
            raise Unreadable("check needs --slice-sdc")
        slice_budgets = read_slice_sdc(args.slice_sdc)
    except Unreadable as error:
        print(f"cannot run: {error}")
        return 2

    misses, blocked, margins, untimed = check(budgets, slice_budgets, args.untimed, args.slices)
    print("Margins against the slice's constraints (ps; worst port of each group)")
    print(f"  {'copy':<11} {'group':<10} {'dir':<7} {'max margin':>10}  {'port':<22} {'min margin':>10}  port")
    for (slice_name, group, direction), (late, early, late_port, early_port) in sorted(margins.items()):
        print(f"  {slice_name:<11} {group:<10} {direction:<7} {late:10.1f}  {late_port:<22} {early:10.1f}  {early_port}")
    print(f"untimed at the top, as allowed: {untimed} ports")
    for text in blocked:
        print(f"cannot run: {text}")
    for text in misses[:40]:
        print(f"miss: {text}")
    if len(misses) > 40:
        print(f"miss: ... {len(misses) - 40} more")
    if blocked:
        return 2
    if misses:
        print(f"budgets: fail, {len(misses)} port budgets outside the slice's constraints")
        return 1
    print("budgets: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
