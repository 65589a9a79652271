#!/usr/bin/env python3
# ============================================================
# flow_gate.py   Fails a level on slack or router markers
# ============================================================
"""Reads the last stage that the flow reached for a level and fails on negative setup slack, on negative hold
slack once the clock tree is built, or on router markers, unless signoff/pending lists the miss under
flow_setup_LEVEL, flow_hold_LEVEL or flow_drc_LEVEL."""

import argparse
import pathlib
import sys

STAGES = ["finish", "eco", "route", "cts", "place"]
ROUTED = {"finish", "eco", "route"}
CLOCKED = {"finish", "eco", "route", "cts"}
HOLD_KEYS = ("hold_wns_ps", "hold_violations")


def read_metrics(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise SystemExit(f"flow gate: unparsed line in {path}: {line!r}")
        figures[words[0]] = words[1]
    return figures


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    folder = pathlib.Path(args.build) / args.level
    stage = next((s for s in STAGES if (folder / f"{s}.metrics").exists()), None)
    if stage is None:
        print(f"flow gate {args.level}: FAIL, no stage metrics in {folder}")
        return 1

    figures = read_metrics(folder / f"{stage}.metrics")
    if "wns_ps" not in figures:
        print(f"flow gate {args.level}: FAIL, {stage}.metrics has no wns_ps")
        return 1
    missing = [key for key in HOLD_KEYS if key not in figures]
    if missing:
        print(f"flow gate {args.level}: FAIL, {stage}.metrics has no {' or '.join(missing)}")
        return 1
    wns = float(figures["wns_ps"])
    hold_wns = float(figures["hold_wns_ps"])
    hold_ends = int(figures["hold_violations"])
    keys = pending_keys(pathlib.Path(args.pending))
    failed = False

    # Setup slack
    if wns < 0.0:
        listed = f"flow_setup_{args.level}" in keys
        print(f"flow gate {args.level}: {stage} WNS {wns:.1f} ps {'(listed as pending)' if listed else 'FAIL'}")
        failed |= not listed
    else:
        print(f"flow gate {args.level}: {stage} WNS {wns:.1f} ps")

    # Hold slack, judged once the clock tree is built
    hold_text = f"{stage} hold WNS {hold_wns:.1f} ps, {hold_ends} failing ends"
    if stage not in CLOCKED:
        print(f"flow gate {args.level}: {hold_text} (ideal clocks, not judged)")
    elif hold_wns < 0.0 or hold_ends:
        listed = f"flow_hold_{args.level}" in keys
        print(f"flow gate {args.level}: {hold_text} {'(listed as pending)' if listed else 'FAIL'}")
        failed |= not listed
    else:
        print(f"flow gate {args.level}: {hold_text}")

    # Router markers
    if stage in ROUTED:
        report = next((folder / f"{s}_drc.rpt" for s in ("eco", "route") if (folder / f"{s}_drc.rpt").exists()), None)
        if report is None:
            print(f"flow gate {args.level}: FAIL, no router marker report in {folder}")
            return 1
        markers = sum(1 for line in report.read_text().splitlines() if line.strip())
        listed = f"flow_drc_{args.level}" in keys
        if markers:
            print(f"flow gate {args.level}: {markers} router marker lines {'(listed as pending)' if listed else 'FAIL'}")
            failed |= not listed
        else:
            print(f"flow gate {args.level}: no router markers")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
