#!/usr/bin/env python3
# ============================================================
# pll_supply.py   PLL supply drop from the top's IR-drop results
# ============================================================
"""Hold the drop on VDD_PLL plus the rise on VSS_PLL at the PLL's pins to a share of the supply.

Exit 0 when met, 1 on a miss, 2 when the results can't be read."""

import argparse
import csv
import os
import sys

SUPPLY_V = 0.7
LIMIT_PCT = 2.0
POWER_NET = "VDD_PLL"
GROUND_NET = "VSS_PLL"


class Unreadable(Exception):
    pass


def pin_voltages(folder, net, instance):
    """Voltages (V) of the instance's pin of this net, from the sign-off command's ir/NET.voltage.csv."""
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    if not os.path.isfile(path):
        raise Unreadable(f"no {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise Unreadable(f"{path}: no rows")
    columns = set(rows[0])
    for needed in ("Instance", "Terminal", "Voltage"):
        if needed not in columns:
            raise Unreadable(f"{path}: no column {needed} (columns: {', '.join(sorted(columns))})")
    voltages = []
    for number, row in enumerate(rows, start=2):
        if row["Instance"] != instance or row["Terminal"] != net:
            continue
        try:
            voltages.append(float(row["Voltage"]))
        except (TypeError, ValueError):
            raise Unreadable(f"{path}:{number}: voltage {row['Voltage']!r}")
    if not voltages:
        raise Unreadable(f"{path}: no pin of {instance}")
    return voltages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="output folder of the top's sign-off ir run")
    parser.add_argument("--instance", default="u_pll")
    parser.add_argument("--supply-v", type=float, default=SUPPLY_V)
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    try:
        power = pin_voltages(args.results, POWER_NET, args.instance)
        ground = pin_voltages(args.results, GROUND_NET, args.instance)
    except (Unreadable, OSError, csv.Error) as error:
        print(f"FAIL  PLL supply not judged: {error}")
        sys.exit(2)

    drop = args.supply_v - min(power)
    rise = max(ground)
    total = drop + rise
    limit = args.limit_pct / 100 * args.supply_v
    print(f"{POWER_NET} drop at {args.instance}    {1000 * drop:7.3f} mV  over {len(power)} pin nodes")
    print(f"{GROUND_NET} rise at {args.instance}    {1000 * rise:7.3f} mV  over {len(ground)} pin nodes")
    print(f"sum                       {1000 * total:7.3f} mV  {100 * total / args.supply_v:.3f}% "
          f"of {args.supply_v} V, limit {args.limit_pct}% ({1000 * limit:.1f} mV)")
    if drop < 0 or rise < 0:
        print("FAIL  a pin voltage lies outside the rails")
        sys.exit(2)
    if total > limit:
        print("FAIL  PLL supply")
        sys.exit(1)
    print("PASS  PLL supply")


if __name__ == "__main__":
    main()
