#!/usr/bin/env python3
"""Scan patterns of the scs netlist, cycle by cycle"""

import argparse
import random
import re
import sys

CHAINS = 16
KINDS = {"rise": "R", "fall": "F", "lockup": "L"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Port order of the bench's capture vectors, least significant bit first
INPUT_ORDER = ["rst_n", "s_valid", "s_type", "s_data", "tst_tck", "tst_tms", "tst_tdi", "tst_trst_n",
               "tst_scan_mode", "tst_scan_en", "tst_si"]
OUTPUT_ORDER = ["o_valid", "o_level_a", "o_level_b", "o_phase_a", "o_phase_b", "r_valid", "r_data",
                "tst_tdo", "tst_tdo_en", "tst_so"]

# Scan protocol, the state of every input port in shift and in capture
# N leaves a pin unknown to the tester. A pattern's own capture inputs, if it
# has any, take the place of the capture values.
SHIFT_VALUES = {"rst_n": "1", "s_valid": "N", "s_type": "N", "s_data": "N", "tst_tck": "0", "tst_tms": "1",
                "tst_tdi": "0", "tst_trst_n": "0", "tst_scan_mode": "1", "tst_scan_en": "1", "tst_si": "0"}
CAPTURE_VALUES = dict(SHIFT_VALUES, tst_scan_en="0")

# Outputs compared in shift, the only ones strobed unless a pattern lists its own
SHIFT_STROBES = ["tst_so"]

# Chain test at the head of the patterns
CHAIN_TEST_BITS = "0011"
CHAIN_TEST_EXTRA = 64

FUNCTIONAL_INPUTS = ["rst_n", "s_valid", "s_type", "s_data"]


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def escaped(name):
    """Write a name as it appears in the netlist."""
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


class Netlist:
    """Ports and cell connections of a flat gate-level netlist."""

    def __init__(self, path):
        self.path = path
        text = open(path).read()
        header = re.search(r"^\s*module\s+(\w+)\s*\(", text, re.M)
        if header is None:
            raise ValueError(f"{path}: no module")
        self.module = header.group(1)
        self.ports = {}
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
            width = int(msb) - int(lsb) + 1 if msb else 0
            for name in names.split(","):
                self.ports[plain(name)] = (direction, width)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        for match in statement.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if not net or net.startswith("{"):
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise ValueError(f"{path}: no cells")

    def bits(self, direction):
        """List the bit-blasted ports of one direction in the bench's order."""
        order = INPUT_ORDER if direction == "input" else OUTPUT_ORDER
        names = []
        for port in order:
            if port not in self.ports or self.ports[port][0] != direction:
                raise ValueError(f"{self.path}: no {direction} {port}")
            width = self.ports[port][1]
            names += [f"{port}[{bit}]" for bit in range(width)] if width else [port]
        extra = [port for port, (kind, _) in self.ports.items() if kind == direction and port not in order]
        if set(extra) - {"clk"}:
            raise ValueError(f"{self.path}: {direction}s {sorted(set(extra) - {'clk'})} unknown to the bench")
        return names

    def trace_back(self, net, stop):
        """Follow a net back through buffers and inverters to a driver in stop."""
        inverted = 0
        cells = []
        while net is not None:
            driver = self.driver.get(net)
            if driver in stop or (net in self.ports and ("PIN", net) in stop):
                return driver or ("PIN", net), inverted, cells
            if driver is None:
                return ("PIN", net) if net in self.ports or "[" in net else None, inverted, cells
            name, _ = driver
            master, pins = self.cells[name]
            if re.match(r"(BUF|HB|INV|CKINV)", master):
                inverted ^= master.startswith(("INV", "CKINV"))
                cells.append(master)
                net = pins.get("A")
            else:
                return driver, inverted, cells
        return None, inverted, cells


def read_chain_order(path):
    """Read the chain order file into a list of (instance, kind) per chain."""
    chains = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5 or words[3] not in KINDS:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        chains.setdefault(int(words[0]), []).append((int(words[1]), words[2], words[3]))
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise ValueError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    order = {}
    for chain, elements in chains.items():
        elements.sort()
        if [position for position, _, _ in elements] != list(range(1, len(elements) + 1)):
            raise ValueError(f"{path}: chain {chain} positions are not 1 to {len(elements)}")
        order[chain] = [(name, kind) for _, name, kind in elements]
    return [order[chain] for chain in range(len(order))]


class Chain:
    """One chain's elements, the inversion in front of each, and its shift map."""

    def __init__(self, number, elements):
        self.number = number
        self.names = [name for name, _ in elements]
        self.kinds = [kind for _, kind in elements]
        self.flops = [index for index, kind in enumerate(self.kinds) if kind != "lockup"]
        self.hop_inversion = [0] * len(elements)
        self.out_inversion = 0
        self.out_path = []
        self.load_source = []
        self.unload_source = []

    def trace(self, netlist):
        """Take the inversions between elements and the tst_so path from the netlist."""
        previous = ("PIN", f"tst_si[{self.number}]")
        for index, name in enumerate(self.names):
            if name not in netlist.cells:
                raise ValueError(f"chain {self.number}: {name} is not in the netlist")
            master, pins = netlist.cells[name]
            data = "D" if self.kinds[index] == "lockup" else "SI"
            found, inverted, _ = netlist.trace_back(pins.get(data), {previous})
            if found != previous:
                raise ValueError(f"chain {self.number}: {data} of {name} comes from {found}, not {previous}")
            self.hop_inversion[index] = inverted
            previous = (name, "Q" if self.kinds[index] == "lockup" else "QN")

        # Walk back from tst_so through buffers, inverters and the enable gate
        net = f"tst_so[{self.number}]"
        enable = ("PIN", "tst_scan_en")
        inverted = 0
        while True:
            found, flips, cells = netlist.trace_back(net, {previous})
            inverted ^= flips
            self.out_path += cells
            if found == previous:
                break
            if found is None or found[0] == "PIN":
                raise ValueError(f"chain {self.number}: tst_so does not reach {previous[0]}")
            master, pins = netlist.cells[found[0]]
            gate = re.match(r"(N?AND|N?OR)2", master)
            if gate is None:
                raise ValueError(f"chain {self.number}: {master} {found[0]} on the tst_so path")
            enables = {pin: netlist.trace_back(pins.get(pin), {enable}) for pin in ("A", "B")}
            on_enable = [pin for pin in ("A", "B") if enables[pin][0] == enable]
            if len(on_enable) != 1:
                raise ValueError(f"chain {self.number}: gate {found[0]} has no single tst_scan_en input")
            enable_level = 1 ^ enables[on_enable[0]][1]
            passes = enable_level == 1 if gate.group(1).endswith("AND") else enable_level == 0
            if not passes:
                raise ValueError(f"chain {self.number}: gate {found[0]} blocks tst_so during shift")
            inverted ^= master.startswith("N")
            self.out_path.append(master)
            net = pins["B" if on_enable[0] == "A" else "A"]
        self.out_inversion = inverted

    def shift(self, cycles):
        """Shift the chain symbolically for the given number of cycles.

        A value is 2 * symbol + inversion. Symbols below cycles stand for the
        scan-in bit of that shift cycle, the next ones for each flip-flop's
        QN before the shift, and the last one for a latch's unknown content.
        Gives the flip-flops' values after the shift and the tst_so strobe
        of every cycle.
        """
        count = len(self.kinds)
        unknown = cycles + len(self.flops)
        value = [2 * unknown] * count
        for order, index in enumerate(self.flops):
            value[index] = 2 * (cycles + order)
        rises = [index for index in self.flops if self.kinds[index] == "rise"]
        falls = [index for index in self.flops if self.kinds[index] == "fall"]
        latches = [index for index, kind in enumerate(self.kinds) if kind == "lockup"]
        inversion = self.hop_inversion

        def outputs(scan_in, transparent):
            out = list(value)
            if transparent:
                for index in latches:
                    out[index] = (out[index - 1] if index else scan_in) ^ inversion[index]
            return [scan_in] + out

        strobes = []
        for cycle in range(cycles):
            scan_in = 2 * cycle

            # Strobe with the latches open
            out = outputs(scan_in, True)
            strobes.append(out[-1] ^ self.out_inversion)

            # Rising edge: rising flip-flops sample, latches close on their inputs
            for index in rises:
                value[index] = out[index] ^ inversion[index] ^ 1
            for index in latches:
                value[index] = out[index + 1]

            # Falling edge: falling flip-flops sample the closed latches, then latches open
            out = outputs(scan_in, False)
            for index in falls:
                value[index] = out[index] ^ inversion[index] ^ 1
        if any(code // 2 == unknown for code in strobes):
            raise ValueError(f"chain {self.number}: tst_so shows a latch before it was written")
        return value, strobes

    def simulate(self, cycles):
        """Map every flip-flop's load and unload bit to its shift cycle."""
        value, strobes = self.shift(cycles)
        self.load_source = []
        for order, index in enumerate(self.flops):
            if value[index] // 2 >= cycles:
                raise ValueError(f"chain {self.number}: {self.names[index]} is not loaded in {cycles} cycles")
            self.load_source.append((value[index] // 2, value[index] % 2))
        self.unload_source = []
        for code in strobes:
            symbol = code // 2
            self.unload_source.append((symbol - cycles, code % 2) if symbol >= cycles else None)

    def through(self, cycles):
        """Give the scan-in cycle and inversion that tst_so shows in each shift cycle, or None."""
        _, strobes = self.shift(cycles)
        return [(code // 2, code % 2) if code // 2 < cycles else None for code in strobes]

    def cells(self):
        """List the scan flip-flops with the inversion in front of each, and the chain's inversion.

        A cell's mark is the inversion from the previous flip-flop's captured
        bit, or from tst_si, to its own. Lockup latches pass D to Q unchanged,
        so only their hops count.
        """
        marks = []
        pending = 0
        for index, kind in enumerate(self.kinds):
            pending ^= self.hop_inversion[index]
            if kind != "lockup":
                marks.append((self.names[index], pending))
                pending = 1
        total = pending ^ self.out_inversion
        for _, mark in marks:
            total ^= mark
        return marks, total

    def length(self):
        """Count the shift cycles from tst_si to tst_so."""
        used = [cycle for cycle, _ in self.load_source]
        return len(self.unload_source) - min(used)


class ScanPath:
    """All chains of a netlist, shifted together."""

    def __init__(self, chain_file, netlist):
        self.netlist = netlist
        self.chains = [Chain(number, elements) for number, elements in enumerate(read_chain_order(chain_file))]
        for chain in self.chains:
            chain.trace(netlist)

        # Shift long enough for any chain, then cut to the longest one
        bound = max(len(chain.flops) + chain.kinds.count("fall") + 1 for chain in self.chains)
        for chain in self.chains:
            chain.simulate(bound)
        self.cycles = max(chain.length() for chain in self.chains)
        for chain in self.chains:
            chain.simulate(self.cycles)
        self.inputs = netlist.bits("input")
        self.outputs = netlist.bits("output")

    def scan_in(self, loads):
        """Give each chain's scan-in bits by shift cycle from its load string."""
        bits = []
        for chain, load in zip(self.chains, loads):
            cycle_bits = ["0"] * self.cycles
            for (cycle, inverted), value in zip(chain.load_source, load):
                if value not in "01":
                    raise ValueError(f"chain {chain.number}: load bit {value}")
                cycle_bits[cycle] = str(int(value) ^ inverted)
            bits.append("".join(cycle_bits))
        return bits

    def scan_out(self, unloads):
        """Give each chain's expected tst_so bits by shift cycle from its unload string."""
        bits = []
        for chain, unload in zip(self.chains, unloads):
            cycle_bits = []
            for source in chain.unload_source:
                value = "X" if source is None else unload[source[0]]
                cycle_bits.append(value if value == "X" else str(int(value) ^ source[1]))
            bits.append("".join(cycle_bits))
        return bits

    def chain_test(self):
        """Give the chain test's scan-in and expected scan-out bits of every chain, by shift cycle."""
        cycles = self.cycles + CHAIN_TEST_EXTRA
        scan_in = "".join(CHAIN_TEST_BITS[cycle % len(CHAIN_TEST_BITS)] for cycle in range(cycles))
        loads = []
        unloads = []
        for chain in self.chains:
            expected = []
            for source in chain.through(cycles):
                expected.append("X" if source is None else str(int(scan_in[source[0]]) ^ source[1]))
            loads.append(scan_in)
            unloads.append("".join(expected))
        return loads, unloads

    def summary(self):
        lines = []
        for chain in self.chains:
            lockups = chain.kinds.count("lockup")
            falls = chain.kinds.count("fall")
            polarity = "inverting" if chain.out_inversion else "not inverting"
            lines.append(f"chain {chain.number:2d}: {len(chain.flops)} flip-flops, {lockups} lockups, "
                         f"{falls} falling-edge, {chain.length()} shift cycles, tst_so through "
                         f"{' '.join(chain.out_path)}, {polarity}")
        return lines


class Pattern:
    def __init__(self, index):
        self.index = index
        self.pi = None
        self.po = None
        self.load = {}
        self.unload = {}


class PatternSet:
    """Contents of a pattern file."""

    def __init__(self, chains=CHAINS, inputs=None, outputs=None):
        self.chains = chains
        self.inputs = inputs or []
        self.outputs = outputs or []
        self.patterns = []

    def write(self, path, header=""):
        with open(path, "w") as output:
            if header:
                output.write(f"# {header}\n")
            output.write(f"chains {self.chains}\n")
            output.write("inputs " + " ".join(self.inputs) + "\n")
            output.write("outputs " + " ".join(self.outputs) + "\n")
            for pattern in self.patterns:
                output.write(f"pattern {pattern.index}\npi {pattern.pi}\npo {pattern.po}\n")
                for chain in range(self.chains):
                    output.write(f"load {chain} {pattern.load[chain]}\n")
                for chain in range(self.chains):
                    output.write(f"unload {chain} {pattern.unload[chain]}\n")


def read_patterns(path, scan_path=None):
    """Read a pattern file and check it against the chains and ports."""
    patterns = PatternSet(chains=None)
    pattern = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        where = f"{path}:{number}"
        if key == "chains":
            patterns.chains = int(words[1])
        elif key == "inputs":
            patterns.inputs = words[1:]
        elif key == "outputs":
            patterns.outputs = words[1:]
        elif key == "pattern":
            pattern = Pattern(int(words[1]))
            patterns.patterns.append(pattern)
        elif pattern is None:
            raise ValueError(f"{where}: {key} before the first pattern")
        elif key == "pi":
            pattern.pi = words[1] if len(words) > 1 else ""
        elif key == "po":
            pattern.po = words[1] if len(words) > 1 else ""
        elif key in ("load", "unload"):
            getattr(pattern, key)[int(words[1])] = words[2]
        else:
            raise ValueError(f"{where}: unknown item {key}")
    if patterns.chains is None or not patterns.patterns:
        raise ValueError(f"{path}: no chains line or no patterns")

    # Check every pattern against the chain lengths and port lists
    for pattern in patterns.patterns:
        where = f"{path}: pattern {pattern.index}"
        if pattern.pi is None or len(pattern.pi) != len(patterns.inputs) or set(pattern.pi) - set("01"):
            raise ValueError(f"{where}: pi is not {len(patterns.inputs)} bits of 0 and 1")
        if pattern.po is None or len(pattern.po) != len(patterns.outputs) or set(pattern.po) - set("01X"):
            raise ValueError(f"{where}: po is not {len(patterns.outputs)} bits of 0, 1 and X")
        for chain in range(patterns.chains):
            if chain not in pattern.load or chain not in pattern.unload:
                raise ValueError(f"{where}: chain {chain} has no load or unload")
            if set(pattern.load[chain]) - set("01") or set(pattern.unload[chain]) - set("01X"):
                raise ValueError(f"{where}: chain {chain} has bits other than 0, 1 and X")
            if scan_path:
                flops = len(scan_path.chains[chain].flops)
                if len(pattern.load[chain]) != flops or len(pattern.unload[chain]) != flops:
                    raise ValueError(f"{where}: chain {chain} strings are not {flops} bits")
    if scan_path:
        if patterns.chains != len(scan_path.chains):
            raise ValueError(f"{path}: {patterns.chains} chains, the netlist has {len(scan_path.chains)}")
        ports = set(scan_path.inputs) | {"clk"}
        for name in patterns.inputs:
            if name not in ports or name == "clk":
                raise ValueError(f"{path}: input {name} cannot be applied in capture")
        for name in patterns.outputs:
            if name not in scan_path.outputs:
                raise ValueError(f"{path}: output {name} is not a port")
    return patterns


def random_patterns(scan_path, count, seed):
    """Make patterns with random loads and inputs and nothing expected."""
    generator = random.Random(seed)
    inputs = [name for name in scan_path.inputs if name.split("[")[0] in FUNCTIONAL_INPUTS]
    outputs = [name for name in scan_path.outputs if not name.startswith("tst_so")]
    patterns = PatternSet(len(scan_path.chains), inputs, outputs)
    for index in range(count):
        pattern = Pattern(index)

        # Hold reset off in most patterns, so that the functional paths are seen
        bits = [str(generator.getrandbits(1)) for _ in inputs]
        bits[inputs.index("rst_n")] = "1" if generator.random() < 0.75 else "0"
        pattern.pi = "".join(bits)
        pattern.po = "X" * len(outputs)
        for chain in scan_path.chains:
            pattern.load[chain.number] = "".join(str(generator.getrandbits(1)) for _ in chain.flops)
            pattern.unload[chain.number] = "X" * len(chain.flops)
        patterns.patterns.append(pattern)
    return patterns


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/level_force/pnr/final.v")
    parser.add_argument("--chains", default="build/level_force/views/scs_scan_chains.txt")
    parser.add_argument("--patterns", help="pattern file to turn into shift cycles")
    parser.add_argument("--cycles", help="write the shift cycles of every pattern to this file")
    parser.add_argument("--random", type=int, metavar="COUNT", help="write COUNT random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--write", help="pattern file written by --random")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        print(f"scan_patterns: reading {arguments.netlist}", flush=True)
        netlist = Netlist(arguments.netlist)
        scan_path = ScanPath(arguments.chains, netlist)
        for line in scan_path.summary():
            print(f"scan_patterns: {line}")
        print(f"scan_patterns: {scan_path.cycles} shift cycles per load")

        # Make random patterns
        if arguments.random is not None:
            if not arguments.write:
                raise ValueError("--random needs --write")
            patterns = random_patterns(scan_path, arguments.random, arguments.seed)
            patterns.write(arguments.write, f"{arguments.random} random loads, seed {arguments.seed}")
            print(f"scan_patterns: {arguments.random} random patterns in {arguments.write}")

        # List the shift cycles of each pattern
        if arguments.patterns:
            patterns = read_patterns(arguments.patterns, scan_path)
            print(f"scan_patterns: {len(patterns.patterns)} patterns in {arguments.patterns}")
            if arguments.cycles:
                with open(arguments.cycles, "w") as output:
                    output.write("# cycle tst_si[0..15] tst_so[0..15], load and unload of one pattern\n")
                    for pattern in patterns.patterns:
                        chains = range(len(scan_path.chains))
                        scan_in = scan_path.scan_in([pattern.load[chain] for chain in chains])
                        scan_out = scan_path.scan_out([pattern.unload[chain] for chain in chains])
                        output.write(f"pattern {pattern.index}\n")
                        for cycle in range(scan_path.cycles):
                            output.write(f"{cycle} {''.join(bits[cycle] for bits in scan_in)} "
                                         f"{''.join(bits[cycle] for bits in scan_out)}\n")
                print(f"scan_patterns: shift cycles in {arguments.cycles}")
    except (OSError, ValueError) as error:
        print(f"scan_patterns: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
