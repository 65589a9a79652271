#!/usr/bin/env python3
# ============================================================
# fault.py   Netlist copy with two gate inputs swapped
# ============================================================
"""Copy a netlist with the nets on two input pins of one gate swapped.

The gate is the first instance of the cell that has distinct nets on both pins, so the same
fault is planted each time.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default=r"AO21x1_ASAP7_75t_[RLS]+", help="regular expression of the cell")
    parser.add_argument("--pins", default="A1,B", help="the two pins to swap")
    parser.add_argument("--skip", type=int, default=0, help="instances to pass over first")
    args = parser.parse_args()
    first, second = args.pins.split(",")

    with open(args.netlist) as handle:
        text = handle.read()

    pattern = re.compile(r"^\s*(%s)\s+(\\\S+|\w+)\s*\((.*?)\);" % args.cell, re.M | re.S)
    for number, instance in enumerate(pattern.finditer(text)):
        if number < args.skip:
            continue
        body = instance.group(3)
        nets = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        if first not in nets or second not in nets or nets[first].strip() == nets[second].strip():
            continue
        swapped = re.sub(r"\.(%s|%s)(\s*)\(([^()]*)\)" % (first, second),
                         lambda pin: ".%s%s(%s)" % (pin.group(1), pin.group(2),
                                                   nets[second if pin.group(1) == first else first]),
                         body)
        with open(args.output, "w") as handle:
            handle.write(text[:instance.start(3)] + swapped + text[instance.end(3):])
        print("fault: %s %s: %s=%s and %s=%s swapped" % (instance.group(1), instance.group(2),
                                                        first, nets[first].strip(), second, nets[second].strip()))
        return
    sys.exit("fault: no instance of %s with distinct nets on %s and %s" % (args.cell, first, second))


if __name__ == "__main__":
    main()
