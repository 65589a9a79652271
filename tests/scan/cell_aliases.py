#!/usr/bin/env python3
# ============================================================
# cell_aliases.py   LVT and SLVT cells mapped onto RVT models
# ============================================================

import argparse
import re
import sys
from pathlib import Path


def model_ports(paths):
    """Port names of every module in the cell models, in order, with their directions."""
    ports = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            order = [word.strip() for word in (header or "").split(",") if word.strip()]
            directions = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            ports[name] = [(port, directions.get(port, "input")) for port in order]
    return ports


def main():
    parser = argparse.ArgumentParser(description="Write wrappers that run LVT and SLVT cells on RVT models")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = model_ports(args.models)
    used = set()
    for path in args.netlist:
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(path).read_text(), re.M))

    lines = [f"// Written by tests/scan/cell_aliases.py for {' '.join(args.netlist)}", "`timescale 1ns/10ps", ""]
    missing = []
    for cell in sorted(used):
        if cell in ports:
            continue
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if twin == cell or twin not in ports:
            missing.append(cell)
            continue
        names = [port for port, _ in ports[twin]]
        lines.append(f"module {cell} ({', '.join(names)});")
        for port, kind in ports[twin]:
            lines.append(f"  {kind} {port};")
        connections = ", ".join(f".{port}({port})" for port in names)
        lines.append(f"  {twin} twin ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(args.out).write_text("\n".join(lines))
    for cell in missing:
        print(f"FAULT no model for {cell}")
    wrapped = sum(1 for line in lines if line.startswith("module"))
    print(f"aliases: {len(used)} cell types, {wrapped} wrapped, {len(missing)} without a model")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
