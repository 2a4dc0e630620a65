#!/usr/bin/env python3
"""Read-back of the scs scan pattern STIL"""

import argparse
import itertools
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_patterns  # noqa: E402
import stil_read  # noqa: E402

EXPECT = {"0": "L", "1": "H", "X": "X"}
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTER = ("INV", "CKINV")
LATCH = re.compile(r"D[LH]L")
GATE = re.compile(r"(N?AND|N?OR)2")
SHOWN = 12


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist", default="build/level_force/pnr/final.v")
    parser.add_argument("--chains", default="build/level_force/views/scs_scan_chains.txt")
    parser.add_argument("--patterns", required=True, help="the grading's pattern file")
    parser.add_argument("--report", required=True, help="grading report with a 'patterns N' line")
    return parser.parse_args()


class Results:
    def __init__(self):
        self.failures = []

    def __call__(self, passed, message):
        print(f"check_stil: {'PASS' if passed else 'FAIL'} {message}", flush=True)
        if not passed:
            self.failures.append(message)


def reported_patterns(path):
    counts = [line.split() for line in open(path) if line.split()[:1] == ["patterns"]]
    if len(counts) != 1 or len(counts[0]) != 2 or not counts[0][1].isdigit():
        raise ValueError(f"{path}: no single 'patterns N' line")
    return int(counts[0][1])


def enable_level(netlist, net):
    """Give the level that tst_scan_en puts on a net through buffers and inverters, or None."""
    inverted = 0
    for _ in range(64):
        if net == "tst_scan_en":
            return 1 ^ inverted
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        master, pins = netlist.cells[driver[0]]
        if not BUFFER.match(master):
            return None
        inverted ^= master.startswith(INVERTER)
        net = pins.get("A")
    return None


def forward(netlist, start, target):
    """Find the next chain elements after a net, through buffers, inverters and the tst_so gate."""
    found = []
    queue = [(start, 0, False)]
    visited = set()
    while queue:
        net, parity, gated = queue.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        if net == target:
            found.append(("out", None, parity))
            continue
        for instance, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[instance]
            if BUFFER.match(master) and pin == "A":
                queue.append((pins.get("Y"), parity ^ master.startswith(INVERTER), gated))
            elif gated:
                continue
            elif pin == "SI":
                found.append(("flop", instance, parity))
            elif pin == "D" and LATCH.match(master):
                found.append(("latch", instance, parity))
            elif pin in ("A", "B") and GATE.match(master):
                # Pass only a gate that tst_scan_en opens in shift
                level = enable_level(netlist, pins.get("B" if pin == "A" else "A"))
                opens = 1 if "AND" in master else 0
                if level == opens:
                    queue.append((pins.get("Y"), parity ^ master.startswith("N"), True))
    return found


def trace_chain(netlist, number):
    """Walk chain n from tst_si[n] to tst_so[n]: its flip-flops with their marks and its inversion."""
    net = f"tst_si[{number}]"
    target = f"tst_so[{number}]"
    pending = 0
    cells = []
    seen = set()
    while True:
        found = forward(netlist, net, target)
        if len(found) != 1:
            places = ", ".join(f"{kind} {instance}" for kind, instance, _ in found[:4]) or "nothing"
            raise ValueError(f"chain {number}: after {cells[-1][0] if cells else net} the netlist reaches {places}")
        kind, instance, parity = found[0]
        pending ^= parity
        if kind == "out":
            total = pending
            for _, mark in cells:
                total ^= mark
            return cells, total
        if instance in seen:
            raise ValueError(f"chain {number}: {instance} is reached twice")
        seen.add(instance)
        pins = netlist.cells[instance][1]
        if kind == "flop":
            cells.append((instance, pending))
            pending = 1
            net = pins.get("QN")
        else:
            net = pins.get("Q")


def check_structures(stil, order, netlist, result):
    result(len(stil.chains) == len(order), f"{len(stil.chains)} chains, the chain order has {len(order)}")
    chains = {}
    for chain in stil.chains:
        match = re.fullmatch(r"tst_si\[(\d+)\]", chain.scan_in)
        number = int(match.group(1)) if match else -1
        if not 0 <= number < len(order) or number in chains or chain.scan_out != f"tst_so[{number}]":
            result(False, f"chain {chain.name} runs from {chain.scan_in} to {chain.scan_out}")
            continue
        chains[number] = chain
        flops = [name for name, kind in order[number] if kind != "lockup"]
        names = [name for name, _ in chain.cells]
        result(chain.length == len(flops) and len(names) == len(flops),
               f"chain {number} ScanLength {chain.length} and {len(names)} ScanCells, "
               f"the chain order has {len(flops)} flip-flops")
        if names == flops:
            result(True, f"chain {number} ScanCells are the chain order's flip-flops in order")
        else:
            first = next((index for index, (a, b) in enumerate(zip(names, flops)) if a != b),
                         min(len(names), len(flops)))
            result(False, f"chain {number} ScanCells differ from the chain order at position {first + 1}")

        # Compare the inversions with a trace of the netlist
        try:
            traced, inversion = trace_chain(netlist, number)
        except ValueError as error:
            result(False, str(error))
            continue
        marks = [mark for _, mark in chain.cells]
        wrong = sum(1 for (name, mark), (other, traced_mark) in zip(chain.cells, traced)
                    if name != other or mark != traced_mark)
        result(len(traced) == len(chain.cells) and wrong == 0,
               f"chain {number} {sum(marks)} inversion marks, {wrong} differ from the {len(traced)} flip-flops "
               f"traced in the netlist")
        result(chain.inversion == inversion,
               f"chain {number} ScanInversion {chain.inversion}, the netlist gives {inversion} "
               f"from tst_si[{number}] to tst_so[{number}]")
        result(chain.clock == "clk", f"chain {number} ScanMasterClock {chain.clock}")
    return chains


def port_states(names, values):
    return [values[name.split("[")[0]] for name in names]


def expected_cycles(stil, scan_path, patterns):
    """Give the tester cycles that the pattern file and the chains ask for."""
    input_slot = {name: index for index, name in enumerate(stil.inputs)}
    output_slot = {name: index for index, name in enumerate(stil.outputs)}
    shift_drive = port_states(stil.inputs, scan_patterns.SHIFT_VALUES)
    capture_drive = port_states(stil.inputs, scan_patterns.CAPTURE_VALUES)
    numbers = range(len(scan_path.chains))
    scan_in = [input_slot[f"tst_si[{number}]"] for number in numbers]
    scan_out = [output_slot[f"tst_so[{number}]"] for number in numbers]
    pattern_inputs = [input_slot[name] for name in patterns.inputs]
    pattern_outputs = [output_slot[name] for name in patterns.outputs]
    blank = ["X"] * len(stil.outputs)

    def shift(label, loads, unloads):
        for cycle in range(len(loads[0])):
            drive = list(shift_drive)
            expect = list(blank)
            for number in numbers:
                drive[scan_in[number]] = loads[number][cycle]
                expect[scan_out[number]] = EXPECT[unloads[number][cycle]]
            yield "".join(drive), "".join(expect), True, label, "load_unload", cycle

    yield from shift("chain_test", *scan_path.chain_test())
    previous = None
    for pattern in patterns.patterns + [None]:
        loads = scan_path.scan_in([pattern.load[number] for number in numbers]) if pattern else \
            ["0" * scan_path.cycles] * len(numbers)
        unloads = scan_path.scan_out([previous.unload[number] for number in numbers]) if previous else \
            ["X" * scan_path.cycles] * len(numbers)
        label = f"pattern {pattern.index}" if pattern else "unload"
        yield from shift(label, loads, unloads)
        if pattern:
            drive = list(capture_drive)
            expect = list(blank)
            for slot, bit in zip(pattern_inputs, pattern.pi):
                drive[slot] = bit
            for slot, bit in zip(pattern_outputs, pattern.po):
                expect[slot] = EXPECT[bit]
            yield "".join(drive), "".join(expect), True, label, "capture", None
        previous = pattern


def describe(stil, cycle, wanted, number):
    """Name the signals in which a STIL cycle differs from the wanted one."""
    place = f"cycle {number} ({cycle.label}, {cycle.procedure}" + \
            (f" shift {cycle.shift})" if cycle.shift is not None else ")")
    differences = []
    for names, got, want in ((stil.inputs, cycle.drive, wanted[0]), (stil.outputs, cycle.expect, wanted[1])):
        differences += [f"{name} {a}, wanted {b}" for name, a, b in zip(names, got, want) if a != b]
    if cycle.pulse != wanted[2]:
        differences.append(f"clock {'pulse' if cycle.pulse else 'low'}")
    if (cycle.label, cycle.procedure, cycle.shift) != wanted[3:]:
        differences.append(f"label {wanted[3]}, {wanted[4]}, shift {wanted[5]} wanted")
    return f"{place}: {'; '.join(differences[:4])}" + (f" and {len(differences) - 4} more" if len(differences) > 4
                                                        else ""), len(differences)


def check_cycles(stil, scan_path, patterns, chains, result):
    """Compare the STIL cycle by cycle with the pattern file, and the chain test with its rule."""
    output_slot = {name: index for index, name in enumerate(stil.outputs)}
    input_slot = {name: index for index, name in enumerate(stil.inputs)}
    rule_errors = []
    rule_bits = 0
    differ = []
    differ_bits = 0
    count = 0
    captures = 0
    wanted_cycles = expected_cycles(stil, scan_path, patterns)
    start = time.time()
    extra_stil = 0
    extra_wanted = 0
    for cycle, wanted in itertools.zip_longest(stil.cycles(), wanted_cycles):
        if cycle is None or wanted is None:
            extra_stil += wanted is None
            extra_wanted += cycle is None
            continue
        count += 1
        if cycle.procedure == "capture":
            captures += 1
            if captures % 500 == 0:
                print(f"check_stil: {captures} patterns compared, {time.time() - start:.0f} s", flush=True)

        # Hold the chain test to the 0011 rule with the STIL's own lengths and inversions
        if cycle.label == "chain_test" and cycle.shift is not None:
            for number, chain in chains.items():
                bit = scan_patterns.CHAIN_TEST_BITS
                applied = cycle.drive[input_slot[chain.scan_in]]
                want_in = bit[cycle.shift % len(bit)]
                seen = cycle.expect[output_slot[chain.scan_out]]
                want_out = "X"
                if cycle.shift >= chain.length:
                    want_out = "LH"[int(bit[(cycle.shift - chain.length) % len(bit)]) ^ chain.inversion]
                rule_bits += 2
                if applied != want_in or seen != want_out:
                    rule_errors.append(f"chain {number} shift {cycle.shift}: tst_si {applied}, tst_so {seen}, "
                                       f"the rule gives {want_in} and {want_out}")

        if (cycle.drive, cycle.expect, cycle.pulse) + (cycle.label, cycle.procedure, cycle.shift) != wanted:
            message, bits = describe(stil, cycle, wanted, count - 1)
            differ_bits += bits
            differ.append(message)
            if len(differ) <= SHOWN:
                print(f"check_stil: differs at {message}", flush=True)

    for line in rule_errors[:SHOWN]:
        print(f"check_stil: chain test {line}")
    result(not rule_errors, f"chain test, {rule_bits} tst_si and tst_so bits against the {scan_patterns.CHAIN_TEST_BITS} "
                            f"rule, ScanLength and ScanInversion, {len(rule_errors)} differ")
    result(not differ, f"{count} tester cycles compared with the pattern file and the chain simulation, "
                       f"{len(differ)} differ in {differ_bits} signals")
    result(extra_stil == 0 and extra_wanted == 0,
           f"the STIL has {extra_stil} cycles more, the pattern file {extra_wanted} cycles more")
    return captures


def main():
    arguments = parse_arguments()
    result = Results()
    try:
        print(f"check_stil: reading {arguments.stil}", flush=True)
        stil = stil_read.Stil(arguments.stil)
        print(f"check_stil: reading {arguments.netlist} and {arguments.chains}", flush=True)
        netlist = scan_patterns.Netlist(arguments.netlist)
        scan_path = scan_patterns.ScanPath(arguments.chains, netlist)
        order = scan_patterns.read_chain_order(arguments.chains)
        print(f"check_stil: reading {arguments.patterns}", flush=True)
        patterns = scan_patterns.read_patterns(arguments.patterns, scan_path)
        reported = reported_patterns(arguments.report)
    except (OSError, ValueError, stil_read.StilError) as error:
        print(f"check_stil: FAIL cannot read the inputs, {error}")
        return 1

    # Ports against the netlist
    declared = {name: "In" if name in scan_path.inputs or name == "clk" else "Out"
                for name in scan_path.inputs + scan_path.outputs + ["clk"]}
    result(stil.signals == {name: declared.get(name) for name in stil.signals} and len(stil.signals) == len(declared),
           f"{len(stil.signals)} signals, the netlist has {len(declared)} port bits")

    # Chains against the chain order and the netlist
    chains = check_structures(stil, order, netlist, result)

    # Every cycle against the pattern file
    try:
        captures = check_cycles(stil, scan_path, patterns, chains, result)
    except stil_read.StilError as error:
        result(False, f"cannot expand the patterns, {error}")
        captures = None
    result(captures == reported == len(patterns.patterns),
           f"{captures} patterns, the report gives {reported}, the pattern file {len(patterns.patterns)}")
    print(f"check_stil: {'FAIL' if result.failures else 'PASS'}")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
