#!/usr/bin/env python3
# =============================================================================
# reset_crossings.py
# Asynchronous reset assertions into logic they do not reset
# =============================================================================
"""Usage: reset_crossings.py --list LIST (--rtl FILE... | --netlist FILE --liberty LIB...)
                             [--top vmou] [--work DIR]

A reset that is asserted asynchronously (a port, or the output of a reset
synchronizer) changes at any point of a cycle. Every element that samples it
at a clock edge must either be reset by it, so that its value at that one edge
no longer matters, or be the first stage of a synchronizer. Anything else can
take a value at the asserting edge that another element, fed by the same
signal, does not take.

The design is read with Yosys, flattened and broken into single-bit gates. For
each reset source, with the source at its asserted value and every other
input and register unknown, values are propagated through the gates in three
states. An element that the source reaches through logic is judged as below.

- a register whose next state is a known constant: reset by the source
- a register named NAME.meta whose output feeds only NAME's second stage: the
  first stage of a synchronizer
- a clock gate whose enable is known to be 1 and whose registers are all reset
  by the source: its registers are clocked into reset
- anything else, macro inputs included: a reset crossing

Every crossing must match an entry of LIST (source, element pattern with * as
the only wildcard, and a reason), and every entry must match a crossing. The
script exits 1 on an unlisted crossing, on an entry that matches nothing, on
a gate type it cannot evaluate, and on a Yosys failure.
"""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict, deque

# Stand-ins for the cells that the RTL instantiates, so that Yosys keeps them
# as boxes with their port directions
CELL_BOXES = """
(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule
"""

GATE_INPUTS = {
    "$_BUF_": ["A"], "$_NOT_": ["A"],
    "$_AND_": ["A", "B"], "$_NAND_": ["A", "B"], "$_OR_": ["A", "B"], "$_NOR_": ["A", "B"],
    "$_XOR_": ["A", "B"], "$_XNOR_": ["A", "B"], "$_ANDNOT_": ["A", "B"], "$_ORNOT_": ["A", "B"],
    "$_MUX_": ["A", "B", "S"], "$_NMUX_": ["A", "B", "S"],
    "$_AOI3_": ["A", "B", "C"], "$_OAI3_": ["A", "B", "C"],
    "$_AOI4_": ["A", "B", "C", "D"], "$_OAI4_": ["A", "B", "C", "D"],
}

X = None


def v_not(a):
    return X if a is X else 1 - a


def v_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a == 1 and b == 1:
        return 1
    return X


def v_or(a, b):
    if a == 1 or b == 1:
        return 1
    if a == 0 and b == 0:
        return 0
    return X


def v_xor(a, b):
    if a is X or b is X:
        return X
    return a ^ b


def v_mux(a, b, s):
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b else X


def evaluate(kind, v):
    if kind == "$_BUF_":
        return v["A"]
    if kind == "$_NOT_":
        return v_not(v["A"])
    if kind == "$_AND_":
        return v_and(v["A"], v["B"])
    if kind == "$_NAND_":
        return v_not(v_and(v["A"], v["B"]))
    if kind == "$_OR_":
        return v_or(v["A"], v["B"])
    if kind == "$_NOR_":
        return v_not(v_or(v["A"], v["B"]))
    if kind == "$_XOR_":
        return v_xor(v["A"], v["B"])
    if kind == "$_XNOR_":
        return v_not(v_xor(v["A"], v["B"]))
    if kind == "$_ANDNOT_":
        return v_and(v["A"], v_not(v["B"]))
    if kind == "$_ORNOT_":
        return v_or(v["A"], v_not(v["B"]))
    if kind == "$_MUX_":
        return v_mux(v["A"], v["B"], v["S"])
    if kind == "$_NMUX_":
        return v_not(v_mux(v["A"], v["B"], v["S"]))
    if kind == "$_AOI3_":
        return v_not(v_or(v_and(v["A"], v["B"]), v["C"]))
    if kind == "$_OAI3_":
        return v_not(v_and(v_or(v["A"], v["B"]), v["C"]))
    if kind == "$_AOI4_":
        return v_not(v_or(v_and(v["A"], v["B"]), v_and(v["C"], v["D"])))
    if kind == "$_OAI4_":
        return v_not(v_and(v_or(v["A"], v["B"]), v_or(v["C"], v["D"])))
    raise ValueError(kind)


def run_yosys(args, work):
    script = os.path.join(work, "read.ys")
    out = os.path.join(work, "design.json")
    lines = []
    if args.rtl:
        boxes = os.path.join(work, "cell_boxes.v")
        with open(boxes, "w") as f:
            f.write(CELL_BOXES)
        lines.append(f"read_verilog -lib {boxes}")
        if args.models:
            lines.append("read_verilog -sv -lib " + " ".join(args.models))
        lines.append("read_slang " + " ".join(args.rtl) + f" --top {args.top}")
    else:
        # Cells without a function (clock gates) stay as the boxes of the
        # first reading
        for lib in args.liberty:
            lines.append(f"read_liberty -lib -ignore_miss_dir {lib}")
        for lib in args.liberty:
            lines.append(f"read_liberty -overwrite -ignore_miss_func -ignore_miss_dir {lib}")
        for lib in args.macro_liberty:
            lines.append(f"read_liberty -lib {lib}")
        lines.append(f"read_verilog {args.netlist}")
        for box in args.box:
            lines.append(f"blackbox {box}")
    lines += [
        f"hierarchy -top {args.top}",
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        "techmap",
        "opt_clean",
        f"write_json {out}",
    ]
    with open(script, "w") as f:
        f.write("\n".join(lines) + "\n")
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as f:
        result = subprocess.run(["yosys", "-q", "-s", script], stdout=f, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed (exit {result.returncode}), see {log}")
    with open(out) as f:
        return json.load(f)


class Design:
    def __init__(self, data, top):
        module = data["modules"][top]
        # A bit goes by its shallowest visible name, which for a register is
        # the name in the module that holds it rather than a port it feeds
        self.names = {}
        self.aliases = defaultdict(list)
        rank = {}
        for name, net in module["netnames"].items():
            generic = name.split(".")[-1].startswith("_")
            key = (net.get("hide_name", 0), generic, name.count("."), len(name))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.aliases[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
                if isinstance(bit, int) and (bit not in rank or key < rank[bit]):
                    rank[bit] = key
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        self.ports = {name: port for name, port in module["ports"].items()}
        self.gates = []
        self.registers = []
        self.boxes = []
        self.drivers = {}
        self.readers = defaultdict(list)
        for name, cell in module["cells"].items():
            kind = cell["type"]
            conn = cell["connections"]
            if kind == "$scopeinfo":
                continue
            if kind in GATE_INPUTS:
                self.gates.append((name, kind, conn))
                self.drivers[conn["Y"][0]] = len(self.gates) - 1
                for pin in GATE_INPUTS[kind]:
                    self.readers[conn[pin][0]].append(("gate", len(self.gates) - 1))
            elif re.match(r"^\$_(S?DFF|DFFE|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_", kind):
                self.registers.append((name, kind, conn))
                for pin, bits in conn.items():
                    if pin != "Q":
                        self.readers[bits[0]].append(("register", len(self.registers) - 1))
            elif kind.startswith("$"):
                raise ValueError(f"cell {name}: type {kind} cannot be evaluated")
            else:
                directions = cell.get("port_directions", {})
                if not directions:
                    raise ValueError(f"cell {name}: box {kind} has no port directions")
                self.boxes.append((name, kind, conn, directions))
                for pin, bits in conn.items():
                    if directions[pin] == "input":
                        for bit in bits:
                            self.readers[bit].append(("box", len(self.boxes) - 1))
        self.order = self.topological_order()

    def topological_order(self):
        depends = []
        for name, kind, conn in self.gates:
            depends.append([conn[pin][0] for pin in GATE_INPUTS[kind]])
        pending = [sum(1 for b in d if isinstance(b, int) and b in self.drivers) for d in depends]
        ready = deque(i for i, n in enumerate(pending) if n == 0)
        order = []
        while ready:
            i = ready.popleft()
            order.append(i)
            for kind, j in self.readers[self.gates[i][2]["Y"][0]]:
                if kind == "gate":
                    pending[j] -= 1
                    if pending[j] == 0:
                        ready.append(j)
        if len(order) != len(self.gates):
            raise ValueError("combinational loop among the gates")
        return order

    def sinks(self, bit):
        """Registers and boxes that a bit reaches through gates."""
        found = set()
        seen = {bit}
        queue = deque([bit])
        while queue:
            for kind, index in self.readers[queue.popleft()]:
                if kind == "gate":
                    out = self.gates[index][2]["Y"][0]
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
                else:
                    found.add((kind, index))
        return sorted(found)

    def values(self, source_bit, asserted, held):
        value = dict(held)
        reached = set()
        if source_bit is not None:
            value[source_bit] = asserted
            reached.add(source_bit)
        for i in self.order:
            name, kind, conn = self.gates[i]
            pins = {}
            touched = False
            for pin in GATE_INPUTS[kind]:
                bit = conn[pin][0]
                if bit == "0" or bit == "1":
                    pins[pin] = int(bit)
                elif isinstance(bit, int):
                    pins[pin] = value.get(bit, X)
                    touched = touched or bit in reached
                else:
                    pins[pin] = X
            out = conn["Y"][0]
            if touched:
                reached.add(out)
            result = evaluate(kind, pins)
            if result is not X:
                value[out] = result
        return value, reached


def register_next(kind, conn, value):
    """Next state of a register under the given values, or X."""
    def pin(p):
        bit = conn[p][0]
        if bit in ("0", "1"):
            return int(bit)
        return value.get(bit, X) if isinstance(bit, int) else X

    m = re.match(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE)_([PN])([PN]?)([PN01]?)([PN]?)_$", kind)
    if not m:
        return X
    family = m.group(1)
    data = pin("D")
    if family == "DFF":
        return data
    if family == "DFFE":
        enable = pin("E")
        active = 1 if m.group(3) == "P" else 0
        return data if enable == active else X
    reset = pin("R")
    reset_active = 1 if m.group(3) == "P" else 0
    reset_value = int(m.group(4))
    if reset == reset_active:
        return reset_value
    if family == "SDFF" and reset == 1 - reset_active:
        return data
    return X


def asynchronous_level(kind, conn, constant):
    """Value that an asynchronously reset register takes in reset, or None.
    constant gives the value of a bit with no reset asserted (0, 1 or X)."""
    def pin(p):
        bit = conn[p][0]
        if bit in ("0", "1"):
            return int(bit)
        return constant.get(bit, X) if isinstance(bit, int) else X

    m = re.match(r"^\$_DFF_[PN]([PN])([01])_$", kind)
    if m:
        return int(m.group(2))
    if kind.startswith("$_ALDFF_") and pin("AD") is not X:
        return pin("AD")
    m = re.match(r"^\$_DFFSRE?_[PN]([PN])([PN])", kind)
    if m:
        set_off = 0 if m.group(1) == "P" else 1
        reset_off = 0 if m.group(2) == "P" else 1
        if pin("S") == set_off and pin("R") != reset_off:
            return 0
        if pin("R") == reset_off and pin("S") != set_off:
            return 1
    return None


def element_name(design, cell, bit):
    """Instance path of a netlist cell, else the name of its output bit."""
    path = cell[len("$flatten\\"):] if cell.startswith("$flatten\\") else cell
    path = path.split(".$auto$")[0].lstrip("\\")
    if not path.startswith("$"):
        return path
    return design.names.get(bit, cell)


def first_stage_name(cell, net):
    """A synchronizer's first stage goes by NAME.meta."""
    return any(re.search(r"\.meta(\$|$)", n) for n in (cell, net))


def first_stage(design, index):
    """A register NAME.meta whose output reaches only NAME.q."""
    name, kind, conn = design.registers[index]
    names = [element_name(design, name, conn["Q"][0])] + design.aliases[conn["Q"][0]]
    prefixes = [m.group(1) for n in names for m in [re.search(r"^(.*)\.meta(\$|$)", n)] if m]
    if not prefixes:
        return False
    sinks = design.sinks(conn["Q"][0])
    if len(sinks) != 1 or sinks[0][0] != "register":
        return False
    sink_name, _, sink_conn = design.registers[sinks[0][1]]
    sink_names = [element_name(design, sink_name, sink_conn["Q"][0])] + design.aliases[sink_conn["Q"][0]]
    return any(re.search("^" + re.escape(p) + r"\.q(\$|$)", n) for p in prefixes for n in sink_names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", required=True)
    parser.add_argument("--rtl", nargs="+")
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--models", nargs="*", default=[], help="macro models, read as boxes")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="macro views, read as boxes")
    parser.add_argument("--box", nargs="*", default=[], help="netlist cells kept as boxes")
    parser.add_argument("--top", default="vmou")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE",
                        help="inputs held at a value, e.g. scan_en=0")
    parser.add_argument("--work")
    args = parser.parse_args()
    if bool(args.rtl) == bool(args.netlist):
        parser.error("give either --rtl or --netlist")

    entries = []
    for number, line in enumerate(open(args.list), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if len(fields) != 3:
            print(f"FAIL {args.list}:{number}: expected SOURCE PATTERN REASON")
            return 1
        entries.append({"source": fields[0], "pattern": fields[1], "reason": fields[2], "used": 0})

    work = args.work or tempfile.mkdtemp(prefix="reset_crossings_")
    os.makedirs(work, exist_ok=True)
    try:
        design = Design(run_yosys(args, work), args.top)
    except (RuntimeError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # Sources: reset ports, active low, and every register with an
    # asynchronous reset, taken at its reset value
    held = {}
    for item in args.hold:
        port, _, level = item.partition("=")
        held[design.ports[port]["bits"][0]] = int(level)
    constant, _ = design.values(None, X, held)

    sources = []
    for name in ("core_rst_n", "cfg_rst_n"):
        if name not in design.ports:
            print(f"FAIL port {name} not found")
            return 1
        sources.append((name, design.ports[name]["bits"][0], 0))
    for name, kind, conn in design.registers:
        level = asynchronous_level(kind, conn, constant)
        if level is not None:
            net = design.names.get(conn["Q"][0], name)
            if first_stage_name(name, net):
                continue
            sources.append((element_name(design, name, conn["Q"][0]), conn["Q"][0], level))
    register_sources = [s for s in sources if s[0] not in ("core_rst_n", "cfg_rst_n")]
    if not register_sources:
        print("FAIL no register with an asynchronous reset found")
        return 1

    clock_sinks = defaultdict(list)
    for index, (name, kind, conn) in enumerate(design.registers):
        clock_sinks[conn["C"][0]].append(index)

    crossings = []
    for source_name, bit, asserted in sources:
        value, reached = design.values(bit, asserted, held)
        released, _ = design.values(bit, 1 - asserted, held)
        reset_by = set()
        for index, (name, kind, conn) in enumerate(design.registers):
            if register_next(kind, conn, value) is not X:
                reset_by.add(index)
        for index, (name, kind, conn) in enumerate(design.registers):
            label = element_name(design, name, conn["Q"][0])
            if conn["C"][0] in reached:
                crossings.append((source_name, label, "register clock"))
                continue
            asynchronous = [p for p in ("R", "S", "L", "AD") if p in conn]
            if asynchronous_level(kind, conn, constant) is not None:
                if any(conn[p][0] in reached for p in asynchronous):
                    continue
            pins = [p for p in conn if p not in ["Q", "C"] + asynchronous]
            if not any(conn[p][0] in reached for p in pins):
                continue
            if first_stage(design, index):
                continue
            if index in reset_by:
                # A register that follows the source both ways is a copy of
                # it in one flop, which can go metastable
                if register_next(kind, conn, released) is X:
                    continue
                crossings.append((source_name, label, "register copying the reset in one stage"))
                continue
            crossings.append((source_name, label, "register"))
        for name, kind, conn, directions in design.boxes:
            inputs = [p for p, d in directions.items() if d == "input" and any(b in reached for b in conn[p])]
            if not inputs:
                continue
            clocks = [p for p in inputs if re.search(r"(?i)clk", p)]
            if clocks:
                crossings.append((source_name, name, "clock " + " ".join(sorted(clocks))))
            elif kind.startswith("ICG"):
                enable = conn["ENA"][0]
                enable_value = value.get(enable, X) if isinstance(enable, int) else X
                sinks = clock_sinks.get(conn["GCLK"][0], [])
                if enable_value == 1 and sinks and all(s in reset_by for s in sinks):
                    continue
                crossings.append((source_name, name, "clock gate enable"))
            else:
                crossings.append((source_name, name, "macro " + " ".join(sorted(inputs))))

    failed = False
    for source_name, element, what in sorted(set(crossings)):
        match = None
        for entry in entries:
            if fnmatch.fnmatchcase(source_name, entry["source"]) and fnmatch.fnmatchcase(element, entry["pattern"]):
                match = entry
                break
        if match:
            match["used"] += 1
            print(f"listed    {source_name:34s} {element:48s} {what}")
        else:
            failed = True
            print(f"CROSSING  {source_name:34s} {element:48s} {what}")
    for entry in entries:
        if not entry["used"]:
            failed = True
            print(f"FAIL entry matches nothing: {entry['source']} {entry['pattern']}")
    print(f"{len(sources)} reset sources, {len(design.registers)} registers, {len(design.boxes)} boxes, "
          f"{len(set(crossings))} crossings, {sum(e['used'] > 0 for e in entries)} of {len(entries)} entries used")
    print("reset crossings: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
