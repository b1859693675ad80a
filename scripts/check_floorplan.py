#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Holds the placed block to its floorplan and scan targets
# =============================================================================
"""Usage: check_floorplan.py --settings flow/settings.tcl --lef LEF.. --floorplan FLOORPLAN.def --placed PLACED.def

Reads the flow's settings, the LEF views, the floorplan DEF and a placed DEF
(from global placement on) and checks:
  utilization   cells and macros over the core at the floorplan, and the outline's ratio
  settings      the layer, orientation and scan settings against the targets
  macros        inside the core, apart, R0 or MY, corner and south-edge positions
  keep-outs     no standard cell inside a macro's keep-out
  pins          every signal pin on the edge of its prefix
  layers        no signal pin or wire above the top signal layer
  scan          nine chains from scan_in[k] to scan_out[k], every scan flop in one,
                one clock a chain, none ending on a synchronizer's first stage
  spares        every spare cell fixed where the floorplan put it, each group
                complete, inputs on its own tie nets, other outputs open
Exits 1 if any check fails or cannot be made.
"""

import argparse
import re
import sys
from collections import defaultdict

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

TARGET_UTILIZATION = 47.0
UTILIZATION_TOLERANCE = 0.3
TARGET_RATIO = 1.7
RATIO_TOLERANCE = 0.02
TOP_SIGNAL_LAYER = "M7"
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
CORE_CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * CORE_CHAINS + ["cfg_clk"]
SYNCHRONIZER_FIRST_STAGE = re.compile(r"\.meta\$")
EDGE_TOLERANCE = 0.5


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}").split()
            settings[match.group(1)] = value if len(value) != 1 else value[0]
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "subclass": None, "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
                if len(words) > 2 and words[2] != ";":
                    macros[name]["subclass"] = words[2]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    return sections


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise CheckError(f"{path}: no rows")
    x0 = min(int(r[0]) for r in rows)
    y0 = min(int(r[1]) for r in rows)
    x1 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows)
    y1 = max(int(r[1]) for r in rows)
    row_height = sorted({int(r[1]) for r in rows})
    step = min(b - a for a, b in zip(row_height, row_height[1:])) if len(row_height) > 1 else 0
    design["core"] = (x0 / scale, y0 / scale, x1 / scale, (y1 + step) / scale)

    sections = def_sections(text)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise CheckError(f"{path}: no {needed} section")

    components = {}
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        position = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        status = place.group(1) if place else None
        components[unescape(words[1])] = {"master": words[2], "place": position, "status": status}
    design["components"] = components

    pins = {}
    for statement in sections["PINS"]:
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "special": special,
        }
    design["pins"] = pins

    nets = {}
    wire_layers = defaultdict(set)
    for statement in sections["NETS"]:
        name = unescape(statement.split()[1])
        head = statement.split("+", 1)[0]
        nets[name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (M\d+)", statement):
            wire_layers[layer].add(name)
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    if not match:
        raise CheckError(f"unknown layer {layer}")
    return int(match.group(1))


def box_of(component, lefs):
    x, y, orient = component["place"]
    width, height = lefs[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_utilization(floorplan, lefs, settings):
    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    for component in floorplan["components"].values():
        master = lefs.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        if master["class"] in ("CORE", "BLOCK") and component["master"] != settings["tap_cell"]:
            cells += master["size"][0] * master["size"][1]
    utilization = 100.0 * cells / core_area
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    failures = []
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} of {TARGET_UTILIZATION}%")
    if abs(ratio - TARGET_RATIO) > RATIO_TOLERANCE:
        failures.append(f"core ratio {ratio:.3f} is not within {RATIO_TOLERANCE} of {TARGET_RATIO}")
    figure = f"{utilization:.2f}% of {core_area:.0f} um2, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um (ratio {ratio:.3f})"
    return failures, figure


def check_settings(settings):
    failures = []
    if settings.get("signal_top_layer") != TOP_SIGNAL_LAYER:
        failures.append(f"signal_top_layer is {settings.get('signal_top_layer')}, not {TOP_SIGNAL_LAYER}")
    if sorted(settings.get("macro_orientations", [])) != sorted(MACRO_ORIENTATIONS.values()):
        failures.append(f"macro_orientations are {settings.get('macro_orientations')}")
    if int(settings.get("core_chains", 0)) != CORE_CHAINS or int(settings.get("cfg_chain", -1)) != CORE_CHAINS:
        failures.append("scan chain settings differ from eight core chains and chain 8 on cfg_clk")
    if float(settings.get("target_utilization", 0)) != TARGET_UTILIZATION:
        failures.append(f"target_utilization is {settings.get('target_utilization')}")
    return failures, "layers, orientations, chains and utilization as targeted"


def macros_of(design, lefs):
    return {name: c for name, c in design["components"].items()
            if lefs.get(c["master"], {}).get("class") == "BLOCK"}


def check_macros(placed, lefs):
    failures = []
    core = placed["core"]
    macros = macros_of(placed, lefs)
    if len(macros) != 8:
        failures.append(f"{len(macros)} macros, not 8")
    boxes = {}
    for name, macro in macros.items():
        if macro["place"] is None:
            failures.append(f"{name} is not placed")
            continue
        orient = macro["place"][2]
        if orient not in MACRO_ORIENTATIONS:
            failures.append(f"{name} is turned {DEF_ORIENTATIONS.get(orient, orient)}, not R0 or MY")
        box = box_of(macro, lefs)
        boxes[name] = box
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            failures.append(f"{name} leaves the core")
        width = core[2] - core[0]
        if macro["master"] == "fakeregfile_64x64":
            if orient != "FN":
                failures.append(f"{name} in the south-west corner must face east (MY)")
            if box[2] > core[0] + 0.25 * width:
                failures.append(f"{name} is not in the south-west corner")
        elif macro["master"] == "fakeregfile_128x64":
            if box[1] - core[1] > 0.1:
                failures.append(f"{name} is not on the south edge")
            if box[0] < core[0] + 0.5 * width:
                failures.append(f"{name} is not east of centre")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlaps(boxes[a], boxes[b]):
                failures.append(f"{a} overlaps {b}")
    corner = [boxes[n] for n in names if macros[n]["master"] == "fakeregfile_64x64"]
    if corner and min(b[0] for b in corner) - core[0] > 0.1:
        failures.append("no corner macro is flush with the west edge")
    if corner and min(b[1] for b in corner) - core[1] > 0.1:
        failures.append("no corner macro is flush with the south edge")
    orients = ", ".join(sorted({DEF_ORIENTATIONS.get(m["place"][2], m["place"][2]) for m in macros.values() if m["place"]}))
    return failures, f"{len(macros)} macros, orientations {orients}"


def check_keepouts(placed, lefs, settings):
    failures = []
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    zones = []
    for name, macro in macros_of(placed, lefs).items():
        if macro["place"] is None:
            continue
        box = box_of(macro, lefs)
        zones.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    inside = []
    for name, component in placed["components"].items():
        master = lefs.get(component["master"])
        if master is None or master["class"] != "CORE" or component["place"] is None:
            continue
        box = box_of(component, lefs)
        for macro, zone in zones:
            if overlaps(box, zone):
                inside.append(f"{name} in the keep-out of {macro}")
    failures.extend(inside[:10])
    if len(inside) > 10:
        failures.append(f"and {len(inside) - 10} more cells in keep-outs")
    return failures, f"{len(zones)} keep-outs of {halo_x} um across and {halo_y} um along, clear"


def check_pins(placed, settings):
    failures = []
    x0, y0, x1, y1 = placed["die"]
    edges = {}
    for edge in ("north", "west", "south", "east"):
        for prefix in settings[f"pins_{edge}"] if isinstance(settings[f"pins_{edge}"], list) else [settings[f"pins_{edge}"]]:
            edges[prefix] = edge
    floor = float(settings["west_pin_floor"])
    counted = defaultdict(int)
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        if pin["place"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["place"]
        if abs(x - x0) < EDGE_TOLERANCE:
            side = "west"
        elif abs(x - x1) < EDGE_TOLERANCE:
            side = "east"
        elif abs(y - y0) < EDGE_TOLERANCE:
            side = "south"
        elif abs(y - y1) < EDGE_TOLERANCE:
            side = "north"
        else:
            failures.append(f"pin {name} is off the die edge at ({x:.2f}, {y:.2f})")
            continue
        wanted = [edge for prefix, edge in edges.items() if name.startswith(prefix)]
        if len(wanted) != 1:
            failures.append(f"pin {name} has no edge in the settings")
        elif wanted[0] != side:
            failures.append(f"pin {name} is on the {side} edge, not the {wanted[0]}")
        elif side == "west" and y < floor:
            failures.append(f"pin {name} is below the west pin floor of {floor} um")
        counted[side] += 1
    figure = ", ".join(f"{side} {counted[side]}" for side in ("north", "west", "south", "east"))
    return failures, figure


def check_layers(placed):
    failures = []
    top = layer_number(TOP_SIGNAL_LAYER)
    for name, pin in placed["pins"].items():
        if not pin["special"] and pin["layer"] and layer_number(pin["layer"]) > top:
            failures.append(f"pin {name} is on {pin['layer']}")
    for layer, nets in placed["wire_layers"].items():
        if layer_number(layer) > top:
            failures.append(f"{len(nets)} signal nets have wires on {layer}, such as {sorted(nets)[0]}")
    routed = sum(len(n) for n in placed["wire_layers"].values())
    return failures, f"pins on M{top} and below; {'no signal wires yet' if not routed else 'wires on M' + str(top) + ' and below'}"


def check_scan(placed, lefs):
    failures = []
    components = placed["components"]
    nets = placed["nets"]
    port_net = {}
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                port_net[pin] = net
                continue
            net_of[(inst, pin)] = net
            master = lefs.get(components.get(inst, {}).get("master"), {})
            direction = master.get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [p for p, n in port_net.items() if n == net]
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None:
                return None
            master = components[source[0]]["master"]
            if master.startswith("ICG"):
                net = net_of.get((source[0], "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    plain_flops = sorted(name for name, c in components.items()
                         if re.match(r"(DFF|DHL|DLL)", c["master"]) and not c["master"].startswith("DFFASRHQN"))
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")

    # Repair may put buffers and inverters on a chain net, so the next stage is
    # the SI pin reached from a net through such cells alone.
    def scan_loads(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                master = components[inst]["master"]
                if pin == "SI" and inst in scan_flops:
                    found.append(inst)
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    output = net_of.get((inst, "Y"))
                    if output is not None:
                        pending.append(output)
        return found

    def reaches_port(net, port):
        target = port_net.get(port)
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current == target:
                return True
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if re.match(r"(BUF|INV|HB)", components[inst]["master"]) and pin == "A":
                    pending.append(net_of.get((inst, "Y")))
        return False

    chained = set()
    summaries = []
    for chain, wanted_clock in enumerate(CHAIN_CLOCKS):
        net = port_net.get(f"scan_in[{chain}]")
        order = []
        while net is not None:
            stages = scan_loads(net)
            if not stages:
                break
            if len(stages) > 1:
                failures.append(f"chain {chain} forks at net {net}")
                break
            if stages[0] in chained or stages[0] in order:
                failures.append(f"chain {chain} meets {stages[0]} twice")
                break
            order.append(stages[0])
            net = net_of.get((stages[0], "QN"))
        if not order:
            failures.append(f"chain {chain} has no flops behind scan_in[{chain}]")
            continue
        if not reaches_port(net_of.get((order[-1], "QN")), f"scan_out[{chain}]"):
            failures.append(f"chain {chain} does not end on scan_out[{chain}]")
        clocks = {clock_of(name) for name in order}
        if clocks != {wanted_clock}:
            failures.append(f"chain {chain} is clocked by {sorted(str(c) for c in clocks)}, not {wanted_clock} alone")
        if SYNCHRONIZER_FIRST_STAGE.search(order[-1]):
            failures.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        chained.update(order)
        summaries.append(str(len(order)))
    missing = sorted(scan_flops - chained)
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    return failures, f"{len(summaries)} chains of {' '.join(summaries)} flops"


def check_spares(floorplan, placed, lefs, settings):
    failures = []
    prefix = settings["spare_prefix"]
    tied_high = settings.get("spare_tied_high", [])
    tied_high = [tied_high] if isinstance(tied_high, str) else tied_high
    grid = int(settings["spare_columns"]) * int(settings["spare_rows"])
    naming = re.compile(re.escape(prefix) + r"(c\d+_r\d+)_([a-z0-9]+)$")

    groups = defaultdict(dict)
    for name, component in floorplan["components"].items():
        if not name.startswith(prefix):
            continue
        match = naming.match(name)
        if not match:
            failures.append(f"{name} does not follow {prefix}cCC_rRR_ROLE")
            continue
        groups[match.group(1)][match.group(2)] = component
        if component["status"] != "FIXED":
            failures.append(f"{name} is {component['status']} in the floorplan, not FIXED")
    if grid > 0 and not groups:
        failures.append(f"the settings ask for a grid of {grid} places, the floorplan has no spare cells")
    roles = max((tuple(sorted(cells)) for cells in groups.values()), key=len, default=())
    for group, cells in sorted(groups.items()):
        if tuple(sorted(cells)) != roles:
            failures.append(f"group {prefix}{group} has {' '.join(sorted(cells))}, not {' '.join(roles)}")

    added = sorted(n for n in placed["components"] if n.startswith(prefix) and n not in floorplan["components"])
    if added:
        failures.append(f"{len(added)} spare cells appear after the floorplan, such as {added[0]}")

    net_of = {}
    members = defaultdict(list)
    for net, terminals in placed["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net
            members[net].append(terminal)

    area = 0.0
    for group, cells in sorted(groups.items()):
        low, high = f"{prefix}{group}_low", f"{prefix}{group}_high"
        for role, component in sorted(cells.items()):
            name = f"{prefix}{group}_{role}"
            now = placed["components"].get(name)
            if now is None:
                failures.append(f"{name} is gone from the placed design")
                continue
            if now["master"] != component["master"] or now["place"] != component["place"] or now["status"] != "FIXED":
                failures.append(f"{name} is {now['status']} {now['master']} at {now['place']}, "
                                f"not FIXED {component['master']} at {component['place']}")
            master = lefs[now["master"]]
            area += master["size"][0] * master["size"][1]
            tie = {"TIELOW": low, "TIEHIGH": high}.get(master["subclass"])
            for pin, direction in master["pins"].items():
                net = net_of.get((name, pin))
                level = high if now["master"] in tied_high else low
                if direction == "INPUT" and net != level:
                    failures.append(f"{name}/{pin} is on {net or 'no net'}, not on {level}")
                elif direction == "OUTPUT" and net != tie:
                    failures.append(f"{name}/{pin} drives {net or 'no net'}, not {tie or 'no net'}")
        for net in (low, high):
            strangers = [f"{inst}/{pin}" for inst, pin in members.get(net, []) if not inst.startswith(f"{prefix}{group}_")]
            if strangers:
                failures.append(f"{net} reaches {strangers[0]} outside its group")

    figure = (f"{len(groups)} groups of {len(roles)} cells, {area:.2f} um2"
              if groups else "no spare cells")
    return failures[:20] + ([f"and {len(failures) - 20} more"] if len(failures) > 20 else []), figure


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        lefs = read_lefs(args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
    except (OSError, CheckError) as error:
        print(f"FAIL  read: {error}")
        return 1

    checks = [
        ("utilization", lambda: check_utilization(floorplan, lefs, settings)),
        ("settings", lambda: check_settings(settings)),
        ("macros", lambda: check_macros(placed, lefs)),
        ("keep-outs", lambda: check_keepouts(placed, lefs, settings)),
        ("pins", lambda: check_pins(placed, settings)),
        ("layers", lambda: check_layers(placed)),
        ("scan", lambda: check_scan(placed, lefs)),
        ("spares", lambda: check_spares(floorplan, placed, lefs, settings)),
    ]
    failed = 0
    for name, check in checks:
        try:
            failures, figure = check()
        except (CheckError, KeyError, ValueError) as error:
            failures, figure = [f"could not run: {error!r}"], ""
        if failures:
            failed += 1
            print(f"FAIL  {name}: {figure}")
            for failure in failures:
                print(f"      {failure}")
        else:
            print(f"pass  {name}: {figure}")
    print(f"{'FAIL' if failed else 'PASS'}: {len(checks) - failed} of {len(checks)} checks pass on {args.placed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
