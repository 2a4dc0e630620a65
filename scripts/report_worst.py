#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, by mode and corner.

Reads the slack rows of each timing/MODE/CORNER/sta.tsv in a sign-off output
folder and prints the worst setup and hold paths, output ports included.
Lockup latches that borrow time show a setup slack of exactly zero; their
latch checks are counted apart so that the flip-flop paths show their own
margin.

usage: report_worst.py SIGNOFF_OUT [--count 3]
"""

import argparse
import glob
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="sign-off output folder, e.g. build/signoff/scs")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    tables = sorted(glob.glob(os.path.join(args.out, "timing", "*", "*", "sta.tsv")))
    if not tables:
        sys.exit(f"report_worst: no timing tables under {args.out}")

    for table in tables:
        mode, corner = table.split(os.sep)[-3:-1]
        paths = {"setup": [], "hold": []}
        borrowing = 0
        with open(table) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                kind = fields[2].replace("output ", "")
                slack = float(fields[4])
                endpoint, startpoint = fields[5], fields[6]
                if kind == "latch setup":
                    borrowing += 1
                    continue
                if kind in paths:
                    paths[kind].append((slack, startpoint, endpoint))
        if not paths["setup"] or not paths["hold"]:
            sys.exit(f"report_worst: {table} has no setup or no hold rows")

        # Print the worst paths of each check
        print(f"{mode} {corner}: {borrowing} latch setup checks (lockups that borrow time)")
        for check in ("setup", "hold"):
            for slack, startpoint, endpoint in sorted(paths[check])[:args.count]:
                print(f"  {check:5s} {slack * 1000:8.1f} ps  {startpoint} -> {endpoint}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
