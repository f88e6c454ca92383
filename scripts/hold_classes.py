#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_classes.py : hold cells and hold needs by class
# ------------------------------------------------------------------------------

import argparse
import collections
import csv
import re
import sys


def read_endpoints(path):
    endpoints = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            endpoints[row["endpoint"]] = row
    return endpoints


def stage_of_cells(stage_defs):
    """First stage whose DEF holds each hold cell."""
    first = {}
    pattern = re.compile(r"^\s*-\s+(hold\d+)\s")
    for label, path in stage_defs:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match and match.group(1) not in first:
                    first[match.group(1)] = label
    return first


def figures(row):
    launch = float(row["launch_latency"])
    capture = float(row["capture_latency"])
    common = float(row["common"])
    # Nominal arrivals: the early launch was derated by 0.95, the late
    # capture by 1.05
    skew = capture / 1.05 - launch / 0.95
    noncommon = float(row["noncommon"])
    return skew, noncommon, common


def report_gates(path):
    """Clock cells above and below the gates; copies of a gate count with it."""
    gates = {}
    free = None
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["gate"] == "free":
                free = row
                continue
            gates[row["gate"]] = row
    if free is None:
        sys.exit("hold_classes: no free row in " + path)
    below = sum(int(row["cells_below"]) for row in gates.values())
    print()
    print(f"clock gates {len(gates)}, clock cells above the gates (and over free registers) "
          f"{free['cells_below']}, below the gates {below}, free sinks {free['sinks']}")
    print(f"{'gate':64s} {'above':>6s} {'below':>6s} {'sinks':>6s}")
    for name, row in sorted(gates.items(), key=lambda item: -int(item[1]["cells_below"]))[:12]:
        print(f"{name.replace(chr(92), ''):64s} {int(row['cells_above']):6d} {int(row['cells_below']):6d} "
              f"{int(row['sinks']):6d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--stage", action="append", default=[], help="label=DEF, in flow order")
    parser.add_argument("--gates", help="gates.tsv of hold_classes.tcl")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    endpoints = read_endpoints(args.endpoints)
    stages = [entry.split("=", 1) for entry in args.stage]
    first_stage = stage_of_cells(stages) if stages else {}

    by_class = collections.defaultdict(lambda: {"cells": 0, "stages": collections.Counter(),
                                                "ends": set(), "skew": [], "noncommon": [],
                                                "common": [], "slack": []})
    unparsed = 0
    total = 0
    with open(args.cells) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            total += 1
            timed = [endpoints[name] for name in row["endpoints"].split()
                     if name in endpoints and endpoints[name]["class"] != "untimed"]
            if not timed:
                label = "no timed endpoint"
                worst = None
            else:
                worst = min(timed, key=lambda end: float(end["slack"]))
                label = worst["class"]
            entry = by_class[label]
            entry["cells"] += 1
            entry["stages"][first_stage.get(row["cell"], "unknown")] += 1
            if worst is not None:
                if worst["endpoint"] not in entry["ends"]:
                    skew, noncommon, common = figures(worst)
                    entry["skew"].append(skew)
                    entry["noncommon"].append(noncommon)
                    entry["common"].append(common)
                    entry["slack"].append(float(worst["slack"]))
                entry["ends"].add(worst["endpoint"])

    if total == 0:
        sys.exit("hold_classes: no hold cell in " + args.cells)

    def mean(values):
        return sum(values) / len(values) if values else float("nan")

    stage_labels = [label for label, _ in stages]
    print(args.title)
    header = f"{'class':40s} {'cells':>6s} {'ends':>6s} {'skew':>7s} {'noncom':>7s} {'derate':>7s} {'slack':>7s}"
    if stage_labels:
        header += " " + " ".join(f"{label:>10s}" for label in stage_labels)
    print(header)
    for label, entry in sorted(by_class.items(), key=lambda item: -item[1]["cells"]):
        noncommon = mean(entry["noncommon"])
        line = (f"{label:40s} {entry['cells']:6d} {len(entry['ends']):6d} {mean(entry['skew']):7.3f} "
                f"{noncommon:7.3f} {0.05 * noncommon:7.3f} {mean(entry['slack']):7.3f}")
        if stage_labels:
            line += " " + " ".join(f"{entry['stages'][label]:10d}" for label in stage_labels)
        print(line)
    print(f"{'total':40s} {total:6d}")
    if args.gates:
        report_gates(args.gates)
    no_cell = collections.Counter(row["class"] for row in endpoints.values() if row["hold_cells"] == "0")
    if no_cell:
        print("endpoints under the repair target without a hold cell: " +
              ", ".join(f"{label} {count}" for label, count in no_cell.most_common()))


if __name__ == "__main__":
    main()
