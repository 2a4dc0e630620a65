#!/usr/bin/env python3
"""Test-port description and SVF sequence of scs, from the interface document"""

import argparse
import itertools
import os
import re
import sys
import textwrap

WORDS = {"one": 1, "two": 2, "three": 3}

# Pattern shifted behind each register, so that its length shows in TDO
LENGTH_PATTERN = 0xA5
LENGTH_PATTERN_BITS = 8


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--package", default="rtl/scs_pkg.sv")
    parser.add_argument("--tap", default="rtl/scs_tap.sv")
    parser.add_argument("--release", default="1.0.1", help="release whose IDCODE the views carry")
    parser.add_argument("--clk-ghz", type=float, help="core clock of a speed grade, in place of the document's")
    parser.add_argument("--out", default="build/views", help="folder of scs_test_port.rst and .svf")
    parser.add_argument("--check", action="store_true",
                        help="compare the files in --out with what would be written, and write nothing")
    return parser.parse_args()


def fail(text):
    sys.exit(f"write_test_port: {text}")


def find(pattern, text, what):
    """Return the groups of the first match, or stop naming what is missing."""
    match = re.search(pattern, text, re.S)
    if not match:
        fail(f"the interface document no longer states {what} (pattern {pattern!r})")
    return match.groups()


def section(text, title):
    """Give the body of one section, up to the next heading of any level."""
    match = re.search(rf"^{re.escape(title)}\n[-~=]+\n(.*?)(?=^\S[^\n]*\n[-~=]{{3,}}\n|\Z)", text, re.S | re.M)
    if not match:
        fail(f"no section {title!r} in the interface document")
    return match.group(1)


def list_table(text):
    """Read the rows of the first list-table in a text, header row dropped."""
    rows = []
    for line in text[text.index(".. list-table::"):].splitlines()[1:]:
        if re.match(r"^\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"^\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif rows and line.strip() and not line.startswith(" "):
            break
    return rows[1:]


def read_interface(path, release):
    """Take the port's facts from the interface document's text and tables."""
    text = open(path).read()
    port = section(text, "Test access port")
    bist = section(text, "Memory BIST")
    facts = {}
    facts["ir_length"] = int(find(r"with a (\d+)-bit instruction register", port, "the instruction length")[0])
    facts["ir_capture"] = int(find(r"Capture-IR loads ([01]+)\.", port, "the Capture-IR value")[0], 2)
    facts["reset_instruction"] = find(r"(\w+) is selected after\s+Test-Logic-Reset", port,
                                      "the instruction after reset")[0]
    facts["bypass_capture"] = int(find(r"bypass\s+register captures ([01])\.", port, "the bypass capture value")[0])
    facts["release"] = release
    facts["idcode"] = read_idcode(port, release)
    fail_high, = find(r"status register captures \{fail\[(\d+):0\], done\} \(done at bit 0\)", port,
                      "the status register")
    facts["fail_bits"] = int(fail_high) + 1
    find(r"(change only on the falling edge of TCK)", port, "TDO on the falling edge")
    facts["sync_stages"] = WORDS[find(r"after\s+its own (\w+)-stage synchronizer", port, "the start synchronizer")[0]]
    cycles, = find(r"holds BIST_BUSY for exactly ([\d,]+) cycles", bist, "the BIST run length")
    facts["bist_cycles"] = int(cycles.replace(",", ""))
    facts["tck_mhz"] = float(find(r"Test clock, ([\d.]+) MHz", text, "the TCK frequency")[0])
    facts["clk_ghz"] = float(find(r"Core clock, ([\d.]+) GHz", text, "the clk frequency")[0])

    # Read the instruction table: code, name, register and its length
    instructions = []
    for code, name, register in list_table(port):
        register_name, length = find(r"^(.*), (\d+) bits?$", register, f"the register of {name}")
        codes = [code] if re.fullmatch(r"[01]+", code) else []
        if "and all others" in code:
            codes = [find(r"^([01]+)", code, "the BYPASS code")[0]]
            facts["other_instruction"] = name
        if not codes:
            fail(f"instruction code {code!r} not read")
        instructions.append({"code": int(codes[0], 2), "name": name, "register": register_name,
                             "length": int(length)})
    if not instructions:
        fail("no instruction table in section Test access port")
    return facts, instructions


def read_idcode(port, release):
    """Find the release's IDCODE in the table of releases and check its version field."""
    title = ".. list-table:: Device identification by release"
    if title not in port:
        fail("no table of IDCODEs by release in section Test access port")
    rows = {row[0]: row[1:] for row in list_table(port[port.index(title):])}
    if release not in rows:
        fail(f"release {release} is not in the table of IDCODEs, which lists {', '.join(rows)}")
    version, value = rows[release]
    idcode = int(find(r"^0x([0-9A-Fa-f]{8})$", value, f"the IDCODE of release {release}")[0], 16)
    if idcode >> 28 != int(version):
        fail(f"IDCODE 0x{idcode:08X} of release {release} does not carry version {version}")
    return idcode


def check_against_rtl(facts, instructions, package_path, tap_path):
    """Stop if the RTL's constants differ from the document."""
    package = open(package_path).read()
    tap = open(tap_path).read()
    idcode = int(find(r"IDCODE = 32'h([0-9A-Fa-f_]+);", package, "IDCODE in the package")[0].replace("_", ""), 16)
    if idcode != facts["idcode"]:
        fail(f"IDCODE {idcode:08X} in {package_path}, {facts['idcode']:08X} for release {facts['release']} "
             "in the interface document")
    by_name = {entry["name"]: entry for entry in instructions}
    codes = re.findall(r"INSTR_(\w+)\s*=\s*\d+'b([01]+);", tap)
    for name, code in codes:
        if name not in by_name or by_name[name]["code"] != int(code, 2):
            fail(f"instruction {name} = {code} in {tap_path} is not so in the interface document")
    widths = {"ir_shift": facts["ir_length"], "idcode_shift": by_name[facts["reset_instruction"]]["length"],
              "status_shift": facts["fail_bits"] + 1}
    for register, width in widths.items():
        high = int(find(rf"logic \[(\d+):0\]\s+{register};", tap, f"{register} in the TAP")[0])
        if high + 1 != width:
            fail(f"{register} is {high + 1} bits in {tap_path}, {width} in the interface document")
    print(f"write_test_port: IDCODE, {len(codes)} instruction codes "
          f"and register widths agree with {package_path} and {tap_path}")


def capture_value(entry, facts):
    """Value that a data register takes at Capture-DR, before any BIST run."""
    if entry["register"] == "device identification":
        return facts["idcode"]
    if entry["register"] == "BIST status":
        return 0
    return facts["bypass_capture"]


def every_code(facts, instructions):
    """List all codes of the instruction register with their entry."""
    listed = {entry["code"]: entry for entry in instructions}
    other = next(entry for entry in instructions if entry["name"] == facts["other_instruction"])
    return [(code, listed.get(code, other)) for code in range(1 << facts["ir_length"])]


def hex_value(value, length):
    return f"{value:0{(length + 3) // 4}X}"


def scan(kind, length, tdi, tdo):
    """One SIR or SDR with every TDO bit compared."""
    return (f"{kind} {length} TDI ({hex_value(tdi, length)}) TDO ({hex_value(tdo, length)}) "
            f"MASK ({hex_value((1 << length) - 1, length)});")


def svf_text(facts, instructions, source):
    by_name = {entry["name"]: entry for entry in instructions}
    ir_length = facts["ir_length"]
    start = by_name["MBIST_START"]
    status = by_name["MBIST_STATUS"]
    lines = [
        f"! scs test access port and memory BIST, generated by scripts/write_test_port.py",
        f"! from {source};",
        "! do not edit.",
        "! Apply in the memory BIST mode: tst_scan_mode and tst_scan_en low, rst_n high",
        "! after a core reset, no BIST run since. SCK is the core clock clk at",
        f"! {facts['clk_ghz']} GHz. Set HIR, TIR, HDR and TDR for the block's place in the chip's chain.",
        f"FREQUENCY {facts['tck_mhz'] * 1e6:.1E} HZ;",
        "TRST OFF;",
        "HIR 0;",
        "TIR 0;",
        "HDR 0;",
        "TDR 0;",
        "ENDIR IDLE;",
        "ENDDR IDLE;",
        "STATE RESET;",
        "STATE IDLE;",
        "",
        f"! {facts['reset_instruction']} is selected after Test-Logic-Reset",
        scan("SDR", by_name[facts["reset_instruction"]]["length"], 0, facts["idcode"]),
        "",
        f"! Instruction register: {ir_length} bits, Capture-IR gives {facts['ir_capture']:0{ir_length}b}; the",
        f"! second {ir_length} bits out are the first {ir_length} in, and {facts['reset_instruction']} stays loaded",
    ]
    reset_code = by_name[facts["reset_instruction"]]["code"]
    pattern = 0b1010
    lines.append(scan("SIR", 2 * ir_length, (reset_code << ir_length) | pattern,
                      (pattern << ir_length) | facts["ir_capture"]))

    # Every code but the BIST start, with its register's capture and length
    for code, entry in every_code(facts, instructions):
        if entry is start:
            continue
        length = entry["length"]
        captured = capture_value(entry, facts)
        lines += ["",
                  f"! {code:0{ir_length}b} {entry['name']}: {entry['register']} register, "
                  f"{length} bit{'s' if length > 1 else ''}, "
                  f"captures {hex_value(captured, length)}; {LENGTH_PATTERN_BITS} more bits show the length",
                  scan("SIR", ir_length, code, facts["ir_capture"]),
                  scan("SDR", length + LENGTH_PATTERN_BITS, LENGTH_PATTERN, (LENGTH_PATTERN << length) | captured)]

    # The BIST run and its result
    passed = 1
    lines += ["",
              f"! Memory BIST: {start['name']} starts the run at Update-IR",
              scan("SIR", ir_length, start["code"], facts["ir_capture"]),
              f"! The start level passes the core's {facts['sync_stages']}-stage synchronizer and is taken",
              "! at the next edge",
              f"RUNTEST IDLE {facts['sync_stages'] + 1} SCK ENDSTATE IDLE;",
              f"! The run holds the core busy for {facts['bist_cycles']} clk cycles",
              f"RUNTEST IDLE {facts['bist_cycles']} SCK ENDSTATE IDLE;",
              f"! {status['name']}: done = 1 and every fail flag 0; done passes its TCK",
              "! synchronizer during the instruction scan",
              scan("SIR", ir_length, status["code"], facts["ir_capture"]),
              scan("SDR", status["length"], 0, passed),
              "",
              "! Leave the BIST start instruction, so that a later load starts a new run",
              scan("SIR", ir_length, by_name[facts["other_instruction"]]["code"], facts["ir_capture"]),
              "STATE RESET;"]
    return "\n".join(lines) + "\n"


def description_text(facts, instructions, source):
    ir_length = facts["ir_length"]
    idcode = facts["idcode"]
    fail_bits = facts["fail_bits"]
    by_name = {entry["name"]: entry for entry in instructions}
    lines = [
        "Reticulum-SCS test access port",
        "==============================",
        "",
        *textwrap.wrap(f"This file is generated by ``scripts/write_test_port.py`` from {source}. "
                       "Do not edit it. The sequence in ``scs_test_port.svf`` is generated with it.", 78),
        "",
        "The block has an IEEE 1149.1 test access port without a boundary register.",
        "Every register shifts from TDI towards TDO, least significant bit first.",
        f"TDO and TDO enable change only on the falling edge of TCK ({facts['tck_mhz']:g} MHz), so the",
        "next device samples them on the rising edge. Outside Shift-IR and Shift-DR",
        "both are 0.",
        "",
        ".. list-table:: Instruction register",
        "   :header-rows: 1",
        "",
        "   * - Item",
        "     - Value",
        "   * - Length",
        f"     - {ir_length} bits",
        "   * - Capture-IR value",
        f"     - {facts['ir_capture']:0{ir_length}b}",
        "   * - Instruction after Test-Logic-Reset",
        f"     - {facts['reset_instruction']} ({by_name[facts['reset_instruction']]['code']:0{ir_length}b})",
        "",
        ".. list-table:: Instructions",
        "   :header-rows: 1",
        "",
        "   * - Code",
        "     - Instruction",
        "     - Data register",
        "     - Length, bits",
        "     - Capture value",
    ]
    for code, entry in every_code(facts, instructions):
        captured = capture_value(entry, facts)
        value = f"0x{captured:0{(entry['length'] + 3) // 4}X}" if entry["length"] > 1 else str(captured)
        if entry["register"] == "BIST status":
            value = "{fail[%d:0], done}" % (fail_bits - 1)
        lines += [f"   * - {code:0{ir_length}b}", f"     - {entry['name']}", f"     - {entry['register']}",
                  f"     - {entry['length']}", f"     - {value}"]
    lines += [
        "",
        ".. list-table:: Device identification, 0x%08X" % idcode,
        "   :header-rows: 1",
        "",
        "   * - Bits",
        "     - Field",
        "     - Value",
        "   * - 31:28",
        "     - version",
        f"     - {idcode >> 28}",
        "   * - 27:12",
        "     - part number",
        f"     - 0x{(idcode >> 12) & 0xFFFF:04X}",
        "   * - 11:1",
        "     - manufacturer, fixed in the delivered block",
        f"     - {(idcode >> 1) & 0x7FF}",
        "   * - 0",
        "     - fixed",
        f"     - {idcode & 1}",
        "",
        ".. list-table:: BIST status register",
        "   :header-rows: 1",
        "",
        "   * - Bit",
        "     - Content",
        "   * - 0",
        "     - done: the core's BIST done flag after a two-stage synchronizer on TCK",
        f"   * - {fail_bits}:1",
        f"     - fail[m] at bit 1 + m, for macro m = 4 lane + bank, masked by done",
        "",
        "Memory BIST procedure",
        "---------------------",
        "",
        "Apply it in the memory BIST mode: ``clk`` running, ``rst_n`` high after a core",
        "reset, ``tst_scan_mode`` and ``tst_scan_en`` low.",
        "",
        ".. list-table:: Procedure",
        "   :header-rows: 1",
        "",
        "   * - Step",
        "     - Action",
        "     - Expected",
        "   * - 1",
        f"     - Load MBIST_START ({by_name['MBIST_START']['code']:0{ir_length}b}); the run starts at Update-IR",
        f"     - Capture-IR {facts['ir_capture']:0{ir_length}b}",
        "   * - 2",
        f"     - Wait in Run-Test/Idle for {facts['sync_stages'] + 1} clk cycles (start synchronizer",
        f"       and start edge), then {facts['bist_cycles']:,} clk cycles (the run)",
        "     - none",
        "   * - 3",
        f"     - Load MBIST_STATUS ({by_name['MBIST_STATUS']['code']:0{ir_length}b}) and shift its "
        f"{fail_bits + 1} bits out",
        f"     - 0x{hex_value(1, fail_bits + 1)}: done 1, every fail bit 0",
        "   * - 4",
        "     - Load another instruction before the next run",
        "     - none",
        "",
        "In ``scs_test_port.svf`` the waits are ``RUNTEST ... SCK`` statements, with SCK",
        f"standing for ``clk`` ({facts['clk_ghz']:g} GHz). A run overwrites every SRAM word, so the",
        "maps must be loaded again afterwards.",
    ]
    return "\n".join(lines) + "\n"


def compare(path, text):
    """Report the first line in which a file differs from the text; True if none."""
    if not os.path.exists(path):
        print(f"write_test_port: {path} is missing")
        return False
    with open(path) as existing:
        lines = existing.read().splitlines()
    wanted = text.splitlines()
    for number, (line, expected) in enumerate(itertools.zip_longest(lines, wanted), start=1):
        if line != expected:
            print(f"write_test_port: {path}:{number}: {line!r}, expected {expected!r}")
            return False
    print(f"write_test_port: {path} agrees, {len(lines)} lines")
    return True


def main():
    arguments = parse_arguments()
    facts, instructions = read_interface(arguments.interface, arguments.release)
    if arguments.clk_ghz:
        facts["clk_ghz"] = arguments.clk_ghz
    check_against_rtl(facts, instructions, arguments.package, arguments.tap)
    print(f"write_test_port: {facts['ir_length']}-bit instruction register, {len(instructions)} instructions, "
          f"IDCODE 0x{facts['idcode']:08X} (release {arguments.release}), "
          f"BIST run {facts['bist_cycles']} clk cycles")
    source = "the interface document (*Reticulum-SCS interface*, sections Test access port and Memory BIST)"
    files = {
        "scs_test_port.svf": svf_text(facts, instructions, source),
        "scs_test_port.rst": description_text(facts, instructions, source),
    }

    # Compare the views' files with the document and the RTL
    if arguments.check:
        agreed = [compare(os.path.join(arguments.out, name), text) for name, text in files.items()]
        if not all(agreed):
            print("write_test_port: FAIL")
            return 1
        print("write_test_port: PASS")
        return 0

    os.makedirs(arguments.out, exist_ok=True)
    for name, text in files.items():
        path = os.path.join(arguments.out, name)
        with open(path, "w") as output:
            output.write(text)
        print(f"write_test_port: wrote {path}")
    scans = sum(1 for line in files["scs_test_port.svf"].splitlines() if line[:3] in ("SIR", "SDR"))
    print(f"write_test_port: the SVF sequence has {scans} scans")
    return 0


if __name__ == "__main__":
    sys.exit(main())
