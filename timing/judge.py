#!/usr/bin/env python3
# ============================================================
# judge.py   Flat timing figures against the targets
# ============================================================

import argparse
import datetime
import hashlib
import json
import os
import re
import sys

SCENE_KEYS = ["slices_linked", "unlinked_cells", "unannotated_nets", "partial_nets",
              "constant_unannotated_nets", "setup_wns", "setup_tns", "setup_failing", "hold_wns",
              "hold_tns", "hold_failing", "crossing_setup_wns", "crossing_setup_failing",
              "crossing_hold_wns", "crossing_hold_failing", "unclocked_sinks", "complete"]
FUNC_KEYS = ["insertion_derated", "sinks_without_arrival", "sram_instances"]


class Verdict:
    def __init__(self):
        self.misses = []
        self.blocked = []

    def miss(self, text):
        self.misses.append(text)

    def block(self, text):
        self.blocked.append(text)


def read_tsv(path, header=True):
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not header:
        return lines
    names = lines[0]
    rows = []
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(names):
            raise ValueError(f"{path}, line {number}: {len(fields)} fields for {len(names)} columns")
        rows.append(dict(zip(names, fields)))
    return rows


def file_record(path):
    if not os.path.exists(path):
        return {"path": path, "missing": True}
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return {"path": path, "sha256": digest.hexdigest(), "modified": stamp.strftime("%Y-%m-%d %H:%M UTC")}


# ------------------------------------------------------------
# Sessions
# ------------------------------------------------------------
def read_scene(folder, scene, verdict):
    status_path = os.path.join(folder, "status")
    figures_path = os.path.join(folder, "figures.tsv")
    if not os.path.exists(status_path):
        verdict.block(f"{scene}: the session did not run")
        return None
    status = open(status_path).read().strip()
    if status != "0":
        verdict.block(f"{scene}: the session exited with {status} (see {folder}/session.log)")
    if not os.path.exists(figures_path):
        verdict.block(f"{scene}: no figures")
        return None
    figures = {}
    for fields in read_tsv(figures_path, header=False):
        if len(fields) != 2:
            verdict.block(f"{scene}: unparsed figure line {fields}")
            continue
        figures[fields[0]] = fields[1]
    needed = SCENE_KEYS + (FUNC_KEYS if scene.startswith("func") else [])
    absent = [key for key in needed if key not in figures]
    if absent:
        verdict.block(f"{scene}: figures missing: {', '.join(absent)}")
        return None
    return figures


def spef_mismatches(folder):
    log = os.path.join(folder, "session.log")
    if not os.path.exists(log):
        return 0
    pattern = re.compile(r"\.spef: .*(has no pin|has no node|not found)")
    return sum(1 for line in open(log, errors="replace") if pattern.search(line))


# ------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------
ARRIVAL_COLUMNS = ["early", "late", "derated_early", "derated_late"]


def insertion_stats(rows):
    early = [float(row["early"]) for row in rows]
    late = [float(row["late"]) for row in rows]
    derated_early = [float(row["derated_early"]) for row in rows]
    derated_late = [float(row["derated_late"]) for row in rows]
    middle = [(e + l) / 2 for e, l in zip(early, late)]
    return {
        "sinks": len(rows),
        "min": min(early),
        "max": max(late),
        "spread": max(late) - min(early),
        "mean": sum(middle) / len(middle),
        "mid_spread": max(middle) - min(middle),
        "early_late_gap": max(l - e for e, l in zip(early, late)),
        "derated_min": min(derated_early),
        "derated_max": max(derated_late),
        "derated_spread": max(derated_late) - min(derated_early),
    }


def insertion_groups(rows, slices):
    groups = {}
    for level in ["spine"] + slices:
        for kind in ["flop", "sram"]:
            members = [row for row in rows if row["level"] == level and row["kind"] == kind]
            if members:
                groups[f"{level} {kind}s"] = insertion_stats(members)
    return groups


# ------------------------------------------------------------
# Crossing paths
# ------------------------------------------------------------
def crossing_paths(path):
    paths = []
    current = {}
    if not os.path.exists(path):
        return paths
    for line in open(path):
        found = re.match(r"Startpoint: (\S+)", line)
        if found:
            current = {"from": found.group(1)}
        found = re.match(r"Endpoint: (\S+)", line)
        if found:
            current["to"] = found.group(1)
        found = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if found and "from" in current:
            current["slack"] = float(found.group(1))
            paths.append(current)
            current = {}
    return paths


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scenes", required=True)
    parser.add_argument("--slices", required=True)
    parser.add_argument("--input", action="append", default=[], help="NAME=PATH of a netlist or SPEF")
    parser.add_argument("--estimated", action="store_true", help="the top's parasitics are an estimate")
    parser.add_argument("--window", nargs=2, type=float, default=[520.0, 640.0])
    parser.add_argument("--skew", type=float, default=120.0)
    parser.add_argument("--forwarded", type=float, default=200.0)
    parser.add_argument("--target-mean", type=float, default=580.0)
    parser.add_argument("--target-spread", type=float, default=60.0)
    parser.add_argument("--unannotated-limit", type=int, default=5)
    args = parser.parse_args()

    scenes = args.scenes.split()
    slices = args.slices.split()
    verdict = Verdict()
    summary = {"estimated_top_parasitics": args.estimated, "inputs": {}, "scenes": {},
               "targets": {"window_ps": args.window, "skew_ps": args.skew, "forwarded_ps": args.forwarded,
                           "build_mean_ps": args.target_mean, "build_spread_ps": args.target_spread}}

    for item in args.input:
        name, path = item.split("=", 1)
        summary["inputs"][name] = file_record(path)
        if summary["inputs"][name].get("missing"):
            verdict.block(f"input {name} {path} is missing")

    # Setup, hold, link and annotation of each scene
    for scene in scenes:
        folder = os.path.join(args.out, scene)
        figures = read_scene(folder, scene, verdict)
        if figures is None:
            continue
        record = {key: figures[key] for key in figures}
        summary["scenes"][scene] = record
        if int(figures["slices_linked"]) != len(slices):
            verdict.block(f"{scene}: {figures['slices_linked']} of {len(slices)} slices linked")
        if int(figures["unlinked_cells"]):
            verdict.block(f"{scene}: {figures['unlinked_cells']} cells without a timing view")
        unannotated = int(figures["unannotated_nets"]) + int(figures["partial_nets"])
        if not args.estimated:
            unannotated += int(figures["constant_unannotated_nets"])
        if unannotated > args.unannotated_limit:
            verdict.block(f"{scene}: {unannotated} loaded nets without full parasitics "
                          f"(limit {args.unannotated_limit}, see {folder}/unannotated.txt)")
        mismatches = spef_mismatches(folder)
        if mismatches > args.unannotated_limit:
            verdict.block(f"{scene}: {mismatches} SPEF lines name pins or nets that the netlists lack")
        if int(figures["unclocked_sinks"]):
            verdict.block(f"{scene}: {figures['unclocked_sinks']} register clock pins unclocked "
                          f"(see {folder}/session.log)")
        for check in ["setup", "hold"]:
            wns = float(figures[f"{check}_wns"])
            if wns < 0:
                verdict.miss(f"{check} {scene}: WNS {wns:.1f} ps, TNS {float(figures[check + '_tns']):.1f} ps, "
                             f"{figures[check + '_failing']} failing endpoints")
            report = os.path.join(folder, f"{check}_crossing.rpt")
            if not os.path.exists(report):
                verdict.block(f"{scene}: no {check} report across the slice edges")
            record[f"{check}_crossing_paths"] = crossing_paths(report)

    # Insertion delay and forwarded clocks, functional mode
    low, high = args.window
    insertion = {}
    for scene in [s for s in scenes if s.startswith("func")]:
        figures = summary["scenes"].get(scene)
        folder = os.path.join(args.out, scene)
        if figures is None:
            continue
        try:
            rows = read_tsv(os.path.join(folder, "insertion.tsv"))
            ports = read_tsv(os.path.join(folder, "forwarded.tsv"))
            for row in rows:
                [float(row[column]) for column in ARRIVAL_COLUMNS]
        except (OSError, ValueError, IndexError, KeyError) as error:
            verdict.block(f"{scene}: insertion or forwarded clock section unreadable: {error}")
            continue
        if figures["insertion_derated"] != "0":
            verdict.block(f"{scene}: insertion taken with the derates set")
        if int(figures["sinks_without_arrival"]):
            verdict.block(f"{scene}: {figures['sinks_without_arrival']} clock sinks without an arrival")
        flops = [row for row in rows if row["kind"] == "flop"]
        srams = [row for row in rows if row["kind"] == "sram"]
        if not flops:
            verdict.block(f"{scene}: no flop clock pins found")
            continue
        if len(srams) != int(figures["sram_instances"]):
            verdict.block(f"{scene}: {len(srams)} SRAM clock pins timed of {figures['sram_instances']} SRAMs")
        corner = scene.split("_", 1)[1]
        entry = {"all": insertion_stats(rows), "flops": insertion_stats(flops),
                 "groups": insertion_groups(rows, slices), "forwarded": {}}
        insertion[corner] = entry

        if corner == "ss":
            every = entry["all"]
            if every["min"] < low or every["max"] > high:
                verdict.miss(f"insertion {scene}: {every['min']:.1f} to {every['max']:.1f} ps, "
                             f"outside the window {low:.0f} to {high:.0f} ps")
            if every["spread"] > args.skew:
                verdict.miss(f"insertion {scene}: skew {every['spread']:.1f} ps over {args.skew:.0f} ps")

        mean = entry["flops"]["mean"]
        for port in ports:
            try:
                times = {column: float(port[column]) for column in ARRIVAL_COLUMNS}
            except (KeyError, ValueError):
                verdict.block(f"{scene}: no arrival of {port.get('clock')} at {port.get('port')}")
                continue
            arrival = (times["early"] + times["late"]) / 2
            offset = arrival - mean
            entry["forwarded"][port["port"]] = dict(times, arrival=arrival, offset=offset)
            if abs(offset) > args.forwarded:
                verdict.miss(f"forwarded {scene}: {port['port']} at {arrival:.1f} ps, {offset:+.1f} ps from "
                             f"the flops' mean of {mean:.1f} ps (limit {args.forwarded:.0f})")

    if "ss" not in insertion and not verdict.blocked:
        verdict.block("no insertion figures at SS in functional mode")
    summary["insertion"] = insertion
    summary["misses"] = verdict.misses
    summary["cannot_run"] = verdict.blocked
    if verdict.blocked:
        summary["verdict"] = "cannot run"
    elif verdict.misses:
        summary["verdict"] = "fail"
    else:
        summary["verdict"] = "pass"

    with open(os.path.join(args.out, "flat_timing.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    report = write_report(summary, args, scenes, slices)
    with open(os.path.join(args.out, "flat_timing.rpt"), "w") as handle:
        handle.write(report)

    for text in verdict.blocked:
        print(f"cannot run: {text}")
    for text in verdict.misses:
        print(f"miss: {text}")
    print(f"flat timing: {summary['verdict']} ({args.out}/flat_timing.rpt)")
    return 2 if verdict.blocked else 1 if verdict.misses else 0


# ------------------------------------------------------------
# Text report
# ------------------------------------------------------------
def write_report(summary, args, scenes, slices):
    lines = []
    add = lines.append
    rule = "=" * 100
    add(rule)
    add("flat_timing.rpt   Flat timing of ec_top with its four slices, written by timing/judge.py")
    add(rule)
    add("")
    add(f"Verdict: {summary['verdict']}")
    if summary["estimated_top_parasitics"]:
        add("Development run: the top's netlist and parasitics come from its clock-tree database, "
            "estimated from placement.")
    for text in summary["cannot_run"]:
        add(f"  cannot run: {text}")
    for text in summary["misses"]:
        add(f"  miss: {text}")
    add("")

    add("Inputs")
    for name, record in summary["inputs"].items():
        if record.get("missing"):
            add(f"  {name:<11} {record['path']}  MISSING")
        else:
            add(f"  {name:<11} {record['path']}  {record['modified']}  sha256 {record['sha256'][:16]}")
    add("")

    add("Setup and hold, 5% derates (SRAMs 10%), one corner a session (ps)")
    add(f"  {'scene':<10} {'setup WNS':>10} {'TNS':>10} {'fail':>6} {'hold WNS':>10} {'TNS':>10} {'fail':>6}"
        f" {'cross setup':>12} {'fail':>6} {'cross hold':>11} {'fail':>6} {'unannot':>8}")
    for scene in scenes:
        record = summary["scenes"].get(scene)
        if record is None:
            add(f"  {scene:<10} not run")
            continue
        add(f"  {scene:<10} {float(record['setup_wns']):>10.1f} {float(record['setup_tns']):>10.1f}"
            f" {record['setup_failing']:>6} {float(record['hold_wns']):>10.1f} {float(record['hold_tns']):>10.1f}"
            f" {record['hold_failing']:>6} {record['crossing_setup_wns']:>12} {record['crossing_setup_failing']:>6}"
            f" {record['crossing_hold_wns']:>11} {record['crossing_hold_failing']:>6}"
            f" {int(record['unannotated_nets']) + int(record['partial_nets']):>8}")
    add("")

    add("Worst paths across the slice edges (full paths in SCENE/setup_crossing.rpt and hold_crossing.rpt)")
    for scene in scenes:
        record = summary["scenes"].get(scene)
        if record is None:
            continue
        for check in ["setup", "hold"]:
            for path in record.get(f"{check}_crossing_paths", [])[:5]:
                add(f"  {scene:<9} {check:<5} {path['slack']:>8.1f}  {path['from']} -> {path['to']}")
    add("")

    for corner, entry in summary["insertion"].items():
        add(f"Insertion delay from u_pll/CLK_OUT, func at {corner.upper()} (ps): propagated arrivals without "
            "derates (early minimum, late maximum, spread, mean and spread of the midpoints), then the derated "
            "ends for information")
        add(f"  {'group':<22} {'sinks':>7} {'min':>8} {'max':>8} {'spread':>8} {'mean':>8} {'mid spr':>8}"
            f" {'der min':>8} {'der max':>8} {'der spr':>8}")
        rows = list(entry["groups"].items()) + [("all flops", entry["flops"]), ("all sinks", entry["all"])]
        for name, stats in rows:
            add(f"  {name:<22} {stats['sinks']:>7} {stats['min']:>8.1f} {stats['max']:>8.1f}"
                f" {stats['spread']:>8.1f} {stats['mean']:>8.1f} {stats['mid_spread']:>8.1f}"
                f" {stats['derated_min']:>8.1f} {stats['derated_max']:>8.1f} {stats['derated_spread']:>8.1f}")
        if corner == "ss":
            add(f"  Window {args.window[0]:.0f} to {args.window[1]:.0f} ps and skew {args.skew:.0f} ps judged on the "
                f"arrivals without derates; build target mean {args.target_mean:.0f} ps with "
                f"{args.target_spread:.0f} ps of midpoint spread.")
        add(f"  Early and late arrivals without derates differ by up to {entry['all']['early_late_gap']:.1f} ps "
            "at one sink.")
        add("")
        add(f"Forwarded clocks at {corner.upper()} without derates, against the flops' mean of "
            f"{entry['flops']['mean']:.1f} ps")
        for port, figures in entry["forwarded"].items():
            add(f"  {port:<8} early {figures['early']:>7.1f}  late {figures['late']:>7.1f}  midpoint "
                f"{figures['arrival']:>7.1f}  offset {figures['offset']:>+7.1f}  (limit {args.forwarded:.0f})  "
                f"derated {figures['derated_early']:.1f} to {figures['derated_late']:.1f}")
        add("")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
