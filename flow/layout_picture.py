#!/usr/bin/env python3
# =============================================================================
# layout_picture.py
# Small picture of the final layout
# =============================================================================
"""Usage: layout_picture.py --def FINAL.def --tech PLATFORM.lyt --lef LEF.. [--width PIXELS] -o OUT.png

Draws the whole die from the DEF: the signal routing on M3 to M7 and, over it,
the register files as their M4 obstructions. The supply grid and the cell layers are
left out, since at this size they would hide the rest. Exits 1 if the files
cannot be read or the picture written.
"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the platform's map and the colours they are drawn in
ROUTING = {30: 0x90c8e8, 40: 0x3060c0, 50: 0x30a050, 60: 0xe08020, 70: 0xa040c0}
MACRO_LAYER = 40
SIGNAL, SUPPLY, OBSTRUCTION = 0, 1, 3


def read_def(def_file, tech_file, lef_files):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.macro_resolution_mode = 1
    config.special_routing_suffix = ".SUPPLY"
    config.special_routing_datatype = SUPPLY
    config.produce_obstructions = True
    config.obstructions_suffix = ".OBS"
    config.obstructions_datatype = OBSTRUCTION
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_labels = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file, args.tech, args.lef)
    except RuntimeError as fault:
        sys.exit(f"layout_picture: {fault}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    view.add_missing_layers()

    # Signal routing in colour, everything else hidden
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        number, datatype = properties.source_layer, properties.source_datatype
        colour = None
        if datatype == SIGNAL and number in ROUTING:
            colour = ROUTING[number]
        properties.visible = colour is not None
        if colour is not None:
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
        view.set_layer_properties(layer, properties)
        layer.next()

    # Macros drawn over the wires, so that the floorplan reads at a glance
    macros = lay.LayerProperties()
    macros.source = f"{MACRO_LAYER}/{OBSTRUCTION}@1"
    macros.fill_color = 0x303030
    macros.frame_color = 0x000000
    macros.dither_pattern = 0
    view.insert_layer(view.end_layers(), macros)

    die = layout.top_cell().dbbox()
    view.zoom_box(die)
    height = round(args.width * die.height() / die.width())
    view.save_image(args.output, args.width, height)
    if not os.path.isfile(args.output):
        sys.exit(f"layout_picture: {args.output} was not written")
    print(f"layout_picture: {args.output}, {args.width} x {height} pixels, {os.path.getsize(args.output)} bytes")


if __name__ == "__main__":
    main()
