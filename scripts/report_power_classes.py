#!/usr/bin/env python3
"""Logic power by class, with what each recovery lever can reach."""

import argparse
import csv
import glob
import gzip
import math
import os
import re
import statistics
import sys

NAME = "report_power_classes"
CLASSES = ("flop_x1", "flop_above_x1", "latch", "clock_tree", "clock_gate",
           "hold_buffer", "repair_buffer", "inverter", "other")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def note(message):
    print(f"{NAME}: {message}", flush=True)


def read_power(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != POWER_HEADER:
            fail(f"{path}: header is {header}, expected {POWER_HEADER}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields, expected 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: a power is no number: {fields}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path} line {number}: a power is not finite")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path} line {number}: parts do not add up to the total")
            if fields[0] in rows:
                fail(f"{path} line {number}: {fields[0]} appears twice")
            rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_slack(path):
    cells, macros, physical = {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "cell" and len(fields) == 7:
                name, master, slack, klass, smallest, port = fields[1:]
                if klass not in CLASSES:
                    fail(f"{path} line {number}: unknown class {klass}")
                if slack == "none":
                    value = None
                else:
                    try:
                        value = float(slack)
                    except ValueError:
                        fail(f"{path} line {number}: slack {slack} is no number")
                if name in cells:
                    fail(f"{path} line {number}: {name} appears twice")
                cells[name] = {"master": master, "slack": value, "class": klass,
                               "smallest": None if smallest == "-" else smallest, "port": port == "port"}
            elif kind == "macro" and len(fields) == 3:
                macros[fields[1]] = fields[2]
            elif kind == "physical" and len(fields) == 3 and fields[2].isdigit():
                physical[fields[1]] = int(fields[2])
            else:
                fail(f"{path} line {number}: unread line: {line.rstrip()}")
    if not cells:
        fail(f"{path}: no cell")
    return cells, macros, physical


def read_loads(path, cells):
    inputs, outputs = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "in" and len(fields) == 7:
                    record = (fields[2], fields[3], fields[4], float(fields[5]), float(fields[6]))
                    inputs.setdefault(fields[1], []).append(record)
                elif fields[0] == "out" and len(fields) == 4:
                    outputs.setdefault(fields[1], []).append((fields[2], float(fields[3])))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number}: unread line: {line.rstrip()}")
            if fields[1] not in cells:
                fail(f"{path} line {number}: {fields[1]} is not in the slack file")
    return inputs, outputs


def find_group(text, start):
    """Return the end of the group whose opening brace is at start."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    fail("Liberty group without its closing brace")


def groups(text, keyword):
    """Yield (name, body) for each group of one kind in a piece of Liberty."""
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text):
        end = find_group(text, match.end() - 1)
        yield match.group(1), text[match.end():end - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", text)]


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = 1
    while index < len(points) - 1 and points[index] < x:
        index += 1
    x0, x1 = points[index - 1], points[index]
    y0, y1 = values[index - 1], values[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Liberty:
    """Internal energy and pin capacitance of the masters at one corner."""

    def __init__(self, files, wanted):
        self.cells = {}
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            templates = {}
            for name, body in groups(text, "power_lut_template"):
                templates[name] = re.findall(r"variable_\d\s*:\s*(\w+)", body)
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                if match.group(1) in wanted and match.group(1) not in self.cells:
                    end = find_group(text, match.end() - 1)
                    self.cells[match.group(1)] = self.read_cell(text[match.end():end - 1], templates)
        missing = sorted(set(wanted) - set(self.cells))
        if missing:
            fail(f"no TT Liberty view of {', '.join(missing[:5])}")

    @staticmethod
    def read_cell(body, templates):
        cell = {"pins": {}, "tables": [], "load_tables": {}}
        for pin, pin_body in groups(body, "pin"):
            direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
            capacitance = re.search(r"(?<![\w])capacitance\s*:\s*([-+.\deE]+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            cell["pins"][pin] = {"direction": direction.group(1) if direction else "",
                                 "capacitance": float(capacitance.group(1)) if capacitance else 0.0,
                                 "function": function.group(1) if function else ""}
            for _, power_body in groups(pin_body, "internal_power"):
                for kind in ("rise_power", "fall_power", "power"):
                    for template, table in groups(power_body, kind):
                        values = re.search(r"\bvalues\s*\(([^)]*)\)", table)
                        if not values:
                            continue
                        values = numbers(values.group(1))
                        cell["tables"].append(statistics.fmean(values))
                        variables = templates.get(template, [])
                        if "total_output_net_capacitance" not in variables or len(variables) != 2:
                            continue
                        index = {key: numbers(found) for key, found in
                                 re.findall(r"\b(index_\d)\s*\(\s*\"([^\"]*)\"", table)}
                        load_axis = variables.index("total_output_net_capacitance")
                        first, second = index.get("index_1", []), index.get("index_2", [])
                        if len(first) * len(second) != len(values):
                            continue
                        grid = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
                        if load_axis == 1:
                            loads, rows = second, grid
                        else:
                            loads, rows = first, [list(column) for column in zip(*grid)]
                        cell["load_tables"].setdefault(pin, []).append((loads, rows))
        cell["energy"] = statistics.fmean(cell["tables"]) if cell["tables"] else None
        return cell

    def energy_ratio(self, small, large):
        small_energy, large_energy = self.cells[small]["energy"], self.cells[large]["energy"]
        if not small_energy or not large_energy:
            fail(f"no internal power tables in {small} or {large}")
        return small_energy / large_energy

    def output_energy_ratio(self, small, large):
        means = []
        for master in (small, large):
            values = [value for tables in self.cells[master]["load_tables"].values()
                      for _, rows in tables for row in rows for value in row]
            if not values:
                fail(f"no output internal power tables in {master}")
            means.append(statistics.fmean(values))
        return means[0] / means[1]

    def capacitance_ratio(self, small, large, pin):
        try:
            small_cap = self.cells[small]["pins"][pin]["capacitance"]
            large_cap = self.cells[large]["pins"][pin]["capacitance"]
        except KeyError:
            fail(f"pin {pin} is missing from {small} or {large}")
        return small_cap / large_cap if large_cap > 0 else 1.0

    def load_energy(self, master, pin, load):
        """Mean internal energy of an output pin at a load, over the slew axis."""
        tables = self.cells[master]["load_tables"].get(pin)
        if not tables:
            return None
        return statistics.fmean(statistics.fmean(interpolate(loads, row, load) for row in rows)
                                for loads, rows in tables)

    def is_inverting_buffer(self, master):
        outputs = [pin for pin in self.cells[master]["pins"].values() if pin["direction"] == "output"]
        return any(pin["function"].strip().startswith("!") for pin in outputs)


def liberty_files(lib_dir):
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no TT Liberty of {group} {flavour} in {lib_dir}")
            files.append(found[0])
    return files


def milliwatts(watts):
    return watts * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="instances.tsv of the sign-off power report")
    parser.add_argument("slack", help="cell slack file of report_cell_slack.tcl")
    parser.add_argument("--loads", help="its loads file, default SLACK with the suffix .loads")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--floor-ps", type=float, default=20.0, help="setup slack to keep at SS, ps")
    parser.add_argument("--margin-ps", type=float, default=10.0, help="margin above the floor, ps")
    args = parser.parse_args()
    loads_path = args.loads or os.path.splitext(args.slack)[0] + ".loads"
    threshold = args.floor_ps + args.margin_ps

    # Read the three files
    power = read_power(args.power)
    note(f"{len(power)} instances in {args.power}")
    cells, macros, physical = read_slack(args.slack)
    note(f"{len(cells)} cells, {len(macros)} macros, {sum(physical.values())} fill, decap and tap cells"
         f" in {args.slack}")
    inputs, outputs = read_loads(loads_path, cells)
    note(f"{sum(map(len, inputs.values()))} input and {sum(map(len, outputs.values()))} output pins"
         f" in {loads_path}")

    # Join the slack file with the power report
    for name, cell in cells.items():
        if name not in power:
            fail(f"{name} of the slack file is missing from {args.power}")
        if power[name]["cell"] != cell["master"]:
            fail(f"{name} is {cell['master']} in the slack file but {power[name]['cell']} in {args.power}")
    seen_physical = {}
    for name, row in power.items():
        if name in cells:
            continue
        if name in macros:
            if macros[name] != row["cell"]:
                fail(f"macro {name} is {macros[name]} in the slack file but {row['cell']} in {args.power}")
            continue
        if row["cell"] not in physical:
            fail(f"{name} ({row['cell']}) of {args.power} is missing from the slack file")
        if row["total"] != 0.0:
            fail(f"fill or decap cell {name} has {row['total']} W")
        seen_physical[row["cell"]] = seen_physical.get(row["cell"], 0) + 1
    for name in macros:
        if name not in power:
            fail(f"macro {name} of the slack file is missing from {args.power}")
    if seen_physical != physical:
        fail(f"fill, decap and tap counts differ: {args.power} {seen_physical}, slack file {physical}")
    block_total = sum(row["total"] for row in power.values())
    macro_total = sum(power[name]["total"] for name in macros)
    logic_total = block_total - macro_total

    # Sum the classes
    def summary(names):
        slacks = sorted(cells[name]["slack"] for name in names if cells[name]["slack"] is not None)
        met = [name for name in names if cells[name]["slack"] is not None and cells[name]["slack"] >= threshold]
        return {
            "count": len(names),
            "internal": sum(power[name]["internal"] for name in names),
            "switching": sum(power[name]["switching"] for name in names),
            "leakage": sum(power[name]["leakage"] for name in names),
            "total": sum(power[name]["total"] for name in names),
            "worst": slacks[0] if slacks else None,
            "median": statistics.median(slacks) if slacks else None,
            "untimed": len(names) - len(slacks),
            "met": len(met),
            "met_total": sum(power[name]["total"] for name in met),
            "above": sum(1 for name in names if cells[name]["smallest"]),
            "above_total": sum(power[name]["total"] for name in names if cells[name]["smallest"]),
        }

    members = {klass: [name for name, cell in cells.items() if cell["class"] == klass] for klass in CLASSES}
    rows = [(klass, summary(members[klass])) for klass in CLASSES]
    above = summary([name for name, cell in cells.items() if cell["smallest"]])
    logic = summary(list(cells))
    class_count = sum(row["count"] for _, row in rows)
    class_total = sum(row["total"] for _, row in rows)
    if class_count != len(cells) or abs(class_total - logic_total) > 1e-9:
        fail(f"classes add up to {class_count} cells and {milliwatts(class_total):.6f} mW,"
             f" the logic has {len(cells)} cells and {milliwatts(logic_total):.6f} mW")

    # Print the table
    def slack_text(value):
        return "-" if value is None else f"{value:.1f}"

    print()
    print("Logic power at TT on the workload window, setup slack at SS over the four modes")
    print(f"{'class':24s} {'cells':>6s} {'int mW':>8s} {'sw mW':>8s} {'tot mW':>8s}"
          f" {'worst ps':>9s} {'median ps':>9s} {'untimed':>7s} {'>=' + format(threshold, 'g') + ' ps':>8s}"
          f" {'its mW':>8s} {'above':>6s} {'its mW':>8s}")
    for label, row in rows + [("above the smallest drive", above), ("logic total", logic)]:
        if label == "above the smallest drive":
            print("-" * 121)
        print(f"{label:24s} {row['count']:6d} {milliwatts(row['internal']):8.3f} {milliwatts(row['switching']):8.3f}"
              f" {milliwatts(row['total']):8.3f} {slack_text(row['worst']):>9s} {slack_text(row['median']):>9s}"
              f" {row['untimed']:7d} {row['met']:8d} {milliwatts(row['met_total']):8.3f}"
              f" {row['above']:6d} {milliwatts(row['above_total']):8.3f}")
    print(f"{'SRAM macros (fixed)':24s} {len(macros):6d} {'':8s} {'':8s} {milliwatts(macro_total):8.3f}")
    print(f"{'block':24s} {len(cells) + len(macros):6d} {'':8s} {'':8s} {milliwatts(block_total):8.3f}")
    print(f"Logic leakage {milliwatts(logic['leakage']):.3f} mW is in the totals. Untimed cells have no"
          f" setup path through an output pin (clock nets, constants) and never count as having slack.")
    print(f"The slack column counts cells with at least {args.floor_ps:g} ps plus a margin of"
          f" {args.margin_ps:g} ps. The last two columns count cells above the smallest drive of their family.")

    # Read the Liberty views that the levers need
    wanted = {cell["master"] for cell in cells.values()} | {cell["smallest"] for cell in cells.values()
                                                           if cell["smallest"]}
    files = liberty_files(args.lib_dir)
    note(f"reading {len(wanted)} masters from {len(files)} TT Liberty files in {args.lib_dir}")
    liberty = Liberty(files, wanted)

    # Split each driver's switching power over its output nets by capacitance
    def net_switching(driver, pin):
        if driver not in power or driver not in outputs:
            return 0.0
        total_load = sum(load for _, load in outputs[driver])
        load = next((load for name, load in outputs[driver] if name == pin), 0.0)
        return power[driver]["switching"] * load / total_load if total_load > 0 else 0.0

    def input_share(name, pin_name):
        record = next((record for record in inputs.get(name, []) if record[0] == pin_name), None)
        if record is None:
            fail(f"no load record for {name}/{pin_name}")
        pin, driver, driver_pin, pin_load, net_load = record
        if driver in ("port", "-") or net_load <= 0:
            return record, 0.0
        return record, net_switching(driver, driver_pin) * pin_load / net_load

    def downsize_saving(name, ratio=None):
        cell = cells[name]
        large, small = cell["master"], cell["smallest"]
        ratio = liberty.energy_ratio(small, large) if ratio is None else ratio(small, large)
        saving = power[name]["internal"] * (1.0 - ratio)
        for record in inputs.get(name, []):
            _, share = input_share(name, record[0])
            saving += share * (1.0 - liberty.capacitance_ratio(small, large, record[0]))
        return saving

    def removal_saving(name):
        records = inputs.get(name, [])
        if len(records) != 1 or name not in outputs:
            fail(f"buffer {name} has {len(records)} input records, expected 1")
        record, share = input_share(name, records[0][0])
        _, driver, driver_pin, pin_load, net_load = record
        added = 0.0
        if driver in power and driver in cells and driver in outputs:
            new_load = net_load - pin_load + sum(load for _, load in outputs[name])
            before = liberty.load_energy(cells[driver]["master"], driver_pin, net_load)
            after = liberty.load_energy(cells[driver]["master"], driver_pin, new_load)
            if before and after:
                total_load = sum(load for _, load in outputs[driver])
                weight = net_load / total_load if total_load > 0 else 1.0
                added = power[driver]["internal"] * weight * (after / before - 1.0)
        return power[name]["internal"] + power[name]["leakage"] + share - added

    def lever(label, names, estimate):
        savings = [estimate(name) for name in names]
        total = sum(value for value in savings if value > 0)
        idle = sum(1 for value in savings if value == 0)
        loss = sum(1 for value in savings if value < 0)
        print(f"  {label}: {len(savings) - idle - loss} cells, {milliwatts(total):.3f} mW"
              f" (left out: {idle} idle at the workload, {loss} that would use more)")
        return total

    def slack_met(name):
        return cells[name]["slack"] is not None and cells[name]["slack"] >= threshold

    downsize = [name for name, cell in cells.items()
                if cell["smallest"] and cell["class"] in ("flop_above_x1", "latch", "inverter", "other")
                and slack_met(name)]
    removable = [name for name, cell in cells.items()
                 if cell["class"] == "repair_buffer" and not cell["port"]
                 and not liberty.is_inverting_buffer(cell["master"]) and slack_met(name)]
    hold = [name for name, cell in cells.items()
            if cell["class"] == "hold_buffer" and cell["smallest"] and slack_met(name)]

    # Estimate each lever
    print()
    print(f"Recovery estimates, counting only cells with setup slack at SS of at least {threshold:g} ps")
    print("Downsizing to the smallest drive of the same function and flavour: the cell's internal power"
          " scales by the ratio of the masters' mean internal_power table values at TT, and each input"
          " pin's share of its driver's switching power (pin over net capacitance, the driver's"
          " switching split over its output nets by capacitance) scales by the ratio of the pins'"
          " capacitance. Flip-flops above x1, latches, inverters and other logic are counted; clock"
          " tree cells and clock gates carry no data slack and are left out.")
    downsize_total = lever("downsizing", downsize, downsize_saving)
    for klass in ("flop_above_x1", "latch", "inverter", "other"):
        lever(f"  of which {klass}", [name for name in downsize if cells[name]["class"] == klass], downsize_saving)
    flops = [name for name in downsize if cells[name]["class"] == "flop_above_x1"]
    print("    A flip-flop's mean is mostly its clock and data pins' tables, which hardly change with"
          " the drive. With the ratio of its output pin's tables alone, an upper bound not counted in the"
          " sum, the flip-flops give:")
    lever("flip-flops above x1, output stage's ratio", flops,
          lambda name: downsize_saving(name, liberty.output_energy_ratio))
    print("Removing repair buffers: the buffer's internal and leakage power and its input pin's share"
          " of the driver's switching power are saved, less the rise of the driver's internal power"
          " when it takes the buffer's load (its output pin's internal_power tables at TT, averaged"
          " over input slew and read at the old and new net capacitance). Its load's switching power"
          " moves to the driver and is not saved. Inverting repair cells (pairs) and port buffers,"
          " which sign-off wants on every switching port, are left out.")
    removal_total = lever("removing repair buffers", removable, removal_saving)
    ports = [name for name, cell in cells.items() if cell["class"] == "repair_buffer" and cell["port"]]
    inverting = [name for name, cell in cells.items() if cell["class"] == "repair_buffer"
                 and liberty.is_inverting_buffer(cell["master"])]
    print(f"    left out: {len(ports)} port buffers, {milliwatts(sum(power[n]['total'] for n in ports)):.3f} mW;"
          f" {len(inverting)} inverting repair cells, {milliwatts(sum(power[n]['total'] for n in inverting)):.3f} mW")
    print("Smaller hold cells: the downsizing rule on hold buffers above the smallest drive of their"
          " family. Hold at FF and SS is not checked here.")
    hold_masters = {}
    for name in members["hold_buffer"]:
        hold_masters[cells[name]["master"]] = hold_masters.get(cells[name]["master"], 0) + 1
    print("    hold buffers by master: " + ", ".join(f"{master} {count}" for master, count in sorted(hold_masters.items())))
    hold_total = lever("smaller hold cells", hold, downsize_saving)
    print(f"  sum of the levers: {milliwatts(downsize_total + removal_total + hold_total):.3f} mW"
          f" of {milliwatts(logic_total):.3f} mW in the logic")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"{NAME}: FAIL, {failure}", flush=True)
        sys.exit(1)
    except (OSError, EOFError) as error:
        print(f"{NAME}: FAIL, {error}", flush=True)
        sys.exit(1)
