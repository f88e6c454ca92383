#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lef_obstructions.py : hand-off LEF obstructions by layer
# ------------------------------------------------------------------------------

import argparse
import re

import klayout.db as db

# Routing layers that the block fills, and the layer of its supply straps
SIGNAL_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
WELL_LAYERS = ["nwell", "pwell"]
STRAP_LAYER = "met5"
DBU = 0.001


def min_spacing(tech_lef):
    """First spacing of each routing layer, from SPACING or SPACINGTABLE."""
    spacing = {}
    layer = None
    table = False
    for line in open(tech_lef):
        code = line.split("#")[0].split()
        if code[:1] == ["LAYER"] and len(code) == 2:
            layer = code[1]
            table = False
        elif layer and code[:1] == ["END"]:
            layer = None
        elif layer and code[:1] == ["SPACINGTABLE"]:
            table = True
        elif layer and table and code[:2] == ["WIDTH", "0"] and layer not in spacing:
            spacing[layer] = float(code[2])
        elif layer and code[:1] == ["SPACING"] and layer not in spacing:
            spacing[layer] = float(code[1])
    return spacing


def to_box(values):
    x0, y0, x1, y1 = (round(float(v) / DBU) for v in values)
    return db.Box(x0, y0, x1, y1)


def read_abstract(text):
    """Outline and pin shapes by layer, split into signal and supply pins."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    outline = db.Box(0, 0, round(float(size.group(1)) / DBU), round(float(size.group(2)) / DBU))
    signal = {}
    supply = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = pin.group(2)
        target = supply if re.search(r"USE (POWER|GROUND)", body) else signal
        layer = None
        for line in body.splitlines():
            code = line.split()
            if code[:1] == ["LAYER"]:
                layer = code[1]
            elif code[:1] == ["RECT"] and layer:
                target.setdefault(layer, db.Region()).insert(to_box(code[1:5]))
    return outline, signal, supply


def obstructions(outline, signal, supply, spacing):
    """The whole outline on every layer the block fills, less a window of one
    spacing round each signal pin, and the supply straps on the strap layer."""
    shapes = {}
    for layer in WELL_LAYERS:
        shapes[layer] = db.Region(outline)
    for layer in SIGNAL_LAYERS:
        windows = signal.get(layer, db.Region()).sized(round(spacing[layer] / DBU))
        shapes[layer] = (db.Region(outline) - windows).merged()
    shapes[STRAP_LAYER] = supply.get(STRAP_LAYER, db.Region()).merged()
    return shapes


def rectangles(region):
    boxes = []
    for polygon in region.each_merged():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = part.bbox()
            if part.area() != box.area():
                raise SystemExit(f"obstruction piece {part} is not a rectangle")
            boxes.append(box)
    return sorted(boxes, key=lambda b: (b.bottom, b.left))


def write_obs(shapes):
    lines = ["  OBS"]
    for layer in WELL_LAYERS + SIGNAL_LAYERS + [STRAP_LAYER]:
        lines.append(f"    LAYER {layer} ;")
        for box in rectangles(shapes[layer]):
            lines.append("      RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(
                box.left * DBU, box.bottom * DBU, box.right * DBU, box.top * DBU))
    lines.append("  END")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="LEF from write_abstract_lef")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.abstract).read()
    spacing = min_spacing(args.tech_lef)
    outline, signal, supply = read_abstract(text)
    if STRAP_LAYER not in supply:
        raise SystemExit(f"no supply strap on {STRAP_LAYER} in {args.abstract}")
    obs = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not obs:
        raise SystemExit(f"no OBS section in {args.abstract}")
    shapes = obstructions(outline, signal, supply, spacing)
    with open(args.output, "w") as out:
        out.write(text[:obs.start()] + write_obs(shapes) + text[obs.end():])


if __name__ == "__main__":
    main()
