#!/usr/bin/env python3
"""Flush of every scan chain through a stitched scs netlist"""

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import effective_length  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/pnr/5_stitch.v")
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
    parser.add_argument("--out", default="build/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args()


def run(command, log):
    """Run a tool, keep its output in a log, and stop on failure."""
    print(f"scan_flush: {' '.join(command[:3])} ... (log {log})", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        sys.exit(f"scan_flush: {command[0]} failed")


def write_lengths(chains, path):
    """Count each chain's shift cycles from the chain order file."""
    elements = {}
    for line in open(chains):
        if line.startswith("#") or not line.strip():
            continue
        chain, _, _, kind, _ = line.split()
        elements.setdefault(int(chain), []).append(kind)
    with open(path, "w") as output:
        for chain in sorted(elements):
            output.write(f"{chain} {effective_length(elements[chain])}\n")
    lengths = [effective_length(kinds) for kinds in elements.values()]
    print(f"scan_flush: {len(elements)} chains of {min(lengths)} to {max(lengths)} shift cycles")


def write_cell_models(path, netlist):
    """Make cell models from the slow corner's Liberty.

    Liberty gives flip-flops and latches their function; the clock gate has
    only a state table, so its model comes from the bench's cells, and the
    tap cell, which has no pins, gets an empty module.
    """
    libraries = []
    for group in CELL_GROUPS:
        for threshold in THRESHOLDS:
            libraries += glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*")
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {path}"], path + ".log")

    # Give the latches their clock-to-output time
    # A lockup latch opens on the falling edge at which the first flip-flop
    # of the falling-edge group samples it. With no delay the two race in
    # simulation; in silicon the flip-flop takes the old value, as the hold
    # check of static timing ensures, and 1 ps of delay gives the same order.
    text = open(path).read()
    models = text.split("endmodule")
    for index, model in enumerate(models):
        if model.lstrip().startswith("module DLL") or model.lstrip().startswith("module DHL"):
            models[index] = model.replace("assign Q = IQ;", "assign #1ps Q = IQ;")
    text = "endmodule".join(models)

    # Model every other clock-gate size the tree builder used, as the bench's one
    # Liberty gives them no function, and the tree copies gates at other sizes.
    gates = sorted(set(re.findall(r"\b(ICG\w+_ASAP7_75t_\w+)\b", open(netlist).read())) - {"ICGx1_ASAP7_75t_R"})
    bench_gate = open("tb/cells/ICGx1_ASAP7_75t_R.sv").read()
    for gate in gates:
        text += "\n" + bench_gate.replace("module ICGx1_ASAP7_75t_R", f"module {gate}")
    with open(path, "w") as output:
        output.write("`timescale 1ns / 1ps\n" + text + "module TAPCELL_ASAP7_75t_R;\nendmodule\n")


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    os.environ.setdefault("TMPDIR", "/tmp")

    # Take the chain lengths and the cell models
    lengths = os.path.join(arguments.out, "lengths.txt")
    write_lengths(arguments.chains, lengths)
    cells = os.path.join(arguments.out, "cells.v")
    write_cell_models(cells, arguments.netlist)

    # Build the bench with the netlist
    # Cells start from random values; the bench compares only after each
    # chain is full of its own pattern.
    build = os.path.join(arguments.out, "obj")
    sources = ["tb/scs_tb_pkg.sv", "tb/fakeram_256x128.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv",
               cells, arguments.netlist, "tests/scan/scan_flush_tb.sv"]
    run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "scan_flush_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
         "--x-assign", "unique", "--timescale", "1ns/1ps", "-CFLAGS", "-O1", "-Mdir", build] + sources,
        os.path.join(arguments.out, "build.log"))

    # Shift every chain at once
    log = os.path.join(arguments.out, "flush.log")
    command = [os.path.join(build, "Vscan_flush_tb"), f"+lengths={lengths}",
               "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    print("scan_flush: shifting", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output.write(result.stdout)
    for line in result.stdout.splitlines():
        if line != "scan_flush: PASS" and (line.startswith("scan_flush:") or "FAIL" in line or "Error" in line):
            print(line)
    passed = result.returncode == 0 and "scan_flush: PASS" in result.stdout
    print("scan_flush: PASS" if passed else "scan_flush: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
