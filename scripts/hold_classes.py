#!/usr/bin/env python3
# ============================================================
# hold_classes.py   Hold buffers of a routed netlist by class
# ============================================================
"""Follow every hold buffer of a routed netlist to the pins it serves and count them by class."""

import argparse
import collections
import fnmatch
import glob
import gzip
import re
import sys

TOP_GROUPS = ["wr_*", "rt_*", "cap*_ready", "scan_in"]
SLICE_GROUPS = ["wr_*", "rt_*", "cap_*", "cfg_*", "scan_in"]
LOGIC_DEPTH = 12


# ------------------------------------------------------------
# Liberty
# ------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.kind = "logic"

    def passes(self):
        return self.kind == "logic" and len(self.inputs) == 1 and len(self.outputs) == 1


def read_liberty(paths):
    cells = {}
    cell = pin = None
    files = []
    for pattern in paths:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"hold_classes: no Liberty file matches {pattern}")
        files += found
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s\[]+)', line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(input|output|inout)', line)
                if found and pin:
                    (cell.outputs if found.group(1) == "output" else cell.inputs).add(pin)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line) and cell.kind != "clock_gate":
                    cell.kind = "register"
                elif "clock_gating_integrated_cell" in line:
                    cell.kind = "clock_gate"
                elif re.match(r"\s*memory\s*\(", line):
                    cell.kind = "sram"
                elif re.match(r"\s*is_macro_cell\s*:\s*true", line) and cell.kind == "logic":
                    cell.kind = "block"
    return cells


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def port_base(net, ports):
    base = re.sub(r"\[\d+\]$", "", net)
    return base if base in ports else None


def read_netlist(path, library, skip):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    unknown = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "wire", "endmodule")):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            name = statement.split()[-1]
            netlist.ports[net_name(name)] = head
            continue
        if head == "assign":
            found = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not found:
                sys.exit(f"hold_classes: unparsed assign: {statement[:80]}")
            target, source = net_name(found.group(1)), net_name(found.group(2))
            instance = f"assign {target}"
            netlist.cells[instance] = "assign"
            netlist.driver[target] = (instance, "Y")
            netlist.loads[source].append((instance, "A"))
            netlist.inputs[instance] = {"A": source}
            continue
        if skip.match(head):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            sys.exit(f"hold_classes: unparsed statement: {statement[:80]}")
        master, instance = found.group(1), net_name(found.group(2))
        cell = library.get(master)
        if cell is None:
            unknown.add(master)
            continue
        netlist.cells[instance] = master
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", found.group(3)):
            nets = [net_name(part) for part in value.strip("{} \n").split(",") if part.strip()]
            for net in nets:
                if pin in cell.outputs:
                    netlist.driver[net] = (instance, pin)
                elif pin in cell.inputs:
                    netlist.loads[net].append((instance, pin))
                    pins.setdefault(pin, net)
        netlist.inputs[instance] = pins
    if unknown:
        sys.exit(f"hold_classes: no timing view for {', '.join(sorted(unknown))}")
    assign = Cell("assign")
    assign.inputs, assign.outputs = {"A"}, {"Y"}
    library["assign"] = assign
    for name, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[name] = ("port", name)
    return netlist


# ------------------------------------------------------------
# Tracing
# ------------------------------------------------------------
def forward(netlist, library, start_nets):
    """Pins that the nets reach through buffers and inverters, and through logic up to a register."""
    ends = []
    seen = set()
    frontier = [(net, False) for net in start_nets]
    depth = 0
    while frontier and depth <= LOGIC_DEPTH:
        following = []
        for net, through_logic in frontier:
            if net in seen:
                continue
            seen.add(net)
            if port_base(net, netlist.ports) and netlist.ports[port_base(net, netlist.ports)] == "output":
                ends.append(("port", port_base(net, netlist.ports), through_logic))
            for instance, pin in netlist.loads.get(net, []):
                cell = library[netlist.cells[instance]]
                if cell.passes() or cell.kind == "logic":
                    for out in netlist.outputs_by_instance.get(instance, []):
                        following.append((out, through_logic or not cell.passes()))
                else:
                    ends.append((instance, pin, through_logic))
        frontier = following
        depth += 1
    return ends


def backward(netlist, library, net):
    """Driver of a net behind any buffers and inverters."""
    while True:
        driver = netlist.driver.get(net)
        if driver is None and port_base(net, netlist.ports):
            return ("port", net)
        if driver is None:
            return ("none", net)
        instance, pin = driver
        if instance == "port":
            return driver
        cell = library[netlist.cells[instance]]
        if not cell.passes():
            return (instance, pin)
        net = next(iter(netlist.inputs[instance].values()))


def sources(netlist, library, start):
    """Start points behind a driver: the driver itself, or the inputs of its logic cone."""
    if start[0] in ("port", "none"):
        return [start]
    found = []
    seen = set()
    frontier = [start[0]]
    for _ in range(LOGIC_DEPTH):
        following = []
        for instance in frontier:
            if instance in seen:
                continue
            seen.add(instance)
            cell = library[netlist.cells[instance]]
            if cell.kind != "logic":
                found.append((instance, cell.kind))
                continue
            for net in netlist.inputs[instance].values():
                driver = netlist.driver.get(net)
                if driver is None:
                    found.append(("port", net) if port_base(net, netlist.ports) else ("none", net))
                elif driver[0] == "port":
                    found.append(driver)
                else:
                    following.append(driver[0])
        frontier = following
    return found


def group_of(port, groups):
    for pattern in groups:
        if fnmatch.fnmatchcase(port, pattern):
            return pattern
    return "others"


def classify(netlist, library, start, ends, groups):
    # Pins reached through buffers alone decide, where there are any
    direct = [end for end in ends if not end[-1]]
    kinds = []
    for end in direct or ends:
        if end[0] == "port":
            kinds.append(("output port", end[2]))
            continue
        instance, pin, through_logic = end
        cell = library[netlist.cells[instance]]
        if cell.kind == "register" and pin == "SE":
            kinds.append(("scan enable", through_logic))
        elif cell.kind == "register" and pin == "SI":
            kinds.append(("scan shift", through_logic))
        elif cell.kind == "sram":
            kinds.append(("SRAM input", through_logic))
        elif cell.kind == "clock_gate":
            kinds.append(("clock-gate enable", through_logic))
        elif cell.kind == "block":
            kinds.append((f"{cell.name} input pin", through_logic))
        else:
            kinds.append(("register", through_logic))
    names = {name for name, _ in kinds}
    if "scan enable" in names:
        return "scan enable (SE)"

    # A port behind logic counts only where it belongs to a named group, so that the mode and
    # reset inputs do not claim every cone they reach.
    starts = sources(netlist, library, start)
    ports = [re.sub(r"\[\d+\]$", "", item[1]) for item in starts if item[0] == "port"]
    if start[0] == "port":
        return f"input port {group_of(ports[0], groups)}"
    named = sorted({group_of(port, groups) for port in ports} - {"others"})
    if named:
        return f"input port {named[0]}"
    labels = {"scan shift": "scan shift (SI)", "SRAM input": "SRAM input pins",
              "clock-gate enable": "clock-gate enables", "ec_slice input pin": "slice input pins"}
    for name, label in labels.items():
        if name in names:
            return label
    for name in sorted(names):
        if name.endswith("input pin"):
            return f"{name}s"
    if "output port" in names:
        return "output ports"
    if "register" in names:
        kinds = {item[1] for item in starts if item[0] not in ("port", "none")}
        for kind, source in [("block", "slice output pin"), ("sram", "SRAM output"), ("register", "register")]:
            if kind in kinds:
                return f"register from {source}"
        return "register from other start"
    return "no endpoint found"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or pattern")
    parser.add_argument("--delay-cells", default="HB*", help="masters of the delay cells, by pattern")
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names of the hold buffers")
    parser.add_argument("--groups", default=" ".join(TOP_GROUPS), help="input port groups, by pattern")
    parser.add_argument("--skip", default=r"(FILLER|TAPCELL|DECAP)", help="physical cells, by master")
    parser.add_argument("--list", help="write each buffer with its class and pins to this file")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist, library, re.compile(args.skip))
    netlist.outputs_by_instance = collections.defaultdict(list)
    for net, (instance, _) in netlist.driver.items():
        if instance != "port":
            netlist.outputs_by_instance[instance].append(net)

    pattern = re.compile(args.pattern + "$")
    buffers = [name for name in netlist.cells if pattern.match(name)]
    if not buffers:
        sys.exit(f"hold_classes: no instance matches {args.pattern} in {args.netlist}")
    groups = args.groups.split()

    # The first buffer of each chain is counted with the rest of its chain.
    counts = collections.Counter()
    delays = collections.Counter()
    listing = []
    for name in buffers:
        if len(netlist.inputs[name]) != 1 or len(netlist.outputs_by_instance[name]) != 1:
            sys.exit(f"hold_classes: {name} is not a one-input buffer")
        start = backward(netlist, library, next(iter(netlist.inputs[name].values())))
        ends = forward(netlist, library, netlist.outputs_by_instance[name])
        kind = classify(netlist, library, start, ends, groups)
        counts[kind] += 1
        if fnmatch.fnmatchcase(netlist.cells[name], args.delay_cells):
            delays[kind] += 1
        pins = " ".join(f"{end[0]}/{end[1]}" for end in ends[:4])
        listing.append(f"{name}\t{netlist.cells[name]}\t{kind}\t{'/'.join(start)}\t{pins}")

    if args.list:
        with open(args.list, "w") as handle:
            handle.write("buffer\tcell\tclass\tstart\tends\n")
            handle.write("\n".join(listing) + "\n")

    total = sum(counts.values())
    print(f"{args.netlist}: {total} hold buffers")
    print(f"  {'class':<32} {'buffers':>8} {'share':>7} {'delay cells':>12}")
    for kind, count in counts.most_common():
        print(f"  {kind:<32} {count:>8} {100 * count / total:>6.1f}% {delays[kind]:>12}")
    if counts["no endpoint found"]:
        print(f"hold_classes: {counts['no endpoint found']} buffers reach no endpoint")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
