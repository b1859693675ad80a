#!/usr/bin/env python3
# =============================================================================
# congestion_picture.py
# Global-route usage per gcell over the die
# =============================================================================
"""Usage: congestion_picture.py --segments ROUTES --def ROUTED.def --lef LEF.. --settings flow/settings.tcl
                               [--width PIXELS] -o OUT.png

Reads the global routes that the route stage writes (one net a block, each
segment as x y layer x y layer in database units), the gcell grid, tracks,
register files and supply wires of the routed DEF, and the layer adjustments
of the flow's settings. For every gcell and direction it divides the tracks
that the routes use by the tracks left free, and draws the larger of the two
shares over the die outline, with the register files and a legend. Free
tracks are counted here from the DEF's tracks, macro obstructions and supply
wires, and can differ from the router's own count. On the base they came
within 5% of it on M3 to M7, and about a fifth above it on M2.

Exits 1 if a file cannot be read, a line of the routes is not understood, a
route leaves the gcell grid, or the picture is not written.
"""

import argparse
import math
import os
import re
import sys

import numpy

import klayout.db as db
import klayout.lay as lay

# Upper bounds of the usage bins and their colours; the last bin is overflow
BINS = [
    (0.2, 0xe8eef6, "below 20%"),
    (0.4, 0xb7d0e8, "20 to 40%"),
    (0.6, 0x6aa6d6, "40 to 60%"),
    (0.8, 0xf6d55c, "60 to 80%"),
    (0.9, 0xf0a030, "80 to 90%"),
    (1.0, 0xe0502a, "90 to 100%"),
    (math.inf, 0x900050, "100% or more"),
]
MACRO_MASTER = re.compile(r"^fakeregfile_")
HOLLOW = 1
DBU = 0.001


class PictureError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as fault:
        raise PictureError(f"{path}: {fault.strerror}")


# -----------------------------------------------------------------------------
# Settings and LEF
# -----------------------------------------------------------------------------

def layer_range(text, names):
    low, _, high = text.partition("-")
    first = names.index(low)
    last = names.index(high or low)
    return names[first:last + 1]


def read_settings(path, routing_names):
    settings = {}
    for line in read_text(path).split("\n"):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    for needed in ("signal_bottom_layer", "signal_top_layer", "route_layer_adjustments"):
        if needed not in settings:
            raise PictureError(f"{path}: no '{needed}'")
    signal = layer_range(f"{settings['signal_bottom_layer'][0]}-{settings['signal_top_layer'][0]}", routing_names)
    adjustments = {}
    words = settings["route_layer_adjustments"]
    for layers, share in zip(words[0::2], words[1::2]):
        for name in layer_range(layers, routing_names):
            adjustments[name] = float(share)
    return signal, adjustments


def read_lefs(paths):
    layers = {}
    macros = {}
    for path in paths:
        layer = None
        macro = None
        in_obs = False
        obs_layer = None
        for line in read_text(path).split("\n"):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
                layers.setdefault(layer, {"direction": None, "width": None, "spacing": None, "routing": False})
            elif layer and words[0] == "TYPE":
                layers[layer]["routing"] = words[1] == "ROUTING"
            elif layer and words[0] == "DIRECTION":
                layers[layer]["direction"] = words[1]
            elif layer and words[0] == "WIDTH" and layers[layer]["width"] is None:
                layers[layer]["width"] = float(words[1])
            elif layer and words[0] == "SPACING" and layers[layer]["spacing"] is None and len(words) >= 2:
                layers[layer]["spacing"] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "obs": []}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "OBS":
                in_obs = True
            elif macro and in_obs and words[0] == "LAYER":
                obs_layer = words[1]
            elif macro and in_obs and words[0] == "RECT":
                macros[macro]["obs"].append((obs_layer, *map(float, words[1:5])))
            elif macro and words[0] == "END":
                if in_obs and len(words) == 1:
                    in_obs = False
                elif len(words) == 2 and words[1] == macro:
                    macro = None
    return layers, macros


# -----------------------------------------------------------------------------
# Routed DEF
# -----------------------------------------------------------------------------

def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not units or not die:
        raise PictureError(f"{path}: no UNITS or DIEAREA")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design = {
        "scale": int(units.group(1)),
        "die": (min(x for x, _ in corners), min(y for _, y in corners),
                max(x for x, _ in corners), max(y for _, y in corners)),
    }

    grid = {}
    for axis, start, count, step in re.findall(r"^GCELLGRID\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        grid.setdefault(axis, set()).update(int(start) + k * int(step) for k in range(int(count)))
    if set(grid) != {"X", "Y"}:
        raise PictureError(f"{path}: no GCELLGRID in X and Y (the DEF must come from after global routing)")
    limits = {"X": (design["die"][0], design["die"][2]), "Y": (design["die"][1], design["die"][3])}
    design["grid"] = {}
    for axis, lines in grid.items():
        low, high = limits[axis]
        edges = sorted(line for line in lines if low <= line < high)
        design["grid"][axis] = numpy.array(edges + [high])

    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\w+)", text, re.M):
        tracks.setdefault((layer, axis), set()).update(int(start) + k * int(step) for k in range(int(count)))
    design["tracks"] = {key: numpy.array(sorted(values)) for key, values in tracks.items()}

    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        vias[words[1]] = generated_via(words[1], statement)
    design["vias"] = vias

    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise PictureError(f"{path}: no COMPONENTS")
    design["macros"] = []
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) > 2 and MACRO_MASTER.match(words[2]):
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not place:
                raise PictureError(f"{path}: macro {words[1]} is not placed")
            design["macros"].append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["supply"] = special.group(1) if special else ""
    return design


def generated_via(name, statement):
    rects = re.findall(r"\+\s+RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if rects:
        return [(layer, *map(int, corners)) for layer, *corners in rects]
    layers = re.search(r"\+\s+LAYERS\s+(\w+)\s+\w+\s+(\w+)", statement)
    cut = re.search(r"\+\s+CUTSIZE\s+(\d+)\s+(\d+)", statement)
    spacing = re.search(r"\+\s+CUTSPACING\s+(\d+)\s+(\d+)", statement)
    enclosure = re.search(r"\+\s+ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
    rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", statement)
    if not (layers and cut and enclosure) or re.search(r"\+\s+(ORIGIN|OFFSET|PATTERN)\b", statement):
        raise PictureError(f"via {name} is of a form that this picture does not read")
    rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
    gap_x, gap_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
    width = columns * int(cut.group(1)) + (columns - 1) * gap_x
    height = rows * int(cut.group(2)) + (rows - 1) * gap_y
    shapes = []
    for layer, enclosure_x, enclosure_y in ((layers.group(1), enclosure.group(1), enclosure.group(2)),
                                            (layers.group(2), enclosure.group(3), enclosure.group(4))):
        half_x = width // 2 + int(enclosure_x)
        half_y = height // 2 + int(enclosure_y)
        shapes.append((layer, -half_x, -half_y, half_x, half_y))
    return shapes


# -----------------------------------------------------------------------------
# Blockages
# -----------------------------------------------------------------------------

def macro_blockages(design, macros):
    scale = design["scale"]
    boxes = []
    outlines = []
    for name, master, x, y, orient in design["macros"]:
        if master not in macros or macros[master]["size"] is None:
            raise PictureError(f"macro {name}: master {master} has no SIZE in the LEF views")
        width, height = (round(v * scale) for v in macros[master]["size"])
        if orient not in ("N", "FN", "S", "FS"):
            raise PictureError(f"macro {name} has the orientation {orient}, which this picture does not turn")
        outlines.append((x, y, x + width, y + height))
        for layer, x0, y0, x1, y1 in macros[master]["obs"]:
            x0, y0, x1, y1 = (round(v * scale) for v in (x0, y0, x1, y1))
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            if orient in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            boxes.append((layer, x + x0, y + y0, x + x1, y + y1))
    return boxes, outlines


def supply_blockages(design):
    boxes = []
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(.*?)(?=\bNEW\b|$)", re.S)
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for found in wire.finditer(design["supply"]):
        layer, width, rest = found.group(1), int(found.group(2)), found.group(3)
        points = []
        for x, y in point.findall(rest):
            last = points[-1] if points else (None, None)
            points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
        tail = rest.split(")")[-1].split()
        if width == 0 and tail:
            via = design["vias"].get(tail[0])
            if via is None or len(points) != 1:
                raise PictureError(f"supply via {tail[0]} is not defined in VIAS")
            x, y = points[0]
            for via_layer, x0, y0, x1, y1 in via:
                boxes.append((via_layer, x + x0, y + y0, x + x1, y + y1))
            continue
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            boxes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return boxes


# -----------------------------------------------------------------------------
# Capacity and usage
# -----------------------------------------------------------------------------

def capacity(design, layers, signal, adjustments, blockages):
    grid_x, grid_y = design["grid"]["X"], design["grid"]["Y"]
    columns, rows = len(grid_x) - 1, len(grid_y) - 1
    free = {}
    for name in signal:
        info = layers.get(name)
        if not info or info["direction"] not in ("HORIZONTAL", "VERTICAL") or info["width"] is None:
            raise PictureError(f"layer {name} has no direction or width in the LEF views")
        horizontal = info["direction"] == "HORIZONTAL"
        key = (name, "Y" if horizontal else "X")
        if key not in design["tracks"]:
            raise PictureError(f"the DEF has no {key[1]} tracks on {name}")
        tracks = design["tracks"][key]
        across = grid_y if horizontal else grid_x
        along = grid_x if horizontal else grid_y
        blocked = numpy.zeros((len(tracks), len(along) - 1), dtype=bool)

        # A track is lost where a wire on it would come closer than the spacing
        reach = design["scale"] * (info["width"] / 2 + (info["spacing"] or info["width"]))
        for layer, x0, y0, x1, y1 in blockages:
            if layer != name:
                continue
            low, high = (y0, y1) if horizontal else (x0, x1)
            start, end = (x0, x1) if horizontal else (y0, y1)
            first = numpy.searchsorted(tracks, low - reach, side="right")
            last = numpy.searchsorted(tracks, high + reach, side="left")
            cell_first = max(numpy.searchsorted(along, start, side="right") - 1, 0)
            cell_last = min(numpy.searchsorted(along, end, side="left"), len(along) - 1)
            blocked[first:last, cell_first:cell_last] = True

        band = numpy.searchsorted(across, tracks, side="right") - 1
        band = numpy.clip(band, 0, len(across) - 2)
        count = numpy.zeros((len(across) - 1, len(along) - 1))
        numpy.add.at(count, band, ~blocked)
        count = numpy.floor(count * (1.0 - adjustments.get(name, 0.0)))
        free[name] = count.T if horizontal else count
        assert free[name].shape == (columns, rows)
    return free


def read_usage(path, design, signal, layers):
    grid_x, grid_y = design["grid"]["X"], design["grid"]["Y"]
    columns, rows = len(grid_x) - 1, len(grid_y) - 1
    crossings = {name: numpy.zeros((columns, rows)) for name in signal}
    nets = 0

    def cell(axis, value, line):
        edges = design["grid"][axis]
        index = numpy.searchsorted(edges, value, side="right") - 1
        if index < 0 or index >= len(edges) - 1:
            raise PictureError(f"{path}: line {line}: {axis} = {value} lies outside the gcell grid")
        return index

    inside = False
    for number, line in enumerate(read_text(path).split("\n"), 1):
        words = line.split()
        if not words:
            continue
        if words == ["("]:
            inside = True
            nets += 1
        elif words == [")"]:
            inside = False
        elif not inside and len(words) == 1:
            continue
        elif inside and len(words) == 6 and words[2] == words[5]:
            layer = words[2]
            if layer not in crossings:
                raise PictureError(f"{path}: line {number}: wire on {layer}, outside the signal layers")
            x0, y0, x1, y1 = int(words[0]), int(words[1]), int(words[3]), int(words[4])
            i0, i1 = sorted((cell("X", x0, number), cell("X", x1, number)))
            j0, j1 = sorted((cell("Y", y0, number), cell("Y", y1, number)))
            if i0 != i1 and j0 != j1:
                raise PictureError(f"{path}: line {number}: a segment that is neither horizontal nor vertical")
            # A tile takes half of each edge that the wire crosses on its sides
            if i0 != i1:
                crossings[layer][i0, j0] += 0.5
                crossings[layer][i0 + 1:i1, j0] += 1.0
                crossings[layer][i1, j0] += 0.5
            elif j0 != j1:
                crossings[layer][i0, j0] += 0.5
                crossings[layer][i0, j0 + 1:j1] += 1.0
                crossings[layer][i0, j1] += 0.5
        elif inside and len(words) == 6:
            continue
        else:
            raise PictureError(f"{path}: line {number} is not understood: {line.strip()}")
    if nets == 0:
        raise PictureError(f"{path}: no routed net")
    return crossings, nets


def usage_share(signal, layers, free, crossings):
    shares = []
    for direction in ("HORIZONTAL", "VERTICAL"):
        names = [name for name in signal if layers[name]["direction"] == direction]
        used = sum(crossings[name] for name in names)
        supply = sum(free[name] for name in names)
        with numpy.errstate(divide="ignore", invalid="ignore"):
            share = numpy.where(supply > 0, used / numpy.maximum(supply, 1), numpy.where(used > 0, numpy.inf, 0.0))
        shares.append(share)
    return numpy.maximum(*shares)


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

def text_region(text, height):
    region = db.TextGenerator.default_generator().text(text, DBU)
    return region.transformed(db.ICplxTrans(height / DBU / max(region.bbox().height(), 1)))


def draw(design, share, outlines, width, output, caption):
    scale = design["scale"]
    grid_x, grid_y = design["grid"]["X"], design["grid"]["Y"]
    die = [v / scale for v in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("congestion")
    styles = []

    def layer(number, fill, frame, hollow=False):
        styles.append((number, fill, frame, hollow))
        return layout.layer(number, 0)

    text_height = die_height / 40
    legend_x = die[2] + die_width * 0.04
    row_pitch = die_height / (len(BINS) + 4)
    lower = 0.0
    for number, (upper, colour, label) in enumerate(BINS, 1):
        index = layer(number, colour, colour)
        region = db.Region()
        picked = numpy.argwhere((share >= lower) & (share < upper)) if upper != math.inf else numpy.argwhere(share >= lower)
        for i, j in picked:
            region.insert(db.DBox(grid_x[i] / scale, grid_y[j] / scale, grid_x[i + 1] / scale, grid_y[j + 1] / scale).to_itype(DBU))
        region.merge()
        top.shapes(index).insert(region)
        swatch_y = die[3] - (number + 2) * row_pitch
        top.shapes(index).insert(db.DBox(legend_x, swatch_y, legend_x + 2 * text_height, swatch_y + text_height))
        text = layer(100 + number, 0x000000, 0x000000)
        top.shapes(text).insert(text_region(f"{label} ({len(picked):,})", text_height).moved(
            round((legend_x + 3 * text_height) / DBU), round(swatch_y / DBU)))
        lower = upper

    macros = layer(200, 0x000000, 0x000000, hollow=True)
    for x0, y0, x1, y1 in outlines:
        top.shapes(macros).insert(db.DBox(x0 / scale, y0 / scale, x1 / scale, y1 / scale))
    top.shapes(macros).insert(db.DBox(*die))
    title = layer(201, 0x000000, 0x000000)
    for line, words in enumerate(caption):
        top.shapes(title).insert(text_region(words, text_height * (1.0 if line == 0 else 0.7)).moved(
            round(legend_x / DBU), round((die[3] - (0.6 + 0.7 * line) * row_pitch) / DBU)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, hollow in styles:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = HOLLOW if hollow else 0
        properties.width = 2 if hollow else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = top.dbbox().enlarged(die_width * 0.01, die_height * 0.02)
    view.zoom_box(area)
    height = round(width * area.height() / area.width())
    view.save_image(output, width, height)
    return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        layers, macros = read_lefs(args.lef)
        routing_names = [name for name, info in layers.items() if info["routing"]]
        signal, adjustments = read_settings(args.settings, routing_names)
        design = read_def(args.def_file)
        macro_boxes, outlines = macro_blockages(design, macros)
        free = capacity(design, layers, signal, adjustments, macro_boxes + supply_blockages(design))
        crossings, nets = read_usage(args.segments, design, signal, layers)
    except PictureError as fault:
        sys.exit(f"congestion_picture: FAIL: {fault}")

    share = usage_share(signal, layers, free, crossings)
    caption = ["global-route usage per gcell", "larger of the horizontal and vertical", "share of the free tracks"]
    height = draw(design, share, outlines, args.width, args.output, caption)
    if not os.path.isfile(args.output):
        sys.exit(f"congestion_picture: FAIL: {args.output} was not written")

    columns, rows = share.shape
    print(f"congestion_picture: {nets} nets on {columns} x {rows} gcells")
    for name in signal:
        print(f"congestion_picture: {name:3s} {layers[name]['direction'].lower():10s} "
              f"free tracks {int(free[name].sum()):8d}  used {int(crossings[name].sum()):8d}")
    finite = share[numpy.isfinite(share)]
    print(f"congestion_picture: highest share {finite.max():.0%}, "
          f"{int((share >= 1.0).sum())} gcells at 100% or more, {int((share >= 0.9).sum())} at 90% or more")
    print(f"congestion_picture: {args.output}, {args.width} x {height} pixels, {os.path.getsize(args.output)} bytes")


if __name__ == "__main__":
    main()
