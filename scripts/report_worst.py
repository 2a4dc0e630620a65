#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, by mode and corner.

Reads the slack rows of each timing/MODE/CORNER/sta.tsv in a sign-off output
folder. Flip-flop and latch endpoints are reported apart: a lockup latch that
borrows time shows a setup slack of exactly zero, which would hide the
flip-flop paths' own margin. A latch endpoint is one that has a latch setup
row; its hold rows count as latch hold. Output ports count with the
flip-flops.

usage: report_worst.py SIGNOFF_OUT [--count 3] [--table]
"""

import argparse
import glob
import os
import sys


def read_table(table):
    """Return the slack rows of one mode and corner, split by endpoint kind."""
    rows = []
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"report_worst: unparsed slack row in {table}: {line.strip()}")
            rows.append((fields[2].replace("output ", ""), float(fields[4]) * 1000, fields[5], fields[6]))
    latches = {endpoint for kind, _, endpoint, _ in rows if kind == "latch setup"}
    paths = {"flop setup": [], "flop hold": [], "latch setup": [], "latch hold": []}
    for kind, slack, endpoint, startpoint in rows:
        if kind == "latch setup":
            paths["latch setup"].append((slack, startpoint, endpoint))
        elif kind == "hold" and endpoint in latches:
            paths["latch hold"].append((slack, startpoint, endpoint))
        elif kind in ("setup", "hold"):
            paths[f"flop {kind}"].append((slack, startpoint, endpoint))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="sign-off output folder, e.g. build/signoff/scs")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--table", action="store_true", help="print only the summary table")
    args = parser.parse_args()

    tables = sorted(glob.glob(os.path.join(args.out, "timing", "*", "*", "sta.tsv")))
    if not tables:
        sys.exit(f"report_worst: no timing tables under {args.out}")

    # Read every mode and corner; a table without flip-flop checks is unread
    summary = []
    for table in tables:
        mode, corner = table.split(os.sep)[-3:-1]
        paths = read_table(table)
        if not paths["flop setup"] or not paths["flop hold"]:
            sys.exit(f"report_worst: {table} has no flip-flop setup or hold rows")
        summary.append((mode, corner, paths))
        if args.table:
            continue
        print(f"{mode} {corner}: {len(paths['latch setup'])} latch endpoints")
        for check in ("flop setup", "flop hold", "latch hold"):
            for slack, startpoint, endpoint in sorted(paths[check])[:args.count]:
                print(f"  {check:10s} {slack:8.1f} ps  {startpoint} -> {endpoint}")

    # Print the worst slack of each kind, flip-flops and latches apart
    print(f"{'mode':8s} {'corner':6s} {'flop setup':>10s} {'flop hold':>10s} {'latches':>7s} "
          f"{'latch setup':>11s} {'latch hold':>10s}  (ps)")
    for mode, corner, paths in summary:
        worst = {check: (f"{min(paths[check])[0]:.1f}" if paths[check] else "none") for check in paths}
        print(f"{mode:8s} {corner:6s} {worst['flop setup']:>10s} {worst['flop hold']:>10s} "
              f"{len(paths['latch setup']):7d} {worst['latch setup']:>11s} {worst['latch hold']:>10s}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
