#!/usr/bin/env python3
# ============================================================
# check_credit_loop.py   Slice queue depth against credit round trip
# ============================================================
"""Check every slice queue against the round trip of its credit loop.

The stations of each loop are traced through the top-level RTL, from the
slice's queue input and credit output to the spine unit that holds the credit
counter. The stages inside the spine units and the slice are the registers
named in STAGES, and each of them must still be found in the RTL. Every queue
must hold at least ceil(round_trip / 2) + 1 entries. The exit status is 0 when
every queue passes, 1 on a miss and 2 when the RTL can't be read.
"""

import argparse
import math
import re
import sys
from pathlib import Path

# Register stages inside the units, in loop order. Each entry is a unit file
# and a pattern that must match the register's assignment in it.
STAGES = {
    "write": [
        ("ec_ingress.sv", r"p_seen\s*<=\s*wr_valid", "port register"),
        ("ec_ingress.sv", r"d_valid\s*<=\s*p_forward", "decode"),
        ("ec_ingress.sv", r"l_valid\s*<=\s*d_valid", "coefficient lookup"),
        ("ec_ingress.sv", r"m_valid\s*<=.*l_valid", "coefficient merge"),
        ("ec_slice_ingress.sv", r"wr_valid_q\s*<=\s*wr_valid", "slice input"),
        ("ec_slice_ingress.sv", r"wq_free_ptr\s*<=", "queue entry freed"),
        ("ec_slice_ingress.sv", r"wr_credit\s*<=", "slice credit output"),
        ("ec_ingress.sv", r"wr_ready\s*<=\s*ready_next", "ready"),
    ],
    "return": [
        ("ec_return.sv", r"p_seen\s*<=\s*rt_valid", "port register"),
        ("ec_return.sv", r"s_valid\s*<=", "steering"),
        ("ec_slice_ingress.sv", r"rt_valid_q\s*<=\s*rt_valid", "slice input"),
        ("ec_slice_ingress.sv", r"rq_count\s*<=", "queue entry freed"),
        ("ec_slice_ingress.sv", r"rt_credit\s*<=", "slice credit output"),
        ("ec_return.sv", r"rt_ready\s*<=\s*ready_next", "ready"),
    ],
}

# Slice ports and spine ports of each loop
LOOPS = {
    "write": {"data": "wr_valid", "credit": "wr_credit", "unit": "u_ingress",
              "unit_data": "slice_valid", "unit_credit": "slice_credit",
              "depth_file": "ec_slice_ingress.sv", "depth_name": "WRQ_DEPTH",
              "counter_file": "ec_ingress.sv"},
    "return": {"data": "rt_valid", "credit": "rt_credit", "unit": "u_return",
               "unit_data": "slice_valid", "unit_credit": "slice_credit",
               "depth_file": "ec_slice_ingress.sv", "depth_name": "RTQ_DEPTH",
               "counter_file": "ec_return.sv"},
}


class ReadError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def base_name(expr):
    match = re.match(r"\s*([A-Za-z_]\w*)", expr)
    if not match:
        raise ReadError(f"can't read the net '{expr.strip()}'")
    return match.group(1)


def name_or_none(expr):
    match = re.match(r"\s*([A-Za-z_]\w*)", expr)
    return match.group(1) if match else None


def split_concat(expr):
    expr = expr.strip()
    if expr.startswith("{") and expr.endswith("}"):
        return [part.strip() for part in expr[1:-1].split(",")]
    return [expr]


def port_map(body):
    return {name: value.strip() for name, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}


def read_top(text):
    stations = []
    for params, name, body in re.findall(r"\bec_station\s*#\s*\((.*?)\)\s*(\w+)\s*\((.*?)\);", text, flags=re.S):
        depth = re.search(r"\.DEPTH\s*\(\s*(\d+)\s*\)", params)
        ports = port_map(body)
        if not depth or "d" not in ports or "q" not in ports:
            raise ReadError(f"station {name} has no DEPTH, d or q")
        stations.append({"name": name, "depth": int(depth.group(1)),
                         "d": split_concat(ports["d"]), "q": split_concat(ports["q"])})
    slices = {}
    for name, body in re.findall(r"\bec_slice\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\);", text, flags=re.S):
        slices[name] = port_map(body)
    units = {}
    for module, name, body in re.findall(r"\b(ec_ingress|ec_return)\s+(\w+)\s*\((.*?)\);", text, flags=re.S):
        units[name] = port_map(body)
    assigns = {}
    for target, value in re.findall(r"\bassign\s+(\w+)\s*=\s*(\{[^;]*\}|[^;]*);", text):
        assigns[target] = split_concat(value)
    if not stations or not slices or not units:
        raise ReadError("no stations, slices or spine units found in the top level")
    return stations, slices, units, assigns


def index_of(expr):
    match = re.search(r"(\[[^\]]*\])\s*$", expr)
    return match.group(1) if match else ""


def trace(net, towards, stations, assigns, goal):
    """Follow a net through stations and renames until it is the goal net.

    towards is "up" to walk from a station's q to its d (slice input back to
    the spine) or "down" to walk from d to q (slice output to the spine). The
    bit select of the slice's net is carried through whole-vector stations.
    """
    total = 0
    path = []
    index = index_of(net)
    for _ in range(32):
        name = base_name(net)
        if name == goal:
            return total, path
        step = None
        for station in stations:
            source, target = (station["q"], station["d"]) if towards == "up" else (station["d"], station["q"])
            names = [name_or_none(part) for part in source]
            if name in names:
                step = (station, target[names.index(name)])
                break
        if step:
            total += step[0]["depth"]
            path.append(f"{step[0]['name']} ({step[0]['depth']})")
            net = step[1] if index_of(step[1]) else step[1] + index
            continue
        renamed = None
        wanted = re.sub(r"\s", "", name + index)
        for target, parts in assigns.items():
            if towards == "down" and any(re.sub(r"\s", "", part) == wanted for part in parts):
                renamed = target
            if towards == "up" and target == name and len(parts) == 1:
                renamed = parts[0]
        if renamed is None:
            raise ReadError(f"the net {name + index} leads to no station, rename or {goal}")
        net = renamed
    raise ReadError(f"the net {net} loops")


def read_depth(rtl, file_name, name):
    text = strip_comments((rtl / file_name).read_text())
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ReadError(f"{name} not found in {file_name}")
    return int(match.group(1))


def check(rtl, depth_override):
    top = strip_comments((rtl / "ec_top.sv").read_text())
    stations, slices, units, assigns = read_top(top)
    sources = {}
    for loop, stages in STAGES.items():
        for file_name, pattern, label in stages:
            if file_name not in sources:
                sources[file_name] = strip_comments((rtl / file_name).read_text())
            if not re.search(pattern, sources[file_name]):
                raise ReadError(f"{loop} loop: the {label} register ({pattern}) is not in {file_name}")

    rows = []
    for loop, spec in LOOPS.items():
        unit = units.get(spec["unit"])
        if unit is None:
            raise ReadError(f"{spec['unit']} not found in the top level")
        depth = read_depth(rtl, spec["depth_file"], spec["depth_name"])
        counter_depth = read_depth(rtl, spec["counter_file"], spec["depth_name"])
        if counter_depth != depth:
            raise ReadError(f"{spec['depth_name']} is {depth} in the slice and {counter_depth} in the spine")
        if depth_override is not None:
            depth = depth_override
        for name, ports in sorted(slices.items()):
            if spec["data"] not in ports or spec["credit"] not in ports:
                raise ReadError(f"{name} has no {spec['data']} or {spec['credit']} connection")
            forward, forward_path = trace(ports[spec["data"]], "up", stations, assigns,
                                          base_name(unit[spec["unit_data"]]))
            backward, backward_path = trace(ports[spec["credit"]], "down", stations, assigns,
                                            base_name(unit[spec["unit_credit"]]))
            round_trip = len(STAGES[loop]) + forward + backward
            need = math.ceil(round_trip / 2) + 1
            rows.append((loop, name, forward, backward, round_trip, depth, need,
                         ", ".join(forward_path + backward_path)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL (default rtl)")
    parser.add_argument("--depth", type=int, help="take this queue depth instead of the RTL's")
    args = parser.parse_args()

    try:
        rows = check(Path(args.rtl), args.depth)
    except (ReadError, OSError) as error:
        print(f"check_credit_loop: FAIL, can't read the loops: {error}")
        return 2

    misses = 0
    print(f"{'loop':8} {'slice':12} {'fwd':>4} {'back':>5} {'trip':>5} {'depth':>6} {'need':>5}  result  stations")
    for loop, name, forward, backward, round_trip, depth, need, path in rows:
        ok = depth >= need
        misses += not ok
        print(f"{loop:8} {name:12} {forward:4d} {backward:5d} {round_trip:5d} {depth:6d} {need:5d}  "
              f"{'pass' if ok else 'MISS':6}  {path}")
    if misses:
        print(f"check_credit_loop: FAIL, {misses} queue(s) shallower than half the round trip plus one")
        return 1
    print(f"check_credit_loop: PASS, {len(rows)} queues")
    return 0


if __name__ == "__main__":
    sys.exit(main())
