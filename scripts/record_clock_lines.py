#!/usr/bin/env python3
"""Print a run's clock-slew lines for runs/signoff_clocks.txt.

Reads a sign-off report.json and prints its clocks check's slew items and
the clock_slew_ps figure, and, where a log of the SLVT check is given, that
check's total and verdict lines. It fails where the report has no clocks
check, no slew item or no figure, or the log has no verdict.
"""

import argparse
import json
import pathlib
import sys


def fail(text):
    """Stop with a failure line."""
    print(f"record_clock_lines: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=pathlib.Path, help="build/signoff/NAME/report.json")
    parser.add_argument("--title", required=True, help="heading line of the run")
    parser.add_argument("--slvt-log", type=pathlib.Path, help="output of scripts/check_slvt.py in the run")
    args = parser.parse_args()

    if not args.report.exists():
        fail(f"{args.report} is missing")
    report = json.loads(args.report.read_text())
    clocks = report.get("checks", {}).get("clocks")
    if not clocks:
        fail(f"no clocks check in {args.report}")
    items = [item for item in clocks.get("items", []) if item.get("name", "").startswith("slew/")]
    if not items:
        fail(f"no slew item in the clocks check of {args.report}")
    figure = report.get("figures", {}).get("clock_slew_ps")
    if figure is None:
        fail(f"no clock_slew_ps figure in {args.report}")

    print(f"# {args.title}")
    print(f"## report.json, checks.clocks (status {clocks.get('status')}, {len(clocks.get('items', []))} items)")
    for item in items:
        print(f"{item['name']:<17} {item['status']:<5} {item['text']}")
    print()
    print("## report.json, figures")
    print(f'"clock_slew_ps": {figure},')
    if args.slvt_log:
        if not args.slvt_log.exists():
            fail(f"{args.slvt_log} is missing")
        lines = [line for line in args.slvt_log.read_text().splitlines()
                 if line.startswith("check_slvt: all units") or line.startswith("check_slvt: PASS")
                 or line.startswith("check_slvt: FAIL")]
        if not lines:
            fail(f"no verdict of the SLVT check in {args.slvt_log}")
        print()
        print("## SLVT check")
        for line in lines:
            print(line)
    print()


if __name__ == "__main__":
    main()
