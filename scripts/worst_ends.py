#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# worst_ends.py : worst setup and hold ends of a sign-off run
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

GROUPS = {"recovery": "asynchronous", "removal": "asynchronous",
          "output setup": "output", "output hold": "output"}


def read_table(path):
    """Slack rows and clock arrivals at the sinks of one mode and corner."""
    if not os.path.isfile(path):
        sys.exit(f"worst_ends: no timing table {path}")
    slacks = []
    sinks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) < 7:
                    sys.exit(f"worst_ends: unparsed slack row in {path}: {line.strip()}")
                slacks.append(fields[1:7])
            elif fields[0] == "sink":
                if len(fields) < 4:
                    sys.exit(f"worst_ends: unparsed sink row in {path}: {line.strip()}")
                sinks[fields[2]] = (fields[1], float(fields[3]))
    if not slacks or not sinks:
        sys.exit(f"worst_ends: no slack or sink rows in {path}")
    return slacks, sinks


def clock_pin(pin, sinks):
    """The clock pin of the register or macro behind a data pin, if any."""
    if "/" not in pin:
        return None
    instance, name = pin.rsplit("/", 1)
    match = re.fullmatch(r"dout(\d)\[\d+\]|(?:din|addr|wmask)(\d)\[\d+\]|(?:csb|web)(\d)", name)
    if match:
        port = next(group for group in match.groups() if group is not None)
        candidate = f"{instance}/clk{port}"
    else:
        candidate = f"{instance}/CLK"
    return candidate if candidate in sinks else None


def report(timing_dir, corner, kind, count):
    rows = []
    for mode in ("func", "shift"):
        slacks, sinks = read_table(os.path.join(timing_dir, mode, corner, "sta.tsv"))
        for min_max, check, _, slack, end, start in slacks:
            if (kind == "setup") != (min_max == "max"):
                continue
            end_clock = clock_pin(end, sinks)
            start_clock = clock_pin(start, sinks)
            group = GROUPS.get(check, sinks[end_clock][0] if end_clock else "path delay")
            rows.append((float(slack), mode, check, group, end, start,
                         sinks[start_clock][1] if start_clock else None,
                         sinks[end_clock][1] if end_clock else None))
    rows.sort(key=lambda row: row[0])
    print(f"{kind} at {corner}, worst {count} ends over modes func and shift")
    print(f"{'slack':>8s} {'mode':5s} {'group':13s} {'launch':>7s} {'capture':>7s}  endpoint <- startpoint")
    for slack, mode, check, group, end, start, launch, capture in rows[:count]:
        launch_text = f"{launch:7.3f}" if launch is not None else "      -"
        capture_text = f"{capture:7.3f}" if capture is not None else "      -"
        print(f"{slack:8.3f} {mode:5s} {group:13s} {launch_text} {capture_text}  {end} <- {start}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", default="build/signoff/full/timing")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    report(args.timing, "ss_100C_1v60", "setup", args.count)
    print()
    report(args.timing, "ff_n40C_1v95", "hold", args.count)


if __name__ == "__main__":
    main()
