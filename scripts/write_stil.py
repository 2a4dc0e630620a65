#!/usr/bin/env python3
"""STIL patterns of the scs scan test"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_patterns  # noqa: E402

TABLE = "scan_cycle"
EXPECT = {"0": "L", "1": "H", "X": "X"}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/level_force/pnr/final.v")
    parser.add_argument("--chains", default="build/level_force/views/scs_scan_chains.txt")
    parser.add_argument("--patterns", required=True, help="pattern file to write as STIL")
    parser.add_argument("--out", default="build/atpg/scs_scan.stil")
    return parser.parse_args()


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def protocol_values(names, values):
    """Give the protocol state of every input bit, in the order of names."""
    states = []
    for name in names:
        port = name.split("[")[0]
        if port not in values:
            raise ValueError(f"input {port} has no state in the scan protocol")
        states.append(values[port])
    return "".join(states)


def expected(bits):
    return "".join(EXPECT[bit] for bit in bits)


def load_unload(label, names, strings):
    lines = [f'  "{label}": Call "load_unload" {{']
    lines += [f'    "{name}" = {bits};' for name, bits in zip(names, strings)]
    lines.append("  }")
    return lines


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
    if sorted({name.split("[")[0] for name in scan_out}) != scan_patterns.SHIFT_STROBES:
        raise ValueError(f"shift strobes {scan_patterns.SHIFT_STROBES} are not the scan outputs")
    if set(patterns.outputs) & {name for name in outputs if name.split("[")[0] in scan_patterns.SHIFT_STROBES}:
        raise ValueError("the pattern file strobes a scan output in capture")
    lines = ["STIL 1.0;", "", "Header {", '  Title "scs scan test";', f'  Source "{source}";', "}", ""]

    # Ports and groups
    lines.append("Signals {")
    lines += [f'  "{name}" {"In" if direction == "input" else "Out"};' for name, direction in ports]
    lines += ["}", "", "SignalGroups {"]
    lines.append(f"  \"inputs\" = '{quoted(inputs)}';")
    lines.append(f"  \"outputs\" = '{quoted(outputs)}';")
    if patterns.inputs:
        lines.append(f"  \"pattern_inputs\" = '{quoted(patterns.inputs)}';")
    if patterns.outputs:
        lines.append(f"  \"pattern_outputs\" = '{quoted(patterns.outputs)}';")
    lines.append(f"  \"scan_in\" = '{quoted(scan_in)}';")
    lines.append(f"  \"scan_out\" = '{quoted(scan_out)}';")
    lines += ["}", ""]

    # Chains, one cell a shift position
    lines.append("ScanStructures {")
    for chain in chains:
        cells, inverted = chain.cells()
        lines.append(f'  ScanChain "chain_{chain.number}" {{')
        lines.append(f"    ScanLength {len(cells)};")
        lines.append(f'    ScanIn "tst_si[{chain.number}]";')
        lines.append(f'    ScanOut "tst_so[{chain.number}]";')
        lines.append(f"    ScanInversion {inverted};")
        lines.append('    ScanMasterClock "clk";')
        lines.append("    ScanCells")
        lines += [f'      {"! " if mark else ""}"{name}"' for name, mark in cells]
        lines[-1] += ";"
        lines.append("  }")
    lines += ["}", ""]

    # Tester cycle of 10 ns, outputs strobed at 4 ns, clock pulse from 5 ns to 9 ns
    lines += ["Timing {", f'  WaveformTable "{TABLE}" {{', "    Period '10ns';", "    Waveforms {",
              '      "inputs" { 01N { \'0ns\' D/U/N; } }',
              '      "clk" { 0 { \'0ns\' D; } P { \'0ns\' D; \'5ns\' U; \'9ns\' D; } }',
              '      "outputs" { LHX { \'0ns\' X; \'4ns\' L/H/X; \'5ns\' X; } }',
              "    }", "  }", "}", ""]
    lines += ['PatternBurst "scan_burst" {', '  PatList { "scan_patterns"; }', "}", "",
              'PatternExec {', '  PatternBurst "scan_burst";', "}", ""]

    # Shift and capture procedures
    shift_values = protocol_values(inputs, scan_patterns.SHIFT_VALUES)
    capture_values = protocol_values(inputs, scan_patterns.CAPTURE_VALUES)
    capture = []
    if patterns.inputs:
        capture.append(f'"pattern_inputs" = \\r{len(patterns.inputs)} #; ')
    if patterns.outputs:
        capture.append(f'"pattern_outputs" = \\r{len(patterns.outputs)} #; ')
    lines += ["Procedures {", '  "load_unload" {', f'    W "{TABLE}";',
              f'    C {{ "inputs" = {shift_values}; "clk" = 0; "outputs" = \\r{len(outputs)} X; }}',
              "    Shift {",
              f'      V {{ "scan_in" = {"#" * len(chains)}; "scan_out" = {"#" * len(chains)}; "clk" = P; }}',
              "    }", "  }", '  "capture" {', f'    W "{TABLE}";',
              f'    C {{ "inputs" = {capture_values}; "clk" = 0; "outputs" = \\r{len(outputs)} X; }}',
              f'    V {{ {"".join(capture)}"clk" = P; }}',
              "  }", "}", ""]

    # Chain test, shift only
    lines += ['Pattern "scan_patterns" {', f'  W "{TABLE}";']
    loads, unloads = scan_path.chain_test()
    lines += load_unload("chain_test", scan_in + scan_out, loads + [expected(bits) for bits in unloads])

    # Patterns, each load overlapping the last unload
    cycles = scan_path.cycles
    previous = None
    chain_numbers = range(len(chains))
    for pattern in patterns.patterns + [None]:
        loads = scan_path.scan_in([pattern.load[number] for number in chain_numbers]) if pattern else \
            ["0" * cycles] * len(chains)
        unloads = scan_path.scan_out([previous.unload[number] for number in chain_numbers]) if previous else \
            ["X" * cycles] * len(chains)
        label = f"pattern {pattern.index}" if pattern else "unload"
        lines += load_unload(label, scan_in + scan_out, loads + [expected(bits) for bits in unloads])
        if pattern:
            parameters = []
            if patterns.inputs:
                parameters.append(f'"pattern_inputs" = {pattern.pi};')
            if patterns.outputs:
                parameters.append(f'"pattern_outputs" = {expected(pattern.po)};')
            lines.append(f'  Call "capture" {{ {" ".join(parameters)} }}' if parameters else '  Call "capture";')
        previous = pattern
    lines += ["}"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    arguments = parse_arguments()
    try:
        print(f"write_stil: reading {arguments.netlist}", flush=True)
        scan_path = scan_patterns.ScanPath(arguments.chains, scan_patterns.Netlist(arguments.netlist))
        patterns = scan_patterns.read_patterns(arguments.patterns, scan_path)
        print(f"write_stil: {len(patterns.patterns)} patterns, {len(patterns.inputs)} capture inputs, "
              f"{len(patterns.outputs)} strobed outputs, {len(scan_path.chains)} chains, "
              f"{scan_path.cycles} shift cycles per load, "
              f"{scan_path.cycles + scan_patterns.CHAIN_TEST_EXTRA} in the chain test", flush=True)
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        write_stil(arguments.out, scan_path, patterns, os.path.basename(arguments.patterns))
    except (OSError, ValueError) as error:
        print(f"write_stil: FAIL, {error}")
        return 1
    print(f"write_stil: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
