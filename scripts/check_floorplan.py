#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py : placed pcv_top against its floorplan and scan targets
# ------------------------------------------------------------------------------

import argparse
import math
import re
import sys

ALLOWED_ORIENTATIONS = {"N", "S", "FN", "FS"}
FLIPPED_X = {"FN", "S"}
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SCAN_CHAINS = 16


# ==============================================================================
# Readers
# ==============================================================================

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def number(settings, name):
    return float(settings[name])


def read_pin_order(path):
    groups = []
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        edge = words[0]
        if words[1] in ("strip", "band"):
            span, ports = words[1], words[2:]
        else:
            span, ports = (float(words[1]), float(words[2])), words[3:]
        expanded = []
        for word in ports:
            match = re.match(r"^(.+)\[(\d+):(\d+)\]$", word)
            if match:
                first, last = int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                expanded += [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                expanded.append(word)
        groups.append((edge, span, expanded))
    return groups


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                classes.setdefault(macro, " ".join(words[1:]).rstrip(" ;"))
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": 0}
    design["dbu"] = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / design["dbu"] for value in die.groups())

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""

    # Cells not placed yet, as in the floorplan database, count for the area
    design["unplaced"] = {}
    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x) / design["dbu"], int(y) / design["dbu"], orient)
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if match:
            design["unplaced"][unescape(match.group(1))] = (match.group(2), 0.0, 0.0, "N")

    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        name = unescape(match.group(1))
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["pins"][name] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / design["dbu"], int(place.group(2)) / design["dbu"]) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = section("NETS")
    for statement in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            connections = match.group(2).split("+")[0]
            design["nets"][unescape(match.group(1))] = [
                (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]

    # Layers of the routed signal wires, if the layout is routed
    design["wire_layers"] = {}
    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", nets):
        design["wire_layers"][layer] = design["wire_layers"].get(layer, 0) + 1
    vias_to_met5 = len(re.findall(r"M4M5", nets))
    if vias_to_met5:
        design["wire_layers"]["met5"] = design["wire_layers"].get("met5", 0) + vias_to_met5
    return design


# ==============================================================================
# Checks
# ==============================================================================

class Report:
    def __init__(self, pending=()):
        self.failures = 0
        self.pending = set(pending)

    def check(self, condition, text, key=None):
        if not condition and key in self.pending:
            print(f"open  {text} (pending {key})")
            return
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1


def read_pending(path):
    keys = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--floorplan-def", help="floorplan DEF for the starting utilization")
    parser.add_argument("--pending", help="pending list, whose own keys turn a miss into an open item")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    groups = read_pin_order(args.pin_order)
    sizes, classes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    report = Report(read_pending(args.pending) if args.pending else ())

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_w, die_h = die_x1 - die_x0, die_y1 - die_y0
    halo = number(settings, "macro_halo")
    keepout = number(settings, "edge_keepout")
    margin = number(settings, "die_margin")

    # Macros and the core box
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if classes.get(master, "").startswith("BLOCK"):
            width, height = sizes[master]
            macros[name] = (master, x, y, x + width, y + height, orient)
    core_x0 = math.ceil(margin / 0.46) * 0.46
    core_y0 = math.ceil(margin / 2.72) * 2.72
    core_x1, core_y1 = die_x1 - core_x0, die_y1 - core_y0

    # Outline
    report.check(die_w * die_h <= number(settings, "outline_limit_um2"),
                 f"outline {die_w:.1f} x {die_h:.1f} um = {die_w * die_h / 1e6:.3f} mm2, limit "
                 f"{number(settings, 'outline_limit_um2') / 1e6:.2f} mm2")
    aspect = (core_x1 - core_x0) / (core_y1 - core_y0)
    # About 4:3 is taken as within 5% of 4:3, with the long side west to east
    report.check(abs(aspect / (4.0 / 3.0) - 1.0) <= 0.05,
                 f"core aspect {aspect:.4f}, west-east long side (about 4:3, within 5%)")

    # Utilization by the plan: cell area over the core less macros and their
    # halos, which reach the core edge where a macro lies within the keep-out
    def halo_box(x0, y0, x1, y1):
        reach = keepout + 1.0
        return (core_x0 if x0 - core_x0 < reach else x0 - halo,
                core_y0 if y0 - core_y0 < reach else y0 - halo,
                core_x1 if core_x1 - x1 < reach else x1 + halo,
                core_y1 if core_y1 - y1 < reach else y1 + halo)

    def cell_area_of(components, skip_buffers=False):
        area = 0.0
        for name, (master, *_rest) in components.items():
            if name in macros or "WELLTAP" in classes.get(master, "") or master.endswith("tapvpwrvgnd_1"):
                continue
            if "SPACER" in classes.get(master, "") or master not in sizes:
                continue
            width, height = sizes[master]
            area += width * height
        return area

    halo_area = 0.0
    for _, x0, y0, x1, y1, _ in macros.values():
        hx0, hy0, hx1, hy1 = halo_box(x0, y0, x1, y1)
        halo_area += (hx1 - hx0) * (hy1 - hy0)
    free = (core_x1 - core_x0) * (core_y1 - core_y0) - halo_area
    target = number(settings, "core_utilization")
    if args.floorplan_def:
        floorplan = read_def(args.floorplan_def)
        start = cell_area_of({**floorplan["components"], **floorplan["unplaced"]}) / free
        report.check(abs(start - target) <= 0.005,
                     f"starting utilization {100 * start:.1f}% of the core less macros and halos "
                     f"(floorplan with scan flops), target {100 * target:.0f}%", key="utilization_start")
    final = cell_area_of(design["components"]) / free
    limit = number(settings, "final_utilization_limit")
    report.check(final <= limit, f"final utilization {100 * final:.1f}% of the core less macros and halos, "
                 f"at most {100 * limit:.0f}%")

    # Macros: count, orientation, side, keep-outs
    report.check(len(macros) == 15, f"{len(macros)} SRAM macros")
    centre_x = (die_x0 + die_x1) / 2
    for name, (master, x0, y0, x1, y1, orient) in sorted(macros.items()):
        report.check(orient in ALLOWED_ORIENTATIONS, f"{name} orientation {orient} in N, S, FN, FS")
        wrapper = name.split(".")[0].split("/")[0]
        if not wrapper.startswith("u_twiddle"):
            flipped = (x0 + x1) / 2 < centre_x
            report.check((orient in FLIPPED_X) == flipped,
                         f"{name} {'flipped' if flipped else 'unflipped'} in x, so its "
                         f"data pins leaning towards the middle")
        # Macros stand on the 0.46 um site grid in x and with their tops on
        # the 6.9 um grid in y, which may take up to a site or half a step.
        site = 0.46
        half_step = number(settings, "macro_row_step") / 2
        gaps = {"west": x0 - core_x0, "east": core_x1 - x1, "north": core_y1 - y1}
        for edge, gap in gaps.items():
            if gap < keepout + halo:
                report.check(gap >= keepout - site - 0.01,
                             f"{name} {gap:.1f} um from the {edge} core edge, at least {keepout:.0f} less a site")
        strip_top = core_y0 + number(settings, "pass_strip")
        report.check(y0 >= strip_top - half_step - 0.01,
                     f"{name} above the pass-through strip ({y0:.1f} >= {strip_top:.1f} um less half a row step)")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            _, ax0, ay0, ax1, ay1, _ = macros[first]
            _, bx0, by0, bx1, by1, _ = macros[second]
            dx = max(bx0 - ax1, ax0 - bx1)
            dy = max(by0 - ay1, ay0 - by1)
            if max(dx, dy) < 2 * halo + 60:
                report.check(max(dx, dy) >= 2 * halo - 0.01,
                             f"{first} and {second} {max(dx, dy):.1f} um apart, at least {2 * halo:.0f}")

    # No cell inside a halo
    intruders = 0
    for name, (master, x, y, orient) in design["components"].items():
        if name in macros or master not in sizes:
            continue
        width, height = sizes[master]
        for _, x0, y0, x1, y1, _ in macros.values():
            if x + width > x0 - halo + 0.01 and x < x1 + halo - 0.01 and y + height > y0 - halo + 0.01 and y < y1 + halo - 0.01:
                intruders += 1
                break
    report.check(intruders == 0, f"{intruders} cells inside a {halo:.0f} um macro halo")

    # Pins: edge, order and layer
    edge_of = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        x, y = pin["at"]
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        edge_of[name] = min(distances, key=distances.get)
        if pin["layer"] not in SIGNAL_LAYERS:
            report.check(False, f"pin {name} on {pin['layer']}")
    listed = set()
    for edge, span, ports in groups:
        along = []
        for port in ports:
            listed.add(port)
            if port not in design["pins"] or design["pins"][port]["at"] is None:
                report.check(False, f"pin {port} is not placed")
                continue
            if edge_of[port] != edge:
                report.check(False, f"pin {port} on the {edge_of[port]} edge, not {edge}")
            x, y = design["pins"][port]["at"]
            along.append(y if edge in ("west", "east") else x)
        rising = all(b > a for a, b in zip(along, along[1:]))
        report.check(rising, f"{edge} group of {len(ports)} from {ports[0]} in the written order")
    missing = [name for name in edge_of if name not in listed]
    report.check(not missing, f"every signal port in the pin order ({len(missing)} missing)")
    for port in design["pins"]:
        if port.startswith("pt_in_"):
            twin = "pt_out_" + port[len("pt_in_"):]
            same = twin in design["pins"] and abs(design["pins"][twin]["at"][1] - design["pins"][port]["at"][1]) < 0.01
            if not same:
                report.check(False, f"{twin} leaves at another height than {port}")
    report.check(all(pin["layer"] == "met5" for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")),
                 "supply pins on met5 only")

    # Layers in the flow settings, and of the routed wires
    report.check(settings.get("signal_layers") == "met1-met4", f"signal layers {settings.get('signal_layers')}")
    if design["wire_layers"]:
        above = {layer: count for layer, count in design["wire_layers"].items() if layer not in SIGNAL_LAYERS | {"li1"}}
        report.check(not above, f"routed signal wires on {', '.join(sorted(design['wire_layers']))}"
                     + (f": {sum(above.values())} segments above met4" if above else ", none above met4"))
    low, high = settings.get("clock_layers", "").split("-")
    report.check({low, high} <= SIGNAL_LAYERS, f"clock layers {settings.get('clock_layers')}")

    # Scan chains: scan_in[k] through SCD and Q to scan_out[k], across the
    # buffers, inverters and delay cells that repair puts on the way
    components = design["components"]
    outputs = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in ("Q", "X", "Y"):
                outputs[inst] = net

    def is_repeater(inst):
        master = components.get(inst, ("",))[0]
        return re.match(r"sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)", master) is not None

    def next_stop(net, port):
        queue, seen = [net], set()
        while queue:
            current = queue.pop(0)
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN" and pin == port:
                    return "end", None
                if pin == "SCD":
                    return "flop", inst
                if pin == "A" and is_repeater(inst):
                    queue.append(outputs.get(inst))
        return None, None

    chains = 0
    for index in range(SCAN_CHAINS):
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        length, seen, ends = 0, set(), False
        while True:
            kind, inst = next_stop(net, f"scan_out[{index}]")
            if kind == "end":
                ends = True
                break
            if kind != "flop" or inst in seen:
                break
            seen.add(inst)
            length += 1
            net = outputs.get(inst)
        report.check(ends and length > 0, f"scan chain {index}: {length} flops from scan_in[{index}] to scan_out[{index}]")
        chains += ends and length > 0
    report.check(chains == SCAN_CHAINS, f"{chains} scan chains of {SCAN_CHAINS}")
    flops = sum(1 for master, *_ in components.values() if master.startswith("sky130_fd_sc_hd__df") or master.startswith("sky130_fd_sc_hd__edf"))
    report.check(flops == 0, f"{flops} flops without scan")

    print(f"{report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
