#!/usr/bin/env python3
"""Functional patch of the routed scs from its synthesized netlists"""

import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

sys.setrecursionlimit(100000)

# Simulation words: uniform bits, then bits biased to one and to zero, so
# that wide AND and OR terms also see both values
UNIFORM_BITS = 4096
BIASED_BITS = 2048
WIDTH = UNIFORM_BITS + 2 * BIASED_BITS
MASK = (1 << WIDTH) - 1

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
BUFFERS = re.compile(r"^(BUF|HB\d)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\].,;:{}=]")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed base")
    parser.add_argument("--edits", required=True, help="Tcl file of layout edits to write")
    parser.add_argument("--summary", required=True, help="text file of the patch's counts to write")
    parser.add_argument("--scan-ports", nargs="*", default=["tst_so["],
                        help="name prefixes of output ports that scan stitching drives in the layout")
    parser.add_argument("--seed", default="scs level force")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms", "asap7"))
    return parser.parse_args()


def log(message):
    print(f"cones: {message}", flush=True)


class Library:
    """Pin directions and output functions of the kit's cells, from Liberty."""

    def __init__(self, platform):
        self.outputs = collections.defaultdict(set)
        self.inputs = collections.defaultdict(set)
        self.functions = {}
        self.sequential = set()
        paths = []
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            for vt in ("RVT", "LVT", "SLVT"):
                paths += glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")
        paths += glob.glob(f"{platform}/lib/NLDM/fakeram_256x128.lib")
        if len(paths) < 16:
            sys.exit(f"cones: only {len(paths)} Liberty files found under {platform}")
        for path in paths:
            self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    self.sequential.add(cell)
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    (self.outputs if match.group(1) == "output" else self.inputs)[cell].add(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    self.functions[(cell, pin)] = match.group(1)

    def is_sequential(self, master):
        return master in self.sequential or SEQUENTIAL.match(master) is not None

    def known(self, master):
        return master in self.outputs or master in self.inputs


def compile_function(text):
    """Turn a Liberty function into a Python expression over words v[PIN]."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(MASK ^ {primary()})"
        elif token == "(":
            result = expression()
            take()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def term():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = term()
        while peek() == "^":
            take()
            result = f"({result} ^ {term()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = expression()
    return eval(f"lambda v: {code}", {"MASK": MASK})


class Netlist:
    """A flat gate-level module: ports, instances and the nets of their pins.

    Names are spelled as the router's database spells them: a bracket inside
    an escaped identifier is escaped again, and a bus bit is NAME[N].
    """

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.inputs = set()
        self.output_ports = set()
        self.cells = {}
        self.pins = {}
        self.cell_pins = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement = []
        for token in TOKEN.findall(text):
            statement.append(token)
            if token == ";":
                self.statement(statement)
                statement = []
        if not self.cells:
            sys.exit(f"cones: no cells read from {path}")
        # Tap cells have no pins and no Liberty
        unknown = sorted({master for master in self.cells.values()
                          if not library.known(master) and not master.startswith("TAPCELL")})
        if unknown:
            sys.exit(f"cones: {path} uses cells without Liberty: {unknown[:5]}")

    @staticmethod
    def name(token):
        if token.startswith("\\"):
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        return token

    def reference(self, tokens, start):
        token = tokens[start]
        if re.match(r"\d+'", token):
            return ("1'b1" if token.endswith("1") else "1'b0"), start + 1
        name = self.name(token)
        if start + 3 < len(tokens) and tokens[start + 1] == "[" and tokens[start + 3] == "]":
            name = f"{name}[{tokens[start + 2]}]"
            start += 3
        return name, start + 1

    def statement(self, tokens):
        head = tokens[0]
        if head == "assign":
            sys.exit(f"cones: {self.path} has an assign statement, which this reader does not take")
        if head in ("input", "output"):
            width = None
            rest = tokens[1:-1]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = self.name(token)
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                (self.inputs if head == "input" else self.output_ports).update(bits)
            return
        if head in ("module", "endmodule", "wire") or len(tokens) < 3 or tokens[2] != "(":
            return
        master, instance = tokens[0], self.name(tokens[1])
        self.cells[instance] = master
        outputs = self.library.outputs.get(master, set())
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                continue

            # Split a concatenation on a bus pin into its bits, first is highest
            if tokens[position] == "{":
                bits = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    net, position = self.reference(tokens, position)
                    bits.append(net)
                position += 1
                connected = [(f"{pin}[{len(bits) - 1 - index}]", net) for index, net in enumerate(bits)]
            else:
                net, position = self.reference(tokens, position)
                connected = [(pin, net)]
            for bit, net in connected:
                self.pins[(instance, bit)] = net
                self.cell_pins[instance].append(bit)
                if bit.split("[")[0] in outputs:
                    self.driver[net] = (instance, bit)
                else:
                    self.loads[net].append((instance, bit))

    def is_sequential(self, instance):
        return self.library.is_sequential(self.cells[instance])

    def is_output(self, instance, pin):
        return pin.split("[")[0] in self.library.outputs[self.cells[instance]]

    def input_pins(self, instance):
        return sorted(pin for pin in self.cell_pins[instance] if not self.is_output(instance, pin))


class Simulator:
    """Random words on every net, from the same words on registers and ports.

    Two nets of different netlists with equal words compute, with high
    likelihood, the same function of the same registers and inputs.
    """

    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.seed = seed
        self.words = {}
        self.compiled = {}

    def leaf(self, key):
        generator = random.Random(f"{self.seed}/{key}")
        uniform = generator.getrandbits(UNIFORM_BITS)
        high = generator.getrandbits(BIASED_BITS) | generator.getrandbits(BIASED_BITS) | generator.getrandbits(BIASED_BITS)
        low = generator.getrandbits(BIASED_BITS) & generator.getrandbits(BIASED_BITS) & generator.getrandbits(BIASED_BITS)
        return uniform | (high << UNIFORM_BITS) | (low << (UNIFORM_BITS + BIASED_BITS))

    def __call__(self, net):
        if net in self.words:
            return self.words[net]
        netlist = self.netlist
        if net == "1'b0":
            word = 0
        elif net == "1'b1":
            word = MASK
        elif net in netlist.inputs:
            word = self.leaf(f"port {net}")
        elif net not in netlist.driver:
            word = self.leaf(f"undriven {netlist.path} {net}")
        else:
            instance, pin = netlist.driver[net]
            master = netlist.cells[instance]
            if netlist.is_sequential(instance):
                word = self.leaf(f"register {instance} {pin}")
            else:
                key = (master, pin)
                if key not in self.compiled:
                    text = netlist.library.functions.get(key)
                    if text is None:
                        sys.exit(f"cones: no Liberty function for {master}/{pin}")
                    self.compiled[key] = compile_function(text)
                values = {input_pin: self(netlist.pins[(instance, input_pin)])
                          for input_pin in netlist.input_pins(instance)}
                word = self.compiled[key](values)
        self.words[net] = word
        return word


def endpoints(netlist, scan_ports):
    """Give every input pin of a register, clock gate or macro, and every output port, its net."""
    found = {}
    for (instance, pin), net in netlist.pins.items():
        if netlist.is_sequential(instance) and not netlist.is_output(instance, pin):
            found[(instance, pin)] = net
    for port in netlist.output_ports:
        if not port.startswith(tuple(scan_ports)):
            found[("PORT", port)] = port
    return found


def unit_of(name):
    return name.split(".")[0]


def main():
    arguments = parse_arguments()
    library = Library(arguments.platform)
    log(f"{len(library.functions)} cell functions read")

    # Read the three netlists
    netlists = {}
    for role in ("base", "patched", "layout"):
        path = getattr(arguments, role)
        netlists[role] = Netlist(path, library)
        log(f"{role} netlist {path}: {len(netlists[role].cells)} cells")
    base, patched, layout = netlists["base"], netlists["patched"], netlists["layout"]
    simulate = {role: Simulator(netlist, arguments.seed) for role, netlist in netlists.items()}

    # Check that the layout computes what the base netlist does
    # Clock pins are left out, since the tree builder copies clock gates, and
    # so are pins that only the layout has (scan inputs and enables) and the
    # scan outputs, which synthesis ties low.
    base_ends = endpoints(base, arguments.scan_ports)
    layout_ends = endpoints(layout, arguments.scan_ports)
    differing = []
    for key, net in base_ends.items():
        if key[1] == "CLK":
            continue
        if key not in layout_ends:
            differing.append(f"{key[0]}/{key[1]} missing")
        elif simulate["base"](net) != simulate["layout"](layout_ends[key]):
            differing.append(f"{key[0]}/{key[1]}")
    log(f"{len(base_ends)} endpoints of the base compared with the layout, {len(differing)} differ")
    if differing:
        sys.exit(f"cones: the layout does not compute the base netlist at {len(differing)} endpoints, "
                 f"such as {differing[:4]}")

    # Find the endpoints whose function changed, and the new registers
    patched_ends = endpoints(patched, arguments.scan_ports)
    changed = []
    new_registers = []
    for key in sorted(patched_ends):
        instance, pin = key
        if instance != "PORT" and instance not in layout.cells:
            if instance not in new_registers:
                new_registers.append(instance)
            continue
        if pin == "CLK":
            continue
        if key not in layout_ends:
            sys.exit(f"cones: {instance}/{pin} of the patched netlist is not in the layout")
        if simulate["patched"](patched_ends[key]) != simulate["layout"](layout_ends[key]):
            changed.append(key)
    removed = sorted({key[0] for key in base_ends if key[0] != "PORT" and key[0] not in patched.cells})
    if removed:
        sys.exit(f"cones: {len(removed)} registers of the base are gone from the patched netlist, "
                 f"such as {removed[:4]}; the layout edit adds and changes registers, and removes none")
    for instance in new_registers:
        if not re.match(r"^DFF[HL]QNx", patched.cells[instance]):
            sys.exit(f"cones: the new cell {instance} is a {patched.cells[instance]}, not a plain flip-flop")
    log(f"{len(changed)} changed endpoints, {len(new_registers)} new registers")
    for instance, pin in changed:
        log(f"changed {instance}/{pin}")

    # Index the layout's nets by their words
    # Nets of the clock tree, of ports' outer side and of constants are not
    # taken. Among equal nets the one named as in the patched netlist comes
    # first, then one in the same unit driven by a gate, then any.
    by_word = collections.defaultdict(list)
    for net, (instance, pin) in layout.driver.items():
        if net in layout.output_ports:
            continue
        by_word[simulate["layout"](net)].append(net)
    for net in layout.inputs:
        by_word[simulate["layout"](net)].append(net)

    def layout_input(port):
        """The net behind an input port's buffer, else the port's own net."""
        loads = layout.loads.get(port, [])
        if len(loads) == 1 and BUFFERS.match(layout.cells[loads[0][0]]):
            return layout.pins[(loads[0][0], "Y")]
        return port

    def layout_match(net, word):
        candidates = by_word.get(word, [])
        if not candidates:
            return None
        if net in candidates:
            return layout_input(net) if net in layout.inputs else net
        unit = unit_of(patched.driver[net][0]) if net in patched.driver else ""

        def rank(candidate):
            if candidate in layout.inputs:
                return (0, candidate)
            driver = layout.driver[candidate][0]
            return (1 + (unit_of(driver) != unit) + 2 * (BUFFERS.match(layout.cells[driver]) is not None), candidate)
        best = min(candidates, key=rank)
        return layout_input(best) if best in layout.inputs else best

    # Copy each changed cone back to nets that the layout has
    cells = []
    nets = []
    connections = []
    resolved = {}
    reused = set()

    def new_net():
        nets.append(f"eco_net_{len(nets)}")
        return nets[-1]

    def tie(high):
        name = f"eco_{len(cells)}"
        cells.append((name, "TIEHIx1_ASAP7_75t_L" if high else "TIELOx1_ASAP7_75t_L", "constant"))
        result = new_net()
        connections.append((name, "H" if high else "L", result))
        return result

    register_outputs = {}
    for instance in new_registers:
        for pin in patched.cell_pins[instance]:
            if patched.is_output(instance, pin):
                register_outputs[(instance, pin)] = new_net()

    def resolve(net):
        if net in resolved:
            return resolved[net]
        word = simulate["patched"](net)
        if word in (0, MASK):
            result = tie(word == MASK)
        elif net in patched.driver and patched.driver[net] in register_outputs:
            result = register_outputs[patched.driver[net]]
        else:
            match = layout_match(net, word)
            complement = None if match is not None else layout_match(net, MASK ^ word)
            if match is not None:
                reused.add(match)
                result = match
            elif complement is not None:
                # Invert a layout net of the opposite value rather than copy its cone
                reused.add(complement)
                name = f"eco_{len(cells)}"
                cells.append((name, "INVx1_ASAP7_75t_R", "inverse"))
                result = new_net()
                connections.append((name, "A", complement))
                connections.append((name, "Y", result))
            elif net not in patched.driver:
                sys.exit(f"cones: {net} of the patched netlist is an input or undriven, and the layout lacks it")
            else:
                instance, pin = patched.driver[net]
                master = patched.cells[instance]
                if patched.is_sequential(instance):
                    sys.exit(f"cones: {instance}/{pin} of the patched netlist has no net in the layout")
                if BUFFERS.match(master):
                    result = resolve(patched.pins[(instance, "A")])
                else:
                    name = f"eco_{len(cells)}"
                    cells.append((name, master, instance))
                    result = new_net()
                    resolved[net] = result
                    connections.append((name, pin, result))
                    for input_pin in patched.input_pins(instance):
                        connections.append((name, input_pin, resolve(patched.pins[(instance, input_pin)])))
        resolved[net] = result
        return result

    moves = [(instance, pin, resolve(patched_ends[(instance, pin)])) for instance, pin in changed]
    clocks = []
    for instance in new_registers:
        master = patched.cells[instance]
        for pin in patched.cell_pins[instance]:
            net = patched.pins[(instance, pin)]
            if patched.is_output(instance, pin):
                connections.append((instance, pin, register_outputs[(instance, pin)]))
            elif pin == "CLK":
                clocks.append((instance, clock_source(patched, net)))
            else:
                connections.append((instance, pin, resolve(net)))

    # Check the edited layout against the patched netlist with other words
    # A false match of two nets by their words would show here, unless the
    # second set of words hides it too.
    edited = edit(layout, cells, register_outputs, new_registers, patched, connections, moves)
    check_patched = Simulator(patched, arguments.seed + " check")
    check_edited = Simulator(edited, arguments.seed + " check")
    edited_ends = endpoints(edited, arguments.scan_ports)
    wrong = [f"{instance}/{pin}" for (instance, pin), net in patched_ends.items()
             if pin != "CLK" and check_patched(net) != check_edited(edited_ends[(instance, pin)])]
    log(f"{len(patched_ends)} endpoints of the edited layout checked with other words, {len(wrong)} differ")
    if wrong:
        sys.exit(f"cones: the edited layout differs from the patched netlist at {len(wrong)} endpoints, "
                 f"such as {wrong[:4]}")

    # Predict the gates that the moves leave without loads, and the layout
    # nets that keep a wire but gain or lose pins
    dead = sweep(layout, moves, reused)
    gone = {layout.pins[(cell, pin)] for cell in dead for pin in layout.cell_pins[cell] if layout.is_output(cell, pin)}
    rewired = set(reused)
    for instance, pin, _ in moves:
        if instance == "PORT":
            instance, pin = layout.driver[pin][0], "A"
        rewired.add(layout.pins.get((instance, pin)))
    for cell in dead:
        rewired.update(layout.pins[(cell, pin)] for pin in layout.input_pins(cell))
    rewired = {net for net in rewired if net is not None and net not in gone and net not in ("1'b0", "1'b1")}

    # Write the edits as data for the layout stage
    with open(arguments.edits, "w") as output:
        output.write("# Layout edits of the level-force change, written by eco/level_force/cones.py\n")
        output.write(f"# from {arguments.base}, {arguments.patched} and {arguments.layout}\n")
        output.write("# New cells: name, cell, and the patched netlist's cell that it copies\n")
        output.write("set eco_cells {\n")
        for name, master, origin in cells:
            output.write(f"  {{{name} {master} {{{origin}}}}}\n")
        output.write("}\n\n# New flip-flops as synthesis gives them, before the scan swap\n")
        output.write("set eco_registers {\n")
        for instance in new_registers:
            output.write(f"  {{{{{instance}}} {patched.cells[instance]}}}\n")
        output.write("}\n\n# New nets\nset eco_nets {\n")
        for name in nets:
            output.write(f"  {name}\n")
        output.write("}\n\n# Pins of the new cells: instance, pin, net\nset eco_connections {\n")
        for instance, pin, net in connections:
            output.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        output.write("}\n\n# Changed endpoints and their new nets; PORT names an output port\n")
        output.write("set eco_moves {\n")
        for instance, pin, net in moves:
            output.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        output.write("}\n\n# Clock source of each new flip-flop: the clock port or a clock gate\n")
        output.write("set eco_clocks {\n")
        for instance, source in clocks:
            output.write(f"  {{{{{instance}}} {{{source}}}}}\n")
        output.write("}\n")

    # Write the counts
    by_master = collections.Counter(master for _, master, _ in cells)
    lines = [
        f"changed endpoints {len(changed)}",
        f"new registers {len(new_registers)}",
        f"new gates {len(cells)}",
        f"new nets {len(nets)}",
        f"layout nets reused {len(reused)}",
        f"gates left without loads {len(dead)}",
        f"layout nets rewired {len(rewired)}",
    ]
    lines += [f"endpoint {instance}/{pin}" for instance, pin, _ in moves]
    lines += [f"register {instance} {patched.cells[instance]} clock {source}" for instance, source in clocks]
    lines += [f"gate cell {master} {count}" for master, count in sorted(by_master.items())]
    lines += [f"removed {name} {layout.cells[name]}" for name in sorted(dead)]
    with open(arguments.summary, "w") as output:
        output.write("\n".join(lines) + "\n")
    for line in lines[:7]:
        log(line)
    log(f"wrote {arguments.edits} and {arguments.summary}")
    return 0


def edit(layout, cells, register_outputs, new_registers, patched, connections, moves):
    """Apply the edits to a copy of the layout's connections."""
    edited = Netlist.__new__(Netlist)
    edited.path = layout.path + " (edited)"
    edited.library = layout.library
    edited.inputs = set(layout.inputs)
    edited.output_ports = set(layout.output_ports)
    edited.cells = dict(layout.cells)
    edited.pins = dict(layout.pins)
    edited.cell_pins = collections.defaultdict(list, {cell: list(pins) for cell, pins in layout.cell_pins.items()})
    edited.driver = dict(layout.driver)
    edited.loads = collections.defaultdict(list)
    for name, master, _ in cells:
        edited.cells[name] = master
    for instance in new_registers:
        edited.cells[instance] = patched.cells[instance]
    for instance, pin, net in connections:
        edited.pins[(instance, pin)] = net
        edited.cell_pins[instance].append(pin)
        if edited.is_output(instance, pin):
            edited.driver[net] = (instance, pin)
    for instance, pin, net in moves:
        if instance == "PORT":
            edited.pins[(layout.driver[pin][0], "A")] = net
        else:
            edited.pins[(instance, pin)] = net
    return edited


def clock_source(netlist, net):
    """Follow a clock net back through buffers to the clock port or a clock gate."""
    while net not in netlist.inputs:
        if net not in netlist.driver:
            sys.exit(f"cones: clock net {net} has no driver")
        instance, pin = netlist.driver[net]
        if not BUFFERS.match(netlist.cells[instance]):
            return instance
        net = netlist.pins[(instance, "A")]
    return net


def sweep(layout, moves, reused):
    """Find the layout's gates that the moves leave without loads."""
    loads = {net: set(pins) for net, pins in layout.loads.items()}
    queue = []
    for instance, pin, _ in moves:
        if instance == "PORT":
            driver = layout.driver.get(pin)
            if driver is None or not BUFFERS.match(layout.cells[driver[0]]):
                sys.exit(f"cones: output port {pin} is not driven by a buffer in the layout")
            instance, pin = driver[0], "A"
        net = layout.pins.get((instance, pin))
        if net is not None:
            loads[net].discard((instance, pin))
            queue.append(net)
    dead = set()
    while queue:
        net = queue.pop()
        if net in reused or loads.get(net) or net in layout.output_ports or net not in layout.driver:
            continue
        instance, pin = layout.driver[net]
        if layout.is_sequential(instance) or instance in dead:
            continue
        outputs = layout.library.outputs[layout.cells[instance]]
        if any(loads.get(layout.pins.get((instance, other))) for other in outputs if other != pin):
            continue
        dead.add(instance)
        for input_pin in layout.input_pins(instance):
            input_net = layout.pins[(instance, input_pin)]
            loads[input_net].discard((instance, input_pin))
            queue.append(input_net)
    return dead


if __name__ == "__main__":
    sys.exit(main())
