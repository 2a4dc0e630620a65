#!/usr/bin/env python3
"""Reset arcs of two sets of timing models, judged."""

import argparse
import fnmatch
import pathlib
import re
import sys

MODELS = ("scs_SS", "scs_TT", "scs_FF", "scs_shift_SS", "scs_shift_TT", "scs_shift_FF")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?$")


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
            table_body, _ = group_body(arc, table.start())
            values = re.search(r"values\s*\(([^)]*)\)", table_body)
            if not values:
                fail(f"table {name} of {pin} in {path} has no values")
            entries = [entry.strip() for entry in re.split(r'[",\\\s]+', values.group(1)) if entry.strip()]
            if not entries or not all(NUMBER.match(entry) for entry in entries):
                fail(f"unread table {name} of {pin} in {path}")
            key = (related.group(1).strip(), kind.group(1).strip(), name)
            arcs[key] = [float(entry) * scale for entry in entries]
    if not arcs:
        fail(f"pin {pin} has no arc in {path}")
    return arcs


def sdc_lines(path, seen):
    """Give the commands of an SDC and of the files beside it that it sources."""
    if not path.exists():
        fail(f"{path} is missing")
    if path in seen:
        return
    seen.add(path)
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        sibling = re.match(r"source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]", line)
        if sibling:
            yield from sdc_lines(path.parent / sibling.group(1), seen)
        else:
            yield line


def read_budget(path, pin):
    """Read the clocks, setup uncertainties and the pin's late input delay of a mode's SDC."""
    variables, clocks, uncertainty, delay = {}, {}, {}, None
    for line in sdc_lines(path, set()):
        for name in sorted(variables, key=len, reverse=True):
            line = line.replace(f"${name}", variables[name])
        setting = re.match(r"set\s+(\w+)\s+(\S+)$", line)
        reference = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$", line)
        if setting and NUMBER.match(setting.group(2)):
            variables[setting.group(1)] = setting.group(2)
        elif reference:
            variables[reference.group(1)] = f"-clock {reference.group(2)}"
        elif line.startswith("create_clock"):
            name = re.search(r"-name\s+(\w+)", line)
            period = re.search(r"-period\s+(\S+)", line)
            port = re.search(r"get_ports\s+\{?(\w+)", line)
            if not (name and period and port and NUMBER.match(period.group(1))):
                fail(f"unread clock in {path}: {line}")
            clocks[name.group(1)] = (float(period.group(1)), port.group(1))
        elif line.startswith("set_clock_uncertainty") and "-setup" in line:
            value = re.search(r"-setup\s+(\S+)", line)
            target = re.search(r"get_clocks\s+\{?(\w+)", line)
            if not NUMBER.match(value.group(1)) or not ("all_clocks" in line or target):
                fail(f"unread uncertainty in {path}: {line}")
            uncertainty["*" if "all_clocks" in line else target.group(1)] = float(value.group(1))
        elif line.startswith("set_input_delay") and "-max" in line and "-clock_fall" not in line:
            ports = re.search(r"get_ports\s+\{([^}]*)\}|get_ports\s+(\S+?)\]", line)
            patterns = (ports.group(1) or ports.group(2)).split() if ports else []
            if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                clock = re.search(r"-clock\s+(\w+)", line)
                value = re.search(r"-max\s+(\S+)", line)
                if not clock or not NUMBER.match(value.group(1)):
                    fail(f"unread input delay in {path}: {line}")
                delay = (clock.group(1), float(value.group(1)))
    if delay is None:
        fail(f"no late input delay of {pin} in {path}")
    clock, value = delay
    if clock not in clocks:
        fail(f"no clock {clock} in {path}")
    setup = uncertainty.get(clock, uncertainty.get("*"))
    if setup is None:
        fail(f"no setup uncertainty of {clock} in {path}")
    period, port = clocks[clock]
    return {"clock": clock, "port": port, "period": period, "delay": value, "uncertainty": setup,
            "bound": period - value - setup}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, type=pathlib.Path, help="the base's views folder")
    parser.add_argument("--eco", required=True, type=pathlib.Path, help="the changed layout's views folder")
    parser.add_argument("--pins", nargs="+", required=True, help="pins whose arcs are compared")
    parser.add_argument("--limit-ps", type=float, default=1.0, help="largest change of any table value")
    parser.add_argument("--shift-sdc", type=pathlib.Path, help="the shift mode's constraints")
    parser.add_argument("--budget-pins", nargs="*", default=[],
                        help="pins whose setup arcs in the shift models are bounded by their shift budget")
    args = parser.parse_args()
    if args.budget_pins and not args.shift_sdc:
        fail("--budget-pins needs --shift-sdc")

    # Read each budget from the shift constraints
    budgets = {}
    for pin in args.budget_pins:
        budget = read_budget(args.shift_sdc, pin)
        budgets[pin] = budget
        print(f"compare_model_arcs: shift budget of {pin} from {args.shift_sdc}: period {budget['period']:.1f} ps "
              f"less input delay {budget['delay']:.1f} ps and setup uncertainty {budget['uncertainty']:.1f} ps "
              f"on {budget['clock']}, setup arcs up to {budget['bound']:.1f} ps")

    # Compare every arc
    faults = []
    banded = bounded = 0
    for model in MODELS:
        for pin in args.pins:
            base = read_arcs(args.base / f"{model}.lib", pin)
            eco = read_arcs(args.eco / f"{model}.lib", pin)
            if sorted(base) != sorted(eco):
                faults.append(f"{model} {pin}: the arcs differ, {sorted(set(base) ^ set(eco))}")
                continue
            budget = budgets.get(pin) if model.startswith("scs_shift_") else None
            if budget and not any(key[1].startswith("setup") for key in eco):
                fail(f"{model} {pin} has no setup arc")
            for key in sorted(base):
                related, kind, table = key
                label = f"{model} {pin} {kind} to {related} {table}"
                if len(base[key]) != len(eco[key]):
                    faults.append(f"{label}: the tables differ in size")
                    continue
                span = (f"{min(base[key]):.1f} to {max(base[key]):.1f} ps -> "
                        f"{min(eco[key]):.1f} to {max(eco[key]):.1f} ps")

                # Bound a shift setup arc by the budget
                # The arc is the worst over every endpoint that the pin
                # reaches, so a smaller arc is never a hazard.
                if budget and kind.startswith("setup"):
                    if related != budget["port"]:
                        fail(f"{label}: related pin is not {budget['port']}, the pin of {budget['clock']}")
                    bounded += 1
                    largest = max(eco[key])
                    print(f"compare_model_arcs: {label}: {span}, largest {largest:.1f} ps, "
                          f"bound {budget['bound']:.1f} ps")
                    if largest > budget["bound"]:
                        faults.append(f"{label} reaches {largest:.1f} ps, over the shift budget's "
                                      f"{budget['bound']:.1f} ps")
                    continue

                # Hold every other arc within the band
                banded += 1
                change = max(abs(a - b) for a, b in zip(base[key], eco[key]))
                print(f"compare_model_arcs: {label}: {span}, largest change {change:.1f} ps, "
                      f"limit {args.limit_ps:.1f} ps")
                if change > args.limit_ps:
                    faults.append(f"{label} moved {change:.1f} ps, over {args.limit_ps:.1f} ps")

    # Give the verdict
    for fault in faults:
        print(f"compare_model_arcs: FAIL, {fault}")
    if faults:
        sys.exit(1)
    print(f"compare_model_arcs: PASS, {banded} tables within {args.limit_ps:.1f} ps of the base, "
          f"{bounded} shift setup tables within their budget")


if __name__ == "__main__":
    main()
