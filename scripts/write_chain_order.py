#!/usr/bin/env python3
"""Chain order of the final scs netlist, checked against the stitch stage's file"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import (CHAINS, Netlist, clock_branch, edge_of, effective_length, is_chain_pin, plain,  # noqa: E402
                        read_branches, region_of)

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/pnr/final.v")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def",
                        help="final DEF, for the placement of each element")
    parser.add_argument("--branches", default="build/pnr/clock_branches.tcl")
    parser.add_argument("--stitched", default="build/pnr/scan_chains.txt",
                        help="chain order written by the stitch stage")
    parser.add_argument("--out", default="build/views/scs_scan_chains.txt")
    return parser.parse_args()


def read_verilog(path):
    """Read the cells, nets and ports of a flat structural netlist."""
    cells = {}
    nets = {}
    ports = {}
    text = re.sub(r"//[^\n]*", "", open(path).read())
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "wire", "assign"):
            if words and words[0] == "assign":
                sys.exit(f"write_chain_order: assign statements are not read: {statement.strip()[:80]}")
            continue
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                ports[bit] = bit
                nets.setdefault(bit, []).append(("PIN", bit))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            continue
        master, name, pins = instance.groups()
        name = plain(name)
        cells[name] = {"master": master, "x": None, "y": None}
        for pin, net in CONNECTION.findall(pins):
            if "'" in net:
                continue
            nets.setdefault(plain(net), []).append((name, pin))
    return cells, nets, ports


def read_placement(path, cells):
    """Take each cell's position from the COMPONENTS section of a DEF."""
    units = 1000.0
    inside = False
    statement = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            name = plain(words[1])
            if name in cells and "(" in words:
                start = words.index("(")
                cells[name]["x"] = float(words[start + 1]) / units
                cells[name]["y"] = float(words[start + 2]) / units


def trace_chain(netlist, chain):
    """Follow one chain from tst_si to tst_so; give its elements and faults."""
    elements = []
    faults = []
    net = netlist.net("PIN", f"tst_si[{chain}]")
    while True:
        steps = [step for step in netlist.trace_forward(net) if is_chain_pin(netlist, *step[:2])]
        if len(steps) != 1:
            after = elements[-1][0] if elements else f"tst_si[{chain}]"
            faults.append(f"after {after}, {len(steps)} successors")
            return elements, faults
        instance, _, inverted = steps[0]
        if inverted:
            faults.append(f"inverter on the chain before {instance}")
        master = netlist.master(instance)
        if master.startswith("AND2"):
            break
        if any(instance == element[0] for element in elements):
            faults.append(f"{instance} is reached twice")
            return elements, faults
        if master.startswith("DLL"):
            elements.append((instance, "lockup"))
            net = netlist.net(instance, "Q")
        else:
            elements.append((instance, edge_of(master)))
            net = netlist.net(instance, "QN")

    # Check that the output gate reaches this chain's own tst_so
    reached = [pin for cell, pin, inverted in netlist.trace_forward(netlist.net(instance, "Y"))
               if cell == "PIN" and not inverted]
    if reached != [f"tst_so[{chain}]"]:
        faults.append(f"ends on {reached}, not on tst_so[{chain}]")
    return elements, faults


def read_stitched(path):
    """Read the stitch stage's chain order by chain."""
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, instance, edge, region = line.split()
        chains.setdefault(int(chain), []).append((int(position), instance, edge, region))
    return chains


def main():
    arguments = parse_arguments()
    regions = read_branches(arguments.branches)

    # Read the final netlist and its placement
    print(f"write_chain_order: reading {arguments.netlist}", flush=True)
    cells, nets, ports = read_verilog(arguments.netlist)
    read_placement(arguments.def_file, cells)
    netlist = Netlist(cells, nets, ports)
    print(f"write_chain_order: {len(cells)} cells, {len(nets)} nets, {len(ports)} ports")

    # Trace every chain and name the region of each element
    # A flip-flop's region is where the final placement put it. A lockup
    # latch's is the clock-tree branch that its clock pin is traced to, which
    # the stitch stage chose; legalization may have moved the latch itself
    # across the region's edge.
    faults = []
    rows = []
    for chain in range(CHAINS):
        elements, chain_faults = trace_chain(netlist, chain)
        faults += [f"chain {chain}: {fault}" for fault in chain_faults]
        for position, (instance, edge) in enumerate(elements, start=1):
            cell = cells[instance]
            if edge == "lockup":
                region = clock_branch(netlist, regions, instance, True)
            elif cell["x"] is None:
                faults.append(f"chain {chain}: {instance} has no placement in {arguments.def_file}")
                region = "none"
            else:
                region = region_of(regions, cell["x"], cell["y"])
            rows.append((chain, position, instance, edge, region))
        edges = [edge for _, edge in elements]
        flops = len(edges) - edges.count("lockup")
        print(f"write_chain_order: chain {chain:2d}: {flops} flip-flops, {edges.count('fall')} on the falling edge, "
              f"{effective_length(edges)} shift cycles, {edges.count('lockup')} lockups, "
              f"traced from tst_si[{chain}] to tst_so[{chain}]")

    # Compare with the stitch stage's order, chain by chain
    # Position, instance, edge and every lockup's branch must agree. A
    # flip-flop that placement moved into another region is only counted.
    stitched = read_stitched(arguments.stitched)
    moved = []
    for chain in range(CHAINS):
        traced = [row[1:] for row in rows if row[0] == chain]
        expected = stitched.get(chain, [])
        if len(traced) != len(expected):
            faults.append(f"chain {chain}: {len(traced)} elements in the netlist, {len(expected)} in the stitch file")
        for netlist_row, stitched_row in zip(traced, expected):
            same_cell = netlist_row[:3] == stitched_row[:3]
            if same_cell and netlist_row[3] != stitched_row[3] and netlist_row[2] != "lockup":
                moved.append((chain,) + netlist_row)
            elif netlist_row != stitched_row:
                faults.append(f"chain {chain}: netlist has {' '.join(map(str, netlist_row))}, "
                              f"the stitch file has {' '.join(map(str, stitched_row))}")
                break
    print(f"write_chain_order: {len(rows)} elements compared with {arguments.stitched}, "
          f"{len(moved)} flip-flops placed in another region since the stitch stage")
    for row in moved[:5]:
        print(f"write_chain_order: moved {' '.join(map(str, row))}")

    # Write the order, only when it agrees with the stitch stage's
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    if not faults:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out, "w") as output:
            output.write("# Scan chains of scs, generated by scripts/write_chain_order.py from the final\n"
                         "# netlist and the final DEF's placement; do not edit.\n"
                         "# chain position instance edge region\n"
                         "# tst_si[chain] enters the first line, tst_so[chain] leaves after the last.\n"
                         "# Every flip-flop passes its QN to the next: the data inverts at each flip-flop.\n")
            for row in rows:
                output.write(" ".join(map(str, row)) + "\n")
        print(f"write_chain_order: wrote {arguments.out}, {len(rows)} elements")
    else:
        print(f"write_chain_order: {arguments.out} not written")

    # Report
    for fault in faults[:40]:
        print(f"write_chain_order: FAIL {fault}")
    if len(faults) > 40:
        print(f"write_chain_order: FAIL and {len(faults) - 40} more")
    print("write_chain_order: FAIL" if faults else "write_chain_order: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
