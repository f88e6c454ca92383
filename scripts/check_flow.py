#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_flow.py : flow results against the pending list
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_summary(path):
    figures = {}
    pattern = re.compile(r"^(.*?)\s{2,}(-?[0-9.]+)(?:\s+\S+)?$")
    with open(path) as summary:
        for line in summary:
            line = line.rstrip()
            if not line:
                continue
            match = pattern.match(line)
            if not match:
                sys.exit(f"check_flow: unparsed line in {path}: {line}")
            figures[match.group(1).strip()] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--require", nargs="+", default=["setup WNS", "global route overflow"],
                        help="figures that the summary must hold")
    args = parser.parse_args()

    figures = read_summary(args.summary)
    pending = read_pending(args.pending)

    # Figure, bound, pending key
    checks = [
        ("setup WNS", lambda value: value >= 0.0, "flow_setup"),
        ("global route overflow", lambda value: value == 0, "flow_overflow"),
        ("hold WNS", lambda value: value >= 0.0, "flow_hold"),
        ("router violations", lambda value: value == 0, "flow_drc"),
        ("unrouted nets", lambda value: value == 0, "flow_unrouted"),
        ("slew and load misses", lambda value: value == 0, "flow_electrical"),
    ]

    failed = False
    for name, good, key in checks:
        matches = [figure for figure in figures if figure.startswith(name)]
        if not matches:
            if name in args.require:
                print(f"FAIL {name}: not in {args.summary}")
                failed = True
            continue
        for figure in matches:
            value = figures[figure]
            if good(value):
                print(f"pass {figure} = {value:g}")
            elif key in pending:
                print(f"open {figure} = {value:g} (pending {key})")
            else:
                print(f"FAIL {figure} = {value:g}, not in {args.pending}")
                failed = True

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
