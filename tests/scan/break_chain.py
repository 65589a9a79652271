#!/usr/bin/env python3
# ============================================================
# break_chain.py   Netlist copy with one scan input misrouted
# ============================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one SI pin moved to another flop's SI net")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--victim", type=int, default=1000, help="index of the SI pin that is moved")
    parser.add_argument("--donor", type=int, default=20000, help="index of the SI pin whose net it takes")
    parser.add_argument("--source", help="instance whose output the SI pin takes instead")
    parser.add_argument("--insert", action="store_true",
                        help="make the source a scan flop and put it on the victim's chain")
    parser.add_argument("--bypass", help="lock-up latch replaced by a buffer")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if args.bypass:
        found = re.search(r"DLLx\d_ASAP7_75t_\w+\s+" + re.escape(args.bypass) + r"\s*\(([^;]*)\);", text)
        if not found:
            print(f"FAULT no lock-up latch {args.bypass} in {args.netlist}")
            return 1
        data = re.search(r"\.D\(([^()]*)\)", found.group(1)).group(1)
        output = re.search(r"\.Q\(([^()]*)\)", found.group(1)).group(1)
        buffer = f"BUFx2_ASAP7_75t_R {args.bypass} (.A({data}), .Y({output}));"
        Path(args.out).write_text(text[:found.start()] + buffer + text[found.end():])
        print(f"break: lock-up latch {args.bypass} replaced by a buffer")
        return 0
    pins = list(re.finditer(r"\.SI\(([^()]*)\)", text))
    if len(pins) <= max(args.victim, args.donor):
        print(f"FAULT {args.netlist} has only {len(pins)} SI pins")
        return 1
    victim = pins[args.victim]
    net = pins[args.donor].group(1)
    if args.source:
        found = re.search(r"\s\\?" + re.escape(args.source.lstrip("\\")) + r"\s*\(([^;]*);", text)
        output = found and re.search(r"\.(?:QN|Q)\(([^()]*)\)", found.group(1))
        if not output:
            print(f"FAULT no output pin of {args.source} in {args.netlist}")
            return 1
        net = output.group(1)
        if args.insert:
            cell = re.search(r"(\w+)\s+\\?" + re.escape(args.source.lstrip("\\")) + r"\s*\(", text)
            twin = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", cell.group(1))
            opened = cell.group(0).replace(cell.group(1), twin, 1) + f".SE(1'b1), .SI({victim.group(1)}), "
            text = text[:cell.start()] + opened + text[cell.end():]
            pins = list(re.finditer(r"\.SI\(([^()]*)\)", text))
            victim = pins[args.victim + (1 if cell.start() < victim.start() else 0)]
    owner = re.findall(r"^\s*\w+\s+(\\\S+|\S+)\s*\(", text[:victim.start()], re.M)[-1]

    # The victim's old net keeps its driver but loses its reader, so its chain ends there.
    broken = text[:victim.start(1)] + net + text[victim.end(1):]
    Path(args.out).write_text(broken)
    print(f"break: SI of {owner} moved from {victim.group(1).strip()} to {net.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
