#!/usr/bin/env python3
"""STIL reader for the scs scan patterns"""

import argparse
import re
import sys
from collections import namedtuple

# Tester cycle of the replay bench, in ns
PERIOD = 10.0
INPUT_TIME = 0.0
STROBE_TIME = 4.0
CLOCK_RISE = 5.0
CLOCK_FALL = 9.0

DRIVE_EVENTS = {"D": "0", "U": "1", "N": "N"}
COMPARE_EVENTS = {"L": "L", "H": "H", "X": "X"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<string>"[^"]*")
  | (?P<quote>'[^']*')
  | (?P<repeat>\\r[0-9]+)
  | (?P<symbol>[{};=:])
  | (?P<word>[^\s{};=:"'\\]+)
""", re.X | re.S)

Token = namedtuple("Token", "kind value position")
Statement = namedtuple("Statement", "label kind name body position")
Cycle = namedtuple("Cycle", "drive expect pulse label procedure shift call")
Chain = namedtuple("Chain", "name length scan_in scan_out inversion clock cells")


class StilError(Exception):
    pass


class Tokens:
    """Token stream with the line of every token for messages."""

    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.items = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if match is None:
                raise StilError(f"{self.where(position)}: cannot read {text[position:position + 20]!r}")
            if match.lastgroup != "space":
                value = match.group()
                if match.lastgroup in ("string", "quote"):
                    value = value[1:-1]
                self.items.append(Token(match.lastgroup, value, position))
            position = match.end()
        self.index = 0

    def where(self, position):
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index] if index < len(self.items) else Token("end", "", len(self.text))

    def take(self, kind=None, value=None):
        token = self.peek()
        if token.kind == "end" or (kind and token.kind != kind) or (value is not None and token.value != value):
            wanted = value or kind or "a token"
            raise StilError(f"{self.where(token.position)}: expected {wanted}, found {token.value or 'the end'!r}")
        self.index += 1
        return token

    def fail(self, message, token=None):
        token = token or self.peek()
        raise StilError(f"{self.where(token.position)}: {message}")


def parse_time(token, tokens):
    match = re.fullmatch(r"\s*([0-9]+(?:\.[0-9]+)?)\s*(ns|ps)\s*", token.value)
    if match is None:
        tokens.fail(f"cannot read the time '{token.value}'", token)
    return float(match.group(1)) / (1000.0 if match.group(2) == "ps" else 1.0)


def read_data(tokens):
    """Read vector data up to the semicolon, with repeats expanded."""
    parts = []
    while tokens.peek().kind != "symbol":
        token = tokens.take()
        if token.kind == "repeat":
            parts.append(tokens.take("word").value * int(token.value[2:]))
        elif token.kind == "word":
            if not re.fullmatch(r"[0-9A-Za-z#]+", token.value):
                tokens.fail(f"cannot read the data {token.value!r}", token)
            parts.append(token.value)
        else:
            tokens.fail(f"unexpected {token.value!r} in vector data", token)
    tokens.take("symbol", ";")
    return "".join(parts)


def read_assignments(tokens):
    """Read the body of a V, C or Call block."""
    assignments = []
    tokens.take("symbol", "{")
    while tokens.peek().value != "}" or tokens.peek().kind != "symbol":
        name = tokens.take("string")
        tokens.take("symbol", "=")
        assignments.append((name.value, read_data(tokens), name.position))
    tokens.take("symbol", "}")
    return assignments


def read_statements(tokens, allowed):
    """Read the statements of a procedure, a Shift or a Pattern block."""
    statements = []
    tokens.take("symbol", "{")
    while not (tokens.peek().kind == "symbol" and tokens.peek().value == "}"):
        label = None
        if tokens.peek().kind == "string" and tokens.peek(1).value == ":":
            label = tokens.take().value
            tokens.take("symbol", ":")
        token = tokens.take("word")
        if token.value not in allowed:
            tokens.fail(f"statement {token.value} is not read here", token)
        if token.value == "W":
            name = tokens.take("string").value
            tokens.take("symbol", ";")
            statements.append(Statement(label, "W", name, None, token.position))
        elif token.value in ("V", "C"):
            statements.append(Statement(label, token.value, None, read_assignments(tokens), token.position))
            if tokens.peek().value == ";" and tokens.peek().kind == "symbol":
                tokens.take()
        elif token.value == "Shift":
            body = read_statements(tokens, {"V"})
            if len(body) != 1:
                tokens.fail("a Shift block must hold exactly one V", token)
            statements.append(Statement(label, "Shift", None, body, token.position))
        elif token.value == "Call":
            name = tokens.take("string").value
            body = []
            if tokens.peek().value == "{":
                body = read_assignments(tokens)
            else:
                tokens.take("symbol", ";")
            statements.append(Statement(label, "Call", name, body, token.position))
    tokens.take("symbol", "}")
    return statements


class Stil:
    """Contents of a STIL file, checked against the replay bench's tester cycle."""

    def __init__(self, path):
        self.path = path
        with open(path) as source:
            tokens = Tokens(source.read(), path)
        self.signals = {}
        self.groups = {}
        self.tables = {}
        self.chains = []
        self.procedures = {}
        self.patterns = {}
        self.bursts = {}
        self.title = None

        # Top-level blocks
        tokens.take("word", "STIL")
        tokens.take("word", "1.0")
        tokens.take("symbol", ";")
        while tokens.peek().kind != "end":
            token = tokens.take("word")
            reader = {"Header": self.read_header, "Signals": self.read_signals,
                      "SignalGroups": self.read_groups, "Timing": self.read_timing,
                      "ScanStructures": self.read_structures, "Procedures": self.read_procedures,
                      "PatternBurst": self.read_burst, "PatternExec": self.read_exec,
                      "Pattern": self.read_pattern}.get(token.value)
            if reader is None:
                tokens.fail(f"unknown block {token.value}", token)
            reader(tokens)
        if len(self.patterns) != 1:
            raise StilError(f"{path}: {len(self.patterns)} Pattern blocks, one is read")
        self.pattern = next(iter(self.patterns.values()))
        self.check_timing()
        self.check_references()

        # Port lists of a tester cycle, in the order of the Signals block
        clocks = {chain.clock for chain in self.chains}
        if len(clocks) != 1:
            raise StilError(f"{path}: chains name the clocks {sorted(clocks)}, one is read")
        self.clock = clocks.pop()
        self.inputs = [name for name, kind in self.signals.items() if kind == "In" and name != self.clock]
        self.outputs = [name for name, kind in self.signals.items() if kind == "Out"]

    def read_header(self, tokens):
        tokens.take("symbol", "{")
        while tokens.peek().value != "}":
            key = tokens.take("word")
            if key.value not in ("Title", "Date", "Source"):
                tokens.fail(f"unknown Header statement {key.value}", key)
            value = tokens.take("string").value
            tokens.take("symbol", ";")
            if key.value == "Title":
                self.title = value
        tokens.take("symbol", "}")

    def read_signals(self, tokens):
        tokens.take("symbol", "{")
        while tokens.peek().value != "}":
            name = tokens.take("string")
            kind = tokens.take("word")
            if kind.value not in ("In", "Out"):
                tokens.fail(f"signal {name.value} is {kind.value}, only In and Out are read", kind)
            if name.value in self.signals:
                tokens.fail(f"signal {name.value} is declared twice", name)
            self.signals[name.value] = kind.value
            tokens.take("symbol", ";")
        tokens.take("symbol", "}")

    def read_groups(self, tokens):
        tokens.take("symbol", "{")
        while tokens.peek().value != "}":
            name = tokens.take("string")
            tokens.take("symbol", "=")
            expression = tokens.take("quote")
            members = []
            for term in expression.value.split("+"):
                match = re.fullmatch(r'\s*"([^"]+)"\s*', term)
                if match is None or match.group(1) not in self.signals:
                    tokens.fail(f"group {name.value}: cannot read {term.strip()!r} as a declared signal", expression)
                members.append(match.group(1))
            if name.value in self.groups or name.value in self.signals:
                tokens.fail(f"group {name.value} is declared twice", name)
            self.groups[name.value] = members
            tokens.take("symbol", ";")
        tokens.take("symbol", "}")

    def members(self, name, tokens=None, position=0):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        message = f"{name} is neither a signal nor a group"
        if tokens:
            tokens.fail(message, Token("string", name, position))
        raise StilError(f"{self.path}: {message}")

    def read_timing(self, tokens):
        tokens.take("symbol", "{")
        while tokens.peek().value != "}":
            tokens.take("word", "WaveformTable")
            name = tokens.take("string").value
            table = {"period": None, "waveforms": {}}
            tokens.take("symbol", "{")
            while tokens.peek().value != "}":
                key = tokens.take("word")
                if key.value == "Period":
                    table["period"] = parse_time(tokens.take("quote"), tokens)
                    tokens.take("symbol", ";")
                elif key.value == "Waveforms":
                    self.read_waveforms(tokens, table["waveforms"])
                else:
                    tokens.fail(f"unknown WaveformTable statement {key.value}", key)
            tokens.take("symbol", "}")
            self.tables[name] = table
        tokens.take("symbol", "}")

    def read_waveforms(self, tokens, waveforms):
        tokens.take("symbol", "{")
        while tokens.peek().value != "}":
            target = tokens.take("string")
            names = self.members(target.value, tokens, target.position)
            tokens.take("symbol", "{")
            while tokens.peek().value != "}":
                characters = tokens.take("word").value
                events = {character: [] for character in characters}
                tokens.take("symbol", "{")
                while tokens.peek().value != "}":
                    time = parse_time(tokens.take("quote"), tokens)
                    word = tokens.take("word")
                    choices = word.value.split("/")
                    if len(choices) not in (1, len(characters)):
                        tokens.fail(f"{len(choices)} events for the {len(characters)} characters {characters}", word)
                    for index, character in enumerate(characters):
                        events[character].append((time, choices[index if len(choices) > 1 else 0]))
                    tokens.take("symbol", ";")
                tokens.take("symbol", "}")
                for name in names:
                    signal = waveforms.setdefault(name, {})
                    for character, list_of_events in events.items():
                        if character in signal:
                            tokens.fail(f"waveform {character} of {name} is given twice", target)
                        signal[character] = list_of_events
            tokens.take("symbol", "}")
        tokens.take("symbol", "}")

    def read_structures(self, tokens):
        tokens.take("symbol", "{")
        while tokens.peek().value != "}":
            tokens.take("word", "ScanChain")
            name = tokens.take("string").value
            fields = {}
            cells = []
            tokens.take("symbol", "{")
            while tokens.peek().value != "}":
                key = tokens.take("word")
                if key.value in fields or (key.value == "ScanCells" and cells):
                    tokens.fail(f"chain {name}: {key.value} is given twice", key)
                if key.value == "ScanCells":
                    inverted = 0
                    while tokens.peek().value != ";":
                        token = tokens.take()
                        if token.kind == "word" and token.value == "!":
                            inverted ^= 1
                        elif token.kind == "string":
                            cells.append((token.value, inverted))
                            inverted = 0
                        else:
                            tokens.fail(f"cannot read {token.value!r} in ScanCells", token)
                elif key.value in ("ScanLength", "ScanInversion"):
                    value = tokens.take("word")
                    if not value.value.isdigit() or (key.value == "ScanInversion" and value.value not in "01"):
                        tokens.fail(f"cannot read {key.value} {value.value}", value)
                    fields[key.value] = int(value.value)
                elif key.value in ("ScanIn", "ScanOut", "ScanMasterClock"):
                    value = tokens.take("string")
                    if value.value not in self.signals:
                        tokens.fail(f"{key.value} {value.value} is not a declared signal", value)
                    fields[key.value] = value.value
                else:
                    tokens.fail(f"unknown ScanChain statement {key.value}", key)
                tokens.take("symbol", ";")
            tokens.take("symbol", "}")
            missing = {"ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanMasterClock"} - set(fields)
            if missing or not cells:
                raise StilError(f"{self.path}: chain {name} has no {' or '.join(sorted(missing) or ['ScanCells'])}")
            self.chains.append(Chain(name, fields["ScanLength"], fields["ScanIn"], fields["ScanOut"],
                                     fields["ScanInversion"], fields["ScanMasterClock"], cells))
        tokens.take("symbol", "}")

    def read_procedures(self, tokens):
        tokens.take("symbol", "{")
        while tokens.peek().value != "}":
            name = tokens.take("string").value
            if name in self.procedures:
                tokens.fail(f"procedure {name} is given twice")
            self.procedures[name] = read_statements(tokens, {"W", "C", "V", "Shift"})
        tokens.take("symbol", "}")

    def read_burst(self, tokens):
        name = tokens.take("string").value
        tokens.take("symbol", "{")
        tokens.take("word", "PatList")
        tokens.take("symbol", "{")
        lists = []
        while tokens.peek().value != "}":
            lists.append(tokens.take("string").value)
            tokens.take("symbol", ";")
        tokens.take("symbol", "}")
        tokens.take("symbol", "}")
        self.bursts[name] = lists

    def read_exec(self, tokens):
        tokens.take("symbol", "{")
        tokens.take("word", "PatternBurst")
        name = tokens.take("string")
        if name.value not in self.bursts:
            tokens.fail(f"pattern burst {name.value} is not declared", name)
        tokens.take("symbol", ";")
        tokens.take("symbol", "}")

    def read_pattern(self, tokens):
        name = tokens.take("string").value
        self.patterns[name] = read_statements(tokens, {"W", "C", "V", "Call"})

    def check_timing(self):
        """Hold every waveform to the bench's tester cycle and give each character its state."""
        self.states = {}
        for name, table in self.tables.items():
            if table["period"] != PERIOD:
                raise StilError(f"{self.path}: table {name} has a period of {table['period']} ns, "
                                f"the bench runs {PERIOD} ns")
            states = {}
            for signal in self.signals:
                if signal not in table["waveforms"]:
                    raise StilError(f"{self.path}: table {name} has no waveform for {signal}")
                states[signal] = {}
                for character, events in table["waveforms"][signal].items():
                    states[signal][character] = self.state(name, signal, character, events)
            self.states[name] = states

    def state(self, table, signal, character, events):
        clocks = {chain.clock for chain in self.chains}
        where = f"{self.path}: table {table}, {signal} waveform {character}"
        if signal in clocks:
            if events == [(INPUT_TIME, "D")]:
                return "0"
            if events == [(INPUT_TIME, "D"), (CLOCK_RISE, "U"), (CLOCK_FALL, "D")]:
                return "P"
            raise StilError(f"{where} is neither low nor a pulse from {CLOCK_RISE} to {CLOCK_FALL} ns")
        if self.signals[signal] == "In":
            if len(events) != 1 or events[0][0] != INPUT_TIME or events[0][1] not in DRIVE_EVENTS:
                raise StilError(f"{where} is not one D, U or N event at {INPUT_TIME} ns")
            return DRIVE_EVENTS[events[0][1]]
        strobes = [event for time, event in events if time == STROBE_TIME]
        others = [event for time, event in events if time != STROBE_TIME]
        if len(strobes) != 1 or strobes[0] not in COMPARE_EVENTS or set(others) - {"X"}:
            raise StilError(f"{where} is not one L, H or X strobe at {STROBE_TIME} ns")
        return COMPARE_EVENTS[strobes[0]]

    def check_references(self):
        for burst, names in self.bursts.items():
            for name in names:
                if name not in self.patterns:
                    raise StilError(f"{self.path}: burst {burst} lists the undeclared pattern {name}")
        for name, statements in list(self.procedures.items()) + [("Pattern", self.pattern)]:
            for statement in statements:
                if statement.kind == "W" and statement.name not in self.tables:
                    raise StilError(f"{self.path}: {name} uses the undeclared table {statement.name}")
                if statement.kind == "Call" and statement.name not in self.procedures:
                    raise StilError(f"{self.path}: the pattern calls the undeclared procedure {statement.name}")

    def cycles(self):
        """Expand the Pattern block into tester cycles."""
        expander = Expander(self)
        return expander.run()


class Expander:
    """Signal states through the Pattern block, one tester cycle a V."""

    def __init__(self, stil):
        self.stil = stil
        self.names = list(stil.signals)
        self.index = {name: index for index, name in enumerate(self.names)}
        self.characters = [None] * len(self.names)
        self.table = None
        self.clock = self.index[stil.clock]
        self.drive = ["?"] * len(stil.inputs)
        self.expect = ["?"] * len(stil.outputs)
        self.slot = [None] * len(self.names)
        for slot, name in enumerate(stil.inputs):
            self.slot[self.index[name]] = (self.drive, slot)
        for slot, name in enumerate(stil.outputs):
            self.slot[self.index[name]] = (self.expect, slot)
        self.pulse = False
        self.complete = False
        self.call = 0
        self.member_index = {}

    def fail(self, message, position):
        with open(self.stil.path) as source:
            line = source.read(position).count("\n") + 1
        raise StilError(f"{self.stil.path}:{line}: {message}")

    def indices(self, name, position=0):
        if name not in self.member_index:
            if name not in self.stil.groups and name not in self.stil.signals:
                self.fail(f"{name} is neither a signal nor a group", position)
            self.member_index[name] = [self.index[signal] for signal in self.stil.members(name)]
        return self.member_index[name]

    def use_table(self, name):
        states = self.stil.states[name]
        self.table = [states[signal] for signal in self.names]
        for index, character in enumerate(self.characters):
            if character is not None:
                self.set(index, character, 0)

    def set(self, index, character, position):
        state = self.table[index].get(character)
        if state is None:
            self.fail(f"{self.names[index]} has no waveform {character}", position)
        self.characters[index] = character
        if index == self.clock:
            self.pulse = state == "P"
        else:
            target, slot = self.slot[index]
            target[slot] = state

    def apply(self, assignments, parameters):
        if self.table is None:
            self.fail("a vector comes before any W statement", assignments[0][2] if assignments else 0)
        table = self.table
        characters = self.characters
        slots = self.slot
        for name, data, position in assignments:
            members = self.indices(name, position)
            if len(data) != len(members):
                self.fail(f"{name} takes {len(members)} characters, {len(data)} given", position)
            for index, character in zip(members, data):
                if character == "#":
                    queue = parameters.get(index)
                    if not queue or queue[1] >= len(queue[0]):
                        self.fail(f"{self.names[index]} has no call data left for #", position)
                    character = queue[0][queue[1]]
                    queue[1] += 1
                state = table[index].get(character)
                if state is None:
                    self.fail(f"{self.names[index]} has no waveform {character}", position)
                characters[index] = character
                if index == self.clock:
                    self.pulse = state == "P"
                else:
                    target, slot = slots[index]
                    target[slot] = state

    def shift(self, vector, parameters, count, label, procedure, position):
        """Apply a Shift block's V count times, with every signal's states looked up at once."""
        if count == 0:
            self.fail("a Shift with empty call data", position)
        sequences = []
        pulses = None
        for name, data, where in vector:
            members = self.indices(name, where)
            if len(data) != len(members):
                self.fail(f"{name} takes {len(members)} characters, {len(data)} given", where)
            for index, character in zip(members, data):
                if character == "#":
                    queue = parameters[index]
                    characters = queue[0][queue[1]:queue[1] + count]
                    queue[1] += count
                else:
                    characters = character * count
                unknown = set(characters) - set(self.table[index])
                if unknown:
                    self.fail(f"{self.names[index]} has no waveform {''.join(sorted(unknown))}", where)
                states = characters.translate(str.maketrans(self.table[index]))
                self.characters[index] = characters[-1]
                if index == self.clock:
                    pulses = [state == "P" for state in states]
                else:
                    target, slot = self.slot[index]
                    sequences.append((target, slot, states))
        for step in range(count):
            for target, slot, states in sequences:
                target[slot] = states[step]
            if pulses is not None:
                self.pulse = pulses[step]
            yield self.emit(label, procedure, step, position)

    def emit(self, label, procedure, shift, position):
        if not self.complete:
            missing = [name for name, character in zip(self.names, self.characters) if character is None]
            if missing:
                self.fail(f"a vector leaves {', '.join(missing[:4])} without a state", position)
            self.complete = True
        return Cycle("".join(self.drive), "".join(self.expect), self.pulse, label, procedure, shift, self.call)

    def parameters(self, statement):
        parameters = {}
        for name, data, position in statement.body:
            members = self.indices(name, position)
            if len(members) > 1 and len(data) != len(members):
                self.fail(f"call data of group {name} is {len(data)} characters for {len(members)} signals",
                          position)
            if "#" in data:
                self.fail(f"call data of {name} holds #", position)
            for offset, index in enumerate(members):
                if index in parameters:
                    self.fail(f"call data of {self.names[index]} is given twice", position)
                parameters[index] = [data if len(members) == 1 else data[offset], 0]
        return parameters

    def run_procedure(self, statement, label):
        parameters = self.parameters(statement)
        for step in self.stil.procedures[statement.name]:
            if step.kind == "W":
                self.use_table(step.name)
            elif step.kind == "C":
                self.apply(step.body, parameters)
            elif step.kind == "V":
                self.apply(step.body, parameters)
                yield self.emit(label, statement.name, None, step.position)
            elif step.kind == "Shift":
                vector = step.body[0].body
                used = set()
                for name, data, _ in vector:
                    used.update(index for index, character in zip(self.indices(name), data) if character == "#")
                missing = [self.names[index] for index in used if index not in parameters]
                if not used or missing:
                    self.fail(f"call {label}: no shift data for {', '.join(missing[:4]) or 'the Shift'}",
                              statement.position)
                lengths = {len(parameters[index][0]) - parameters[index][1] for index in used}
                if len(lengths) != 1:
                    self.fail(f"call {label}: shift data of different lengths {sorted(lengths)}", statement.position)
                yield from self.shift(vector, parameters, lengths.pop(), label, statement.name, step.position)
        left = [self.names[index] for index, (data, used) in parameters.items() if used != len(data)]
        if left:
            self.fail(f"call {label}: data of {', '.join(left[:4])} is not used up", statement.position)

    def run(self):
        label = None
        for statement in self.stil.pattern:
            if statement.label is not None:
                label = statement.label
            if statement.kind == "W":
                self.use_table(statement.name)
            elif statement.kind == "C":
                self.apply(statement.body, {})
            elif statement.kind == "V":
                self.apply(statement.body, {})
                self.call += 1
                yield self.emit(label, None, None, statement.position)
            elif statement.kind == "Call":
                self.call += 1
                yield from self.run_procedure(statement, label)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil")
    parser.add_argument("--cycles", help="write every tester cycle to this file")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        print(f"stil_read: reading {arguments.stil}", flush=True)
        stil = Stil(arguments.stil)
        print(f"stil_read: {len(stil.inputs)} inputs, {len(stil.outputs)} outputs, clock {stil.clock}, "
              f"{len(stil.chains)} chains, procedures {', '.join(stil.procedures)}", flush=True)
        output = open(arguments.cycles, "w") if arguments.cycles else None
        count = 0
        compared = 0
        calls = {}
        for cycle in stil.cycles():
            count += 1
            compared += cycle.expect.count("L") + cycle.expect.count("H")
            calls.setdefault(cycle.procedure, set()).add(cycle.call)
            if output:
                output.write(f"{cycle.drive} {cycle.expect} {int(cycle.pulse)} {cycle.label}|{cycle.procedure}|"
                             f"{'' if cycle.shift is None else cycle.shift}\n")
        if output:
            output.close()
        summary = ", ".join(f"{len(numbers)} {name}" for name, numbers in calls.items())
        print(f"stil_read: {count} tester cycles, {compared} compared bits, calls {summary}")
    except (OSError, StilError) as error:
        print(f"stil_read: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
