#!/usr/bin/env python3
# ============================================================
# doctor_def.py   Faulty DEF copy for the keep-out self-test
# ============================================================
"""Copy a DEF of the top with one buffer and one M3 wire put into the PLL keep-out ring."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--inst", default="u_pll")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    place = re.search(rf"- {args.inst} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
    if not place:
        sys.exit(f"{args.def_file}: no {args.inst}")
    x, y = int(place.group(1)), int(place.group(2))

    # Both sit 4 um west of the PLL, in the middle of the 8 um ring
    west = x - 4 * units
    cell = f"    - selftest_buffer BUFx2_ASAP7_75t_R + PLACED ( {west} {y + 10 * units} ) N ;\n"
    wire = (f"    - selftest_net ( selftest_buffer A ) + USE SIGNAL\n"
            f"      + ROUTED M3 ( {west} {y} ) ( * {y + 20 * units} ) ;\n")
    text, cells = re.subn(r"(\nCOMPONENTS \d+ ;\n)", lambda m: m.group(1) + cell, text, count=1)
    text, nets = re.subn(r"(\nNETS \d+ ;\n)", lambda m: m.group(1) + wire, text, count=1)
    if not (cells and nets):
        sys.exit(f"{args.def_file}: no COMPONENTS or NETS section")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
