#!/usr/bin/env python3
"""Replay of an SVF sequence on the scs netlist in simulation"""

import argparse
import collections
import math
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import run, write_cell_models  # noqa: E402

# TAP controller: next state for TMS 0 and TMS 1
NEXT = {
    "RESET": ("IDLE", "RESET"),
    "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"),
    "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"),
    "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"),
    "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"),
    "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"),
    "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"),
    "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"),
    "IRUPDATE": ("IDLE", "DRSELECT"),
}
STABLE = ("RESET", "IDLE", "DRPAUSE", "IRPAUSE")
DONT_CARE = 2


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--svf", default="build/views/scs_test_port.svf")
    parser.add_argument("--netlist", default="build/pnr/final.v")
    parser.add_argument("--out", default="build/svf_replay")
    parser.add_argument("--plusargs", nargs="*", default=[],
                        help="extra bench arguments, such as +fault_macro=3 +fault_bit=77 +fault_value=1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args()


class SvfError(Exception):
    pass


class Converter:
    """Turn SVF statements into TCK cycles, SCK pulses and TRST levels.

    Each vector line is one of
      T tms tdi expected svf_line   (one TCK cycle; expected 0, 1 or 2 for none)
      S count svf_line              (core clock pulses, TCK held low)
      R level svf_line              (TRST level)
    """

    def __init__(self):
        self.state = None
        self.end_ir = "IDLE"
        self.end_dr = "IDLE"
        self.run_state = "IDLE"
        self.run_end = None
        self.frequency = None
        self.sticky = {"SIR": {}, "SDR": {}}
        self.vectors = []
        self.line = 0
        self.counts = collections.Counter()

    def clock(self, tms, tdi=0, expected=DONT_CARE):
        self.vectors.append(f"T {tms} {tdi} {expected} {self.line}")
        self.counts["tck"] += 1
        if expected != DONT_CARE:
            self.counts["compared"] += 1
        if self.state is not None:
            self.state = NEXT[self.state][tms]

    def go(self, target):
        """Move along the shortest TMS path to a state."""
        if self.state is None:
            # Five TMS highs reach Test-Logic-Reset from any state
            for _ in range(5):
                self.clock(1)
            self.state = "RESET"
        paths = {self.state: []}
        queue = collections.deque([self.state])
        while queue:
            current = queue.popleft()
            for tms in (0, 1):
                following = NEXT[current][tms]
                if following not in paths:
                    paths[following] = paths[current] + [tms]
                    queue.append(following)
        for tms in paths[target]:
            self.clock(tms)

    def scan(self, kind, words):
        """Shift one SIR or SDR from a stable state, through Capture."""
        length = int(words[0])
        fields = dict(re.findall(r"(TDI|TDO|MASK|SMASK)\s*\(([0-9A-Fa-f\s]*)\)", " ".join(words[1:])))
        fields = {key: int(re.sub(r"\s", "", value) or "0", 16) for key, value in fields.items()}
        sticky = self.sticky[kind]
        if sticky.get("length") != length:
            sticky.clear()
            sticky.update(length=length, MASK=(1 << length) - 1)
        for key in ("TDI", "MASK"):
            if key in fields:
                sticky[key] = fields[key]
        if "TDI" not in sticky:
            raise SvfError(f"{kind} {length} without TDI")
        self.go("DRSELECT")
        if kind == "SIR":
            self.clock(1)
        self.clock(0)
        self.clock(0)
        for bit in range(length):
            expected = DONT_CARE
            if "TDO" in fields and sticky["MASK"] >> bit & 1:
                expected = fields["TDO"] >> bit & 1
            self.clock(1 if bit == length - 1 else 0, sticky["TDI"] >> bit & 1, expected)
        self.go(self.end_ir if kind == "SIR" else self.end_dr)

    def runtest(self, words):
        """Stay in the run state for TCK cycles or core clock pulses."""
        text = " ".join(words)
        match = re.fullmatch(r"(?:(RESET|IDLE|DRPAUSE|IRPAUSE)\s+)?(?:(\d+)\s+(TCK|SCK)\s*)?"
                             r"(?:([\d.Ee+-]+)\s+SEC\s*)?(?:MAXIMUM\s+[\d.Ee+-]+\s+SEC\s*)?"
                             r"(?:ENDSTATE\s+(RESET|IDLE|DRPAUSE|IRPAUSE))?", text.strip())
        if not match:
            raise SvfError(f"RUNTEST {text} not understood")
        run_state, count, clock, seconds, end_state = match.groups()
        self.run_state = run_state or self.run_state
        self.run_end = end_state or self.run_end or self.run_state
        self.go(self.run_state)
        if count and clock == "SCK":
            self.vectors.append(f"S {count} {self.line}")
            self.counts["sck"] += int(count)
        else:
            cycles = int(count) if count else math.ceil(float(seconds) * self.frequency)
            for _ in range(cycles):
                self.clock(1 if self.run_state == "RESET" else 0)
        self.go(self.run_end)

    def statement(self, text):
        words = text.split()
        command = words[0].upper()
        if command in ("SIR", "SDR"):
            self.scan(command, words[1:])
        elif command == "RUNTEST":
            self.runtest(words[1:])
        elif command == "STATE":
            for state in words[1:]:
                if state == "RESET" and self.state != "RESET":
                    self.state = None
                self.go(state)
        elif command in ("ENDIR", "ENDDR"):
            if words[1] not in STABLE:
                raise SvfError(f"{command} {words[1]} is no stable state")
            setattr(self, "end_ir" if command == "ENDIR" else "end_dr", words[1])
        elif command == "TRST":
            level = {"ON": 0, "OFF": 1, "Z": 1, "ABSENT": 1}[words[1]]
            self.vectors.append(f"R {level} {self.line}")
            if level == 0:
                self.state = "RESET"
        elif command == "FREQUENCY":
            self.frequency = float(words[1])
        elif command in ("HIR", "TIR", "HDR", "TDR"):
            if int(words[1]) != 0:
                raise SvfError(f"{command} {words[1]}: the block is replayed alone, without other devices")
        else:
            raise SvfError(f"{command} is not replayed")

    def convert(self, path):
        """Read an SVF file statement by statement."""
        pending = ""
        start = 1
        for number, line in enumerate(open(path), start=1):
            line = re.split(r"!|//", line, maxsplit=1)[0]
            if not pending.strip():
                start = number
            pending += " " + line
            while ";" in pending:
                text, pending = pending.split(";", 1)
                if text.strip():
                    self.line = start
                    try:
                        self.statement(text)
                    except (SvfError, KeyError, IndexError, ValueError) as error:
                        sys.exit(f"svf_replay: {path}:{start}: {error}")
                start = number
        if pending.strip():
            sys.exit(f"svf_replay: {path} ends inside a statement")
        return self.vectors


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    os.environ.setdefault("TMPDIR", "/tmp")

    # Turn the SVF into vectors
    converter = Converter()
    vectors = converter.convert(arguments.svf)
    vector_file = os.path.join(arguments.out, "vectors.txt")
    with open(vector_file, "w") as output:
        output.write("\n".join(vectors) + "\n")
    print(f"svf_replay: {arguments.svf} gives {converter.counts['tck']} TCK cycles, "
          f"{converter.counts['sck']} clk cycles and {converter.counts['compared']} compared TDO bits")

    # Build the bench with the netlist and the kit's cell models
    cells = os.path.join(arguments.out, "cells.v")
    write_cell_models(cells, arguments.netlist)
    build = os.path.join(arguments.out, "obj")
    sources = ["tb/scs_tb_pkg.sv", "tb/fakeram_256x128.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv",
               cells, arguments.netlist, "tests/svf/svf_replay_tb.sv"]
    started = time.time()
    run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "svf_replay_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
         "--x-assign", "unique", "--timescale", "1ns/1ps", "-CFLAGS", "-O1", "-Mdir", build] + sources,
        os.path.join(arguments.out, "build.log"))
    print(f"svf_replay: bench built in {time.time() - started:.0f} s")

    # Replay
    log = os.path.join(arguments.out, "replay.log")
    command = [os.path.join(build, "Vsvf_replay_tb"), f"+vectors={vector_file}",
               "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"] + arguments.plusargs
    started = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as output:
        output.write(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith("svf_replay:") and line != "svf_replay: PASS":
            print(line)
    print(f"svf_replay: replay ran {time.time() - started:.1f} s")
    passed = result.returncode == 0 and "svf_replay: PASS" in result.stdout
    print("svf_replay: PASS" if passed else "svf_replay: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
