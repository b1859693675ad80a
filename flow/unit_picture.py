#!/usr/bin/env python3
# =============================================================================
# unit_picture.py
# Placement of the block coloured by unit
# =============================================================================
"""Usage: unit_picture.py --def LAYOUT.def --lef LEF.. [--width PIXELS] -o OUT.png

Draws every placed cell of the DEF as its outline, coloured by the unit that
its instance name starts with, with the register files, the die outline and a
legend that gives the cells of each unit. Taps, end caps and fillers are left
out. Exits 1 if the files cannot be read, a cell's master has no size in the
LEF views, a unit finds no cell, or the picture is not written.
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# First match wins. The flat netlist keeps the module instance path in each
# cell name; buffers added by layout carry the names the tool gives them.
UNITS = [
    ("range CAM",                      r"u_snoop\.u_cam\.",          0xd62728),
    ("snoop pipeline",                 r"u_snoop\.",                 0xff9896),
    ("entry table",                    r"u_entry_table\.",           0x1f77b4),
    ("ordering domains",               r"g_domain\[",                0x17becf),
    ("fence hold queue",               r"u_fence_queue\.",           0x9467bd),
    ("intake",                         r"u_intake\.",                0xbcbd22),
    ("address generation and issue",   r"u_(agen|issue)\.",          0x2ca02c),
    ("commit",                         r"u_commit\.",                0xff7f0e),
    ("replay",                         r"u_replay\.",                0xe377c2),
    ("register port and bank",         r"u_reg_port\.",              0x8c564b),
    ("clock tree",                     r"clkbuf_",                   0x000000),
    ("repair, hold and port buffers",  r"(hold|rebuffer|input|output|remap|load_slew|split)\d", 0xa0a0a0),
    ("other logic",                    r"",                          0xdbdb8d),
]
MACRO_UNIT = ("register file macros", 0x404040)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_MASTER = re.compile(r"^fakeregfile_")
HOLLOW = 1
DBU = 0.001


class PictureError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        try:
            lines = open(path).read().split("\n")
        except OSError as fault:
            raise PictureError(f"{path}: {fault.strerror}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_cells(path):
    try:
        text = open(path).read()
    except OSError as fault:
        raise PictureError(f"{path}: {fault.strerror}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise PictureError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    outline = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))

    cells = []
    place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        found = place.search(statement)
        if not found:
            raise PictureError(f"{path}: cell {words[1]} is not placed")
        cells.append((words[1].replace("\\", ""), words[2],
                      int(found.group(1)) / scale, int(found.group(2)) / scale, found.group(3)))
    if not cells:
        raise PictureError(f"{path}: no placed cell")
    return outline, cells


def group_cells(cells, sizes):
    patterns = [(name, re.compile(pattern), colour) for name, pattern, colour in UNITS]
    boxes = {name: [] for name, _, _ in UNITS}
    boxes[MACRO_UNIT[0]] = []
    for name, master, x, y, orient in cells:
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            raise PictureError(f"cell {name}: master {master} has no SIZE in the LEF views")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if MACRO_MASTER.match(master):
            boxes[MACRO_UNIT[0]].append(box)
            continue
        for unit, pattern, _ in patterns:
            if pattern.match(name):
                boxes[unit].append(box)
                break
    empty = [name for name, found in boxes.items() if not found and name != "other logic"]
    if empty:
        raise PictureError(f"no cell found for: {', '.join(empty)}")
    return boxes


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

def add_layer(layout, styles, number, colour, hollow=False, frame=None):
    styles.append((number, colour, hollow, frame))
    return layout.layer(number, 0)


def show_layers(view, styles):
    view.clear_layers()
    for number, colour, hollow, frame in styles:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = frame if frame is not None else (0x000000 if hollow else colour)
        properties.dither_pattern = HOLLOW if hollow else 0
        view.insert_layer(view.end_layers(), properties)


def text_region(text, height):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, DBU)
    box = region.bbox()
    return region.transformed(db.ICplxTrans(height / DBU / max(box.height(), 1)))


def draw(outline, boxes, width, output):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("units")
    styles = []

    legend = [(name, colour) for name, _, colour in UNITS] + [MACRO_UNIT]
    die_width = outline[2] - outline[0]
    die_height = outline[3] - outline[1]
    text_height = die_height / 40
    row_pitch = die_height / (len(legend) + 1)
    legend_x = outline[2] + die_width * 0.04

    # Macros get white frames, or each back-to-back pair would read as one macro
    for number, (name, colour) in enumerate(legend, 1):
        frame = 0xffffff if name == MACRO_UNIT[0] else None
        index = add_layer(layout, styles, number, colour, frame=frame)
        region = db.Region()
        for box in boxes[name]:
            region.insert(box.to_itype(DBU))
        top.shapes(index).insert(region)

        swatch_y = outline[3] - number * row_pitch
        top.shapes(index).insert(db.DBox(legend_x, swatch_y, legend_x + 2 * text_height, swatch_y + text_height))
        label = f"{name} ({len(boxes[name]):,})"
        text_index = add_layer(layout, styles, 100 + number, 0x000000)
        placed = text_region(label, text_height).moved(
            round((legend_x + 3 * text_height) / DBU), round(swatch_y / DBU))
        top.shapes(text_index).insert(placed)

    outline_index = add_layer(layout, styles, 200, 0x000000, hollow=True)
    top.shapes(outline_index).insert(db.DBox(*outline))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    show_layers(view, styles)
    view.max_hier()
    area = top.dbbox().enlarged(die_width * 0.01, die_height * 0.02)
    view.zoom_box(area)
    height = round(width * area.height() / area.width())
    view.save_image(output, width, height)
    return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        outline, cells = read_cells(args.def_file)
        boxes = group_cells(cells, sizes)
    except PictureError as fault:
        sys.exit(f"unit_picture: FAIL: {fault}")

    height = draw(outline, boxes, args.width, args.output)
    if not os.path.isfile(args.output):
        sys.exit(f"unit_picture: FAIL: {args.output} was not written")
    for name, found in boxes.items():
        print(f"unit_picture: {name:32s} {len(found):7d} cells")
    print(f"unit_picture: {args.output}, {args.width} x {height} pixels, {os.path.getsize(args.output)} bytes")


if __name__ == "__main__":
    main()
