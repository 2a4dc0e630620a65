#!/usr/bin/env python3
"""Clock leaves before and after a change."""

import argparse
import pathlib
import sys


def read_table(path):
    """Read one leaf table by net name."""
    if not path.exists():
        sys.exit(f"compare_leaves: FAIL, {path} is missing")
    rows = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 11:
            sys.exit(f"compare_leaves: FAIL, unread line in {path}: {line}")
        net, driver = fields[0], fields[1]
        x, y, sinks, pin, wire, total, slew, early, late = (float(value) for value in fields[2:])
        rows[net] = {"driver": driver, "sinks": int(sinks), "pin": pin, "wire": wire, "total": total,
                     "slew": slew, "early": early, "late": late}
    if not rows:
        sys.exit(f"compare_leaves: FAIL, no leaf in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="folder of leaves_{base,eco}_CORNER.txt")
    args = parser.parse_args()

    # Read the six tables
    tables = {}
    for side in ("base", "eco"):
        for corner in ("SS", "TT", "FF"):
            tables[side, corner] = read_table(args.dir / f"leaves_{side}_{corner}.txt")
    nets = sorted(tables["eco", "TT"])
    for key, table in tables.items():
        if sorted(table) != nets:
            sys.exit(f"compare_leaves: FAIL, leaves_{key[0]}_{key[1]}.txt lists other leaves")

    # Print one line a leaf
    print("compare_leaves: leaf, sinks, capacitance at TT (fF), slew at TT (ps), "
          "insertion at SS and FF (ps, latest sink), base -> ECO")
    for net in nets:
        base, eco = tables["base", "TT"][net], tables["eco", "TT"][net]
        print(f"compare_leaves: {net} ({base['driver']}): sinks {base['sinks']} -> {eco['sinks']}, "
              f"{base['total']:.2f} -> {eco['total']:.2f} fF, slew {base['slew']:.1f} -> {eco['slew']:.1f}, "
              f"SS {tables['base', 'SS'][net]['late']:.1f} -> {tables['eco', 'SS'][net]['late']:.1f}, "
              f"FF {tables['base', 'FF'][net]['late']:.1f} -> {tables['eco', 'FF'][net]['late']:.1f}")


if __name__ == "__main__":
    main()
