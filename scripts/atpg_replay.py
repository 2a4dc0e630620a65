#!/usr/bin/env python3
"""Replay of scan test patterns on the scs netlist"""

import argparse
import concurrent.futures
import contextlib
import hashlib
import io
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_patterns  # noqa: E402
from scan_flush import write_cell_models  # noqa: E402

BENCH = "tests/scan/atpg_tb.sv"
SOURCES = ["tb/scs_tb_pkg.sv", "tb/fakeram_256x128.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"]


class ReplayError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/level_force/pnr/final.v")
    parser.add_argument("--chains", default="build/level_force/views/scs_scan_chains.txt")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--out", default="build/atpg")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--first", type=int, help="run the first N patterns")
    parser.add_argument("--random", type=int, default=0, help="and M more, drawn with --seed")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--init-seed", type=int, default=1, help="seed of the random initial state")
    parser.add_argument("--flip", action="append", default=[], metavar="P:C:K",
                        help="flip the expected bit of pattern P, chain C, unload cycle K")
    parser.add_argument("--faults", help="file of 'instance pin value' lines to inject one at a time")
    parser.add_argument("--record", metavar="FILE",
                        help="write the patterns with the unload and po values seen in this run")
    parser.add_argument("--check-load", action="store_true",
                        help="read every scan flip-flop after each load and compare it with the load")
    return parser.parse_args()


def choose(patterns, first, extra, seed):
    """Take the first patterns and a random draw from the rest, in file order."""
    everything = patterns.patterns
    if first is None and not extra:
        return list(everything)
    head = everything[:first if first is not None else 0]
    rest = everything[len(head):]
    if extra > len(rest):
        raise ReplayError(f"--random {extra} but only {len(rest)} patterns after the first")
    drawn = random.Random(seed).sample(range(len(rest)), extra)
    return head + [rest[index] for index in sorted(drawn)]


def parse_flips(flips, selected, scan_path):
    chosen = {pattern.index for pattern in selected}
    wanted = set()
    for flip in flips:
        try:
            pattern, chain, cycle = (int(value) for value in flip.split(":"))
        except ValueError:
            raise ReplayError(f"--flip {flip} is not P:C:K")
        if pattern not in chosen:
            raise ReplayError(f"--flip {flip}: pattern {pattern} is not in this run")
        if not 0 <= chain < len(scan_path.chains) or not 0 <= cycle < scan_path.cycles:
            raise ReplayError(f"--flip {flip}: no chain {chain} or cycle {cycle}")
        wanted.add((pattern, chain, cycle))
    return wanted


def to_hex(bits):
    """Pack a string of 0, 1 and X, least significant bit first, into value and care."""
    value = sum(1 << index for index, bit in enumerate(bits) if bit == "1")
    care = sum(1 << index for index, bit in enumerate(bits) if bit != "X")
    return f"{value:x}", f"{care:x}"


class Vectors:
    """The tester cycles of one run, one line each, and what every line stands for."""

    def __init__(self, scan_path, patterns, selected, flips):
        self.scan_path = scan_path
        self.patterns = patterns
        self.selected = selected
        self.flips = flips
        self.output_bit = {name: index for index, name in enumerate(scan_path.outputs)}

    def where(self, line):
        """Give the block and the shift cycle of a line, or None for a capture."""
        block, offset = divmod(line, self.scan_path.cycles + 1)
        return block, offset if offset < self.scan_path.cycles else None

    def write(self, path):
        cycles = self.scan_path.cycles
        chains = range(len(self.scan_path.chains))
        blank = ["X" * cycles] * len(self.scan_path.chains)
        zeros = ["0" * cycles] * len(self.scan_path.chains)
        compared = 0
        with open(path, "w") as output:
            previous = None
            for block in range(len(self.selected) + 1):
                pattern = self.selected[block] if block < len(self.selected) else None

                # Load this pattern while the last one unloads
                scan_in = self.scan_path.scan_in([pattern.load[chain] for chain in chains]) if pattern else zeros
                scan_out = blank
                if previous:
                    scan_out = self.scan_path.scan_out([previous.unload[chain] for chain in chains])
                    scan_out = [self.flip(previous.index, chain, bits) for chain, bits in zip(chains, scan_out)]
                for cycle in range(cycles):
                    value = sum(int(bits[cycle]) << chain for chain, bits in enumerate(scan_in))
                    expected, care = to_hex([bits[cycle] for bits in scan_out])
                    output.write(f"s {value:x} {expected} {care}\n")
                compared += sum(len(bits) - bits.count("X") for bits in scan_out)
                if pattern is None:
                    break

                # Apply the inputs and strobe the outputs of the capture cycle
                drive, _ = to_hex(self.scan_path.capture_inputs(self.patterns.inputs, pattern.pi))
                strobe = ["X"] * len(self.scan_path.outputs)
                for name, bit in zip(self.patterns.outputs, pattern.po):
                    strobe[self.output_bit[name]] = bit
                expected, care = to_hex(strobe)
                output.write(f"c {drive} {expected} {care}\n")
                compared += len(strobe) - strobe.count("X")
                previous = pattern
        return compared

    def flip(self, pattern, chain, bits):
        for cycle in [cycle for index, flipped, cycle in self.flips if (index, flipped) == (pattern, chain)]:
            if bits[cycle] == "X":
                raise ReplayError(f"--flip {pattern}:{chain}:{cycle}: that bit is not compared")
            bits = bits[:cycle] + ("1" if bits[cycle] == "0" else "0") + bits[cycle + 1:]
        return bits

    def describe(self, kind, line, bit, expected, got):
        """Name the pattern, chain and cycle, or the output, of a bench mismatch."""
        block, cycle = self.where(line)
        if kind == "s":
            pattern = self.selected[block - 1]
            return f"pattern {pattern.index} chain {bit} cycle {cycle} expected {expected} got {got}"
        pattern = self.selected[block]
        return f"pattern {pattern.index} output {self.scan_path.outputs[bit]} expected {expected} got {got}"

    def flop_of(self, line, chain):
        block, cycle = self.where(line)
        source = self.scan_path.chains[chain].unload_source[cycle]
        return self.scan_path.chains[chain].names[self.scan_path.chains[chain].flops[source[0]]]


def run_tool(command, log):
    """Run a tool with its output in a log, and stop on failure."""
    print(f"atpg_replay: {' '.join(command[:3])} ... (log {log})", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        raise ReplayError(f"{command[0]} failed, see {log}")


def fingerprint(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as source:
            digest.update(hashlib.sha256(source.read()).digest())
    return digest.hexdigest()


def build(netlist, directory, jobs, defines=(), includes=()):
    """Build the bench with a netlist, unless the same build is already there."""
    os.makedirs(directory, exist_ok=True)
    binary = os.path.join(directory, "obj", "Vatpg_tb")
    stamp = os.path.join(directory, "obj", "stamp")
    sources = SOURCES + [netlist, BENCH] + list(includes)
    key = fingerprint(sources, " ".join(defines))
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        print(f"atpg_replay: build in {directory} is up to date", flush=True)
        return binary, 0.0
    start = time.time()

    # Make the cell models from the Liberty files
    cells = os.path.join(directory, "cells.v")
    print(f"atpg_replay: cell models in {cells}", flush=True)
    captured = io.StringIO()
    try:
        with contextlib.redirect_stdout(captured):
            write_cell_models(cells, netlist)
    except SystemExit:
        print(captured.getvalue())
        raise ReplayError("cell models failed")

    # Compile the bench with the netlist
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "atpg_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
               "--x-assign", "unique", "--timescale", "1ns/1ps", "-CFLAGS", "-O1",
               "-Mdir", os.path.join(directory, "obj")]
    command += [f"+define+{define}" for define in defines]
    command += [f"-I{os.path.dirname(include)}" for include in includes]
    run_tool(command + SOURCES[:3] + [cells, netlist, BENCH], os.path.join(directory, "build.log"))
    with open(stamp, "w") as output:
        output.write(key)
    elapsed = time.time() - start
    print(f"atpg_replay: build took {elapsed:.0f} s", flush=True)
    return binary, elapsed


def simulate(binary, vectors, seed, extra=(), listener=None, log=None):
    """Run the bench and collect its mismatches and totals."""
    command = [binary, f"+vectors={vectors}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    command += list(extra)
    mismatches = []
    totals = None
    output = open(log, "w") if log else None
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        if output:
            output.write(line)
        words = line.split()
        if line.startswith("atpg_tb: mismatch"):
            mismatches.append((words[2], int(words[3]), int(words[4]), words[5], words[6]))
        elif line.startswith("atpg_tb: done"):
            totals = [int(word) for word in words[2:5]]
        elif listener and line.startswith("atpg_tb:"):
            listener(words)
        elif "Error" in line or "%Warning" in line or "fatal" in line.lower():
            print(line.rstrip())
    process.wait()
    if output:
        output.close()
    if process.returncode != 0 or totals is None:
        raise ReplayError(f"bench stopped without finishing (exit {process.returncode})")
    return mismatches, totals


def read_faults(path, netlist):
    faults = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[2] not in ("0", "1"):
            raise ReplayError(f"{path}:{number}: not 'instance pin value'")
        instance, pin, value = words
        if instance not in netlist.cells or pin not in netlist.cells[instance][1]:
            raise ReplayError(f"{path}:{number}: no pin {pin} on {instance}")
        faults.append((instance, pin, value))
    if not faults:
        raise ReplayError(f"{path}: no faults")
    return faults


def write_fault_netlist(source, target, faults, module):
    """Copy the netlist with every fault behind a multiplexer that fault_select picks."""
    text = open(source).read()
    declarations = ["  int fault_select = 0;",
                    "  initial begin",
                    "    if (!$value$plusargs(\"fault_select=%d\", fault_select)) fault_select = 0;",
                    "  end"]
    for number, (instance, pin, value) in enumerate(faults, 1):
        cell = re.compile(r"^\s*\w+\s+" + re.escape(scan_patterns.escaped(instance)) + r"\s*\((.*?)\)\s*;",
                          re.M | re.S)
        match = cell.search(text)
        if match is None:
            raise ReplayError(f"fault {number}: no cell {instance} in {source}")
        connection = re.search(r"\.(" + pin + r")\s*\(([^()]*)\)", match.group(1))
        if connection is None or not connection.group(2).strip():
            raise ReplayError(f"fault {number}: {instance}/{pin} is not connected")
        net = connection.group(2).strip()
        net = net + " " if net.startswith("\\") else net
        wire = f"fault_net_{number}"
        start = match.start(1) + connection.start()
        end = match.start(1) + connection.end()
        text = text[:start] + f".{pin}({wire})" + text[end:]
        declarations.append(f"  wire {wire};")

        # Drive the net from the fault for an output pin, the pin from it for an input
        if pin in scan_patterns.OUTPUT_PINS:
            declarations.append(f"  assign {net} = fault_select == {number} ? 1'b{value} : {wire};")
        else:
            declarations.append(f"  assign {wire} = fault_select == {number} ? 1'b{value} : {net};")
    header = re.search(r"^\s*module\s+" + module + r"\b.*?;", text, re.M | re.S)
    text = text[:header.end()] + "\n" + "\n".join(declarations) + "\n" + text[header.end():]
    with open(target, "w") as output:
        output.write(text)


def write_flop_dump(path, scan_path):
    """Write the bench task that prints every scan flip-flop's QN in chain order."""
    with open(path, "w") as output:
        output.write("task automatic dump_flops(int file, int tester_cycle);\n")
        for chain in scan_path.chains:
            references = ",\n    ".join(f"dut.{scan_patterns.escaped(chain.names[index])}.QN"
                                       for index in chain.flops)
            output.write(f"  $fdisplay(file, \"%0d {chain.number} %b\", tester_cycle, {{\n    {references}}});\n")
        output.write("endtask\n")


def report_mismatches(mismatches, vectors, path):
    with open(path, "w") as output:
        for kind, line, bit, expected, got in mismatches:
            message = vectors.describe(kind, line, bit, expected, got)
            print(f"atpg_replay: MISMATCH {message}")
            flop = f" {vectors.flop_of(line, bit)}" if kind == "s" else ""
            output.write(f"{message}{flop}\n")


def record_patterns(path, record, vectors):
    """Write the run's patterns with the values that came out of the netlist."""
    observed = [line.strip() for line in open(record)]
    scan_path = vectors.scan_path
    cycles = scan_path.cycles
    result = scan_patterns.PatternSet(len(scan_path.chains), vectors.patterns.inputs, vectors.patterns.outputs)
    for block, pattern in enumerate(vectors.selected):
        capture = int(observed[block * (cycles + 1) + cycles], 16)
        start = (block + 1) * (cycles + 1)
        shifts = [int(word, 16) for word in observed[start:start + cycles]]
        scan_out = ["".join(str(value >> chain & 1) for value in shifts) for chain in range(len(scan_path.chains))]
        copy = scan_patterns.Pattern(pattern.index)
        copy.pi = pattern.pi
        copy.load = dict(pattern.load)
        copy.unload = dict(enumerate(scan_path.unload_from_scan_out(scan_out)))
        copy.po = "".join(str(capture >> vectors.output_bit[name] & 1) for name in vectors.patterns.outputs)
        result.patterns.append(copy)
    result.write(path, f"expected values recorded from the netlist, {len(result.patterns)} patterns")
    print(f"atpg_replay: recorded {len(result.patterns)} patterns in {path}")


def check_loads(flops_file, vectors):
    """Compare each flip-flop's QN after every load with the pattern's load string."""
    differ = 0
    compared = 0
    for line in open(flops_file):
        number, chain, bits = line.split()
        block, _ = vectors.where(int(number))
        pattern = vectors.selected[block]
        load = pattern.load[int(chain)]
        compared += len(load)
        for position, (want, got) in enumerate(zip(load, bits)):
            if want != got:
                differ += 1
                if differ <= 20:
                    name = vectors.scan_path.chains[int(chain)].names[vectors.scan_path.chains[int(chain)].flops[position]]
                    print(f"atpg_replay: LOAD pattern {pattern.index} chain {chain} flip-flop {position} "
                          f"{name} loaded {want} holds {got}")
    expected = len(vectors.selected) * sum(len(chain.flops) for chain in vectors.scan_path.chains)
    if compared != expected:
        print(f"atpg_replay: load check read {compared} flip-flops, expected {expected}")
        differ += 1
    print(f"atpg_replay: load check, {len(vectors.selected)} patterns, {compared} flip-flops compared, "
          f"{differ} differ")
    return differ == 0


def run_faults(arguments, netlist, scan_path, vector_file, vectors):
    """Build one netlist with every fault and run the good machine, then each fault."""
    faults = read_faults(arguments.faults, netlist)
    directory = os.path.join(arguments.out, "faults")
    os.makedirs(directory, exist_ok=True)
    faulty = os.path.join(directory, "netlist.v")
    write_fault_netlist(arguments.netlist, faulty, faults, netlist.module)
    print(f"atpg_replay: {len(faults)} faults in {faulty}", flush=True)
    binary, _ = build(faulty, directory, arguments.jobs)

    # Run the good machine over every pattern first
    print("atpg_replay: good machine", flush=True)
    mismatches, totals = simulate(binary, vector_file, arguments.init_seed, ["+fault_select=0"],
                                  log=os.path.join(directory, "good.log"))
    if mismatches:
        report_mismatches(mismatches, vectors, os.path.join(directory, "good_mismatches.txt"))
        print(f"atpg_replay: FAIL, good machine has {len(mismatches)} mismatches")
        return False
    print(f"atpg_replay: good machine passes, {totals[1]} bits compared", flush=True)

    # Run the faults side by side, each until its first mismatch
    def one_fault(number):
        log = os.path.join(directory, f"fault_{number}.log")
        return simulate(binary, vector_file, arguments.init_seed, [f"+fault_select={number}", "+stop_first"],
                        log=log)[0]

    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = {number: pool.submit(one_fault, number) for number in range(1, len(faults) + 1)}
        for number, future in results.items():
            instance, pin, value = faults[number - 1]
            found = future.result()
            name = f"fault {number} {instance}/{pin} stuck-at {value}"
            if found:
                kind, line, _, _, _ = found[0]
                block, _ = vectors.where(line)
                pattern = vectors.selected[block - 1 if kind == "s" else block]
                print(f"atpg_replay: {name} caught at pattern {pattern.index}", flush=True)
            else:
                missed += 1
                print(f"atpg_replay: {name} NOT caught", flush=True)
    print(f"atpg_replay: {'FAIL' if missed else 'PASS'}, {len(faults) - missed} of {len(faults)} faults caught")
    return missed == 0


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    os.environ.setdefault("TMPDIR", "/tmp")
    try:
        # Read the chains and the patterns
        print(f"atpg_replay: reading {arguments.netlist}", flush=True)
        netlist = scan_patterns.Netlist(arguments.netlist)
        scan_path = scan_patterns.ScanPath(arguments.chains, netlist)
        lengths = [chain.length() for chain in scan_path.chains]
        print(f"atpg_replay: {len(scan_path.chains)} chains of {min(lengths)} to {max(lengths)} shift cycles, "
              f"{scan_path.cycles} per load", flush=True)
        patterns = scan_patterns.read_patterns(arguments.patterns, scan_path)
        selected = choose(patterns, arguments.first, arguments.random, arguments.seed)
        flips = parse_flips(arguments.flip, selected, scan_path)
        print(f"atpg_replay: {len(selected)} of {len(patterns.patterns)} patterns from {arguments.patterns}",
              flush=True)

        # Write the tester cycles
        vectors = Vectors(scan_path, patterns, selected, flips)
        vector_file = os.path.join(arguments.out, "vectors.txt")
        expected_bits = vectors.write(vector_file)
        lines = (len(selected) + 1) * scan_path.cycles + len(selected)
        print(f"atpg_replay: {lines} tester cycles, {expected_bits} bits to compare, in {vector_file}", flush=True)

        if arguments.faults:
            return 0 if run_faults(arguments, netlist, scan_path, vector_file, vectors) else 1

        # Build, with the flip-flop dump if the loads are checked
        directory = os.path.join(arguments.out, "bench")
        defines = []
        includes = []
        if arguments.check_load:
            directory = os.path.join(arguments.out, "load_check")
            os.makedirs(directory, exist_ok=True)
            include = os.path.join(directory, "atpg_flops.svh")
            write_flop_dump(include, scan_path)
            defines, includes = ["FLOP_DUMP"], [include]
        binary, _ = build(arguments.netlist, directory, arguments.jobs, defines, includes)

        # Run every pattern
        extra = []
        record = os.path.join(arguments.out, "observed.txt")
        if arguments.record:
            extra.append(f"+record={record}")
        flops_file = os.path.join(arguments.out, "flops.txt")
        if arguments.check_load:
            extra.append(f"+flops={flops_file}")

        def progress(words):
            if len(words) == 3 and words[2] == "captures":
                print(f"atpg_replay: pattern {words[1]} of {len(selected)} captured", flush=True)

        print(f"atpg_replay: running, initial state seed {arguments.init_seed}", flush=True)
        start = time.time()
        mismatches, totals = simulate(binary, vector_file, arguments.init_seed, extra, progress,
                                      os.path.join(arguments.out, "run.log"))
        elapsed = time.time() - start
        print(f"atpg_replay: run took {elapsed:.1f} s, {1000 * elapsed / max(len(selected), 1):.0f} s "
              f"per 1,000 patterns", flush=True)
        if totals[0] != lines or totals[1] != expected_bits:
            raise ReplayError(f"bench ran {totals[0]} cycles and compared {totals[1]} bits, "
                              f"expected {lines} and {expected_bits}")

        # Report
        passed = not mismatches
        report_mismatches(mismatches, vectors, os.path.join(arguments.out, "mismatches.txt"))
        if arguments.record:
            record_patterns(arguments.record, record, vectors)
        if arguments.check_load:
            passed &= check_loads(flops_file, vectors)
        if passed:
            print(f"atpg_replay: PASS, {len(selected)} patterns, {totals[1]} bits compared")
        elif mismatches:
            print(f"atpg_replay: FAIL, {len(mismatches)} mismatches")
        else:
            print("atpg_replay: FAIL, the loads differ")
        return 0 if passed else 1
    except (OSError, ValueError, ReplayError) as error:
        print(f"atpg_replay: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
