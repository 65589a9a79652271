#!/usr/bin/env python3
# ============================================================
# judge.py   Verdict of a register-paired eqcheck job
# ============================================================
"""Judge the report of a job that pairs registers by name.

A pass needs exit 0 and EQUIVALENT, every register paired under its own name and polarity, every
comparable point compared, and no instance dropped but the fill and tap cells of each netlist. With --fault the job must have
found a difference: exit 1, or exit 2 with points that differ and the planted instance among the
suspects.
"""

import argparse
import json
import re
import sys

PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+(?:\\\S+|\w+)\s*\(", re.M)
GATES = re.compile(r"^\s*ICG\w*\s+(?:\\\S+|\w+)\s*\(", re.M)


def fail(message):
    sys.exit("judge: FAIL: " + message)


def physical_cells(path):
    with open(path) as handle:
        return len(PHYSICAL.findall(handle.read()))


def clock_gates(path):
    with open(path) as handle:
        return len(GATES.findall(handle.read()))


def judge_pass(report, status, netlists):
    if status != 0 or report.get("verdict") != "EQUIVALENT":
        fail("exit %d, %s: %s" % (status, report.get("verdict"), report.get("why", "")))

    # Where the job takes each library clock gate as the enable of its flip-flops, the gates and their
    # copies have no partner of their own; every other register must have one.
    registers = report["registers"]
    gates = [0, 0]
    if any(line.startswith("clock_gates: as_enables") for line in report.get("assumes", [])):
        gates = [clock_gates(path) for path in netlists]
    if list(registers["unpaired"]) != gates:
        fail("registers without partner: %s in the placed and routed netlists, which hold %s clock gates taken as enables"
             % (registers["unpaired"], gates))
    # The layout stages keep register names, so a pair found by behaviour is not taken.
    if registers["renamed_count"] or registers["turned_count"]:
        fail("registers paired under another name (%d, first %s) or polarity (%d)"
             % (registers["renamed_count"], registers["renamed"][:1], registers["turned_count"]))

    comparison = report["comparison"]
    compared = comparison["compare_points_compared"]
    if compared == 0 or compared != comparison["compare_points_comparable"] or comparison["sat_result"] != "UNSAT":
        fail("%d of %d points compared, solver %s" % (compared, comparison["compare_points_comparable"],
                                                      comparison["sat_result"]))
    for design, gate_count in zip(report["designs"], gates):
        points = design["compare_points"]
        loose = {key: points[key] for key in ("open", "broken") if points[key]}
        if points["one_sided"] != gate_count:
            loose["one_sided"] = points["one_sided"]
        loose.update({key: value for key, value in points["skipped"].items() if value})
        if loose:
            fail("%s points not compared: %s" % (design["role"], loose))

    dropped = list(report["counted"]["instances_dropped"])
    expected = [physical_cells(path) for path in netlists]
    if dropped != expected:
        fail("instances dropped %s, but the netlists hold %s fill and tap cells" % (dropped, expected))

    print("route   %d registers paired, %d clock gate copies, %d and %d clock gates taken as enables, %d points, "
          "%d and %d fill and tap cells dropped"
          % (registers["paired"], registers["clones"], gates[0], gates[1], compared, dropped[0], dropped[1]))


def judge_fault(report, status, instance):
    verdict = report.get("verdict")
    if status == 0 or verdict == "EQUIVALENT":
        fail("the planted fault was not found (exit %d, %s)" % (status, verdict))
    if status == 1 and verdict == "NOT-EQUIVALENT":
        print("route   the planted fault was found: exit 1, %s" % verdict)
        return

    diagnosis = report.get("diagnosis") or {}
    suspects = [suspect for suspect in diagnosis.get("suspects", []) if suspect.get("cell") == instance]
    if status != 2 or not diagnosis.get("failing_found") or not suspects:
        fail("exit %d, %s, and %s is not a suspect" % (status, verdict, instance))
    print("route   the planted fault was found: exit 2, %d points differ, suspect %s (%s) on net %s%s"
          % (diagnosis["failing_found"], instance, suspects[0]["type"], suspects[0]["net"],
             ", proved" if suspects[0].get("proved") else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--status", type=int, required=True, help="exit code of the job")
    parser.add_argument("--netlists", nargs=2, metavar=("PLACED", "ROUTED"))
    parser.add_argument("--fault", metavar="INSTANCE", help="instance that holds the planted fault")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("no report: %s" % error)

    try:
        if args.fault:
            judge_fault(report, args.status, args.fault)
        elif args.netlists:
            judge_pass(report, args.status, args.netlists)
        else:
            fail("give --netlists or --fault")
    except (KeyError, TypeError) as error:
        fail("report %s lacks %s" % (args.report, error))


if __name__ == "__main__":
    main()
