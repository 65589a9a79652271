#!/usr/bin/env python3
# ============================================================
# scan_trace.py   Scan chain trace of a routed netlist
# ============================================================

import argparse
import hashlib
import re
import sys
import textwrap
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF\w*|DHL\w*|DLL\w*|SDF\w*)_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
LISTED = 5
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "CLK_OUT", "LOCK"}

# Units that must stay off the chains, by RTL module, with the register of each
# synchronizer that samples the asynchronous input
KEEP_OFF = {
    "ec_pll_ctrl": ("reference domain", "ref_stages[0]"),
    "ec_reset_sync": ("reset synchronizer", "stages[0]"),
    "ec_sync": ("synchronizer", "meta"),
}


class ScanFault(Exception):
    pass


# ------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------
def bits_of(expression, widths):
    """Net bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(bits_of(part, widths))
        return bits
    if re.fullmatch(r"\d+'[bhd]\w+", expression):
        return [expression]
    name = expression.rstrip()
    if name.startswith("\\"):
        return [name[1:].strip()]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def split_top_level(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    if text[start:].strip():
        parts.append(text[start:])
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}

    def connect(self, instance, pin, net, output):
        self.pins[instance][pin] = net
        if output:
            if net in self.driver:
                raise ScanFault(f"{self.name}: net {net} has two drivers, {self.driver[net]} and {instance}/{pin}")
            self.driver[net] = (instance, pin)


def read_netlist(path, blocks):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            module = Module(statement.split()[1].split("(")[0])
            modules[module.name] = module
            continue
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            kind, high, low, names = match.groups()
            for name in (word.strip() for word in names.split(",")):
                name = name[1:].strip() if name.startswith("\\") else name
                if high is not None:
                    module.widths[name] = (int(high), int(low))
                if kind != "wire":
                    module.ports[name] = kind
            continue
        if head == "assign":
            # The layout writes a port that a net feeds straight as an assign; it is read as a buffer.
            match = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$", statement)
            if not match or module is None:
                raise ScanFault(f"{path}: assign not understood: {statement[:80]}")
            target, source = (name[1:] if name.startswith("\\") else name for name in match.groups())
            instance = f"assign {target}"
            module.cells[instance] = "assign"
            module.pins[instance] = {"A": source}
            module.connect(instance, "Y", target, True)
            continue
        if head in ("supply0", "supply1", "tri"):
            raise ScanFault(f"{path}: statement '{head}' is not read by this script")
        match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
        if not match or module is None:
            raise ScanFault(f"{path}: statement not understood: {statement[:80]}")
        cell, instance, body = match.groups()
        instance = instance[1:] if instance.startswith("\\") else instance
        module.cells[instance] = cell
        module.pins[instance] = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            if not expression.strip():
                continue
            nets = bits_of(expression, module.widths)
            block = blocks.get(cell)
            if block is not None:
                if pin not in block.ports:
                    raise ScanFault(f"{path}: {instance} has no port {pin} in {cell}")
                output = block.ports[pin] == "output"
                names = bits_of(pin, block.widths)
                if len(names) != len(nets):
                    raise ScanFault(f"{path}: {instance}/{pin} has {len(nets)} bits for {len(names)}")
                for name, net in zip(names, nets):
                    module.connect(instance, name, net, output)
            else:
                module.connect(instance, pin, nets[0], pin in OUTPUT_PINS)
    return modules


def port_nets(module):
    """Port bits of a module, with their direction."""
    bits = {}
    for name, kind in module.ports.items():
        for bit in bits_of(name, module.widths):
            bits[bit] = kind
    return bits


# ------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.flops = 0
        self.latches = 0
        self.inversions = 0
        self.blocks = []


def trace_chain(module, chain, inner_chains, first_stages):
    """Walk back from scan_out to scan_in; a fault leaves the elements found so far in the chain."""
    index = chain.index
    ports = port_nets(module)
    net = f"scan_out[{index}]"
    if ports.get(net) != "output":
        raise ScanFault(f"{module.name}: no output port {net}")
    seen = set()
    while True:
        if ports.get(net) == "input":
            if net != f"scan_in[{index}]":
                raise ScanFault(f"{module.name} chain {index}: starts from port {net}")
            break
        if net not in module.driver:
            raise ScanFault(f"{module.name} chain {index}: net {net} has no driver")
        instance, pin = module.driver[net]
        cell = module.cells[instance]
        if instance in seen:
            raise ScanFault(f"{module.name} chain {index}: loop through {instance}")
        seen.add(instance)
        pins = module.pins[instance]
        if SCAN_FLOP.match(cell) and pin == "QN":
            chain.elements.append(instance)
            chain.flops += 1
            chain.inversions += 1
            net = pins.get("SI")
        elif LATCH.match(cell) and pin == "Q":
            chain.elements.append(instance)
            chain.latches += 1
            net = pins.get("D")
        elif (BUFFER.match(cell) or cell == "assign") and pin == "Y":
            net = pins.get("A")
        elif INVERTER.match(cell) and pin == "Y":
            chain.inversions += 1
            net = pins.get("A")
        elif cell in inner_chains and pin.startswith("scan_out["):
            inner = int(pin[len("scan_out["):-1])
            block = inner_chains[cell].get(inner)
            if block is None:
                raise ScanFault(f"{module.name} chain {index}: passes through broken chain {inner} of {instance}")
            after = chain.elements[-1] if chain.elements else None
            if after is None or not LATCH.match(module.cells.get(after, "")):
                raise ScanFault(f"{module.name} chain {index}: no lock-up latch after {instance} chain {inner}")
            chain.elements.append(f"{instance}/{pin}")
            chain.blocks.append((instance, inner))
            chain.flops += block.flops
            chain.latches += block.latches
            chain.inversions += block.inversions
            net = pins.get(f"scan_in[{inner}]")
        elif instance in first_stages:
            raise ScanFault(f"{module.name} chain {index}: is fed from synchronizer first stage {instance}")
        elif PLAIN_FLOP.match(cell):
            raise ScanFault(f"{module.name} chain {index}: reaches {instance} ({cell}), a flop without scan")
        else:
            raise ScanFault(f"{module.name} chain {index}: driven through {instance}/{pin} ({cell})")
        if net is None or re.fullmatch(r"\d+'[bhd]\w+", net):
            raise ScanFault(f"{module.name} chain {index}: {instance} has its scan input open or tied ({net})")
    chain.elements.reverse()
    chain.blocks.reverse()
    return chain


def listing(names):
    return ", ".join(names[:LISTED]) + (", ..." if len(names) > LISTED else "")


def trace_level(module, inner_chains, count, first_stages):
    chains = []
    owner = {}
    shared = {}
    faults = []
    for index in range(count):
        chain = Chain(index)
        try:
            trace_chain(module, chain, inner_chains, first_stages)
            chains.append(chain)
        except ScanFault as fault:
            faults.append(str(fault))
        for element in chain.elements:
            if element in owner:
                shared.setdefault((owner[element], index), []).append(element)
            owner[element] = index
    for (first, second), elements in sorted(shared.items()):
        faults.append(f"{module.name}: {len(elements)} elements are on chains {first} and {second} "
                      f"({listing(elements)})")
    loose = sorted(instance for instance, cell in module.cells.items()
                   if SCAN_FLOP.match(cell) and instance not in owner)
    if loose:
        faults.append(f"{module.name}: {len(loose)} scan flops are on no chain ({listing(loose)})")
    for chain in chains:
        for instance, inner in chain.blocks:
            if (instance, inner) in owner:
                faults.append(f"{module.name}: {instance} chain {inner} is joined twice")
            owner[(instance, inner)] = chain.index
    return chains, faults


# ------------------------------------------------------------
# Registers kept off the chains
# ------------------------------------------------------------
def rtl_instances(rtl_folder):
    """Instance names of every module inside each RTL module."""
    children = {}
    for path in sorted(Path(rtl_folder).glob("*.sv")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            name, body = match.groups()
            found = re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(", body, re.M)
            children[name] = [(child, instance) for child, instance in found
                              if child not in ("module", "function", "task", "always_ff", "if", "for")]
    return children


def keep_off_paths(children, top):
    """Hierarchical paths of the keep-off units under the top, as dotted prefixes."""
    paths = []

    def walk(module, prefix):
        for child, instance in children.get(module, []):
            if child in KEEP_OFF:
                paths.append((f"{prefix}{instance}.", child))
            elif child in children:
                walk(child, f"{prefix}{instance}.")

    walk(top, "")
    return paths


def keep_off_registers(module, paths):
    """Registers of the keep-off units, with unit and whether each is a first stage."""
    registers = []
    for instance, cell in sorted(module.cells.items()):
        if not PLAIN_FLOP.match(cell) or LATCH.match(cell):
            continue
        for prefix, unit in paths:
            match = re.search(r"(^|\.)" + re.escape(prefix) + r"(.*?)(\$_\w+)?$", instance)
            if match:
                first = match.group(2) == KEEP_OFF[unit][1]
                registers.append({"name": instance, "unit": unit, "cell": cell,
                                  "role": "first stage" if first else "other"})
                break
    return registers


def first_stages(registers):
    return {register["name"] for register in registers if register["role"] == "first stage"}


def check_keep_off(module, registers, chains):
    faults = []
    on_chain = {}
    for chain in chains:
        for element in chain.elements:
            on_chain[element] = chain.index
    kept = {register["name"] for register in registers}
    for register in registers:
        register["chain"] = on_chain.get(register["name"])
        if register["chain"] is not None:
            faults.append(f"{module.name}: {register['unit']} register {register['name']} is on chain "
                          f"{register['chain']}")
    for chain in chains:
        last = next((element for element in reversed(chain.elements) if element in module.cells), None)
        if last in kept and next(r for r in registers if r["name"] == last)["role"] == "first stage":
            faults.append(f"{module.name} chain {chain.index}: ends on synchronizer first stage {last}")
    for instance, cell in module.cells.items():
        if PLAIN_FLOP.match(cell) and not SCAN_FLOP.match(cell) and not LATCH.match(cell) and instance not in kept:
            faults.append(f"{module.name}: flop {instance} ({cell}) is on no chain and not in a keep-off unit")
    return faults


# ------------------------------------------------------------
# Outputs
# ------------------------------------------------------------
def write_lengths(path, chains):
    with open(path, "w") as out:
        for chain in chains:
            out.write(f"{chain.index} {chain.flops} {chain.inversions % 2}\n")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(path, levels, registers, sources):
    digests = [f"{source} (sha256 {hashlib.sha256(Path(source).read_bytes()).hexdigest()[:12]})" for source in sources]
    lines = [f".. Generated by tests/scan/scan_trace.py, do not edit. Netlists: {', '.join(digests)}", ""]
    lines += textwrap.wrap("The chains traced in each netlist are listed below. Lengths count scan flip-flops, "
                           "and inversions count the flip-flops and inverters on the path.", 116,
                           break_on_hyphens=False)
    lines.append("")
    rows = []
    for level, chains in levels:
        for chain in chains:
            rows.append([f"``{level}``", chain.index, chain.flops, chain.latches, chain.inversions,
                         "inverted" if chain.inversions % 2 else "true"])
    lines += rst_table(["Level", "Chain", "Flip-flops", "Lock-up latches", "Inversions", "Output"], rows)
    lines.append("")
    lines += textwrap.wrap("The registers kept off the chains are listed below. A first stage samples an "
                           "asynchronous input, and no chain may start or end on it.", 116,
                           break_on_hyphens=False)
    lines.append("")
    ordered = sorted(registers, key=lambda register: [int(part) if part.isdigit() else part
                                                      for part in re.split(r"(\d+)", register["name"])])
    rows = [[f"``{register['name']}``", f"``{register['unit']}``", KEEP_OFF[register["unit"]][0], register["role"],
             register["cell"]] for register in ordered]
    lines += rst_table(["Register", "Unit", "Kind", "Role", "Cell"], rows)
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lengths", help="chain index, flops and parity, one chain a line")
    parser.add_argument("--block-lengths", help="the same for the block's chains")
    parser.add_argument("--table", help="reStructuredText include of chains and keep-off registers")
    args = parser.parse_args()

    children = rtl_instances(args.rtl)
    faults = []
    inner_chains = {}
    blocks = {}
    levels = []
    registers = []
    try:
        for path in args.block + [args.netlist]:
            if not Path(path).is_file():
                raise ScanFault(f"netlist {path} is missing")
        for path in args.block:
            for name, module in read_netlist(path, {}).items():
                blocks[name] = module
                block_registers = keep_off_registers(module, keep_off_paths(children, name))
                chains, level_faults = trace_level(module, {}, args.chains, first_stages(block_registers))
                level_faults += check_keep_off(module, block_registers, chains)
                faults += level_faults
                registers += block_registers
                inner_chains[name] = {chain.index: chain for chain in chains}
                levels.append((name, chains))
                if args.block_lengths and not level_faults:
                    write_lengths(args.block_lengths, chains)
        modules = read_netlist(args.netlist, blocks)
        if args.top not in modules:
            raise ScanFault(f"{args.netlist} has no module {args.top}")
        module = modules[args.top]
        for name in blocks:
            for instance, cell in module.cells.items():
                if cell == name and len(inner_chains[name]) != args.chains:
                    faults.append(f"{args.top}: {instance} has broken chains inside")
        top_registers = keep_off_registers(module, keep_off_paths(children, args.top))
        chains, level_faults = trace_level(module, inner_chains, args.chains, first_stages(top_registers))
        level_faults += check_keep_off(module, top_registers, chains)
        faults += level_faults
        registers += top_registers
        levels.append((args.top, chains))
    except ScanFault as fault:
        faults.append(str(fault))
        chains = []

    for level, level_chains in levels:
        for chain in level_chains:
            inside = "".join(f" {instance}:{inner}" for instance, inner in chain.blocks)
            print(f"scan: {level} chain {chain.index:2d} flops {chain.flops:6d} latches {chain.latches} "
                  f"inversions {chain.inversions:6d} parity {chain.inversions % 2}{inside}")
    for register in registers:
        state = "off" if register.get("chain") is None else f"on chain {register['chain']}"
        print(f"scan: kept off {register['name']} ({register['unit']}, {register['role']}) {state}")
    if args.lengths and not faults:
        write_lengths(args.lengths, chains)
    if args.table and not faults:
        write_table(args.table, levels, registers, args.block + [args.netlist])
    for fault in faults:
        print(f"FAULT {fault}")
    if faults or len(chains) != args.chains:
        print(f"SCAN TRACE FAIL {args.top}: {len(faults)} faults")
        return 1
    print(f"SCAN TRACE PASS {args.top}: {len(chains)} chains, longest {max(c.flops for c in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
