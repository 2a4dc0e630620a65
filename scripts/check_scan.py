#!/usr/bin/env python3
"""Scan chain check of a stitched scs layout"""

import argparse
import re
import sys

CHAINS = 16
BALANCE = 2
# Repair may clone a branch buffer (clone_3_clk_branch_pair0); a clone keeps the branch
BRANCH_BUFFER = re.compile(r"clk_branch_([A-Za-z0-9]+)$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="stitched DEF, such as build/pnr/5_stitch.def")
    parser.add_argument("--branches", default="flow/clock_branches.tcl",
                        help="Tcl file with the clock-branch regions")
    parser.add_argument("--exclude", nargs="*", default=["u_tap."],
                        help="name prefixes of the registers left out of the chains")
    parser.add_argument("--asynchronous", nargs="*", default=["rst_n", "tst_trst_n"],
                        help="asynchronous input ports")
    return parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def read_branches(path):
    """Read the named rectangles of the clock-branch file."""
    text = open(path).read()
    regions = {}
    for name, box in re.findall(r"^\s*(\w+)\s+\{([\d.\s]+)\}", text, re.M):
        regions[name] = [float(value) for value in box.split()]
    if not regions:
        sys.exit(f"check_scan: no regions in {path}")
    return regions


def read_def(path):
    """Read components, pins and net connections of a DEF."""
    cells = {}
    nets = {}
    ports = {}
    units = 1000.0
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section in (None, "SPECIALNETS"):
            continue
        statement.extend(words)
        if not statement[-1].endswith(";"):
            continue
        words, statement = statement, []
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = plain(words[1]), words[2]
            x = y = None
            if "(" in words:
                start = words.index("(")
                x, y = float(words[start + 1]) / units, float(words[start + 2]) / units
            cells[name] = {"master": master, "x": x, "y": y}
        elif section == "PINS":
            ports[plain(words[1])] = plain(words[4])
        elif section == "NETS":
            name = plain(words[1])
            pins = []
            index = 2
            while index < len(words) and words[index] != "+" and words[index] != ";":
                if words[index] == "(":
                    pins.append((plain(words[index + 1]), words[index + 2]))
                    index += 4
                else:
                    index += 1
            nets[name] = pins
    return cells, nets, ports


class Netlist:
    """Connections by pin, with the role of each pin taken from the cell name."""

    def __init__(self, cells, nets, ports):
        self.cells = cells
        self.ports = ports
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        for net, pins in nets.items():
            self.loads[net] = []
            for instance, pin in pins:
                if instance == "PIN":
                    self.net_of[("PIN", pin)] = net
                    if self.is_input_port(pin):
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(instance, pin)] = net
                if self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.cells[instance]["master"]

    def is_input_port(self, port):
        return not (port.startswith("tst_so") or port.startswith("o_") or port.startswith("r_")
                    or port in ("tst_tdo", "tst_tdo_en"))

    def is_output(self, instance, pin):
        return pin in ("Y", "Q", "QN", "GCLK", "L", "H") or pin.startswith("rd_out")

    def net(self, instance, pin):
        return self.net_of.get((instance, pin))

    def is_buffer(self, instance):
        return re.match(r"(BUF|HB)", self.master(instance)) is not None

    def is_inverter(self, instance):
        return self.master(instance).startswith("INV")

    def trace_back(self, net, through_gates=False):
        """Follow a net back through buffers and inverters (and clock gates)."""
        inverted = False
        while net is not None:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver, inverted
            instance = driver[0]
            if self.is_buffer(instance) or self.is_inverter(instance):
                inverted ^= self.is_inverter(instance)
                net = self.net(instance, "A")
            elif through_gates and self.master(instance).startswith("ICG"):
                net = self.net(instance, "CLK")
            else:
                return driver, inverted
        return None, inverted

    def trace_forward(self, net):
        """Find the loads of a net behind buffers and inverters, with parity."""
        found = []
        queue = [(net, False)]
        while queue:
            current, inverted = queue.pop()
            for instance, pin in self.loads.get(current, []):
                if instance != "PIN" and (self.is_buffer(instance) or self.is_inverter(instance)):
                    output = self.net(instance, "Y")
                    if output is not None:
                        queue.append((output, inverted ^ self.is_inverter(instance)))
                else:
                    found.append((instance, pin, inverted))
        return found


def clock_branch(netlist, regions, instance, by_tree):
    """Name the clock-tree branch that an instance's CLK pin hangs on.

    With a tree, follow the clock back through buffers, inverters and clock
    gates to the clk_branch_NAME buffer. Before the tree, take the region of
    the cell whose clock pin sits on the clk port's net: the clock gate of a
    gated cell, else the cell itself. The tree stage puts that cell on the
    branch of its region.
    """
    sink = instance
    net = netlist.net(instance, "CLK")
    while net is not None:
        driver = netlist.driver.get(net)
        if driver is None:
            return "none"
        if driver[0] == "PIN":
            if by_tree:
                return "none"
            return region_of(regions, netlist.cells[sink]["x"], netlist.cells[sink]["y"])
        source = driver[0]
        branch = BRANCH_BUFFER.search(source)
        if branch:
            return branch.group(1)
        if netlist.is_buffer(source) or netlist.is_inverter(source):
            net = netlist.net(source, "A")
        elif netlist.master(source).startswith("ICG"):
            net = netlist.net(source, "CLK")
        else:
            return "none"
        sink = source
    return "none"


def region_of(regions, x, y):
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "none"


def edge_of(master):
    if master.startswith("SDFH"):
        return "rise"
    if master.startswith("SDFL"):
        return "fall"
    return None


def is_chain_pin(netlist, instance, pin):
    """Tell whether a load continues a chain: scan input, lockup, output gate."""
    if instance == "PIN":
        return False
    master = netlist.master(instance)
    if edge_of(master):
        return pin == "SI"
    if master.startswith("DLL"):
        return pin == "D"
    if master.startswith("AND2"):
        output = netlist.net(instance, "Y")
        # A port buffer may stand between the gate and the pin after the tree stage
        return any(load[0] == "PIN" and load[1].startswith("tst_so") for load in netlist.trace_forward(output))
    return False


def effective_length(elements):
    """Count shift cycles from tst_si to tst_so in half-cycle steps.

    A rising flip-flop takes data at the next even half cycle, a falling one
    at the next odd one. A latch open while the clock is low passes data at
    the next odd half cycle, or at once if it is already open.
    """
    time = -1
    for kind in elements:
        if kind == "rise":
            time = time + 2 - (time % 2) if time % 2 == 0 else time + 1
        elif kind == "fall":
            time = time + 2 if time % 2 == 1 else time + 1
        elif kind == "lockup":
            time = time if time % 2 == 1 else time + 1
    return time // 2 + 1


def main():
    arguments = parse_arguments()
    regions = read_branches(arguments.branches)
    print(f"check_scan: reading {arguments.def_file}")
    cells, nets, ports = read_def(arguments.def_file)
    netlist = Netlist(cells, nets, ports)
    print(f"check_scan: {len(cells)} components, {len(nets)} nets, {len(regions)} regions")
    failures = []

    # Judge branches by the tree when the layout has one
    branch_buffers = sorted(name for name in cells if BRANCH_BUFFER.search(name))
    by_tree = bool(branch_buffers)
    if by_tree:
        print(f"check_scan: branches traced through the clock tree to {len(branch_buffers)} branch buffers")
    else:
        print("check_scan: no branch buffers, branches taken from the region of each clock sink")

    # Sort the registers by clock
    registers = {}
    for name, cell in cells.items():
        master = cell["master"]
        if re.match(r"(SDF|DFF)", master):
            driver, _ = netlist.trace_back(netlist.net(name, "CLK"), through_gates=True)
            clock = driver[1] if driver and driver[0] == "PIN" else "none"
            registers[name] = clock
    clk_registers = {name for name, clock in registers.items() if clock == "clk"}
    others = {name: clock for name, clock in registers.items() if clock != "clk"}
    print(f"check_scan: {len(clk_registers)} registers on clk, {len(others)} on other clocks")

    # Find the first stage of each synchronizer
    def first_stage(name):
        driver, _ = netlist.trace_back(netlist.net(name, "D"))
        if driver is None:
            return False
        if driver[0] == "PIN":
            return driver[1] in arguments.asynchronous
        return driver[0] in others
    synchronizers = {name for name in clk_registers if first_stage(name)}
    print(f"check_scan: synchronizer first stages: {sorted(synchronizers)}")

    # Walk every chain from its input to its output
    on_chain = {}
    summary = []
    for chain in range(CHAINS):
        port = f"tst_si[{chain}]"
        net = netlist.net("PIN", port)
        elements = []
        names = []
        end = None
        while net is not None:
            steps = [step for step in netlist.trace_forward(net) if is_chain_pin(netlist, *step[:2])]
            if len(steps) != 1:
                failures.append(f"chain {chain}: after {names[-1] if names else port}, "
                                f"{len(steps)} successors {[s[0] for s in steps][:4]}")
                break
            instance, pin, inverted = steps[0]
            if inverted:
                failures.append(f"chain {chain}: inverter on the chain before {instance}")
            master = netlist.master(instance)
            if master.startswith("AND2"):
                end = instance
                break
            if instance in on_chain or instance in names:
                failures.append(f"chain {chain}: {instance} is reached twice")
                break
            names.append(instance)
            if master.startswith("DLL"):
                elements.append("lockup")
                net = netlist.net(instance, "Q")
            else:
                elements.append(edge_of(master))
                net = netlist.net(instance, "QN")
        for name in names:
            on_chain[name] = chain

        # Check the output gate
        if end is None:
            failures.append(f"chain {chain}: does not reach tst_so")
            summary.append((chain, len(names), 0, 0, 0))
            continue
        # Look through the port buffer that the tree stage may add
        output = netlist.net(end, "Y")
        reached = [pin for instance, pin, inverted in netlist.trace_forward(output) if instance == "PIN" and not inverted]
        if reached != [f"tst_so[{chain}]"]:
            failures.append(f"chain {chain}: ends on {reached}, not on tst_so[{chain}]")
        other = [pin for pin in ("A", "B") if netlist.net(end, pin) != net][0]
        driver, inverted = netlist.trace_back(netlist.net(end, other))
        if driver != ("PIN", "tst_scan_en") or inverted:
            failures.append(f"chain {chain}: output gate {end} not enabled by tst_scan_en")

        # Check edges, regions and lockups along the chain
        flops = [(index, name) for index, name in enumerate(names) if elements[index] != "lockup"]
        edges = "".join("R" if elements[index] == "rise" else "F" for index, _ in flops)
        if not re.fullmatch(r"R+(F+R+)?", edges):
            runs = re.sub(r"(.)\1+", r"\1+", edges)
            failures.append(f"chain {chain}: edge order {runs}, not rising, one falling group, rising")
        branches = {name: clock_branch(netlist, regions, name, by_tree) for name in names}
        for name in names:
            if branches[name] == "none":
                failures.append(f"chain {chain}: {name} hangs on no clock-tree branch")
        for (first_index, first), (second_index, second) in zip(flops, flops[1:]):
            between = names[first_index + 1:second_index]
            first_branch = branches[first]
            second_branch = branches[second]
            change = first_branch != second_branch or elements[first_index] != elements[second_index]
            if change and len(between) != 1:
                failures.append(f"chain {chain}: {first} ({first_branch}, {elements[first_index]}) to "
                                f"{second} ({second_branch}, {elements[second_index]}) without one lockup")
            if not change and between:
                failures.append(f"chain {chain}: lockup {between[0]} where nothing changes")
            if not between:
                continue
            latch_branch = branches[between[0]]
            if latch_branch != first_branch:
                failures.append(f"chain {chain}: lockup {between[0]} on {latch_branch}, "
                                f"not on the branch of the cell before it ({first_branch})")
            if elements[first_index] == "rise" and elements[second_index] == "fall" and second_branch != first_branch:
                failures.append(f"chain {chain}: entry of the falling group crosses from {first_branch} "
                                f"to {second_branch}")
        for latch in [name for index, name in enumerate(names) if elements[index] == "lockup"]:
            driver, _ = netlist.trace_back(netlist.net(latch, "CLK"))
            if driver != ("PIN", "clk"):
                failures.append(f"chain {chain}: lockup {latch} not clocked by clk")
        if names and names[-1] in synchronizers:
            failures.append(f"chain {chain}: ends on the synchronizer first stage {names[-1]}")
        length = effective_length(elements)
        summary.append((chain, len(flops), length, elements.count("lockup"), elements.count("fall")))
        print(f"check_scan: chain {chain:2d}: {len(flops)} flip-flops, {length} shift cycles, "
              f"{elements.count('lockup')} lockups, {elements.count('fall')} falling-edge")

    # Check the balance
    lengths = [row[2] for row in summary]
    if max(lengths) - min(lengths) > BALANCE:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {BALANCE}")

    # Check that every clk register is on a chain, and the rest are listed
    missing = sorted(name for name in clk_registers if name not in on_chain)
    if missing:
        failures.append(f"{len(missing)} clk registers on no chain, such as {missing[:3]}")
    unlisted = sorted(name for name in others
                      if not any(name.startswith(prefix) for prefix in arguments.exclude))
    if unlisted:
        failures.append(f"{len(unlisted)} registers outside clk that are not listed, such as {unlisted[:3]}")
    print(f"check_scan: {len(others)} registers left out, all under {arguments.exclude}" if not unlisted else
          f"check_scan: {len(unlisted)} registers left out without a listing")

    # Check the scan enables
    for name in sorted(clk_registers & set(on_chain)):
        driver, inverted = netlist.trace_back(netlist.net(name, "SE"))
        edge = edge_of(netlist.master(name))
        if edge == "rise" and (driver != ("PIN", "tst_scan_en") or inverted):
            failures.append(f"SE of {name} not from tst_scan_en through buffers")
        if edge == "fall":
            latch = driver[0] if driver else None
            if latch is None or latch == "PIN" or not netlist.master(latch).startswith("DLL"):
                failures.append(f"SE of falling-edge {name} not behind a DLL lockup latch")
                continue
            source, inverted = netlist.trace_back(netlist.net(latch, "D"))
            clock, _ = netlist.trace_back(netlist.net(latch, "CLK"))
            if source != ("PIN", "tst_scan_en") or inverted or clock != ("PIN", "clk"):
                failures.append(f"SE latch {latch} of {name} not on tst_scan_en and clk")

    # Report
    print(f"check_scan: lengths {min(lengths)} to {max(lengths)} shift cycles, "
          f"{sum(row[3] for row in summary)} lockups in the chains")
    for failure in failures[:40]:
        print(f"check_scan: FAIL {failure}")
    if len(failures) > 40:
        print(f"check_scan: FAIL and {len(failures) - 40} more")
    print("check_scan: FAIL" if failures else "check_scan: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
