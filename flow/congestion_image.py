#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# congestion_image.py : global route overflow map as a PNG
# ------------------------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Overflow bins in tracks per gcell edge, and their colours
BINS = [(1, 0xffe066), (4, 0xff9933), (9, 0xe60000)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

    text = open(args.def_file).read()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text).groups()]

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    bins = [layout.layer(10 + index, 0) for index in range(len(BINS))]

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(outline).insert(box(*die))
    for master, x, y, orient in re.findall(
            r"-\s+\S+\s+(sky130_sram_\S+).*?\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", text):
        width, height = sizes[master]
        # A turned macro (E, W, FE, FW in DEF) swaps its sides
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / dbu, int(y) / dbu
        top.shapes(macros).insert(box(x, y, x + width, y + height))

    excess = 0
    for line in open(args.report):
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            excess = int(match.group(2)) - int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match and excess > 0:
            index = max(i for i, (least, _) in enumerate(BINS) if excess >= least)
            top.shapes(bins[index]).insert(box(*map(float, match.groups())))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, frame in [(outline, 0x000000, 0xc0c0c0), (macros, 0x5a6e8c, 0x9fb4d6)]:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0"
        node.fill_color, node.frame_color, node.dither_pattern = fill, frame, 0
        view.insert_layer(view.end_layers(), node)
    for layer, (_, colour) in zip(bins, BINS):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0"
        node.fill_color = node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    width = 1000
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, width, height)


if __name__ == "__main__":
    main()
