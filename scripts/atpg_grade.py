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

UNTESTABLE = [
    ("tied", "held at the stuck value by a test constraint"),
    ("redundant-cell", "redundant in its cell, whose pins on one net move together"),
    ("redundant-constraint", "redundant in its cell with its tied inputs held"),
    ("blocked", "cut from every capture and output by a test constraint"),
    ("tap", "in the test access port, held in reset"),
]
CHAIN = [
    ("chain-data", "on the scan data path between chain cells"),
    ("chain-port", "on the scan-in and scan-out paths"),
    ("chain-enable", "scan enable stuck inactive"),
    ("chain-clock-pin", "on the chain cells' clock pins"),
    ("chain-clock-tree", "in clock tree cells with a chain cell among their sinks"),
]
UNDETECTED = [
    ("undetected-masked", "observable only at masked captures or unstrobed outputs"),
    ("undetected-sram", "observable only at the SRAM inputs"),
    ("undetected-clock", "on clock paths with no chain cell among their sinks"),
    ("undetected", "observable, not detected by the patterns"),
]
BUFFERS = ("BUF", "HB", "INV", "CKINV")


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
    parser.add_argument("--draw", type=int, default=10, help="faults drawn from each other class")
    parser.add_argument("--first", type=int, help="grade only the first N generated patterns")
    parser.add_argument("--min-test-coverage", type=float, help="fail below this test coverage, in percent")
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
    if kind in ("comb", "latch") and name not in model.clock_cells:
        if pin in model.pins_out[name]:
            for node in model.cell_nodes.get((name, pin), []):
                forced[node] = value
        elif kind == "latch" and pin == "CLK":
            return None
        else:
            for output in model.pins_out[name]:
                for node in model.cell_nodes.get((name, output), []):
                    pinned[node] = (pin, value)
    elif kind in ("rise", "fall") and pin == "QN":
        # The unload reads the stuck QN in place of the captured bit
        forced[model.node_of_net[model.net_of(name, "QN")]] = value
        if name in model.next_of:
            forced[model.next_of[name]] = value
        override[name] = 1 - value
    elif kind in ("rise", "fall") and pin in ("D", "SI", "SE"):
        pinned[model.mux_of[name]] = (pin, value)
    elif kind == "gate" and pin in ("ENA", "SE"):
        pinned[model.gate_node[name]] = ("A" if pin == "ENA" else "B", value)
    elif kind == "tap_flop" and pin in model.pins_out[name] and model.net_of(name, pin) in model.node_of_net:
        forced[model.node_of_net[model.net_of(name, pin)]] = value
    else:
        return None
    if not (forced or pinned or override):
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
        if name in capture_of:
            difference |= (mask if value else 0) ^ good[capture_of[name]]
    if difference == 0:
        return (-1, -1)
    return ((difference & -difference).bit_length() - 1, difference.bit_length() - 1)


class _Overlay:
    def __init__(self, good, faulty):
        self.good = good
        self.faulty = faulty

    def __getitem__(self, node):
        return self.faulty.get(node, self.good[node])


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

def read_chain_cells(path):
    """Read every chain's cells, lockup latches included, in shift order."""
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, instance, kind, region = line.split()
        chains.setdefault(int(chain), []).append((int(position), instance, kind))
    return {chain: [(name, kind) for _, name, kind in sorted(cells)] for chain, cells in chains.items()}


def is_buffer(model, name):
    master = model.netlist.instances[name][0]
    return model.kind.get(name) == "comb" and master.startswith(BUFFERS) and model.pins_in[name] == ["A"]


def scan_enable_tree(model):
    """Nets of the scan-enable tree with their value in shift, and the tree's cells."""
    shift_value = {}
    cells = []
    stack = [(port, 1) for port in model.netlist.ports if port == "tst_scan_en"]
    while stack:
        net, value = stack.pop()
        if net in shift_value:
            continue
        shift_value[net] = value
        for load, pin in model.loads.get(net, []):
            if load == "PORT":
                continue
            if is_buffer(model, load):
                inverted = model.netlist.instances[load][0].startswith(("INV", "CKINV"))
                cells.append((load, "A", "Y"))
                stack.append((model.net_of(load, "Y"), value ^ inverted))
            elif model.kind[load] == "latch" and pin == "D":
                cells.append((load, "D", "Q"))
                stack.append((model.net_of(load, "Q"), value))
    return shift_value, cells


def chain_credit(model, chain_file):
    """Faults that stop a chain from shifting, each with its subclass.

    The chain test shifts 0011 through every chain and compares every bit
    that has passed the whole chain, so a fault that holds a chain cell's
    scan data, clock or scan enable fixed, or breaks the path to the pins,
    changes the scan-out of that chain.
    """
    credit = {}
    failures = []

    def add(name, pin, values, subclass):
        for value in values:
            credit.setdefault((name, pin, value), subclass)

    chains = read_chain_cells(chain_file)
    members = {name for cells in chains.values() for name, _ in cells}
    shift_value, se_cells = scan_enable_tree(model)
    output_gates = {}

    for number, cells in sorted(chains.items()):
        previous = ("PORT", f"tst_si[{number}]")
        for name, kind in cells:
            pin = "D" if kind == "lockup" else "SI"
            subclass = "chain-port" if previous[0] == "PORT" else "chain-data"
            path = [(name, pin)]
            net = model.net_of(name, pin)
            while True:
                driver = model.driver.get(net)
                if driver == previous:
                    if driver[0] != "PORT":
                        path.append(driver)
                    break
                if driver is None or driver[0] == "PORT" or not is_buffer(model, driver[0]):
                    failures.append(f"chain {number}: {name}/{pin} is not reached from {previous[0]}")
                    break
                path += [driver, (driver[0], "A")]
                net = model.net_of(driver[0], "A")
            for cell, cell_pin in path:
                add(cell, cell_pin, (0, 1), subclass)
            add(name, "CLK", (0, 1), "chain-clock-pin")
            previous = (name, "Q" if kind == "lockup" else "QN")

        # Back from tst_so through buffers and the gate that scan enable opens
        net = f"tst_so[{number}]"
        while True:
            driver = model.driver.get(net)
            if driver == previous:
                add(driver[0], driver[1], (0, 1), "chain-port")
                break
            if driver is None or driver[0] == "PORT":
                failures.append(f"chain {number}: tst_so does not reach {previous[0]}")
                break
            cell, out_pin = driver
            if is_buffer(model, cell):
                add(cell, out_pin, (0, 1), "chain-port")
                add(cell, "A", (0, 1), "chain-port")
                net = model.net_of(cell, "A")
                continue
            enables = [pin for pin in model.pins_in[cell] if model.net_of(cell, pin) in shift_value]
            data = [pin for pin in model.pins_in[cell] if pin not in enables]
            if model.kind[cell] != "comb" or len(enables) != 1 or len(data) != 1:
                failures.append(f"chain {number}: {cell} on the tst_so path is not a gate on scan enable")
                break
            add(cell, out_pin, (0, 1), "chain-port")
            add(cell, data[0], (0, 1), "chain-port")
            output_gates[(cell, enables[0])] = True
            net = model.net_of(cell, data[0])

    # Scan enable stuck at its capture value on the way to a chain cell
    def relevant_load(load, pin):
        if load == "PORT":
            return False
        if model.kind[load] in ("rise", "fall") and pin == "SE" and load in members:
            return True
        return (model.kind[load] == "gate" and pin == "SE") or (load, pin) in output_gates

    tree_output = {(cell, in_pin): out_pin for cell, in_pin, out_pin in se_cells}
    relevant = {}

    def relevant_net(net):
        if net not in relevant:
            relevant[net] = False
            relevant[net] = any(relevant_load(load, pin) or ((load, pin) in tree_output and relevant_net(
                model.net_of(load, tree_output[(load, pin)]))) for load, pin in model.loads.get(net, []))
        return relevant[net]

    for cell, in_pin, out_pin in se_cells:
        out_net = model.net_of(cell, out_pin)
        if relevant_net(out_net):
            add(cell, in_pin, (1 - shift_value[model.net_of(cell, in_pin)],), "chain-enable")
            add(cell, out_pin, (1 - shift_value[out_net],), "chain-enable")
    for net, value in shift_value.items():
        for load, pin in model.loads.get(net, []):
            if relevant_load(load, pin):
                add(load, pin, (1 - value,), "chain-enable")

    # Clock tree cells above a chain cell
    sinks = clock_sinks(model)
    for cell in model.clock_cells:
        if any(sink in members for sink in sinks[cell]):
            pins = ["CLK", "GCLK"] if model.kind[cell] == "gate" else model.pins_in[cell] + model.pins_out[cell]
            add(cell, pins[0], (0, 1), "chain-clock-tree")
            for pin in pins[1:]:
                add(cell, pin, (0, 1), "chain-clock-tree")
    return credit, failures


def clock_sinks(model):
    """Clocked cells below every clock tree cell."""
    below = {}

    def visit(cell):
        if cell in below:
            return below[cell]
        found = set()
        below[cell] = found
        for pin in model.pins_out[cell]:
            for load, load_pin in model.loads.get(model.net_of(cell, pin), []):
                if load == "PORT":
                    continue
                if load in model.clock_cells and load_pin in ("A", "CLK"):
                    found |= visit(load)
                else:
                    found.add(load)
        return found

    for cell in model.clock_cells:
        visit(cell)
    return below


def analyses(model):
    """Reach and observability of every node, towards all captures and outputs and towards the observed ones."""
    observed = {node for _, _, node in model.observed}
    potential = set(model.capture.values())
    for port, direction in model.netlist.ports.items():
        if direction == "output" and port in model.node_of_net:
            potential.add(model.node_of_net[port])
    sram_nets = set()
    for name, kind in model.kind.items():
        if kind == "sram":
            for pin in model.pins_in[name]:
                if pin != "clk":
                    sram_nets.add(model.net_of(name, pin))

    def reach(targets):
        result = [False] * len(model.nodes)
        for node in reversed(range(len(model.nodes))):
            if targets(node) or any(result[user] for user in model.fanout[node]):
                result[node] = True
        return result

    reach_all = reach(lambda node: node in potential)
    reach_observed = reach(lambda node: node in observed)
    reach_sram = reach(lambda node: model.nodes[node][0] in sram_nets)

    classes = {}
    for index, (name, function, inputs, origin) in enumerate(model.nodes):
        if origin[0] == "CONST":
            classes[index] = ONE if model.constants[name] else ZERO
        elif function is None:
            classes[index] = VAR
        elif not name.endswith("/late") and origin[0] != "MODEL" and name in model.values:
            classes[index] = model.values[name]
        else:
            classes[index] = VAR

    def observability(targets):
        observable = [False] * len(model.nodes)
        observable_pin = {}
        for node in targets:
            observable[node] = True
        for node in reversed(range(len(model.nodes))):
            if not observable[node]:
                continue
            for pin, source in model.nodes[node][2].items():
                if sensitive(model, node, pin, classes):
                    observable_pin[(node, pin)] = True
                    observable[source] = True
        return observable, observable_pin

    return {"reach_all": reach_all, "reach_observed": reach_observed, "reach_sram": reach_sram,
            "all": observability(potential), "observed": observability(observed)}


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
        if operation == "or":
            return v["A"] | v["B"]
        if operation == "not":
            return mask ^ v["A"]
        if operation == "hold":
            return (v["E"] & v["D"]) | ((mask ^ v["E"]) & (mask ^ v["QN"]))
        if operation == "mux":
            return (v["SE"] & v["SI"]) | ((mask ^ v["SE"]) & v["D"])
        return mask if function[1] else 0
    return function(v, mask)


def locally_redundant(model, name, pin, value, constants=True):
    """Whether the cell's outputs ignore the fault, its pins on one net moving together."""
    master, connections = model.netlist.instances[name]
    held = {}
    if constants:
        held = {p: model.values.get(connections[p]) for p in model.pins_in[name]
                if model.values.get(connections[p]) in (ZERO, ONE)}
    nets = []
    for p in model.pins_in[name]:
        if p not in held and connections[p] not in nets:
            nets.append(connections[p])
    size = 1 << len(nets)
    mask = (1 << size) - 1
    columns = {net: sum(1 << row for row in range(size) if row >> index & 1) for index, net in enumerate(nets)}
    v = {}
    for p in model.pins_in[name]:
        v[p] = (mask if held[p] == ONE else 0) if p in held else columns[connections[p]]
    faulty = dict(v)
    faulty[pin] = mask if value else 0
    for output in model.pins_out[name]:
        function, _ = model.functions[(master, output)]
        if function(v, mask) != function(faulty, mask):
            return False
    return True


def is_tied(model, site):
    name, pin, value = site
    return model.values.get(model.net_of(name, pin)) == (ONE if value else ZERO)


def is_blocked(model, site, sets):
    """Whether no capture or output can see the fault under the constraints."""
    name, pin, value = site
    result = effects(model, site)
    if result is None:
        return False
    forced, pinned, override = result
    if override:
        return False
    nodes = list(forced) + list(pinned)
    if not any(sets["reach_all"][node] or sets["reach_sram"][node] for node in nodes):
        return True

    # A fault on a tied net can change other tied nets at once, which the
    # one-path test below does not follow, so only faults on free nets count.
    if model.values.get(model.net_of(name, pin)) in (ZERO, ONE):
        return False
    observable, observable_pin = sets["all"]
    if any(observable[node] for node in forced):
        return False
    return not any(observable_pin.get((node, pin_name)) for node, (pin_name, _) in pinned.items())


def undetected_subclass(model, site, sets):
    name, pin, value = site
    result = effects(model, site)
    if result is None:
        if name in model.clock_cells or pin in ("CLK", "GCLK"):
            return "undetected-clock"
        return "undetected"
    forced, pinned, override = result
    if override:
        return "undetected"
    nodes = list(forced) + list(pinned)
    if any(sets["reach_observed"][node] for node in nodes):
        if model.values.get(model.net_of(name, pin)) in (ZERO, ONE):
            return "undetected"
        observable, observable_pin = sets["observed"]
        if any(observable[node] for node in forced) or \
                any(observable_pin.get((node, pin_name)) for node, (pin_name, _) in pinned.items()):
            return "undetected"
        return "undetected-masked"
    if any(sets["reach_all"][node] for node in nodes):
        return "undetected-masked"
    if any(sets["reach_sram"][node] for node in nodes):
        return "undetected-sram"
    return "undetected"


def tap_cells(model):
    """The test access port's cells and the clock tree that reaches only them."""
    sinks = clock_sinks(model)
    cells = {name for name in model.kind if name.startswith(TAP_PREFIX)}
    for cell in model.clock_cells:
        if sinks[cell] and all(sink.startswith(TAP_PREFIX) for sink in sinks[cell]):
            cells.add(cell)
    return cells


def classify(model, faults, members, sets, credit, tap):
    """Class of a group of equivalent faults, and the member that shows it."""
    sites = [faults.sites[member] for member in members]
    for site in sites:
        if site in credit:
            return credit[site], site
    for site in sites:
        if is_tied(model, site):
            return "tied", site
    for constants, label in ((False, "redundant-cell"), (True, "redundant-constraint")):
        for site in sites:
            name, pin, value = site
            if model.kind[name] == "comb" and name not in model.clock_cells and pin in model.pins_in[name] \
                    and locally_redundant(model, name, pin, value, constants):
                return label, site
    for site in sites:
        if is_blocked(model, site, sets):
            return "blocked", site
    if all(site[0] in tap for site in sites):
        return "tap", sites[0]
    return undetected_subclass(model, sites[0], sets), sites[0]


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
    tool_vectors = read_vectors(arguments.responses, len(bench_outputs))
    if arguments.first:
        vectors, tool_vectors = vectors[:arguments.first], tool_vectors[:arguments.first]
        say(f"the first {len(vectors)} generated patterns only")
    count = len(vectors)
    mask = (1 << count) - 1
    by_port = dict(zip(bench_inputs, columns(vectors, width)))
    names = list(model.inputs) + [model.net_of(name, "QN") for name in model.pseudo_inputs]
    sources = {name: by_port[f"i{k}"] for k, name in enumerate(names)}
    responses_tool = dict(zip(bench_outputs, columns(tool_vectors, len(bench_outputs))))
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

    # Check the chain order against the model
    chains = read_chains(arguments.chains)
    in_chains = sum(len(c) for c in chains.values())
    if in_chains != len(model.pseudo_inputs) or {n for c in chains.values() for n in c} != set(model.pseudo_inputs):
        sys.exit(f"atpg_grade: FAIL, the chain order holds {in_chains} flip-flops, the netlist "
                 f"{len(model.pseudo_inputs)}")
    credit, failures = chain_credit(model, arguments.chains)
    if failures:
        for failure in failures[:10]:
            say(failure)
        sys.exit(f"atpg_grade: FAIL, {len(failures)} chain paths could not be traced")

    # Grade every collapsed fault, then keep only the last pattern to detect each
    # fault (reverse-order compaction) and grade again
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
    if sum(1 for result in results.values() if result is not None and result >= 0) != first_detected:
        sys.exit("atpg_grade: FAIL, the compacted patterns detect another number of faults")
    write_patterns(os.path.join(arguments.out, "patterns.txt"), model, chains, sources, responses, count)
    say(f"patterns {count}")

    # Classify what the patterns leave
    say("classifying the faults that the patterns do not detect")
    sets = analyses(model)
    tap = tap_cells(model)
    status = {}
    shown_by = {}
    for representative, result in results.items():
        if result is not None and result >= 0:
            status[representative] = "detected"
            shown_by[representative] = faults.sites[representative]
        else:
            status[representative], shown_by[representative] = classify(
                model, faults, groups[representative], sets, credit, tap)

    # Report the classes and the coverage
    tally = {}
    tally_uncollapsed = {}
    for representative, members in groups.items():
        tally[status[representative]] = tally.get(status[representative], 0) + 1
        tally_uncollapsed[status[representative]] = tally_uncollapsed.get(status[representative], 0) + len(members)
    total = len(groups)
    detected = tally.get("detected", 0)
    chain = sum(tally.get(key, 0) for key, _ in CHAIN)
    untestable = sum(tally.get(key, 0) for key, _ in UNTESTABLE)
    undetected = sum(tally.get(key, 0) for key, _ in UNDETECTED)
    if detected + chain + untestable + undetected != total:
        sys.exit("atpg_grade: FAIL, the classes do not add up to the collapsed faults")

    def line(key, text, kind):
        say(f"{kind} {key} {tally.get(key, 0)} ({tally_uncollapsed.get(key, 0)} uncollapsed), {text}")

    say(f"detected by the patterns {detected} ({tally_uncollapsed.get('detected', 0)} uncollapsed)")
    say(f"detected by the chain test {chain} "
        f"({sum(tally_uncollapsed.get(key, 0) for key, _ in CHAIN)} uncollapsed)")
    for key, text in CHAIN:
        line(key, text, "  chain test")
    say(f"untestable {untestable} ({sum(tally_uncollapsed.get(key, 0) for key, _ in UNTESTABLE)} uncollapsed)")
    for key, text in UNTESTABLE:
        line(key, text, "  untestable")
    say(f"undetected {undetected} ({sum(tally_uncollapsed.get(key, 0) for key, _ in UNDETECTED)} uncollapsed)")
    for key, text in UNDETECTED:
        line(key, text, "  undetected")
    fault_coverage = 100.0 * (detected + chain) / total
    test_coverage = 100.0 * (detected + chain) / (total - untestable)
    say(f"fault coverage {fault_coverage:.2f}% ({detected + chain} of {total})")
    say(f"test coverage {test_coverage:.2f}% ({detected + chain} of {total - untestable})")
    say(f"tap share {100.0 * tally.get('tap', 0) / total:.2f}% of the collapsed faults")

    # Keep each fault's class
    with open(os.path.join(arguments.out, "faults.txt"), "w") as output:
        output.write("# instance pin stuck-at class first-detecting-pattern, one line a collapsed fault, "
                     "written by scripts/atpg_grade.py\n")
        for representative in sorted(groups):
            name, pin, value = faults.sites[representative]
            result = results[representative]
            output.write(f"{name} {pin} {value} {status[representative]} {result if result is not None else -1}\n")

    # Draw faults of every class for the replay
    draw_faults(arguments, model, faults, groups, status, shown_by, results, say)

    passed = arguments.min_test_coverage is None or test_coverage >= arguments.min_test_coverage
    if arguments.min_test_coverage is not None:
        say(f"{'PASS' if passed else 'FAIL'} test coverage {test_coverage:.2f}%, "
            f"at least {arguments.min_test_coverage:g}% required")
    report.close()
    return 0 if passed else 1


def injectable(model, site):
    name, pin, value = site
    net = model.net_of(name, pin)
    return net is not None and not net.startswith(("1'b", "1'h"))


def draw_faults(arguments, model, faults, groups, status, shown_by, results, say):
    """Draw faults of each class with the seed, each with what the replay must see."""
    generator = random.Random(arguments.seed)
    chosen = []
    detected = [r for r in sorted(groups) if status[r] == "detected" and model.kind[faults.sites[r][0]] == "comb"
                and injectable(model, faults.sites[r])]
    for representative in generator.sample(detected, min(arguments.sample, len(detected))):
        chosen.append((faults.sites[representative], "detected", "caught", str(results[representative])))
    for classes, expect in ((CHAIN, "caught"), (UNTESTABLE, "clean")):
        for key, _ in classes:
            members = [r for r in sorted(groups) if status[r] == key and injectable(model, shown_by[r])]
            if len(members) < arguments.draw:
                say(f"only {len(members)} faults of class {key} can be drawn")
            for representative in generator.sample(members, min(arguments.draw, len(members))):
                chosen.append((shown_by[representative], key, expect, "chain" if expect == "caught" else "-"))
    with open(os.path.join(arguments.out, "inject.txt"), "w") as output:
        output.write(f"# faults drawn with seed {arguments.seed}, written by scripts/atpg_grade.py: "
                     "instance pin value class expect pattern\n")
        for (name, pin, value), key, expect, pattern in chosen:
            output.write(f"{name} {pin} {value} {key} {expect} {pattern}\n")
    say(f"drew {len(chosen)} faults with seed {arguments.seed} for the replay:")
    for (name, pin, value), key, expect, pattern in chosen:
        say(f"  {name}/{pin} stuck-at {value}, {key}, {expect}"
            + (f", first detected by pattern {pattern}" if pattern not in ("chain", "-") else ""))


if __name__ == "__main__":
    sys.exit(main())
