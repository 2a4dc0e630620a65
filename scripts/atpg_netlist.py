#!/usr/bin/env python3
"""Capture model of the scs netlist for test generation"""

import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]

# Test constraints of the capture cycle
TIED_INPUTS = {
    "tst_scan_mode": 1,
    "tst_scan_en": 0,
    "tst_trst_n": 0,
    "tst_tck": 0,
    "tst_tms": 1,
    "tst_tdi": 0,
    "rst_n": 1,
}
CLOCK_PORTS = {"clk", "tst_tck"}
SCAN_IN = "tst_si"

# The sample inputs come from the neighbouring block at the chip, so the
# tester cannot set them, and the outputs go to the modulators, not to pins.
UNKNOWN_INPUTS = {"s_valid", "s_type", "s_data"}
UNSTROBED_OUTPUTS = {"tst_so", "tst_tdo", "tst_tdo_en", "o_valid", "o_level_a", "o_level_b", "o_phase_a",
                     "o_phase_b", "r_valid", "r_data"}
TAP_PREFIX = "u_tap."

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Liberty functions

def read_liberty(cells_wanted):
    """Read pin directions and output functions of the cells in use."""
    cells = {}
    files = []
    for group in CELL_GROUPS:
        for threshold in THRESHOLDS:
            files += glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")
    if not files:
        sys.exit(f"atpg: no Liberty files under {PLATFORM}")
    for path in files:
        if path.endswith(".gz"):
            import gzip
            text = gzip.open(path, "rt").read()
        else:
            text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in cells_wanted or name in cells:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end(): pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing ()")[0].split("internal_power")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def parse_function(text):
    """Turn a Liberty function into a Python expression over bit vectors."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(text)
        elif token == "!":
            value = f"(M ^ {primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor()})"
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return result


# Netlist

class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.order = []
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for statement in text.split(";"):
            words = statement.split()
            if not words or words[0] in ("module", "endmodule", "wire"):
                continue
            if words[0] == "assign":
                sys.exit(f"atpg: assign statements are not read: {statement.strip()[:80]}")
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                name = plain(name)
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                if statement.strip():
                    sys.exit(f"atpg: unparsed statement: {statement.strip()[:80]}")
                continue
            master, name, pins = instance.groups()
            name = plain(name)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    bits = [plain(bit.strip() + " ") .strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = plain(net)
            self.instances[name] = (master, connections)
            self.order.append(name)
