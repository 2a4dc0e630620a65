#!/usr/bin/env python3
"""Replay of the scan pattern STIL on the scs netlist"""

import argparse
import concurrent.futures
import contextlib
import hashlib
import io
import operator
import os
import random
import re
import subprocess
import sys
import time
from array import array
from collections import Counter, namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil_read  # noqa: E402
from scan_flush import write_cell_models  # noqa: E402

BENCH = "tests/scan/stil_tb.sv"
TOP = "stil_tb"
SOURCES = ["tb/scs_tb_pkg.sv", "tb/fakeram_256x128.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"]
CLOCK = "clk"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Bit order of the bench's drive and output vectors, least significant first
BENCH_INPUTS = [("rst_n", 0), ("s_valid", 0), ("s_type", 0), ("s_data", 64), ("tst_tck", 0), ("tst_tms", 0),
                ("tst_tdi", 0), ("tst_trst_n", 0), ("tst_scan_mode", 0), ("tst_scan_en", 0), ("tst_si", 16)]
BENCH_OUTPUTS = [("o_valid", 0), ("o_level_a", 4), ("o_level_b", 4), ("o_phase_a", 24), ("o_phase_b", 24),
                 ("r_valid", 0), ("r_data", 16), ("tst_tdo", 0), ("tst_tdo_en", 0), ("tst_so", 16)]

ONES = str.maketrans("01N", "010")
UNKNOWN = str.maketrans("01N", "001")
HIGH = str.maketrans("LHX", "010")
CARE = str.maketrans("LHX", "110")

Fault = namedtuple("Fault", "instance pin value kind expect pattern")


class ReplayError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/level_force/pnr/final.v")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--out", default="build/atpg")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--first", type=int, help="replay the chain test and the first N patterns")
    parser.add_argument("--seed", type=int, default=1, help="seed of the bits driven on N inputs")
    parser.add_argument("--init-seed", type=int, default=1, help="seed of the random initial state")
    parser.add_argument("--flip", metavar="P:C:K",
                        help="also run with the expected bit of pattern P's unload, chain C, cycle K flipped")
    parser.add_argument("--faults", help="file of 'instance pin value class expect pattern' lines")
    parser.add_argument("--clean-patterns", type=int, help="patterns run for each fault expected clean")
    return parser.parse_args()


def bit_names(ports):
    names = []
    for port, width in ports:
        names += [f"{port}[{bit}]" for bit in range(width)] if width else [port]
    return names


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


class Netlist:
    """Ports and cell pins of a flat netlist."""

    def __init__(self, path):
        text = open(path).read()
        header = re.search(r"^\s*module\s+(\w+)\s*\(", text, re.M)
        if header is None:
            raise ReplayError(f"{path}: no module")
        self.module = header.group(1)
        self.ports = {}
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
            for name in names.split(","):
                self.ports[plain(name)] = (direction, int(msb) - int(lsb) + 1 if msb else 0)
        self.cells = {}
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        for match in statement.finditer(text):
            master, name, body = match.groups()
            if master not in ("module", "input", "output", "inout", "wire", "assign"):
                self.cells[plain(name)] = (master, dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)))

    def check_ports(self, inputs, outputs):
        wanted = {port: ("input", width) for port, width in inputs}
        wanted.update({port: ("output", width) for port, width in outputs})
        wanted[CLOCK] = ("input", 0)
        if self.ports != wanted:
            differ = sorted(set(self.ports.items()) ^ set(wanted.items()))
            raise ReplayError(f"netlist ports differ from the bench's: {differ[:4]}")


class Output:
    """One vector file: the cycles up to a pattern limit, with any flipped bit."""

    def __init__(self, path, limit=None, flip=None):
        self.path = path
        self.limit = limit
        self.flip = flip
        self.flipped = False
        self.cycles = 0
        self.compared = 0
        self.patterns = 0
        self.file = open(path, "w")


class Vectors:
    """The STIL's tester cycles as bench lines, and what every cycle stands for."""

    def __init__(self, stil):
        self.stil = stil
        self.inputs = bit_names(BENCH_INPUTS)
        self.outputs = bit_names(BENCH_OUTPUTS)
        if sorted(stil.inputs) != sorted(self.inputs) or stil.clock != CLOCK:
            raise ReplayError(f"STIL inputs {len(stil.inputs)} and clock {stil.clock} are not the bench's")
        if sorted(stil.outputs) != sorted(self.outputs):
            raise ReplayError(f"STIL outputs {len(stil.outputs)} are not the bench's {len(self.outputs)}")
        self.drive_order = operator.itemgetter(*[stil.inputs.index(name) for name in reversed(self.inputs)])
        self.expect_order = operator.itemgetter(*[stil.outputs.index(name) for name in reversed(self.outputs)])
        self.output_bit = {name: index for index, name in enumerate(self.outputs)}
        self.trst_bit = self.inputs.index("tst_trst_n")
        self.calls = []
        self.call_of = array("i")
        self.shift_of = array("i")

    def write(self, outputs, seed):
        """Expand the STIL once into every vector file."""
        generator = random.Random(seed)
        width = len(self.inputs)
        active = list(outputs)
        call = None
        unloaded = None
        captures = 0
        for number, cycle in enumerate(self.stil.cycles()):
            if cycle.call != call:
                call = cycle.call
                pattern = pattern_number(cycle.label)
                if cycle.procedure == "capture":
                    captures += 1
                    for output in [output for output in active if output.limit is not None]:
                        if captures > output.limit:
                            active.remove(output)
                    for output in active:
                        output.patterns += 1
                self.calls.append((cycle.label, cycle.procedure, pattern if cycle.procedure == "capture" else
                                   unloaded))
                if cycle.procedure == "capture":
                    unloaded = pattern
                if not active:
                    break
            self.call_of.append(len(self.calls) - 1)
            self.shift_of.append(-1 if cycle.shift is None else cycle.shift)

            # Pack the drive, with random bits for the N states
            drive = "".join(self.drive_order(cycle.drive))
            value = int(drive.translate(ONES), 2) | (generator.getrandbits(width) & int(drive.translate(UNKNOWN), 2))
            expect = "".join(self.expect_order(cycle.expect))
            expected = int(expect.translate(HIGH), 2)
            care = int(expect.translate(CARE), 2)
            compared = len(expect) - expect.count("X")

            # Give the test port's reset an edge before the first cycle
            # The asynchronous flip-flop models reset on an edge of their reset
            # pin only, so a tst_trst_n held low from time zero would leave the
            # test port's registers, among them the BIST request, at random values.
            if number == 0:
                for output in active:
                    output.file.write(f"p 0 {value | 1 << self.trst_bit:x} 0 0\n")

            for output in active:
                flipped = expected
                if output.flip and self.calls[-1][2] == output.flip[0] and cycle.procedure == "load_unload" \
                        and cycle.shift == output.flip[2]:
                    bit = self.output_bit[f"tst_so[{output.flip[1]}]"]
                    if not care >> bit & 1:
                        raise ReplayError(f"--flip {':'.join(map(str, output.flip))}: that bit is not compared")
                    flipped ^= 1 << bit
                    output.flipped = True
                output.file.write(f"t {int(cycle.pulse)} {value:x} {flipped:x} {care:x}\n")
                output.cycles += 1
                output.compared += compared
        for output in outputs:
            output.file.close()
            if output.flip and not output.flipped:
                raise ReplayError(f"--flip {':'.join(map(str, output.flip))}: no such unload bit in the STIL")

    def place(self, cycle, bit):
        """Name the label, chain and shift cycle, or the output, of a bench mismatch."""
        label, procedure, pattern = self.calls[self.call_of[cycle]]
        output = self.outputs[bit]
        shift = self.shift_of[cycle]
        chain = re.fullmatch(r"tst_so\[(\d+)\]", output)
        if label == "chain_test":
            return "chain", f"chain test chain {chain.group(1) if chain else output} cycle {shift}"
        if procedure == "load_unload" and chain:
            return pattern, f"pattern {pattern} unload chain {chain.group(1)} cycle {shift}"
        if procedure == "capture":
            return pattern, f"pattern {pattern} capture output {output}"
        return pattern, f"{label} {procedure} cycle {shift} output {output}"


def pattern_number(label):
    match = re.fullmatch(r"pattern (\d+)", label or "")
    return int(match.group(1)) if match else None


def run_tool(command, log):
    """Run a tool with its output in a log, and stop on failure."""
    print(f"atpg_replay: {' '.join(command[:3])} ... (log {log})", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        raise ReplayError(f"{command[0]} failed, see {log}")


def fingerprint(paths):
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as source:
            digest.update(hashlib.sha256(source.read()).digest())
    return digest.hexdigest()


def build(netlist, directory, jobs):
    """Build the bench with a netlist, unless the same build is already there."""
    os.makedirs(directory, exist_ok=True)
    binary = os.path.join(directory, "obj", f"V{TOP}")
    stamp = os.path.join(directory, "obj", "stamp")
    key = fingerprint(SOURCES + [netlist, BENCH, os.path.join(os.path.dirname(__file__), "scan_flush.py")])
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        print(f"atpg_replay: build in {directory} is up to date", flush=True)
        return binary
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
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", TOP,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
               "--x-assign", "unique", "--timescale", "1ns/1ps", "-CFLAGS", "-O1",
               "-Mdir", os.path.join(directory, "obj")]
    run_tool(command + SOURCES + [cells, netlist, BENCH], os.path.join(directory, "build.log"))
    with open(stamp, "w") as output:
        output.write(key)
    print(f"atpg_replay: build took {time.time() - start:.0f} s", flush=True)
    return binary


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
        if line.startswith("stil_tb: mismatch"):
            mismatches.append((int(words[2]), int(words[3]), words[4], words[5]))
        elif line.startswith("stil_tb: done"):
            totals = (int(words[2]), int(words[3]))
        elif line.startswith("stil_tb: cycle") and listener:
            listener(int(words[2]))
        elif "Error" in line or "%Warning" in line or "fatal" in line.lower():
            print(line.rstrip(), flush=True)
    process.wait()
    if output:
        output.close()
    if process.returncode != 0 or totals is None:
        raise ReplayError(f"bench stopped without finishing (exit {process.returncode})")
    return mismatches, totals


def check_totals(name, totals, output):
    if totals != (output.cycles, output.compared):
        raise ReplayError(f"{name}: bench ran {totals[0]} cycles and compared {totals[1]} bits, "
                          f"the STIL gives {output.cycles} and {output.compared}")


def report_mismatches(mismatches, vectors, path, limit=20):
    with open(path, "w") as output:
        for number, (cycle, bit, expected, got) in enumerate(mismatches):
            message = f"{vectors.place(cycle, bit)[1]} expected {expected} got {got}"
            if number < limit:
                print(f"atpg_replay: MISMATCH {message}", flush=True)
            output.write(f"cycle {cycle} {message}\n")


def read_faults(path, netlist):
    faults = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if len(words) != 6 or words[2] not in ("0", "1") or words[4] not in ("caught", "clean"):
            raise ReplayError(f"{where}: not 'instance pin value class caught|clean pattern'")
        instance, pin, value, kind, expect, pattern = words
        if (expect == "clean") != (pattern == "-") or not (pattern in ("-", "chain") or pattern.isdigit()):
            raise ReplayError(f"{where}: pattern {pattern} does not fit {expect}")
        if instance not in netlist.cells or pin not in netlist.cells[instance][1]:
            raise ReplayError(f"{where}: no pin {pin} on {instance}")
        faults.append(Fault(instance, pin, value, kind, expect, int(pattern) if pattern.isdigit() else pattern))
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
    for number, fault in enumerate(faults, 1):
        cell = re.compile(r"^\s*\w+\s+" + re.escape(escaped(fault.instance)) + r"\s*\((.*?)\)\s*;", re.M | re.S)
        match = cell.search(text)
        if match is None:
            raise ReplayError(f"fault {number}: no cell {fault.instance} in {source}")
        connection = re.search(r"\.(" + fault.pin + r")\s*\(([^()]*)\)", match.group(1))
        if connection is None or not connection.group(2).strip():
            raise ReplayError(f"fault {number}: {fault.instance}/{fault.pin} is not connected")
        net = connection.group(2).strip()
        net = net + " " if net.startswith("\\") else net
        wire = f"fault_net_{number}"
        start = match.start(1) + connection.start()
        end = match.start(1) + connection.end()
        text = text[:start] + f".{fault.pin}({wire})" + text[end:]
        declarations.append(f"  wire {wire};")

        # Drive the net from the fault for an output pin, the pin from it for an input
        if fault.pin in OUTPUT_PINS:
            declarations.append(f"  assign {net} = fault_select == {number} ? 1'b{fault.value} : {wire};")
        else:
            declarations.append(f"  assign {wire} = fault_select == {number} ? 1'b{fault.value} : {net};")
    header = re.search(r"^\s*module\s+" + module + r"\b.*?;", text, re.M | re.S)
    text = text[:header.end()] + "\n" + "\n".join(declarations) + "\n" + text[header.end():]
    with open(target, "w") as output:
        output.write(text)


def run_faults(arguments, netlist, vectors, full, clean):
    """Build one netlist with every fault, run the good machine, then each fault."""
    faults = read_faults(arguments.faults, netlist)
    directory = os.path.join(arguments.out, "faults")
    os.makedirs(directory, exist_ok=True)
    faulty = os.path.join(directory, "netlist.v")
    write_fault_netlist(arguments.netlist, faulty, faults, netlist.module)
    kinds = Counter(f"{fault.kind} {fault.expect}" for fault in faults)
    print(f"atpg_replay: {len(faults)} faults in {faulty} ({', '.join(f'{count} {kind}' for kind, count in kinds.items())})",
          flush=True)
    binary = build(faulty, directory, arguments.jobs)

    # Run the good machine over every pattern first
    print(f"atpg_replay: good machine, {full.patterns} patterns", flush=True)
    start = time.time()
    mismatches, totals = simulate(binary, full.path, arguments.init_seed, ["+fault_select=0"],
                                  log=os.path.join(directory, "good.log"))
    if mismatches:
        report_mismatches(mismatches, vectors, os.path.join(directory, "good_mismatches.txt"))
        print(f"atpg_replay: FAIL, good machine has {len(mismatches)} mismatches")
        return False
    check_totals("good machine", totals, full)
    print(f"atpg_replay: good machine passes, {totals[1]} bits compared, {time.time() - start:.0f} s", flush=True)

    # Run the faults side by side, each until its first mismatch
    def one_fault(number):
        fault = faults[number - 1]
        output = full if fault.expect == "caught" else clean
        log = os.path.join(directory, f"fault_{number}.log")
        found, totals = simulate(binary, output.path, arguments.init_seed,
                                 [f"+fault_select={number}", "+stop_first"], log=log)
        if not found:
            check_totals(f"fault {number}", totals, output)
        return found

    outcomes = {}
    failed = []
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = {number: pool.submit(one_fault, number) for number in range(1, len(faults) + 1)}
        for number, future in results.items():
            fault = faults[number - 1]
            found = future.result()
            name = f"fault {number} {fault.instance}/{fault.pin} stuck-at {fault.value} ({fault.kind})"
            place, where = vectors.place(found[0][0], found[0][1]) if found else (None, "")
            if fault.expect == "clean":
                outcome = "clean" if not found else None
                told = f"clean over {clean.patterns} patterns" if not found else f"FAIL, caught at {where}"
            elif not found:
                outcome, told = None, f"FAIL, not caught, expected at {fault.pattern}"
            elif place == fault.pattern == "chain":
                outcome, told = "chain test", f"caught in the chain test, at {where}"
            elif fault.pattern == "chain":
                outcome, told = "pattern", f"caught by a pattern, not the chain test, at {where}"
            elif place == fault.pattern:
                outcome, told = "predicted", f"caught at the predicted pattern, at {where}"
            elif place == "chain":
                outcome, told = "earlier", f"caught earlier, in the chain test, at {where}"
            else:
                outcome, told = None, f"FAIL, caught at {where}, expected at {fault.pattern}"
            outcomes.setdefault(fault.kind, Counter())[outcome or "FAIL"] += 1
            if outcome is None:
                failed.append(name)
            print(f"atpg_replay: {name} {told}", flush=True)
    elapsed = time.time() - start

    # Count the outcomes by class
    names = {"predicted": "caught at the predicted pattern", "earlier": "caught earlier, in the chain test",
             "chain test": "caught in the chain test", "pattern": "caught by a pattern, not the chain test",
             "clean": "clean"}
    for kind, counts in outcomes.items():
        parts = [f"{counts[outcome]} {name}" for outcome, name in names.items() if counts[outcome]]
        print(f"atpg_replay: class {kind}, {sum(counts.values())} faults: {', '.join(parts + [''])}"
              f"{counts['FAIL']} FAIL", flush=True)
    print(f"atpg_replay: fault runs took {elapsed:.0f} s with {arguments.jobs} jobs")
    for name in failed:
        print(f"atpg_replay: FAIL {name}")
    print(f"atpg_replay: {'FAIL' if failed else 'PASS'}, {len(faults) - len(failed)} of {len(faults)} faults "
          f"as expected")
    return not failed


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    os.environ.setdefault("TMPDIR", "/tmp")
    try:
        if arguments.flip and arguments.faults:
            raise ReplayError("--flip and --faults run apart")
        flip = None
        if arguments.flip:
            try:
                flip = tuple(int(value) for value in arguments.flip.split(":"))
            except ValueError:
                flip = ()
            if len(flip) != 3:
                raise ReplayError(f"--flip {arguments.flip} is not P:C:K")

        # Read the STIL and the netlist's ports
        print(f"atpg_replay: reading {arguments.stil}", flush=True)
        stil = stil_read.Stil(arguments.stil)
        vectors = Vectors(stil)
        print(f"atpg_replay: reading {arguments.netlist}", flush=True)
        netlist = Netlist(arguments.netlist)
        netlist.check_ports(BENCH_INPUTS, BENCH_OUTPUTS)

        # Write the tester cycles
        start = time.time()
        full = Output(os.path.join(arguments.out, "vectors.txt"), arguments.first)
        outputs = [full]
        if flip:
            outputs.append(Output(os.path.join(arguments.out, "vectors_flip.txt"), flip[0] + 1, flip))
        clean = None
        if arguments.faults:
            limit = min(value for value in (arguments.first, arguments.clean_patterns, 1 << 30) if value is not None)
            clean = Output(os.path.join(arguments.out, "vectors_clean.txt"), limit)
            outputs.append(clean)
        print(f"atpg_replay: N inputs drawn with seed {arguments.seed}, initial state seed {arguments.init_seed}",
              flush=True)
        vectors.write(outputs, arguments.seed)
        for output in outputs:
            print(f"atpg_replay: {output.path}: chain test and {output.patterns} patterns, {output.cycles} tester "
                  f"cycles, {output.compared} bits to compare", flush=True)
        print(f"atpg_replay: vectors took {time.time() - start:.0f} s", flush=True)

        if arguments.faults:
            return 0 if run_faults(arguments, netlist, vectors, full, clean) else 1

        # Build, then run every pattern and the flipped copy side by side
        binary = build(arguments.netlist, os.path.join(arguments.out, "bench"), arguments.jobs)

        def progress(cycle):
            label, procedure, _ = vectors.calls[vectors.call_of[cycle - 1]]
            print(f"atpg_replay: cycle {cycle} of {full.cycles}, {label} {procedure}", flush=True)

        print("atpg_replay: running", flush=True)
        start = time.time()
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            main_run = pool.submit(simulate, binary, full.path, arguments.init_seed, (), progress,
                                   os.path.join(arguments.out, "run.log"))
            flip_run = pool.submit(simulate, binary, outputs[1].path, arguments.init_seed, (), None,
                                   os.path.join(arguments.out, "run_flip.log")) if flip else None
            mismatches, totals = main_run.result()
            elapsed = time.time() - start
            flip_result = flip_run.result() if flip_run else None
        print(f"atpg_replay: run took {elapsed:.1f} s, {1000 * elapsed / max(full.patterns, 1):.0f} s "
              f"per 1,000 patterns", flush=True)
        check_totals("replay", totals, full)
        report_mismatches(mismatches, vectors, os.path.join(arguments.out, "mismatches.txt"))
        passed = not mismatches
        print(f"atpg_replay: {'PASS' if passed else 'FAIL'}, chain test and {full.patterns} patterns, "
              f"{totals[0]} cycles, {totals[1]} bits compared, {len(mismatches)} mismatches", flush=True)

        # Expect exactly one mismatch, at the flipped bit
        if flip_result:
            found, flip_totals = flip_result
            check_totals("flip run", flip_totals, outputs[1])
            report_mismatches(found, vectors, os.path.join(arguments.out, "mismatches_flip.txt"))
            wanted = f"pattern {flip[0]} unload chain {flip[1]} cycle {flip[2]}"
            seen = [vectors.place(cycle, bit)[1] for cycle, bit, _, _ in found]
            flip_passed = seen == [wanted]
            print(f"atpg_replay: {'PASS' if flip_passed else 'FAIL'}, flip run over {outputs[1].patterns} patterns, "
                  f"{len(found)} mismatched bits, exactly one wanted at {wanted}", flush=True)
            passed &= flip_passed
        return 0 if passed else 1
    except (OSError, ValueError, ReplayError, stil_read.StilError) as error:
        print(f"atpg_replay: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
