#!/usr/bin/env python3
"""SRAM pin slack of two layouts."""

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^report_sram_pins: (SS|TT|FF)\s+(\w+)\s+(\w+)\s+(-?[\d.]+)\s+(setup|hold) ")


def read_slack(folder):
    """Read the slack of each corner, mode, pin group and side."""
    slacks = {}
    for corner in ("SS", "TT", "FF"):
        path = folder / f"sram_pins_{corner}.log"
        if not path.exists():
            sys.exit(f"compare_sram_pins: FAIL, {path} is missing")
        count = 0
        for line in path.read_text().splitlines():
            match = LINE.match(line)
            if not match:
                continue
            count += 1
            slacks[corner, match.group(2), match.group(3), match.group(5)] = float(match.group(4))
        if count == 0:
            sys.exit(f"compare_sram_pins: FAIL, no slack line in {path}")
    return slacks


def worst_over_modes(slacks):
    """Take the worst slack of each corner, pin group and side."""
    worst = {}
    for (corner, mode, group, side), slack in slacks.items():
        key = (corner, group, side)
        worst[key] = min(slack, worst.get(key, slack))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, type=pathlib.Path, help="folder of the base's sram_pins_*.log")
    parser.add_argument("--eco", required=True, type=pathlib.Path, help="folder of the changed layout's logs")
    parser.add_argument("--limit-ps", type=float, default=None,
                        help="fail where the changed layout's worst slack of a corner, pin group and side "
                             "is more than this below the base's")
    args = parser.parse_args()
    base_lines = read_slack(args.base)
    eco_lines = read_slack(args.eco)
    if sorted(base_lines) != sorted(eco_lines):
        sys.exit("compare_sram_pins: FAIL, the two layouts report other pin groups")
    base = worst_over_modes(base_lines)
    eco = worst_over_modes(eco_lines)

    # Find the largest change of any mode's line
    largest = max(abs(eco_lines[key] - base_lines[key]) for key in base_lines)
    where = max(base_lines, key=lambda key: abs(eco_lines[key] - base_lines[key]))

    # Print a table in the run records' format
    print(".. list-table:: Worst SRAM-pin slack over the modes, ps (base, changed)")
    print("   :header-rows: 1\n")
    print("   * - Corner\n     - Pins\n     - Setup\n     - Hold")
    for corner in ("SS", "TT", "FF"):
        for group in ("addr_in", "wd_in", "we_in", "ce_in", "rd_out"):
            cells = []
            for side in ("setup", "hold"):
                key = (corner, group, side)
                cells.append(f"{base[key]:.1f}, {eco[key]:.1f}")
            print(f"   * - {corner}\n     - ``{group}``\n     - {cells[0]}\n     - {cells[1]}")
    print(f"compare_sram_pins: largest change of any line {largest:.1f} ps, {' '.join(where)}", file=sys.stderr)

    # Judge the worst of each corner, pin group and side against the limit
    if args.limit_ps is not None:
        losses = {key: base[key] - eco[key] for key in base}
        key = max(losses, key=losses.get)
        if losses[key] > args.limit_ps:
            sys.exit(f"compare_sram_pins: FAIL, {' '.join(key)} is {losses[key]:.1f} ps below the base's "
                     f"({base[key]:.1f} to {eco[key]:.1f} ps), over {args.limit_ps:.1f} ps")
        print(f"compare_sram_pins: PASS, the largest loss is {max(losses[key], 0.0):.1f} ps ({' '.join(key)}), "
              f"within {args.limit_ps:.1f} ps")


if __name__ == "__main__":
    main()
