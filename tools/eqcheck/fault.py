#!/usr/bin/env python3
# ============================================================
# fault.py   Netlist copy with one gate or clock gate changed
# ============================================================
"""Copy a netlist with the nets on two input pins of one gate swapped, or with the enable of one
copied clock gate taken from another gate.

The gate is the first instance of the cell that has distinct nets on both pins, and the clock gate
the first copy that the clock tree made, so the same fault is planted each time.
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
    parser.add_argument("--enable", action="store_true",
                        help="give the first copied clock gate the enable of the next other gate instead")
    parser.add_argument("--name", help="file that receives the name of the changed instance")
    args = parser.parse_args()
    first, second = args.pins.split(",")

    with open(args.netlist) as handle:
        text = handle.read()
    if args.enable:
        instance = move_enable(text, args.output)
    else:
        instance = swap_pins(text, args.output, args.cell, first, second, args.skip)
    if args.name:
        with open(args.name, "w") as handle:
            handle.write(instance.lstrip("\\") + "\n")


def instances(text, cell):
    return re.compile(r"^\s*(%s)\s+(\\\S+|\w+)\s*\((.*?)\);" % cell, re.M | re.S).finditer(text)


def pin_nets(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}


def move_enable(text, output):
    # The clock tree names each copy after its gate with a _splitN suffix.
    def original(name):
        return re.sub(r"_split\d+$", "", name)

    target = None
    for instance in instances(text, r"ICGx\w+_ASAP7_75t_[RLS]+"):
        name = instance.group(2)
        if target is None:
            if original(name) != name:
                target = instance
            continue
        if original(name) == original(target.group(2)):
            continue
        old = pin_nets(target.group(3))["ENA"]
        new = pin_nets(instance.group(3))["ENA"]
        body = re.sub(r"\.ENA(\s*)\([^()]*\)", lambda pin: ".ENA%s(%s)" % (pin.group(1), new), target.group(3),
                      count=1)
        with open(output, "w") as handle:
            handle.write(text[:target.start(3)] + body + text[target.end(3):])
        print("fault: %s %s: ENA=%s becomes %s, the enable of %s" % (target.group(1), target.group(2), old, new, name))
        return target.group(2)
    sys.exit("fault: no copied clock gate with another gate after it")


def swap_pins(text, output, cell, first, second, skip):
    for number, instance in enumerate(instances(text, cell)):
        if number < skip:
            continue
        body = instance.group(3)
        nets = pin_nets(body)
        if first not in nets or second not in nets or nets[first] == nets[second]:
            continue
        swapped = re.sub(r"\.(%s|%s)(\s*)\(([^()]*)\)" % (first, second),
                         lambda pin: ".%s%s(%s)" % (pin.group(1), pin.group(2),
                                                   nets[second if pin.group(1) == first else first]),
                         body)
        with open(output, "w") as handle:
            handle.write(text[:instance.start(3)] + swapped + text[instance.end(3):])
        print("fault: %s %s: %s=%s and %s=%s swapped" % (instance.group(1), instance.group(2),
                                                        first, nets[first], second, nets[second]))
        return instance.group(2)
    sys.exit("fault: no instance of %s with distinct nets on %s and %s" % (cell, first, second))


if __name__ == "__main__":
    main()
