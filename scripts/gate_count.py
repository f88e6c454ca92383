#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_count.py : clock gates and their registers in a flat netlist
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+|sky130_sram_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
REGISTER = re.compile(r"__(s?e?df\w+|dl[xr]\w+)_\d+$")
GATE = re.compile(r"__s?dlclkp_\d+$")
BUFFER = re.compile(r"__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
MUX = re.compile(r"__mux2i?_\d+$")

parser = argparse.ArgumentParser(description="Count clock gates and the registers behind each")
parser.add_argument("netlist")
parser.add_argument("--activity", help="run log of make gate-activity")
parser.add_argument("--tsv", help="table of gates to write")
args = parser.parse_args()

text = open(args.netlist).read()
cells = []
for master, name, body in INSTANCE.findall(text):
    pins = {pin: net.strip() for pin, net in PIN.findall(body)}
    cells.append((master, name.lstrip("\\").strip(), pins))
if not cells:
    sys.exit("gate_count: no cell instances read from " + args.netlist)

# Loads of each net, by cell
loads = collections.defaultdict(list)
for master, name, pins in cells:
    for pin, net in pins.items():
        if pin not in ("Q", "Q_N", "X", "Y", "GCLK"):
            loads[net].append((master, name, pin))


# Output net of each buffer, so that a tree below a gate is followed
buffer_output = {name: pins.get("X") for master, name, pins in cells if BUFFER.search(master)}


def registers_behind(net, seen):
    count = 0
    for master, name, pin in loads[net]:
        if REGISTER.search(master) and pin == "CLK":
            count += 1
        elif name in buffer_output and pin == "A" and name not in seen:
            seen.add(name)
            count += registers_behind(buffer_output[name], seen)
    return count


registers = sum(1 for master, _, _ in cells if REGISTER.search(master))
muxes = sum(1 for master, _, _ in cells if MUX.search(master))

activity = {}
if args.activity:
    for line in open(args.activity):
        match = re.match(r"ACTIVITY \S*?dut\.(\S+)\.u_activity low (\d+) of (\d+)", line)
        if match:
            activity[match.group(1)] = int(match.group(2)) / int(match.group(3))
    if not activity:
        sys.exit("gate_count: no gate activity lines in " + args.activity)

rows = []
for master, name, pins in cells:
    if not GATE.search(master):
        continue
    gate = re.sub(r"\.u_cell$", "", name)
    behind = registers_behind(pins["GCLK"], set())
    low = activity.get(gate)
    if args.activity and low is None:
        sys.exit("gate_count: no activity for gate " + gate)
    rows.append((gate, pins.get("GATE", "-").lstrip("\\"), behind, low))

gated = sum(row[2] for row in rows)
if args.tsv:
    with open(args.tsv, "w") as table:
        table.write("gate\tenable\tregisters\tenable_low\n")
        for gate, enable, behind, low in sorted(rows):
            table.write(f"{gate}\t{enable}\t{behind}\t{'-' if low is None else f'{low:.3f}'}\n")

units = collections.OrderedDict()
for gate, enable, behind, low in sorted(rows):
    unit = re.sub(r"\[\d+\]", "[*]", gate.rsplit(".", 1)[0])
    entry = units.setdefault(unit, [0, 0, 0.0])
    entry[0] += 1
    entry[1] += behind
    entry[2] += behind * (low or 0.0)

print(f"{'unit':48s} {'gates':>6s} {'registers':>10s} {'enable low':>11s}")
for unit, (count, behind, weighted) in units.items():
    share = f"{weighted / behind:.1%}" if behind and activity else "-"
    print(f"{unit:48s} {count:6d} {behind:10d} {share:>11s}")
print(f"clock gates {len(rows)}")
print(f"registers {registers}")
print(f"registers behind gates {gated} ({gated / registers:.1%})")
print(f"multiplexers {muxes}")
if activity and gated:
    weighted = sum(row[2] * row[3] for row in rows)
    print(f"gated register-cycles {weighted / registers:.1%} of all register-cycles")
