#!/usr/bin/env python3
"""STIL patterns of the scs scan test"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_patterns  # noqa: E402
from check_scan import effective_length  # noqa: E402

TABLE = "scan_cycle"
EXPECT = {"0": "L", "1": "H", "X": "X"}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/level_force/pnr/final.v")
    parser.add_argument("--chains", default="build/level_force/views/scs_scan_chains.txt")
    parser.add_argument("--patterns", help="pattern file to write as STIL")
    parser.add_argument("--out", default="build/atpg/scs_scan.stil")
    parser.add_argument("--check", metavar="STIL", help="read a STIL file back and check it")
    parser.add_argument("--report", help="test generation report with a 'patterns N' line, for --check")
    return parser.parse_args()


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def protocol_values(names, values):
    return "".join(str(values.get(name.split("[")[0], 0)) for name in names)


def write_stil(path, scan_path, patterns, source):
    netlist = scan_path.netlist
    ports = []
    for port, (direction, width) in netlist.ports.items():
        bits = [f"{port}[{bit}]" for bit in range(width)] if width else [port]
        ports += [(name, direction) for name in bits]
    inputs = [name for name, direction in ports if direction == "input" and name != "clk"]
    outputs = [name for name, direction in ports if direction == "output"]
    chains = scan_path.chains
    scan_in = [f"tst_si[{chain.number}]" for chain in chains]
    scan_out = [f"tst_so[{chain.number}]" for chain in chains]
    cycles = scan_path.cycles
    lines = ["STIL 1.0;", "", "Header {", '  Title "scs scan test";', f'  Source "{source}";', "}", ""]

    # Ports and groups
    lines.append("Signals {")
    lines += [f'  "{name}" {"In" if direction == "input" else "Out"};' for name, direction in ports]
    lines += ["}", "", "SignalGroups {"]
    lines.append(f"  \"inputs\" = '{quoted(inputs)}';")
    lines.append(f"  \"outputs\" = '{quoted(outputs)}';")
    lines.append(f"  \"pattern_inputs\" = '{quoted(patterns.inputs)}';")
    lines.append(f"  \"pattern_outputs\" = '{quoted(patterns.outputs)}';")
    lines.append(f"  \"scan_in\" = '{quoted(scan_in)}';")
    lines.append(f"  \"scan_out\" = '{quoted(scan_out)}';")
    lines += ["}", ""]

    # Chains, with an inversion mark after every flip-flop
    lines.append("ScanStructures {")
    for chain in chains:
        cells = []
        inverted = 0
        for index, name in enumerate(chain.names):
            flip = chain.hop_inversion[index] ^ (index > 0 and chain.kinds[index - 1] != "lockup")
            inverted ^= flip
            cells.append(("! " if flip else "") + f'"{name}"')
        inverted ^= (chain.kinds[-1] != "lockup") ^ chain.out_inversion
        lines.append(f'  ScanChain "chain_{chain.number}" {{')
        lines.append(f"    ScanLength {chain.length()};")
        lines.append(f'    ScanIn "tst_si[{chain.number}]";')
        lines.append(f'    ScanOut "tst_so[{chain.number}]";')
        lines.append(f"    ScanInversion {inverted};")
        lines.append('    ScanMasterClock "clk";')
        lines.append("    ScanCells")
        lines += [f"      {cell}" for cell in cells]
        lines[-1] += ";"
        lines.append("  }")
    lines += ["}", ""]

    # Tester cycle of 10 ns, outputs strobed at 4 ns, clock pulse from 5 ns to 9 ns
    # Inputs change 5 ns ahead of the rising edge, the shift budget of tst_si and rst_n.
    lines += ["Timing {", f'  WaveformTable "{TABLE}" {{', "    Period '10ns';", "    Waveforms {",
              '      "inputs" { 01 { \'0ns\' D/U; } }',
              '      "clk" { 0 { \'0ns\' D; } P { \'0ns\' D; \'5ns\' U; \'9ns\' D; } }',
              '      "outputs" { LHX { \'0ns\' X; \'4ns\' L/H/X; \'5ns\' X; } }',
              "    }", "  }", "}", ""]
    lines += ['PatternBurst "scan_burst" {', '  PatList { "scan_patterns"; }', "}", "",
              'PatternExec {', '  PatternBurst "scan_burst";', "}", ""]

    # Shift and capture procedures
    shift_values = protocol_values(inputs, scan_patterns.SHIFT_VALUES)
    capture_values = protocol_values(inputs, scan_patterns.CAPTURE_VALUES)
    lines += ["Procedures {", '  "load_unload" {', f'    W "{TABLE}";',
              f'    C {{ "inputs" = {shift_values}; "clk" = 0; "outputs" = \\r{len(outputs)} X; }}',
              "    Shift {",
              f'      V {{ "scan_in" = {"#" * len(chains)}; "scan_out" = {"#" * len(chains)}; "clk" = P; }}',
              "    }", "  }", '  "capture" {', f'    W "{TABLE}";',
              f'    C {{ "inputs" = {capture_values}; "clk" = 0; "outputs" = \\r{len(outputs)} X; }}',
              f'    V {{ "pattern_inputs" = \\r{len(patterns.inputs)} #; '
              f'"pattern_outputs" = \\r{len(patterns.outputs)} #; "clk" = P; }}',
              "  }", "}", ""]

    # Patterns, each load overlapping the last unload
    lines += ['Pattern "scan_patterns" {', f'  W "{TABLE}";']
    previous = None
    chain_numbers = range(len(chains))
    for pattern in patterns.patterns + [None]:
        loads = scan_path.scan_in([pattern.load[number] for number in chain_numbers]) if pattern else \
            ["0" * cycles] * len(chains)
        unloads = scan_path.scan_out([previous.unload[number] for number in chain_numbers]) if previous else \
            ["X" * cycles] * len(chains)
        label = f"pattern {pattern.index}" if pattern else "unload"
        lines.append(f'  "{label}": Call "load_unload" {{')
        lines += [f'    "{name}" = {bits};' for name, bits in zip(scan_in, loads)]
        lines += [f'    "{name}" = {"".join(EXPECT[bit] for bit in bits)};' for name, bits in zip(scan_out, unloads)]
        lines.append("  }")
        if pattern:
            lines.append(f'  Call "capture" {{ "pattern_inputs" = {pattern.pi}; '
                         f'"pattern_outputs" = {"".join(EXPECT[bit] for bit in pattern.po)}; }}')
        previous = pattern
    lines += ["}"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def block(text, keyword):
    """Give the body of the first block that opens with a keyword."""
    start = re.search(keyword + r"\s*\{", text)
    if start is None:
        return None
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    return None


def check_stil(path, chain_file, report):
    """Read a STIL file back and compare it with the chain order and the report."""
    failures = []

    def result(passed, message):
        print(f"write_stil: {'PASS' if passed else 'FAIL'} {message}")
        if not passed:
            failures.append(message)

    try:
        text = open(path).read()
        order = scan_patterns.read_chain_order(chain_file)
        counts = [line.split() for line in open(report) if line.split()[:1] == ["patterns"]]
        if len(counts) != 1 or len(counts[0]) != 2 or not counts[0][1].isdigit():
            raise ValueError(f"{report}: no single 'patterns N' line")
        reported = int(counts[0][1])
    except (OSError, ValueError) as error:
        print(f"write_stil: FAIL cannot read the inputs, {error}")
        return 1

    # Chains in the ScanStructures block
    structures = block(text, r"ScanStructures(?:\s+\"[^\"]*\")?")
    chains = re.findall(r'ScanChain\s+"([^"]+)"\s*\{(.*?)\}', structures or "", re.S)
    result(len(chains) == len(order), f"{len(chains)} chains, the chain order has {len(order)}")
    lengths = {}
    for name, body in chains:
        scan_in = re.search(r'ScanIn\s+"tst_si\[(\d+)\]"\s*;', body)
        length = re.search(r"ScanLength\s+(\d+)\s*;", body)
        cells = re.search(r"ScanCells(.*?);", body, re.S)
        if not (scan_in and length and cells) or int(scan_in.group(1)) >= len(order):
            result(False, f"chain {name} has no ScanIn, ScanLength or ScanCells that can be read")
            continue
        number = int(scan_in.group(1))
        elements = order[number]
        expected = effective_length([kind for _, kind in elements])
        lengths[number] = int(length.group(1))
        result(lengths[number] == expected,
               f"chain {number} ScanLength {lengths[number]}, the chain order gives {expected}")
        names = re.findall(r'"([^"]+)"', cells.group(1))
        wanted = [instance for instance, _ in elements]
        if names == wanted:
            result(True, f"chain {number} {len(names)} ScanCells in chain order")
        else:
            first = next((index for index, (a, b) in enumerate(zip(names, wanted)) if a != b),
                         min(len(names), len(wanted)))
            result(False, f"chain {number} {len(names)} ScanCells, the chain order has {len(wanted)}, "
                          f"first difference at position {first + 1}")

    # Patterns and the length of every scan string
    pattern_block = block(text, r'Pattern\s+"[^"]+"')
    captures = len(re.findall(r'Call\s+"capture"', pattern_block or ""))
    loads = len(re.findall(r'Call\s+"load_unload"', pattern_block or ""))
    result(captures == reported, f"{captures} patterns, the report gives {reported}")
    result(loads == captures + 1, f"{loads} loads for {captures} captures")
    longest = max(lengths.values(), default=0)
    strings = re.findall(r'"tst_s[io]\[\d+\]"\s*=\s*([01LHX]+)\s*;', pattern_block or "")
    short = [bits for bits in strings if len(bits) != longest]
    result(strings and not short, f"{len(strings)} scan strings of {longest} shift cycles, {len(short)} of "
                                  f"another length")
    print(f"write_stil: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    arguments = parse_arguments()
    if arguments.check:
        if not arguments.report:
            print("write_stil: FAIL --check needs --report")
            return 1
        return check_stil(arguments.check, arguments.chains, arguments.report)
    if not arguments.patterns:
        print("write_stil: FAIL no --patterns")
        return 1
    try:
        print(f"write_stil: reading {arguments.netlist}", flush=True)
        scan_path = scan_patterns.ScanPath(arguments.chains, scan_patterns.Netlist(arguments.netlist))
        patterns = scan_patterns.read_patterns(arguments.patterns, scan_path)
        print(f"write_stil: {len(patterns.patterns)} patterns, {len(scan_path.chains)} chains, "
              f"{scan_path.cycles} shift cycles per load", flush=True)
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        write_stil(arguments.out, scan_path, patterns, os.path.basename(arguments.patterns))
    except (OSError, ValueError) as error:
        print(f"write_stil: FAIL, {error}")
        return 1
    print(f"write_stil: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
