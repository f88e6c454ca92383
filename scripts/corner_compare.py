#!/usr/bin/env python3
"""corner_compare.py : the flow's timing by corner and mode against the sign-off's

Reads the figure lines that scripts/corner_timing.tcl writes (one corner and
mode each) and the report.json of a whole sign-off run, and prints worst setup
and hold slack of both and their difference for every corner and mode. Exits 1
when a figure or the report is missing, or when a line cannot be read.
"""

import argparse
import json
import re
import sys

# The flow's corner names and the sign-off command's
CORNERS = {"slow": "ss", "typical": "tt", "fast": "ff"}
LINE = re.compile(r"^corner (\w+) mode (\w+) setup (\S+) hold (\S+) rules (\S+) library (\S+)$")


def signoff_slack(report, kind, mode, corners):
    """Worst slack of the sign-off's items kind/mode/corner, or None."""
    figures = report.get("figures", {})
    for corner in corners:
        key = f"{kind}_slack_{mode}_{corner}_ns"
        if key in figures:
            return float(figures[key])
    checks = report.get("checks", [])
    if isinstance(checks, dict):
        checks = list(checks.values())
    for check in checks:
        items = check.get("items", []) if isinstance(check, dict) else []
        if isinstance(items, dict):
            items = [dict(value, name=name) for name, value in items.items()]
        for item in items:
            if item.get("name") in [f"{kind}/{mode}/{corner}" for corner in corners]:
                for field in ("value", "figure", "slack_ns", "slack"):
                    if isinstance(item.get(field), (int, float)):
                        return float(item[field])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("figures", nargs="+", help="figure files of scripts/corner_timing.tcl")
    args = parser.parse_args()

    failures = 0
    try:
        report = json.load(open(args.signoff))
    except (OSError, ValueError) as error:
        print(f"FAIL  sign-off report {args.signoff}: {error}")
        return 1

    print(f"{'corner':8} {'mode':6} {'flow setup':>11} {'sign-off':>9} {'diff':>7}"
          f" {'flow hold':>10} {'sign-off':>9} {'diff':>7}  rules")
    for path in args.figures:
        try:
            text = open(path).read().strip()
        except OSError as error:
            print(f"FAIL  {path}: {error}")
            failures += 1
            continue
        match = LINE.match(text)
        if not match:
            print(f"FAIL  {path}: unread line '{text}'")
            failures += 1
            continue
        corner, mode, setup, hold, rules, library = match.groups()
        setup, hold = float(setup), float(hold)
        # The sign-off command names a corner by its library's, such as ss_100C_1v60
        names = [re.sub(r"^.*__|\.lib$", "", library), CORNERS[corner]]
        ref_setup = signoff_slack(report, "setup", mode, names)
        ref_hold = signoff_slack(report, "hold", mode, names)
        if ref_setup is None or ref_hold is None:
            print(f"FAIL  {corner} {mode}: the sign-off report has no setup or hold figure")
            failures += 1
            continue
        print(f"{corner:8} {mode:6} {setup:11.3f} {ref_setup:9.3f} {setup - ref_setup:7.3f}"
              f" {hold:10.3f} {ref_hold:9.3f} {hold - ref_hold:7.3f}  {rules}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
