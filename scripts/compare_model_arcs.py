#!/usr/bin/env python3
"""A port's arcs in two sets of timing models, judged.

Compares every timing arc of the named pins between the base's models and a
changed layout's (scs_CORNER.lib and scs_shift_CORNER.lib in each folder):
the same arcs must be there, and no table value may move by more than the
limit. One line is printed for each model, pin and arc. It fails on a
missing model, pin or arc, an unread table, or a value past the limit.
"""

import argparse
import pathlib
import re
import sys


def fail(text):
    """Stop with a failure line."""
    print(f"compare_model_arcs: FAIL, {text}")
    sys.exit(1)


def group_body(text, start):
    """Give the text inside the braces that open at or after start, and its end."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index], index + 1
    fail("unbalanced braces")
    return "", 0


def time_scale(text, path):
    """Give the factor from the model's time unit to ps."""
    match = re.search(r'time_unit\s*:\s*"?1(ns|ps)"?', text)
    if not match:
        fail(f"no time unit in {path}")
    return 1000.0 if match.group(1) == "ns" else 1.0


def read_arcs(path, pin):
    """Read one pin's arcs: {(related pin, timing type, table): [values in ps]}."""
    if not path.exists():
        fail(f"{path} is missing")
    text = path.read_text()
    scale = time_scale(text, path)
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)', text)
    if not match:
        fail(f"no pin {pin} in {path}")
    body, _ = group_body(text, match.end())
    arcs = {}
    position = 0
    while True:
        timing = re.compile(r"\btiming\s*\(\s*\)").search(body, position)
        if not timing:
            break
        arc, position = group_body(body, timing.end())
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', arc)
        kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?\s*;", arc)
        if not related or not kind:
            fail(f"an arc of {pin} in {path} has no related pin or type")
        for table in re.finditer(r"\b(\w+)\s*\([^)]*\)\s*\{", arc):
            name = table.group(1)
            if name in ("timing",):
                continue
            table_body, _ = group_body(arc, table.start())
            values = re.search(r"values\s*\(([^)]*)\)", table_body)
            if not values:
                continue
            numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values.group(1))
            if not numbers:
                fail(f"unread table {name} of {pin} in {path}")
            key = (related.group(1).strip(), kind.group(1).strip(), name)
            arcs[key] = [float(number) * scale for number in numbers]
    if not arcs:
        fail(f"pin {pin} has no arc in {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, type=pathlib.Path, help="the base's views folder")
    parser.add_argument("--eco", required=True, type=pathlib.Path, help="the changed layout's views folder")
    parser.add_argument("--pins", nargs="+", required=True, help="pins whose arcs are compared")
    parser.add_argument("--limit-ps", type=float, default=1.0, help="largest change of any table value")
    args = parser.parse_args()

    faults = []
    count = 0
    for model in ("scs_SS", "scs_TT", "scs_FF", "scs_shift_SS", "scs_shift_TT", "scs_shift_FF"):
        for pin in args.pins:
            base = read_arcs(args.base / f"{model}.lib", pin)
            eco = read_arcs(args.eco / f"{model}.lib", pin)
            if sorted(base) != sorted(eco):
                faults.append(f"{model} {pin}: the arcs differ, {sorted(set(base) ^ set(eco))}")
                continue
            for key in sorted(base):
                if len(base[key]) != len(eco[key]):
                    faults.append(f"{model} {pin} {' '.join(key)}: the tables differ in size")
                    continue
                change = max(abs(a - b) for a, b in zip(base[key], eco[key]))
                count += 1
                print(f"compare_model_arcs: {model} {pin} {key[1]} to {key[0]} {key[2]}: "
                      f"{min(base[key]):.1f} to {max(base[key]):.1f} ps -> "
                      f"{min(eco[key]):.1f} to {max(eco[key]):.1f} ps, largest change {change:.1f} ps")
                if change > args.limit_ps:
                    faults.append(f"{model} {pin} {key[1]} to {key[0]} {key[2]} moved {change:.1f} ps, "
                                  f"over {args.limit_ps:.1f} ps")
    for fault in faults:
        print(f"compare_model_arcs: FAIL, {fault}")
    if faults:
        sys.exit(1)
    print(f"compare_model_arcs: PASS, {count} tables within {args.limit_ps:.1f} ps")


if __name__ == "__main__":
    main()
