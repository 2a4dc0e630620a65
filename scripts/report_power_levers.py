#!/usr/bin/env python3
"""Power that each recovery lever gained, from two power reports and the stage report.

The power reports are sign-off's power/instances.tsv of the layout before and
after the recovery. The stage report (power.rpt of the recovery stage) lists
each resized cell with its old and new master and each removed cell. A
lever's own figure is the change of its cells' power; a smaller input pin
also lowers the switching power of the net that drives it, which the report
counts at the driver, so the change of the unchanged cells is given apart.
"""

import argparse
import re
import sys

from report_power_classes import Failure, read_power

NAME = "report_power_levers"
RESIZED = re.compile(r"^resized (\S+) (\S+) (\S+)$")
REMOVED = re.compile(r"^removed (\S+) (\S+)$")
HOLD = re.compile(r"^hold[0-9]+$")
# Fill and taps draw nothing, and the fill is placed anew after the changes
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LEVERS = ("downsizing", "smaller hold cells", "repair buffer removal")


def fail(message):
    raise Failure(message)


def read_stage(path):
    """Read the changed cells of the stage report, each with its lever."""
    changes = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or "ENDED" not in lines[0]:
        fail(f"{path}: the stage report does not say that the stage ended")
    for line in lines[1:]:
        match = RESIZED.match(line)
        if match:
            name, old, new = match.groups()
            name = name.replace("\\", "")
            lever = "smaller hold cells" if HOLD.match(name) else "downsizing"
            changes[name] = (lever, old, new)
            continue
        match = REMOVED.match(line)
        if match:
            changes[match.group(1).replace("\\", "")] = ("repair buffer removal", match.group(2), None)
    if not changes:
        fail(f"{path}: no resized or removed cell")
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="power/instances.tsv of the layout before the recovery")
    parser.add_argument("after", help="power/instances.tsv of the recovered layout")
    parser.add_argument("stage", help="the recovery stage's report")
    args = parser.parse_args()
    try:
        before = read_power(args.before)
        after = read_power(args.after)
        changes = read_stage(args.stage)
        for name, (lever, old, new) in changes.items():
            if name not in before:
                fail(f"{name} of the stage report is not in {args.before}")
            if before[name]["cell"] != old:
                fail(f"{name} is a {before[name]['cell']} in {args.before}, the stage report says {old}")
            if new is None and name in after:
                fail(f"{name} is removed in the stage report but in {args.after}")
            if new is not None and (name not in after or after[name]["cell"] != new):
                fail(f"{name} is not a {new} in {args.after}")
        for name, row in after.items():
            if name not in before and not PHYSICAL.match(row["cell"]):
                fail(f"{name} of {args.after} is not in {args.before}")
    except Failure as error:
        print(f"{NAME}: FAIL, {error}")
        return 1

    print(f"{NAME}: power at TT in mW, before and after, and the change")
    print(f"{'lever':24} {'cells':>7} {'before':>9} {'after':>9} {'change':>9}")
    own = 0.0
    for lever in LEVERS:
        names = [name for name, change in changes.items() if change[0] == lever]
        old = sum(before[name]["total"] for name in names) * 1e3
        new = sum(after[name]["total"] for name in names if name in after) * 1e3
        own += new - old
        print(f"{lever:24} {len(names):7d} {old:9.3f} {new:9.3f} {new - old:9.3f}")
    others = [name for name in before if name not in changes and not PHYSICAL.match(before[name]["cell"])]
    old = sum(before[name]["total"] for name in others) * 1e3
    new = sum(after[name]["total"] for name in others) * 1e3
    print(f"{'unchanged cells':24} {len(others):7d} {old:9.3f} {new:9.3f} {new - old:9.3f}")
    total_before = sum(row["total"] for row in before.values()) * 1e3
    total_after = sum(row["total"] for row in after.values()) * 1e3
    print(f"{'all instances':24} {len(before):7d} {total_before:9.3f} {total_after:9.3f} {total_after - total_before:9.3f}")
    print(f"{NAME}: the levers' own change is {own:.3f} mW; the unchanged cells' change is mostly "
          f"the switching power of nets whose loads got smaller pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
