#!/usr/bin/env python3
# =============================================================================
# pin_table.py
# Signal pins of a DEF by edge and order
# =============================================================================
"""Usage: pin_table.py [--rst] [--update DOC.rst] LAYOUT.def

Prints every signal pin of the DEF with its edge, its place along that edge,
its layer and the centre of its shape in um. Edges come in the order north,
west, south, east. Along the north and south edges pins are counted from west
to east, along the west and east edges from south to north. Supply pins (USE
POWER or GROUND) lie over the block rather than on an edge and are left out.

--rst writes the table as reStructuredText between two marker comments, and
--update replaces the lines between those markers in DOC.rst with it.

Exits 1 if the DEF cannot be read, holds no signal pin, or has a signal pin
that is unplaced or does not touch exactly one edge of the die.
"""

import argparse
import os
import re
import sys

EDGES = ("north", "west", "south", "east")
SUPPLY_USES = ("POWER", "GROUND")
BEGIN_MARK = ".. pin table begin"
END_MARK = ".. pin table end"

# Orientation of a placed pin as a map of its shape's corners
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as fault:
        raise PinError(f"{path}: {fault.strerror}")

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not units or not die:
        raise PinError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) < 2:
        raise PinError(f"{path}: DIEAREA gives no outline")
    outline = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))

    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise PinError(f"{path}: no PINS section")
    statements = [s.strip() for s in section.group(2).split(";") if s.strip().startswith("-")]
    if len(statements) != int(section.group(1)):
        raise PinError(f"{path}: PINS promises {section.group(1)} pins and holds {len(statements)}")

    signals = []
    supplies = []
    for statement in statements:
        name = unescape(statement.split()[1])
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if use and use.group(1) in SUPPLY_USES:
            supplies.append(name)
            continue
        signals.append(pin_shape(name, statement))
    return outline, scale, signals, supplies


def pin_shape(name, statement):
    # A pin without PORT has one port; each port carries its own place
    ports = re.split(r"\+\s+PORT\b", statement)
    ports = ports[1:] if len(ports) > 1 else ports
    boxes = []
    layers = []
    for port in ports:
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        shapes = re.findall(r"\+\s+LAYER\s+(\w+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if not place:
            raise PinError(f"pin {name} is not placed")
        if not shapes:
            raise PinError(f"pin {name} has no shape")
        origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in ORIENTATIONS:
            raise PinError(f"pin {name} has the unknown orientation {orient}")
        turn = ORIENTATIONS[orient]
        for layer, x0, y0, x1, y1 in shapes:
            ax, ay = turn(int(x0), int(y0))
            bx, by = turn(int(x1), int(y1))
            boxes.append((origin_x + min(ax, bx), origin_y + min(ay, by), origin_x + max(ax, bx), origin_y + max(ay, by)))
            if layer not in layers:
                layers.append(layer)
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return {"name": name, "layers": layers, "box": box}


# -----------------------------------------------------------------------------
# Edges and order
# -----------------------------------------------------------------------------

def edge_of(pin, outline, scale):
    x0, y0, x1, y1 = pin["box"]
    touched = []
    if y1 >= outline[3]:
        touched.append("north")
    if x0 <= outline[0]:
        touched.append("west")
    if y0 <= outline[1]:
        touched.append("south")
    if x1 >= outline[2]:
        touched.append("east")
    if len(touched) != 1:
        where = "no edge" if not touched else "the corner of " + " and ".join(touched)
        raise PinError(f"pin {pin['name']} at {describe(pin, scale)} lies on {where}")
    return touched[0]


def describe(pin, scale):
    x0, y0, x1, y1 = pin["box"]
    return f"({(x0 + x1) / 2 / scale:.3f}, {(y0 + y1) / 2 / scale:.3f})"


def order_pins(outline, scale, signals):
    by_edge = {edge: [] for edge in EDGES}
    for pin in signals:
        by_edge[edge_of(pin, outline, scale)].append(pin)

    rows = []
    for edge in EDGES:
        along = 0 if edge in ("north", "south") else 1
        pins = sorted(by_edge[edge], key=lambda p: (p["box"][along] + p["box"][along + 2], p["name"]))
        for number, pin in enumerate(pins, 1):
            x0, y0, x1, y1 = pin["box"]
            rows.append((edge, number, pin["name"], "/".join(pin["layers"]),
                         (x0 + x1) / 2 / scale, (y0 + y1) / 2 / scale))
    return rows


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def plain_table(rows):
    lines = [f"{'edge':6s} {'order':>5s}  {'pin':24s} {'layer':6s} {'x (um)':>9s} {'y (um)':>9s}"]
    for edge, number, name, layer, x, y in rows:
        lines.append(f"{edge:6s} {number:5d}  {name:24s} {layer:6s} {x:9.3f} {y:9.3f}")
    return lines


def rst_table(rows, source):
    header = ("Edge", "Order", "Pin", "Layer", "x (um)", "y (um)")
    cells = [(edge.capitalize(), str(number), name, layer, f"{x:.3f}", f"{y:.3f}")
             for edge, number, name, layer, x, y in rows]
    widths = [max(len(header[i]), *(len(row[i]) for row in cells)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    lines = [BEGIN_MARK, f"   Generated by scripts/pin_table.py --rst from {source}. Do not edit by hand.", ""]
    lines += [rule, line(header), rule]
    lines += [line(row) for row in cells]
    lines += [rule, "", END_MARK]
    return lines


def update_document(path, lines):
    try:
        text = open(path).read().split("\n")
    except OSError as fault:
        raise PinError(f"{path}: {fault.strerror}")
    if text.count(BEGIN_MARK) != 1 or text.count(END_MARK) != 1:
        raise PinError(f"{path}: needs exactly one '{BEGIN_MARK}' and one '{END_MARK}' line")
    begin = text.index(BEGIN_MARK)
    end = text.index(END_MARK)
    if end < begin:
        raise PinError(f"{path}: '{END_MARK}' comes before '{BEGIN_MARK}'")
    with open(path, "w") as document:
        document.write("\n".join(text[:begin] + lines + text[end + 1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rst", action="store_true", help="write the table as reStructuredText")
    parser.add_argument("--update", metavar="DOC", help="replace the marked table in this document")
    parser.add_argument("layout")
    args = parser.parse_args()

    try:
        outline, scale, signals, supplies = read_pins(args.layout)
        if not signals:
            raise PinError(f"{args.layout}: no signal pin")
        rows = order_pins(outline, scale, signals)
        if args.rst or args.update:
            lines = rst_table(rows, f"the DEF {os.path.basename(args.layout)}")
        else:
            lines = plain_table(rows)
        if args.update:
            update_document(args.update, lines)
        else:
            print("\n".join(lines))
    except PinError as fault:
        print(f"pin_table: FAIL: {fault}", file=sys.stderr)
        return 1

    counts = ", ".join(f"{edge} {sum(1 for row in rows if row[0] == edge)}" for edge in EDGES)
    left_out = f"; supply pins left out: {', '.join(supplies)}" if supplies else ""
    print(f"pin_table: {len(rows)} signal pins ({counts}){left_out}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
