#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_groups.py : instance power summed by cell group
# ------------------------------------------------------------------------------

import argparse
import csv
import math
import os
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock network", "registers", "SRAMs", "repair buffers", "combinational",
          "physical-only"]

# Instance names that the layout gives the cells it adds
CLOCK_PREFIXES = {"clkbuf", "clkbuf_leaf", "clkbuf_sram", "trunk"}
REPAIR_PREFIXES = {
    "rebuffer":         "timing-driven placement and setup repair",
    "hold":             "hold repair",
    "load_slew":        "slew and load repair",
    "max_cap":          "capacitance repair",
    "input":            "input port buffer",
    "output":           "output port buffer",
    "antbuf":           "antenna repair, buffer",
    "antload":          "antenna repair, open-output load",
    "antenna_repeater": "antenna repeater",
    "scan_in_delay":    "scan input delay",
    "scan_out_buffer":  "scan output buffer",
    "eco_tap":          "ECO buffer beside a base driver",
}

SRAM = re.compile(r"^sky130_sram_")
PHYSICAL = re.compile(r"__(tap\w*|fill_\d+|decap_\d+|lpflow_decapkapwr_\d+|diode_\d+)$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
REGISTER = re.compile(r"__(s?e?df\w+|dl[xr]\w+)_\d+$")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")


class TableError(Exception):
    pass


def prefix_of(instance):
    leaf = instance.rsplit(".", 1)[-1]
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", leaf)
    return match.group(0) if match else "(synthesis)"


def group_of(cell, prefix):
    if SRAM.match(cell):
        return "SRAMs"
    if PHYSICAL.search(cell):
        return "physical-only"
    if prefix in CLOCK_PREFIXES or CLOCK_GATE.search(cell):
        return "clock network"
    if REGISTER.search(cell):
        return "registers"
    if prefix in REPAIR_PREFIXES or BUFFER.search(cell):
        return "repair buffers"
    return "combinational"


# ==============================================================================
# Reading
# ==============================================================================

def read_table(path):
    if not os.path.isfile(path):
        raise TableError(f"{path}: no such file")
    rows = []
    seen = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise TableError(f"{path}:1: header {header} is not {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            instance, cell = fields[0], fields[1]
            if not instance or not cell:
                raise TableError(f"{path}:{number}: empty instance or cell name")
            if instance in seen:
                raise TableError(f"{path}:{number}: instance {instance} listed twice")
            seen.add(instance)
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise TableError(f"{path}:{number}: power value is not a number: {fields[2:]}")
            values = (internal, switching, leakage, total)
            if not all(math.isfinite(value) for value in values):
                raise TableError(f"{path}:{number}: power value is not finite: {fields[2:]}")
            # Internal power may be negative in the library tables, the others not
            if switching < 0 or leakage < 0:
                raise TableError(f"{path}:{number}: negative switching or leakage power")
            # The timer sums in single precision
            tolerance = 1e-5 * max(abs(value) for value in values) + 1e-18
            if abs(internal + switching + leakage - total) > tolerance:
                raise TableError(f"{path}:{number}: total {total} is not the sum of its parts")
            rows.append((instance, cell, internal, switching, leakage))
    if not rows:
        raise TableError(f"{path}: no instances")
    return rows


# ==============================================================================
# Summing
# ==============================================================================

def summarize(rows):
    parts = {group: [[], [], []] for group in GROUPS}
    counts = dict.fromkeys(GROUPS, 0)
    prefixes = {}
    for instance, cell, internal, switching, leakage in rows:
        prefix = prefix_of(instance)
        group = group_of(cell, prefix)
        counts[group] += 1
        for column, value in zip(parts[group], (internal, switching, leakage)):
            column.append(value)
        if group == "repair buffers":
            entry = prefixes.setdefault(prefix, [0, []])
            entry[0] += 1
            entry[1].append(internal + switching + leakage)

    lines = []
    for group in GROUPS:
        internal, switching, leakage = (math.fsum(column) * 1e3 for column in parts[group])
        lines.append([group, counts[group], internal, switching, leakage,
                      internal + switching + leakage])
    total = ["total", sum(line[1] for line in lines)]
    total += [math.fsum(line[column] for line in lines) for column in range(2, 6)]
    for line in lines + [total]:
        line.append(100.0 * line[5] / total[5] if total[5] else 0.0)
        line.append(100.0 * line[4] / total[4] if total[4] else 0.0)
    lines.append(total)

    prefix_lines = [[prefix, count, math.fsum(powers) * 1e3]
                    for prefix, (count, powers) in prefixes.items()]
    prefix_lines.sort(key=lambda line: -line[2])
    return lines, prefix_lines


# ==============================================================================
# Output
# ==============================================================================

def print_tables(label, path, lines, prefix_lines):
    print(f"Power by cell group: {label}")
    print(f"Source: {path}")
    print("The switching power of a net is booked on its driver, so the clock network")
    print("row carries the clock wires and the register and SRAM clock pin loads. The")
    print("internal power of those clock pins stays with the registers and SRAMs.")
    print()
    print(f"{'group':<16} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} "
          f"{'total':>10} {'share':>7} {'leak share':>10}")
    print(f"{'':<16} {'':>7} {'mW':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'%':>7} {'%':>10}")
    for index, line in enumerate(lines):
        if index == len(lines) - 1:
            print("-" * 86)
        group, count, internal, switching, leakage, total, share, leakage_share = line
        print(f"{group:<16} {count:>7} {internal:>10.3f} {switching:>10.3f} {leakage:>10.6f} "
              f"{total:>10.3f} {share:>7.1f} {leakage_share:>10.1f}")

    group_total = next(line[5] for line in lines if line[0] == "repair buffers")
    print()
    print("Repair buffers by instance name prefix")
    print()
    print(f"{'prefix':<18} {'cells':>7} {'total mW':>10} {'share %':>8}  inserted by")
    for prefix, count, total in prefix_lines:
        share = 100.0 * total / group_total if group_total else 0.0
        origin = REPAIR_PREFIXES.get(prefix, "buffer master, other name")
        print(f"{prefix:<18} {count:>7} {total:>10.3f} {share:>8.1f}  {origin}")


def write_csv(path, label, lines):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["label", "group", "cells", "internal_mw", "switching_mw", "leakage_mw",
                         "total_mw", "share_pct", "leakage_share_pct"])
        for group, count, *figures in lines:
            writer.writerow([label, group, count] + [f"{figure:.6f}" for figure in figures])


def main():
    parser = argparse.ArgumentParser(description="Sum per-instance power by cell group.")
    parser.add_argument("--tsv", required=True, help="per-instance power table")
    parser.add_argument("--label", help="name of the run in the heading")
    parser.add_argument("--csv", help="also write the group table here")
    args = parser.parse_args()

    try:
        rows = read_table(args.tsv)
    except (TableError, OSError, UnicodeDecodeError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    lines, prefix_lines = summarize(rows)
    label = args.label or args.tsv
    print_tables(label, args.tsv, lines, prefix_lines)
    if args.csv:
        write_csv(args.csv, label, lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
