#!/usr/bin/env python3
"""Capture model of the scs netlist, its fault list and fault grading"""

import heapq
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from atpg_netlist import (CLOCK_PORTS, SCAN_IN, TAP_PREFIX, TIED_INPUTS, UNKNOWN_INPUTS,  # noqa: E402
                          UNSTROBED_OUTPUTS, Netlist, parse_function, read_liberty)

ZERO, ONE, VAR, UNKNOWN = "0", "1", "V", "X"


def kind_of(master):
    if master.startswith("SDFH"):
        return "rise"
    if master.startswith("SDFL"):
        return "fall"
    if master.startswith("DFF"):
        return "tap_flop"
    if master.startswith("DLL") or master.startswith("DHL"):
        return "latch"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith("TAPCELL") or master.startswith("FILL") or master.startswith("DECAP"):
        return "none"
    return "comb"


class Model:
    """Scan flip-flops cut into pseudo inputs and outputs, one capture pulse.

    Node list in evaluation order. A node is (name, function, inputs, origin):
    function is a compiled Liberty expression over the dict v, inputs maps
    the cell's pin names to node indices, and origin is (instance, output
    pin) or a model-only label. Sources are the free inputs and the scan
    flip-flops' QN values.
    """

    def __init__(self, netlist_path, log=print):
        self.log = log
        self.netlist = Netlist(netlist_path)
        masters = {master for master, _ in self.netlist.instances.values()}
        self.liberty = read_liberty(masters)
        self.functions = {}
        self.classify()
        self.trace_clocks()
        self.static_values()
        self.build_nodes()

    # Cells and nets

    def classify(self):
        self.kind = {}
        self.driver = {}
        self.loads = {}
        self.pins_in = {}
        self.pins_out = {}
        for name, (master, connections) in self.netlist.instances.items():
            kind = kind_of(master)
            self.kind[name] = kind
            if kind == "none":
                continue
            library = self.liberty.get(master, {})
            inputs, outputs = [], []
            for pin, net in connections.items():
                if kind == "sram":
                    direction = "output" if pin.startswith("rd_out") else "input"
                else:
                    if pin not in library:
                        sys.exit(f"atpg: pin {pin} of {master} not in Liberty")
                    direction = library[pin][0]
                if direction == "output":
                    outputs.append(pin)
                    if net in self.driver:
                        sys.exit(f"atpg: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    inputs.append(pin)
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins_in[name] = inputs
            self.pins_out[name] = outputs
            if kind == "latch":
                if not master.startswith("DLL") or set(inputs) != {"CLK", "D"} or outputs != ["Q"]:
                    sys.exit(f"atpg: latch {name} ({master}) is not a low-transparent D latch")
                self.functions.setdefault((master, "Q"), (lambda v, M: v["D"], ["D"]))
            if kind == "comb":
                for pin in outputs:
                    key = (master, pin)
                    if key not in self.functions:
                        function = library[pin][1]
                        if function is None:
                            sys.exit(f"atpg: no function for {master}/{pin}")
                        pins = [p for p, (direction, _) in library.items() if direction == "input"]
                        self.functions[key] = (eval(f"lambda v, M: {parse_function(function)}"), pins)
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads.setdefault(port, []).append(("PORT", port))
        counts = {}
        for kind in self.kind.values():
            counts[kind] = counts.get(kind, 0) + 1
        self.log("atpg_model: cells " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))

    def net_of(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    # Clock network

    def trace_clocks(self):
        """Follow every clock pin back to its port through buffers and gates."""
        self.clock_cells = set()
        self.clock_of = {}
        self.gates_of = {}
        for name, kind in self.kind.items():
            if kind not in ("rise", "fall", "tap_flop", "latch", "gate", "sram"):
                continue
            net = self.net_of(name, "CLK" if kind != "sram" else "clk")
            inverted = 0
            gates = []
            while True:
                source, pin = self.driver.get(net, (None, None))
                if source is None:
                    sys.exit(f"atpg: clock net {net} of {name} has no driver")
                if source == "PORT":
                    break
                source_kind = self.kind[source]
                self.clock_cells.add(source)
                if source_kind == "gate":
                    gates.append(source)
                    net = self.net_of(source, "CLK")
                    continue
                master = self.netlist.instances[source][0]
                inputs = self.pins_in[source]
                if source_kind != "comb" or len(inputs) != 1:
                    sys.exit(f"atpg: clock of {name} passes {master} {source}")
                if master.startswith("INV") or master.startswith("CKINV"):
                    inverted ^= 1
                net = self.net_of(source, inputs[0])
            self.clock_of[name] = (pin, inverted)
            self.gates_of[name] = gates
        for name, (port, inverted) in self.clock_of.items():
            kind = self.kind[name]
            expected = "tst_tck" if name.startswith(TAP_PREFIX) else "clk"
            if port != expected:
                sys.exit(f"atpg: {name} is clocked by {port}, expected {expected}")
            if kind in ("rise", "fall") and inverted:
                sys.exit(f"atpg: {name} has an inverted clock")
        gated = sum(1 for name, gates in self.gates_of.items() if gates and self.kind[name] in ("rise", "fall"))
        self.log(f"atpg_model: {len(self.clock_cells)} clock cells, {gated} scan flip-flops behind clock gates")
        for name, gates in self.gates_of.items():
            if gates and self.kind[name] == "fall":
                sys.exit(f"atpg: falling-edge flip-flop {name} behind a clock gate is not modelled")

    # Values under the test constraints

    def cell_value(self, instance, pin, values):
        """Class of a cell output from the classes of its inputs."""
        master, connections = self.netlist.instances[instance]
        function, pins = self.functions[(master, pin)]
        free = [p for p in pins if values.get(connections.get(p), UNKNOWN) in (VAR, UNKNOWN)]
        size = 1 << len(free)
        mask = (1 << size) - 1
        v = {}
        for p in pins:
            value = values.get(connections.get(p), UNKNOWN)
            if value == ZERO:
                v[p] = 0
            elif value == ONE:
                v[p] = mask
        for index, p in enumerate(free):
            v[p] = sum(1 << row for row in range(size) if row >> index & 1)
        table = function(v, mask)
        if table == 0:
            return ZERO
        if table == mask:
            return ONE
        for index, p in enumerate(free):
            if values.get(connections.get(p), UNKNOWN) != UNKNOWN:
                continue
            step = 1 << index
            low = sum(1 << row for row in range(size) if not row >> index & 1)
            if (table & low) != ((table >> step) & low):
                return UNKNOWN
        return VAR

    def static_values(self):
        """Propagate the tied inputs, the pseudo inputs and the unknown sources."""
        values = {}
        for port, direction in self.netlist.ports.items():
            if direction != "input":
                continue
            base = port.split("[")[0]
            if base in TIED_INPUTS:
                values[port] = ONE if TIED_INPUTS[base] else ZERO
            elif base in CLOCK_PORTS or base in UNKNOWN_INPUTS:
                values[port] = UNKNOWN
            elif base == SCAN_IN:
                values[port] = ZERO
            else:
                values[port] = VAR
        for name, kind in self.kind.items():
            for pin in self.pins_out.get(name, []):
                net = self.net_of(name, pin)
                if kind in ("rise", "fall"):
                    values[net] = VAR
                elif kind in ("sram", "gate"):
                    values[net] = UNKNOWN
        self.comb_order = self.topological_order()

        # TAP flip-flops held in reset
        for _ in range(2):
            for name, kind in self.kind.items():
                if kind != "tap_flop":
                    continue
                master = self.netlist.instances[name][0]
                net = self.net_of(name, "QN")
                value = UNKNOWN
                if "ASR" in master:
                    reset = values.get(self.net_of(name, "RESETN"), UNKNOWN)
                    preset = values.get(self.net_of(name, "SETN"), UNKNOWN)
                    if reset == ZERO and preset == ONE:
                        value = ONE
                    elif preset == ZERO and reset == ONE:
                        value = ZERO
                values[net] = value
            for name in self.comb_order:
                for pin in self.pins_out[name]:
                    values[self.net_of(name, pin)] = self.cell_value(name, pin, values)
        self.values = values
        counts = {}
        for value in values.values():
            counts[value] = counts.get(value, 0) + 1
        self.log("atpg_model: net classes " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))

    def topological_order(self):
        combs = [name for name, kind in self.kind.items()
                 if kind in ("comb", "latch") and name not in self.clock_cells]
        pending = {}
        users = {}
        for name in combs:
            count = 0
            for pin in self.pins_in[name]:
                net = self.net_of(name, pin)
                source = self.driver.get(net, (None,))[0]
                if source is not None and source != "PORT" and self.kind.get(source) in ("comb", "latch") \
                        and source not in self.clock_cells:
                    count += 1
                    users.setdefault(source, []).append(name)
            pending[name] = count
        ready = [name for name in combs if pending[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(combs):
            sys.exit(f"atpg: combinational loop, {len(combs) - len(order)} cells left unordered")
        return order

    # Evaluation nodes

    def build_nodes(self):
        """Make the evaluation nodes of both capture edges and the observation points."""
        self.nodes = []
        self.node_of_net = {}
        self.inputs = []
        self.pseudo_inputs = []
        self.constants = {}

        def add(name, function, inputs, origin):
            self.nodes.append((name, function, inputs, origin))
            return len(self.nodes) - 1

        # Sources
        for port, direction in self.netlist.ports.items():
            if direction == "input" and self.values[port] == VAR:
                self.node_of_net[port] = add(port, None, {}, ("PORT", port))
                self.inputs.append(port)
        self.scan_flops = [name for name, kind in self.kind.items() if kind in ("rise", "fall")]
        for name in self.scan_flops:
            net = self.net_of(name, "QN")
            self.node_of_net[net] = add(net, None, {}, (name, "QN"))
            self.pseudo_inputs.append(name)
        for net, value in self.values.items():
            if net not in self.node_of_net and value in (ZERO, ONE, UNKNOWN) and \
                    (self.driver.get(net, ("PORT",))[0] == "PORT"
                     or self.kind.get(self.driver[net][0]) not in ("comb", "latch")
                     or self.driver[net][0] in self.clock_cells):
                # Unknown sources are tied low; every point they reach is masked
                self.constants[net] = 1 if value == ONE else 0
                self.node_of_net[net] = add(net, ("const", self.constants[net]), {}, ("CONST", net))

        # Cells before the rising edge
        self.cell_nodes = {}
        for name in self.comb_order:
            master, connections = self.netlist.instances[name]
            for pin in self.pins_out[name]:
                function, pins = self.functions[(master, pin)]
                inputs = {p: self.node_of_net[connections[p]] for p in pins}
                net = connections[pin]
                self.node_of_net[net] = add(net, function, inputs, (name, pin))
                self.cell_nodes.setdefault((name, pin), []).append(self.node_of_net[net])

        # Gate enables, latched while clk is low
        # A gate passes the clock when its enable or its test enable is high.
        self.gate_node = {}
        for name, kind in self.kind.items():
            if kind == "gate":
                self.gate_node[name] = add(f"{name}/enable", ("or",),
                                           {"A": self.node_of_net[self.net_of(name, "ENA")],
                                            "B": self.node_of_net[self.net_of(name, "SE")]}, ("MODEL", "enable"))
        self.enable_of = {}
        joined = {}
        for name in self.scan_flops:
            gates = tuple(self.gates_of[name])
            if not gates:
                continue
            if gates not in joined:
                node = self.gate_node[gates[0]]
                for other in gates[1:]:
                    node = add(f"{name}/enable", ("and",), {"A": node, "B": self.gate_node[other]},
                               ("MODEL", "enable"))
                joined[gates] = node
            self.enable_of[name] = joined[gates]

        # Rising-edge captures: scan multiplexer, then the hold of a gated clock
        self.capture = {}
        self.mux_of = {}
        for name in self.scan_flops:
            if self.kind[name] != "rise":
                continue
            state = self.node_of_net[self.net_of(name, "QN")]
            data = self.mux_of[name] = add(f"{name}/scan", ("mux",),
                                           {pin: self.node_of_net[self.net_of(name, pin)] for pin in ("SE", "SI", "D")},
                                           ("MODEL", "mux"))
            if name in self.enable_of:
                data = add(f"{name}/hold", ("hold",), {"E": self.enable_of[name], "D": data, "QN": state},
                           ("MODEL", "hold"))
            self.capture[name] = data

        # Falling-edge captures, from the rising flip-flops' new values
        late = {}
        self.next_of = {}
        for name in self.scan_flops:
            if self.kind[name] == "rise":
                self.next_of[name] = late[self.net_of(name, "QN")] = add(f"{name}/next", ("not",), {"A": self.capture[name]},
                                                    ("MODEL", "next"))
        cone = set()
        stack = [self.net_of(name, pin) for name in self.scan_flops if self.kind[name] == "fall"
                 for pin in ("D", "SI", "SE")]
        while stack:
            source = self.driver.get(stack.pop(), (None,))[0]
            if source in cone or source is None or source == "PORT" or self.kind[source] != "comb" \
                    or source in self.clock_cells:
                continue
            cone.add(source)
            stack += [self.net_of(source, pin) for pin in self.pins_in[source]]
        self.late_count = 0
        for name in self.comb_order:
            master, connections = self.netlist.instances[name]
            if name not in cone or self.kind[name] == "latch" \
                    or not any(connections[p] in late for p in self.pins_in[name]):
                continue
            for pin in self.pins_out[name]:
                function, pins = self.functions[(master, pin)]
                inputs = {p: late.get(connections[p], self.node_of_net[connections[p]]) for p in pins}
                node = add(connections[pin] + "/late", function, inputs, (name, pin))
                late[connections[pin]] = node
                self.cell_nodes[(name, pin)].append(node)
                self.late_count += 1
        for name in self.scan_flops:
            if self.kind[name] == "fall":
                inputs = {}
                for pin in ("SE", "SI", "D"):
                    net = self.net_of(name, pin)
                    inputs[pin] = late.get(net, self.node_of_net[net])
                self.capture[name] = self.mux_of[name] = add(f"{name}/scan", ("mux",), inputs, ("MODEL", "mux"))

        # Observation points and their masks
        self.observed = []
        self.masked = set()
        unknown_late = self.late_unknowns()
        for port, direction in self.netlist.ports.items():
            if direction != "output" or port.split("[")[0] in UNSTROBED_OUTPUTS:
                continue
            if self.values.get(port) == UNKNOWN:
                self.masked.add(port)
                continue
            self.observed.append(("PO", port, self.node_of_net[port]))
        for name in self.scan_flops:
            if unknown_late.get(name):
                self.masked.add(name)
                continue
            self.observed.append(("PPO", name, self.capture[name]))
        self.order_index = list(range(len(self.nodes)))
        self.fanout = [[] for _ in self.nodes]
        for index, (_, _, inputs, _) in enumerate(self.nodes):
            for source in set(inputs.values()):
                self.fanout[source].append(index)
        self.log(f"atpg_model: {len(self.inputs)} free inputs, {len(self.pseudo_inputs)} scan flip-flops, "
                 f"{len(self.nodes)} nodes ({self.late_count} copies for the falling edge), "
                 f"{len(self.observed)} observed points, {len(self.masked)} masked")

    def late_unknowns(self):
        """Find the captures that an unknown source can reach."""
        unknown = {}
        reach = [False] * len(self.nodes)
        for index, (name, function, inputs, origin) in enumerate(self.nodes):
            if origin[0] == "CONST":
                reach[index] = self.values.get(name) == UNKNOWN
            elif origin[0] not in ("MODEL", "PORT") and origin[1] != "QN" and not name.endswith("/late"):
                reach[index] = self.values.get(name) == UNKNOWN
            elif inputs:
                reach[index] = any(reach[source] for source in inputs.values())
        self.unknown_reach = reach
        for name in self.scan_flops:
            unknown[name] = reach[self.capture[name]]
        return unknown

    # Simulation over bit vectors, one bit a pattern

    def evaluate(self, index, values, mask, forced_inputs=None):
        name, function, inputs, origin = self.nodes[index]
        v = {pin: values[source] for pin, source in inputs.items()}
        if forced_inputs:
            for pin, value in forced_inputs.items():
                v[pin] = mask if value else 0
        if isinstance(function, tuple):
            operation = function[0]
            if operation == "const":
                return mask if function[1] else 0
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
            raise ValueError(operation)
        return function(v, mask)

    def simulate(self, sources, mask):
        values = [0] * len(self.nodes)
        for index, (name, function, inputs, origin) in enumerate(self.nodes):
            if function is None:
                values[index] = sources[name]
            else:
                values[index] = self.evaluate(index, values, mask)
        return values

    def responses(self, values):
        """Observed value of every point: POs as driven, captures as the new QN."""
        result = {}
        for kind, name, node in self.observed:
            result[name] = values[node]
        return result

    # Model netlist for the pattern generator

    def write_verilog(self, path, cell_prefix="atpg", prefix=None):
        """Write the model as kit cells with plain net names, inputs and outputs listed.

        With a prefix, only the observed points whose names start with it and
        their input cones are written, for a trial on a small cone.
        """
        observed = [point for point in self.observed if prefix is None or point[1].startswith(prefix)]
        needed = set()
        stack = [node for _, _, node in observed]
        while stack:
            node = stack.pop()
            if node in needed:
                continue
            needed.add(node)
            stack += list(self.nodes[node][2].values())
        lines = []
        ports = [f"i{k}" for k in range(len(self.inputs) + len(self.pseudo_inputs))] + \
            [f"o{k}" for k in range(len(observed))]
        lines.append(f"module scs_capture ({', '.join(ports)});")
        source_index = {}
        for k, port in enumerate(self.inputs):
            source_index[self.node_of_net[port]] = k
        for k, name in enumerate(self.pseudo_inputs):
            source_index[self.node_of_net[self.net_of(name, "QN")]] = len(self.inputs) + k
        for k in range(len(self.inputs) + len(self.pseudo_inputs)):
            lines.append(f"  input i{k};")
        for k in range(len(observed)):
            lines.append(f"  output o{k};")
        for index in sorted(needed):
            lines.append(f"  wire n{index};")
        extra = 0
        for index, (name, function, inputs, origin) in enumerate(self.nodes):
            if index not in needed:
                continue
            if function is None:
                lines.append(f"  assign n{index} = i{source_index[index]};")
            elif isinstance(function, tuple):
                operation = function[0]
                if operation == "const":
                    lines.append(f"  assign n{index} = 1'b{function[1]};")
                elif operation == "and":
                    lines.append(f"  AND2x2_ASAP7_75t_R {cell_prefix}_m{index} (.A(n{inputs['A']}), "
                                 f".B(n{inputs['B']}), .Y(n{index}));")
                elif operation == "or":
                    lines.append(f"  OR2x2_ASAP7_75t_R {cell_prefix}_m{index} (.A(n{inputs['A']}), "
                                 f".B(n{inputs['B']}), .Y(n{index}));")
                elif operation == "not":
                    lines.append(f"  INVx1_ASAP7_75t_R {cell_prefix}_m{index} (.A(n{inputs['A']}), .Y(n{index}));")
                elif operation == "mux":
                    lines.append(f"  wire x{extra};")
                    lines.append(f"  INVx1_ASAP7_75t_R {cell_prefix}_m{index}_s (.A(n{inputs['SE']}), .Y(x{extra}));")
                    lines.append(f"  AO22x1_ASAP7_75t_R {cell_prefix}_m{index} (.A1(n{inputs['SE']}), "
                                 f".A2(n{inputs['SI']}), .B1(x{extra}), .B2(n{inputs['D']}), .Y(n{index}));")
                    extra += 1
                elif operation == "hold":
                    lines.append(f"  wire x{extra}, x{extra + 1};")
                    lines.append(f"  INVx1_ASAP7_75t_R {cell_prefix}_m{index}_e (.A(n{inputs['E']}), .Y(x{extra}));")
                    lines.append(f"  INVx1_ASAP7_75t_R {cell_prefix}_m{index}_q (.A(n{inputs['QN']}), "
                                 f".Y(x{extra + 1}));")
                    lines.append(f"  AO22x1_ASAP7_75t_R {cell_prefix}_m{index} (.A1(n{inputs['E']}), "
                                 f".A2(n{inputs['D']}), .B1(x{extra}), .B2(x{extra + 1}), .Y(n{index}));")
                    extra += 2
            else:
                instance, pin = origin
                master = self.netlist.instances[instance][0]
                if self.kind[instance] == "latch":
                    # Write a transparent lockup as a buffer, as the kit's
                    # latches have no combinational function
                    lines.append(f"  BUFx2_ASAP7_75t_R {cell_prefix}_c{index} (.A(n{inputs['D']}), .Y(n{index}));")
                    continue
                pins = "".join(f".{p}(n{source}), " for p, source in inputs.items())
                lines.append(f"  {master} {cell_prefix}_c{index} ({pins}.{pin}(n{index}));")
        for k, (kind, name, node) in enumerate(observed):
            lines.append(f"  assign o{k} = n{node};")
        lines.append("endmodule")
        with open(path, "w") as output:
            output.write("\n".join(lines) + "\n")


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Capture model of the scs netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="model netlist of kit cells")
    parser.add_argument("--prefix", help="only the observed points whose names start with this")
    arguments = parser.parse_args()
    model = Model(arguments.netlist)
    model.write_verilog(arguments.out, prefix=arguments.prefix)
    print(f"atpg_model: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
