#!/usr/bin/env python3
"""Stuck-at fault grading of the scan patterns on the capture model"""

import argparse
import heapq
import json
import multiprocessing
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from atpg_model import ONE, UNKNOWN, VAR, ZERO, Model  # noqa: E402
from atpg_netlist import TAP_PREFIX  # noqa: E402

CLASSES = [
    ("tap", "in the non-scan TAP"),
    ("clock", "on the clock paths"),
    ("scan", "on the scan paths"),
    ("tied", "tied by a test constraint"),
    ("sram", "inside the SRAMs' shadow"),
    ("blocked", "blocked by a test constraint"),
    ("redundant", "redundant in its cell, whose pins on one net move together"),
]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order of the hand-off views")
    parser.add_argument("--bench", required=True, help="model in the pattern generator's format")
    parser.add_argument("--patterns", required=True, help="patterns written by the pattern generator")
    parser.add_argument("--responses", required=True, help="the generator's own simulation of the patterns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--sample", type=int, default=20, help="detected faults drawn for the injection run")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def read_bench_ports(path):
    inputs, outputs = [], []
    for line in open(path):
        match = re.match(r"\s*(INPUT|OUTPUT)\((\w+)\)", line)
        if match:
            (inputs if match.group(1) == "INPUT" else outputs).append(match.group(2))
    return inputs, outputs


def read_vectors(path, width):
    """Read vectors in the generator's format, one bit per port."""
    vectors = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("*"):
            continue
        bits = line.split(":")[-1].split()
        if len(bits) != 1 or len(bits[0]) != width:
            sys.exit(f"atpg_grade: {path}: a vector of {len(bits[0]) if bits else 0} bits, expected {width}")
        vectors.append(bits[0])
    if not vectors:
        sys.exit(f"atpg_grade: {path} holds no vectors")
    return vectors


def columns(vectors, width):
    """Turn vectors into one integer a port, bit p for vector p."""
    result = []
    for index in range(width):
        value = 0
        for pattern, vector in enumerate(vectors):
            if vector[index] == "1":
                value |= 1 << pattern
        result.append(value)
    return result


# Fault list

class Faults:
    def __init__(self, model):
        self.model = model
        self.sites = []
        self.index = {}
        for name, kind in model.kind.items():
            if kind in ("none", "sram"):
                continue
            for pin in model.pins_in[name] + model.pins_out[name]:
                for value in (0, 1):
                    self.index[(name, pin, value)] = len(self.sites)
                    self.sites.append((name, pin, value))
        self.parent = list(range(len(self.sites)))
        self.collapse()

    def find(self, fault):
        while self.parent[fault] != fault:
            self.parent[fault] = self.parent[self.parent[fault]]
            fault = self.parent[fault]
        return fault

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def collapse(self):
        """Merge equivalent faults: fanout-free nets and controlling values."""
        model = self.model
        for net, (driver, pin) in model.driver.items():
            loads = [load for load in model.loads.get(net, []) if load[0] != "PORT"]
            if driver == "PORT" or len(model.loads.get(net, [])) != 1 or len(loads) != 1:
                continue
            load, load_pin = loads[0]
            if (load, load_pin, 0) not in self.index or (driver, pin, 0) not in self.index:
                continue
            for value in (0, 1):
                self.union(self.index[(driver, pin, value)], self.index[(load, load_pin, value)])
        for name, kind in model.kind.items():
            if kind != "comb" or len(model.pins_out[name]) != 1:
                continue
            master = model.netlist.instances[name][0]
            output = model.pins_out[name][0]
            function, pins = model.functions[(master, output)]
            size = 1 << len(pins)
            mask = (1 << size) - 1
            tables = {p: sum(1 << row for row in range(size) if row >> index & 1) for index, p in enumerate(pins)}
            for p in pins:
                for value in (0, 1):
                    v = dict(tables)
                    v[p] = mask if value else 0
                    table = function(v, mask)
                    if table in (0, mask):
                        self.union(self.index[(name, p, value)], self.index[(name, output, 1 if table else 0)])

    def classes(self):
        groups = {}
        for fault in range(len(self.sites)):
            groups.setdefault(self.find(fault), []).append(fault)
        return groups


# Fault simulation

STATE = {}


def effects(model, site):
    """Nodes forced, nodes evaluated with a pin forced, and observation overrides."""
    name, pin, value = site
    kind = model.kind[name]
    forced, pinned, override = {}, {}, {}
    if kind == "comb" and name not in model.clock_cells:
        if pin in model.pins_out[name]:
            for node in model.cell_nodes.get((name, pin), []):
                forced[node] = value
        else:
            for output in model.pins_out[name]:
                for node in model.cell_nodes.get((name, output), []):
                    pinned[node] = (pin, value)
    elif kind in ("rise", "fall") and pin == "QN":
        forced[model.node_of_net[model.net_of(name, "QN")]] = value
        if name in model.next_of:
            forced[model.next_of[name]] = value
        override[name] = 1 - value
    elif kind in ("rise", "fall") and pin == "D":
        capture = model.capture[name]
        if name in model.enable_of:
            pinned[capture] = ("D", value)
        else:
            override[name] = value
            if name in model.next_of:
                forced[model.next_of[name]] = 1 - value
    elif kind == "rise" and pin == "SE" and value == 1 and name in STATE.get("previous", {}):
        # Capture the scan input: the previous flip-flop's QN, held at the rising edge
        override[name] = ("node", model.node_of_net[model.net_of(STATE["previous"][name], "QN")])
    elif kind in ("rise", "fall") and pin == "SI" and name in STATE.get("previous", {}):
        # Shift through a stuck scan input: the previous flip-flop's captured bit is lost
        override[STATE["previous"][name]] = ("shift", 1 - value)
    elif kind == "gate" and pin == "ENA":
        for node, node_pin in model.enable_users.get(name, []):
            pinned[node] = (node_pin, value)
    else:
        return None
    return forced, pinned, override


def simulate_fault(site):
    model = STATE["model"]
    good = STATE["good"]
    mask = STATE["mask"]
    observers = STATE["observers"]
    capture_of = STATE["capture_of"]
    result = effects(model, site)
    if result is None:
        return None
    forced, pinned, override = result
    faulty = {}
    queue = sorted(set(forced) | set(pinned))
    heapq.heapify(queue)
    queued = set(queue)
    while queue:
        node = heapq.heappop(queue)
        if node in forced:
            value = mask if forced[node] else 0
        else:
            values = _Overlay(good, faulty)
            extra = {pinned[node][0]: pinned[node][1]} if node in pinned else None
            value = model.evaluate(node, values, mask, extra)
        if value == good[node] and node not in faulty:
            continue
        if value == good[node]:
            del faulty[node]
            continue
        faulty[node] = value
        for user in model.fanout[node]:
            if user not in queued:
                queued.add(user)
                heapq.heappush(queue, user)
    difference = 0
    for node, value in faulty.items():
        for name in observers.get(node, ()):
            if name in override:
                continue
            difference |= value ^ good[node]
    for name, value in override.items():
        if name not in capture_of:
            continue
        if isinstance(value, tuple) and value[0] == "shift":
            # The bit read out in this flip-flop's place is the stuck value
            difference |= (mask if value[1] else 0) ^ good[capture_of[name]]
            continue
        if isinstance(value, tuple):
            faulty_capture = good[value[1]]
            if name in model.enable_of:
                enable = good[model.enable_of[name]]
                state = good[model.node_of_net[model.net_of(name, "QN")]]
                faulty_capture = (enable & faulty_capture) | ((mask ^ enable) & (mask ^ state))
        else:
            faulty_capture = mask if value else 0
        difference |= faulty_capture ^ good[capture_of[name]]
    if difference == 0:
        return (-1, -1)
    return ((difference & -difference).bit_length() - 1, difference.bit_length() - 1)


class _Overlay:
    def __init__(self, good, faulty):
        self.good = good
        self.faulty = faulty

    def __getitem__(self, node):
        return self.faulty.get(node, self.good[node])


def previous_flops(chains):
    """Flip-flop before each one in its chain, lockups passed through."""
    previous = {}
    for flops in chains.values():
        for earlier, later in zip(flops, flops[1:]):
            previous[later] = earlier
    return previous


def grade(model, faults, good, mask, jobs):
    observers = {}
    capture_of = {}
    for kind, name, node in model.observed:
        observers.setdefault(node, []).append(name)
        if kind == "PPO":
            capture_of[name] = node
    STATE.update(model=model, good=good, mask=mask, observers=observers, capture_of=capture_of)
    representatives = sorted(faults.classes())
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        results = pool.map(simulate_fault, [faults.sites[r] for r in representatives], chunksize=256)
    return dict(zip(representatives, results))


# Classification of the faults left undetected

def structural_sets(model):
    """Cells of the scan paths, reach of each net, and observability under the constants."""
    scan_pins = {"SE", "SI"}
    scan_cells = set()
    changed = True
    while changed:
        changed = False
        for name, kind in model.kind.items():
            if kind != "comb" or name in scan_cells or name in model.clock_cells:
                continue
            loads = []
            for pin in model.pins_out[name]:
                loads += model.loads.get(model.net_of(name, pin), [])
            if loads and all((load == "PORT" and load_pin.startswith("tst_so")) or load_pin in scan_pins
                             or load in scan_cells or model.kind.get(load) == "latch"
                             for load, load_pin in loads):
                scan_cells.add(name)
                changed = True

    # Nodes that reach an observed point, and nodes that reach an SRAM input
    observed_nodes = {node for _, _, node in model.observed}
    reach_observed = [False] * len(model.nodes)
    for node in reversed(range(len(model.nodes))):
        if node in observed_nodes or any(reach_observed[user] for user in model.fanout[node]):
            reach_observed[node] = True
    sram_nets = set()
    for name, kind in model.kind.items():
        if kind == "sram":
            for pin in model.pins_in[name]:
                if pin != "clk":
                    sram_nets.add(model.net_of(name, pin))
    reach_sram = [False] * len(model.nodes)
    for node in reversed(range(len(model.nodes))):
        if model.nodes[node][0] in sram_nets or any(reach_sram[user] for user in model.fanout[node]):
            reach_sram[node] = True

    # Pins that can pass a change to an observed point with the constants held
    observable = [False] * len(model.nodes)
    observable_pin = {}
    for node in observed_nodes:
        observable[node] = True
    classes = {}
    for index, (name, function, inputs, origin) in enumerate(model.nodes):
        if origin[0] == "CONST":
            classes[index] = ONE if model.constants[name] else ZERO
        elif function is None:
            classes[index] = VAR
        elif not name.endswith("/late") and origin[0] not in ("MODEL",) and name in model.values:
            classes[index] = model.values[name]
        else:
            classes[index] = VAR
    for node in reversed(range(len(model.nodes))):
        if not observable[node]:
            continue
        name, function, inputs, origin = model.nodes[node]
        for pin, source in inputs.items():
            if sensitive(model, node, pin, classes):
                observable_pin[(node, pin)] = True
                observable[source] = True
    return scan_cells, reach_observed, reach_sram, observable, observable_pin


def sensitive(model, node, pin, classes):
    """Whether the node's value can follow the pin with the constant inputs held."""
    name, function, inputs, origin = model.nodes[node]
    free = [p for p, source in inputs.items() if classes[source] not in (ZERO, ONE)]
    if pin not in free:
        return False
    size = 1 << len(free)
    mask = (1 << size) - 1
    v = {}
    for p, source in inputs.items():
        if p in free:
            v[p] = sum(1 << row for row in range(size) if row >> free.index(p) & 1)
        else:
            v[p] = mask if classes[source] == ONE else 0
    table = _table(model, node, v, mask)
    index = free.index(pin)
    low = sum(1 << row for row in range(size) if not row >> index & 1)
    return (table & low) != ((table >> (1 << index)) & low)


def _table(model, node, v, mask):
    name, function, inputs, origin = model.nodes[node]
    if isinstance(function, tuple):
        operation = function[0]
        if operation == "and":
            return v["A"] & v["B"]
        if operation == "not":
            return mask ^ v["A"]
        if operation == "hold":
            return (v["E"] & v["D"]) | ((mask ^ v["E"]) & (mask ^ v["QN"]))
        return mask if function[1] else 0
    return function(v, mask)


def locally_redundant(model, name, pin, value):
    """Whether the cell's outputs ignore the fault, its pins on one net moving together."""
    master, connections = model.netlist.instances[name]
    nets = []
    for p in model.pins_in[name]:
        net = connections[p]
        if model.values.get(net) not in (ZERO, ONE) and net not in nets:
            nets.append(net)
    size = 1 << len(nets)
    mask = (1 << size) - 1
    columns = {net: sum(1 << row for row in range(size) if row >> index & 1) for index, net in enumerate(nets)}
    v = {}
    for p in model.pins_in[name]:
        net = connections[p]
        v[p] = columns[net] if net in columns else (mask if model.values.get(net) == ONE else 0)
    faulty = dict(v)
    faulty[pin] = mask if value else 0
    for output in model.pins_out[name]:
        function, _ = model.functions[(master, output)]
        if function(v, mask) != function(faulty, mask):
            return False
    return True


def classify(model, site, sets):
    scan_cells, reach_observed, reach_sram, observable, observable_pin = sets
    name, pin, value = site
    kind = model.kind[name]
    if name.startswith(TAP_PREFIX):
        return "tap"
    if name in model.clock_cells or pin in ("CLK", "GCLK"):
        return "clock"
    if pin in ("SE", "SI") and effects(model, site) is not None:
        return "undetected"
    if pin in ("SE", "SI") or kind == "latch" or name in scan_cells:
        return "scan"
    net = model.net_of(name, pin)
    if model.values.get(net) == (ONE if value else ZERO):
        return "tied"
    result = effects(model, site)
    nodes = []
    if result is not None:
        forced, pinned, override = result
        if override:
            return "undetected"
        nodes = list(forced) + list(pinned)
    if nodes and not any(reach_observed[node] for node in nodes):
        if any(reach_sram[node] for node in nodes):
            return "sram"
        return "blocked"
    if kind == "comb" and pin in model.pins_in[name] and locally_redundant(model, name, pin, value):
        return "redundant"
    if kind == "comb" and pin in model.pins_in[name] and result is not None:
        if not any(observable_pin.get((node, pin)) for node in result[1]):
            return "blocked"
    elif nodes and not any(observable[node] for node in nodes):
        return "blocked"
    return "undetected"


# Pattern file for the bench and the views

def read_chains(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, instance, kind, region = line.split()
        if kind in ("rise", "fall"):
            chains.setdefault(int(chain), []).append(instance)
    return chains


def write_patterns(path, model, chains, sources, responses, count):
    strobed = [(name, node) for kind, name, node in model.observed if kind == "PO"]
    with open(path, "w") as output:
        output.write("# Scan patterns of scs, generated by scripts/atpg_grade.py from the pattern generator's "
                     "vectors; do not edit.\n")
        output.write(f"chains {len(chains)}\n")
        output.write("inputs " + " ".join(model.inputs) + "\n")
        output.write("outputs " + " ".join(name for name, _ in strobed) + "\n")
        for pattern in range(count):
            bit = 1 << pattern
            output.write(f"pattern {pattern}\n")
            output.write("pi " + "".join("1" if sources[port] & bit else "0" for port in model.inputs) + "\n")
            output.write("po " + "".join("1" if responses[name] & bit else "0" for name, _ in strobed) + "\n")
            for chain in sorted(chains):
                load = "".join("1" if sources[model.net_of(name, "QN")] & bit else "0" for name in chains[chain])
                unload = "".join("X" if name in model.masked else ("0" if responses[name] & bit else "1")
                                 for name in chains[chain])
                output.write(f"load {chain} {load}\nunload {chain} {unload}\n")


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    report = open(os.path.join(arguments.out, "report.txt"), "w")

    def say(line):
        print(f"atpg_grade: {line}", flush=True)
        report.write(line + "\n")

    model = Model(arguments.netlist, log=lambda line: say(line.split(": ", 1)[1]))
    bench_inputs, bench_outputs = read_bench_ports(arguments.bench)
    width = len(model.inputs) + len(model.pseudo_inputs)
    if len(bench_inputs) != width or len(bench_outputs) != len(model.observed):
        sys.exit(f"atpg_grade: the model has {width} inputs and {len(model.observed)} outputs, the generator's "
                 f"file {len(bench_inputs)} and {len(bench_outputs)}")

    # Read the vectors and the generator's responses
    vectors = read_vectors(arguments.patterns, width)
    count = len(vectors)
    mask = (1 << count) - 1
    by_port = dict(zip(bench_inputs, columns(vectors, width)))
    names = list(model.inputs) + [model.net_of(name, "QN") for name in model.pseudo_inputs]
    sources = {name: by_port[f"i{k}"] for k, name in enumerate(names)}
    responses_tool = dict(zip(bench_outputs, columns(read_vectors(arguments.responses, len(bench_outputs)),
                                                     len(bench_outputs))))
    say(f"{count} patterns, {width} inputs ({len(model.inputs)} ports, {len(model.pseudo_inputs)} scan flip-flops)")

    # Simulate the good machine and compare with the generator's own responses
    good = model.simulate(sources, mask)
    responses = model.responses(good)
    differing = 0
    for k, (kind, name, node) in enumerate(model.observed):
        if responses_tool[f"o{k}"] != good[node]:
            differing += 1
            if differing <= 5:
                say(f"response of {name} differs from the generator's")
    if differing:
        sys.exit(f"atpg_grade: FAIL, {differing} observed points differ from the generator's simulation")
    say(f"responses equal the generator's at all {len(model.observed)} observed points")

    # Write the pattern file
    chains = read_chains(arguments.chains)
    in_chains = sum(len(c) for c in chains.values())
    if in_chains != len(model.pseudo_inputs) or {n for c in chains.values() for n in c} != set(model.pseudo_inputs):
        sys.exit(f"atpg_grade: FAIL, the chain order holds {in_chains} flip-flops, the netlist "
                 f"{len(model.pseudo_inputs)}")

    # Grade every collapsed fault, then keep only the last pattern to detect each
    # fault (reverse-order compaction) and grade again
    STATE["previous"] = previous_flops(chains)
    faults = Faults(model)
    groups = faults.classes()
    say(f"stuck-at faults {len(faults.sites)} uncollapsed, {len(groups)} collapsed")
    results = grade(model, faults, good, mask, arguments.jobs)
    first_detected = sum(1 for result in results.values() if result is not None and result[0] >= 0)
    kept = sorted({result[1] for result in results.values() if result is not None and result[0] >= 0})
    say(f"{first_detected} collapsed faults detected by the {count} generated patterns, "
        f"{len(kept)} patterns kept")
    vectors = [vectors[p] for p in kept]
    count = len(vectors)
    mask = (1 << count) - 1
    by_port = dict(zip(bench_inputs, columns(vectors, width)))
    sources = {name: by_port[f"i{k}"] for k, name in enumerate(names)}
    good = model.simulate(sources, mask)
    responses = model.responses(good)
    with open(os.path.join(arguments.out, "vectors.txt"), "w") as output:
        output.write("* Compacted vectors of the pattern generator, written by scripts/atpg_grade.py\n")
        for number, vector in enumerate(vectors):
            output.write(f"{number + 1}: {vector}\n")
    results = grade(model, faults, good, mask, arguments.jobs)
    results = {r: (None if result is None else result[0]) for r, result in results.items()}
    sets = structural_sets(model)
    status = {}
    for representative, result in results.items():
        if result is not None and result >= 0:
            status[representative] = "detected"
        else:
            status[representative] = classify(model, faults.sites[representative], sets)
    if sum(1 for value in status.values() if value == "detected") != first_detected:
        sys.exit("atpg_grade: FAIL, the compacted patterns detect another number of faults")
    write_patterns(os.path.join(arguments.out, "patterns.txt"), model, chains, sources, responses, count)
    say(f"patterns {count}")
    tally = {}
    tally_uncollapsed = {}
    for representative, members in groups.items():
        tally[status[representative]] = tally.get(status[representative], 0) + 1
        tally_uncollapsed[status[representative]] = tally_uncollapsed.get(status[representative], 0) + len(members)
    total = len(groups)
    detected = tally.get("detected", 0)
    untestable = sum(tally.get(key, 0) for key, _ in CLASSES)
    say(f"detected {detected} ({tally_uncollapsed.get('detected', 0)} uncollapsed)")
    for key, text in CLASSES:
        say(f"untestable {key} {tally.get(key, 0)} ({tally_uncollapsed.get(key, 0)} uncollapsed), {text}")
    say(f"undetected {tally.get('undetected', 0)} ({tally_uncollapsed.get('undetected', 0)} uncollapsed)")
    say(f"fault coverage {100.0 * detected / total:.2f}% ({detected} of {total})")
    say(f"test coverage {100.0 * detected / (total - untestable):.2f}% ({detected} of {total - untestable})")
    tap = tally.get("tap", 0)
    say(f"tap share {100.0 * tap / total:.2f}% of the collapsed faults")

    # Keep each fault's status, and draw detected faults for the injection run
    with open(os.path.join(arguments.out, "faults.txt"), "w") as output:
        output.write("# instance pin stuck-at status first-detecting-pattern, one line a collapsed fault\n")
        for representative in sorted(groups):
            name, pin, value = faults.sites[representative]
            result = results[representative]
            output.write(f"{name} {pin} {value} {status[representative]} {result if result is not None else -1}\n")
    drawable = [r for r in sorted(groups) if status[r] == "detected"
                and model.kind[faults.sites[r][0]] == "comb"]
    chosen = random.Random(arguments.seed).sample(drawable, arguments.sample)
    with open(os.path.join(arguments.out, "inject.txt"), "w") as output:
        output.write(f"# {arguments.sample} detected faults drawn with seed {arguments.seed}: instance pin value\n")
        for representative in chosen:
            name, pin, value = faults.sites[representative]
            output.write(f"{name} {pin} {value}\n")
    say(f"drew {arguments.sample} detected faults with seed {arguments.seed}:")
    for representative in chosen:
        name, pin, value = faults.sites[representative]
        say(f"  {name}/{pin} stuck-at {value}, first detected by pattern {results[representative]}")
    report.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
