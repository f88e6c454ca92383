#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_lef.py : hand-off LEF obstructions, layer by layer
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

SIGNAL_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
STRAP_LAYER = "met5"
DBU = 0.001


def min_spacing(tech_lef):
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


def rects(body):
    """Shapes by layer of a PORT or OBS body; any other statement fails."""
    shapes = {}
    layer = None
    for line in body.splitlines():
        code = line.split()
        if not code or code[0] in ("PORT", "END"):
            continue
        if code[0] == "LAYER" and code[-1] == ";":
            layer = code[1]
        elif code[0] == "RECT" and len(code) == 6 and layer:
            x0, y0, x1, y1 = (round(float(v) / DBU) for v in code[1:5])
            shapes.setdefault(layer, db.Region()).insert(db.Box(x0, y0, x1, y1))
        elif code[0] not in ("DIRECTION", "USE", "SHAPE") and not code[0].startswith("ANTENNA"):
            raise SystemExit(f"unparsed LEF line: {line.strip()}")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    spacing = min_spacing(args.tech_lef)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obs:
        raise SystemExit(f"{args.lef}: no SIZE or no OBS section")
    outline = db.Region(db.Box(0, 0, round(float(size.group(1)) / DBU), round(float(size.group(2)) / DBU)))
    blocked = rects(obs.group(1))

    signal = {}
    supply = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        target = supply if re.search(r"USE (POWER|GROUND)", pin.group(2)) else signal
        for layer, region in rects(pin.group(2)).items():
            target.setdefault(layer, db.Region()).insert(region)

    failed = False
    area = outline.area()
    print(f"{'layer':6} {'blocked %':>10} {'open um2':>12} {'open beyond pin windows um2':>28}  verdict")
    for layer in SIGNAL_LAYERS:
        if layer not in blocked:
            print(f"{layer:6} {'':>10} {'':>12} {'':>28}  FAIL no obstruction")
            failed = True
            continue
        open_area = outline - blocked[layer]
        windows = signal.get(layer, db.Region()).sized(round(spacing[layer] / DBU))
        beyond = open_area - windows
        verdict = "pass" if beyond.is_empty() else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{layer:6} {100.0 * (blocked[layer] & outline).area() / area:10.3f} "
              f"{open_area.area() * DBU * DBU:12.3f} {beyond.area() * DBU * DBU:28.3f}  {verdict}")

    straps = supply.get(STRAP_LAYER, db.Region())
    strap_obs = blocked.get(STRAP_LAYER, db.Region())
    extra = strap_obs - straps
    missing = straps - strap_obs
    verdict = "pass" if not straps.is_empty() and extra.is_empty() and missing.is_empty() else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{STRAP_LAYER:6} {100.0 * (strap_obs & outline).area() / area:10.3f} "
          f"obstruction off the straps {extra.area() * DBU * DBU:.3f} um2, straps not covered "
          f"{missing.area() * DBU * DBU:.3f} um2  {verdict}")
    print("LEF obstructions: " + ("FAIL" if failed else "pass"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
