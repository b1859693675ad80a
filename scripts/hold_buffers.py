#!/usr/bin/env python3
# =============================================================================
# hold_buffers.py
# Hold buffers of a netlist, sorted by what they feed
# =============================================================================

"""Counts the hold buffers of a routed netlist by the kind of pin at the end
of their chain and the kind of source at its start.

A hold buffer is an instance whose name starts with the prefix that repair
gives them. Each chain of hold buffers is followed forward, through buffers,
to the pins that it feeds, and back from its first buffer, through buffers,
to the port or cell that drives it. A buffer is counted once, under the first
kind of load that its chain feeds, in the order of the table."""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORTS = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[[^\]]+\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout"}


def read_netlist(path):
    text = open(path).read()
    inputs, outputs = set(), set()
    for direction, _, names in PORTS.findall(text):
        for name in names.split(","):
            (inputs if direction == "input" else outputs).add(name.strip())
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [bit.strip() for bit in net.strip("{}").split(",") if bit.strip()]
            else:
                pins[pin] = [net] if net else []
        cells[name] = (master, pins)
    if not cells:
        sys.exit(f"hold buffers: no cells read from {path}")
    return inputs, outputs, cells


def port_of(net):
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    inputs, outputs, cells = read_netlist(args.netlist)
    driver, loads = {}, defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "rdata_out", "CON", "SN"):
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def is_buffer(name):
        return cells[name][0].startswith(("BUF", "HB"))

    def is_hold(name):
        return name.lstrip("\\").startswith(args.prefix) and is_buffer(name)

    holds = [name for name in cells if is_hold(name)]
    if not holds:
        sys.exit("hold buffers: none found")

    def output_net(name):
        nets = cells[name][1].get("Y")
        if not nets:
            sys.exit(f"hold buffers: {name} has no output")
        return nets[0]

    def input_net(name):
        nets = cells[name][1].get("A")
        if not nets:
            sys.exit(f"hold buffers: {name} has no input")
        return nets[0]

    def sinks(net, seen):
        found = []
        if port_of(net) in outputs:
            found.append("output port")
        for name, pin in loads.get(net, []):
            if name in seen:
                continue
            seen.add(name)
            master = cells[name][0]
            if is_buffer(name):
                found += sinks(output_net(name), seen)
            elif master.startswith("fakeregfile"):
                found.append("register file input")
            elif master.startswith(("SDF", "DFF")):
                found.append("scan input" if pin == "SI" else "flop data")
            else:
                found.append("logic")
        return found

    def source(net):
        seen = set()
        while True:
            if port_of(net) in inputs:
                return "scan_in port" if port_of(net).startswith("scan_in") else "input port"
            if net not in driver:
                return "undriven"
            name, _ = driver[net]
            if name in seen:
                return "loop"
            seen.add(name)
            if is_buffer(name):
                net = input_net(name)
                continue
            master = cells[name][0]
            if master.startswith(("SDF", "DFF")):
                return "flop"
            if master.startswith("fakeregfile"):
                return "register file"
            return "logic"

    order = ["register file input", "output port", "scan input", "flop data", "logic"]
    counts = Counter()
    for name in holds:
        found = sinks(output_net(name), set())
        if not found:
            sys.exit(f"hold buffers: {name} feeds nothing")
        kind = min(found, key=order.index)
        counts[(kind, source(input_net(name)))] += 1

    with open(args.output, "w") as report:
        report.write(f"Hold buffers of {args.netlist} (name prefix '{args.prefix}'), by load and source\n")
        report.write(f"{'load':<22} {'source':<16} {'buffers':>8}\n")
        for (kind, origin), count in sorted(counts.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
            report.write(f"{kind:<22} {origin:<16} {count:>8}\n")
        report.write(f"{'total':<22} {'':<16} {len(holds):>8}\n")
    print(open(args.output).read(), end="")


if __name__ == "__main__":
    main()
