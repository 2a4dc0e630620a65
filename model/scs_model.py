"""Reticulum-SCS reference model"""

import re
from collections import namedtuple
from pathlib import Path

PKG_FILE = Path(__file__).resolve().parent.parent / "rtl" / "scs_pkg.sv"

PAIR_ORDER = [0, 5, 10, 15, 1, 4, 6, 9, 11, 14, 2, 7, 8, 13, 3, 12]
ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
CORDIC_GAIN = 1.64676
IDCODE = 0x105C5001
INFEASIBLE = 255
LANES = 2
BANKS = 4
BINS = 256

# Packet opcodes
OP_STAGE = 1
OP_COMMIT = 2
OP_ROW_READ = 3
OP_WEIGHT_WRITE = 4
OP_WEIGHT_READ = 5
OP_ID_READ = 6
OP_STATUS_READ = 7
READ_OPS = (OP_ROW_READ, OP_WEIGHT_READ, OP_ID_READ, OP_STATUS_READ)

# Edges after acceptance at which each stage acts
EDGE_STAGE = 13
EDGE_MEMORY = 14
EDGE_CONFIG = 16
EDGE_SELECT = 19
EDGE_OUTPUT = 20

# Status word bits
STATUS_MAPS_INVALID = 1 << 10
STATUS_READ_DROPPED = 1 << 11

Outputs = namedtuple(
    "Outputs",
    "o_valid o_phase_a o_phase_b o_level_a o_level_b r_valid r_data",
)


def read_npairs(pkg_file=PKG_FILE):
    text = Path(pkg_file).read_text()
    match = re.search(r"parameter\s+int\s+NPAIRS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"NPAIRS not found in {pkg_file}")
    return int(match.group(1))


def wrap(value, bits):
    # Two's complement wrap, as a register of that width holds it
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed16(value):
    return wrap(value, 16)


def cordic(i_value, q_value):
    """Vectoring CORDIC of one sample: returns (magnitude M, angle Z)."""

    # Fold into the right half plane
    if i_value >= 0:
        x, y, z = 4 * i_value, 4 * q_value, 0
    else:
        x, y, z = -4 * i_value, -4 * q_value, 32768
    x = wrap(x, 20)
    y = wrap(y, 20)

    # Twelve iterations, floor shifts
    for step, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        x = wrap(x, 20)
        y = wrap(y, 20)
        z %= 65536

    return x >> 2, z


def phase_of(z):
    return ((z + 8) >> 4) % 4096


def bin_of(magnitude):
    return min(255, magnitude >> 8)


def level_a(pair):
    return pair >> 2


def level_b(pair):
    return pair & 3


def entry_fields(entry):
    """Split a 32-bit map entry into (offset A, offset B, error)."""
    return entry & 0xFFF, (entry >> 12) & 0xFFF, entry >> 24


def make_entry(offset_a, offset_b, error):
    return (offset_a & 0xFFF) | ((offset_b & 0xFFF) << 12) | ((error & 0xFF) << 24)


def choose(entries, prior, weight_a, weight_b, candidates):
    """T(prior): the feasible candidate with the lowest score, else prior."""
    best_pair = prior
    best_score = None

    # Visit pairs in ascending index with a strict compare, so a tie keeps the lower index
    for pair in sorted(candidates):
        error = entries[pair] >> 24
        if error == INFEASIBLE:
            continue
        score = error
        if level_a(pair) != level_a(prior):
            score += weight_a
        if level_b(pair) != level_b(prior):
            score += weight_b
        if best_score is None or score < best_score:
            best_pair = pair
            best_score = score

    return best_pair


class Beat:
    """One accepted beat and what its stages have captured so far."""

    def __init__(self, edge, is_packet, data):
        self.edge = edge
        self.is_packet = is_packet
        self.data = data
        self.opcode = (data >> 60) & 0xF if is_packet else None
        self.lanes = []
        self.entries = None
        self.weights = None
        self.read_beats = None
        self.choice = None


class ScsModel:
    """Cycle-accurate model of scs at its s_, rst_n, o_ and r_ ports.

    Call step() once per clock cycle with the inputs sampled at that
    rising edge. It returns the outputs after the edge. A value of None
    means the model does not know it (before the first core reset, or
    when it depends on a map word that was never written).
    """

    def __init__(self, npairs=None):
        self.npairs = read_npairs() if npairs is None else npairs
        if not 13 <= self.npairs <= 16:
            raise ValueError(f"NPAIRS {self.npairs} outside 13 to 16")
        self.candidates = PAIR_ORDER[: self.npairs]

        # Maps and staging row are not reset, so they are unknown until written
        self.memory = [[[None] * 16 for _ in range(BINS)] for _ in range(LANES)]
        self.staging = [None] * 4

        # Everything else is unknown until the first core reset
        self.edge = 0
        self.rst_history = [None, None]
        self.initialized = False
        self.in_flight = []
        self.c_prev = None
        self.weight_a = None
        self.weight_b = None
        self.maps_invalid = None
        self.read_dropped = None
        self.response_queue = []
        self.outputs = Outputs(None, None, None, None, None, None, None)

    # Reset synchronizer

    def reset_taken(self, rst_n):
        """At edge t the core is in reset if rst_n was low at edge t-2."""
        sampled = self.rst_history[-2]
        self.rst_history.append(rst_n)
        return sampled == 0

    def apply_reset(self):
        # A packet that acts on the maps at this very edge may or may not
        # complete, so what it touches becomes unknown.
        for beat in self.in_flight:
            age = self.edge - beat.edge
            if beat.opcode == OP_STAGE and age == EDGE_STAGE:
                self.staging[(beat.data >> 32) & 3] = None
            if beat.opcode == OP_COMMIT and age == EDGE_MEMORY:
                self.commit(beat.data, unknown=True)

        self.initialized = True
        self.in_flight = []
        self.c_prev = 0
        self.weight_a = 0
        self.weight_b = 0
        self.maps_invalid = True
        self.read_dropped = False
        self.response_queue = []
        self.outputs = Outputs(0, 0, 0, 0, 0, 0, 0)

    # Input register

    def accept(self, s_valid, s_type, s_data):
        if not s_valid:
            return
        if not self.initialized:
            raise ValueError(f"beat at edge {self.edge} before the first core reset")
        beat = Beat(self.edge, bool(s_type), s_data)

        # The CORDIC is a pure function, so it is evaluated on entry
        if not beat.is_packet:
            for lane in range(LANES):
                i_value = signed16(s_data >> (32 * lane))
                q_value = signed16(s_data >> (32 * lane + 16))
                magnitude, angle = cordic(i_value, q_value)
                beat.lanes.append((bin_of(magnitude), phase_of(angle)))
        self.in_flight.append(beat)

    # Staging row, edge 13

    def stage_staging(self, beat):
        if beat.opcode == OP_STAGE:
            self.staging[(beat.data >> 32) & 3] = beat.data & 0xFFFFFFFF

    # Memory write or read, edge 14

    def commit(self, data, unknown=False):
        bin_index = data & 0xFF
        bank = (data >> 8) & 3
        for lane in range(LANES):
            if not (data >> (16 + lane)) & 1:
                continue
            for word in range(4):
                value = None if unknown else self.staging[word]
                self.memory[lane][bin_index][4 * bank + word] = value

    def row_read(self, data):
        bin_index = data & 0xFF
        bank = (data >> 8) & 3
        lane = (data >> 16) & 1
        beats = []
        for word in range(4):
            entry = self.memory[lane][bin_index][4 * bank + word]
            for half in range(2):
                beats.append(None if entry is None else (entry >> (16 * half)) & 0xFFFF)
        return beats

    def stage_memory(self, beat):
        if not beat.is_packet:
            beat.entries = [list(self.memory[lane][beat.lanes[lane][0]]) for lane in range(LANES)]
        elif beat.opcode == OP_COMMIT:
            self.commit(beat.data)
        elif beat.opcode == OP_ROW_READ:
            beat.read_beats = self.row_read(beat.data)

    # Weights, status and response stage, edge 16

    def status_word(self):
        status = 0
        if self.maps_invalid:
            status |= STATUS_MAPS_INVALID
        if self.read_dropped:
            status |= STATUS_READ_DROPPED
        return status

    def read_beats_of(self, beat):
        if beat.opcode == OP_ROW_READ:
            return beat.read_beats
        if beat.opcode == OP_WEIGHT_READ:
            return [(self.weight_b << 8) | self.weight_a]
        if beat.opcode == OP_ID_READ:
            return [IDCODE & 0xFFFF, IDCODE >> 16]
        return [self.status_word()]

    def stage_config(self, beat):
        if not beat.is_packet:
            beat.weights = (self.weight_a, self.weight_b)
            return
        if beat.opcode == OP_WEIGHT_WRITE:
            self.weight_a = beat.data & 0xFF
            self.weight_b = (beat.data >> 8) & 0xFF
        elif beat.opcode == OP_COMMIT:
            # Cleared here, in order with the reads, so a STATUS_READ accepted
            # before the COMMIT still reports MAPS_INVALID.
            self.maps_invalid = False
        elif beat.opcode in READ_OPS:
            self.respond(beat)

    def respond(self, beat):
        # Busy while a beat of an earlier response is still queued
        if self.response_queue:
            self.read_dropped = True
            return
        values = self.read_beats_of(beat)
        if beat.opcode == OP_STATUS_READ:
            self.read_dropped = False
        self.response_queue = list(values)

    # Selection loop, edge 19

    def stage_select(self, beat):
        weight_a, weight_b = beat.weights
        prior = self.c_prev
        choices = []
        for lane in range(LANES):
            entries = beat.entries[lane]
            known = prior is not None and all(entries[p] is not None for p in self.candidates)
            prior = choose(entries, prior, weight_a, weight_b, self.candidates) if known else None
            choices.append(prior)
        beat.choice = choices
        self.c_prev = choices[1]

    # Output register, edge 20

    def stage_output(self, beat):
        phase_a = 0
        phase_b = 0
        levels_a = 0
        levels_b = 0
        for lane in range(LANES):
            pair = beat.choice[lane]
            if pair is None or beat.entries[lane][pair] is None:
                return Outputs(1, None, None, None, None, None, None)
            offset_a, offset_b, _ = entry_fields(beat.entries[lane][pair])
            phi = beat.lanes[lane][1]
            phase_a |= ((phi + offset_a) % 4096) << (12 * lane)
            phase_b |= ((phi + offset_b) % 4096) << (12 * lane)
            levels_a |= level_a(pair) << (2 * lane)
            levels_b |= level_b(pair) << (2 * lane)
        return Outputs(1, phase_a, phase_b, levels_a, levels_b, None, None)

    # One clock edge

    def step(self, rst_n, s_valid, s_type, s_data):
        self.edge += 1
        if self.reset_taken(rst_n):
            self.apply_reset()
            return self.outputs

        # Stages act oldest beat first, so a stage reads state before
        # a younger beat at an earlier stage writes it at the same edge
        launched = None
        for beat in self.in_flight:
            age = self.edge - beat.edge
            if age == EDGE_STAGE:
                self.stage_staging(beat)
            elif age == EDGE_MEMORY:
                self.stage_memory(beat)
            elif age == EDGE_CONFIG:
                self.stage_config(beat)
            elif age == EDGE_SELECT and not beat.is_packet:
                self.stage_select(beat)
            elif age == EDGE_OUTPUT and not beat.is_packet:
                launched = self.stage_output(beat)
        self.in_flight = [b for b in self.in_flight if self.edge - b.edge < EDGE_OUTPUT]

        # Output register holds while o_valid is low
        held = self.outputs
        if launched is None:
            o_part = Outputs(0, held.o_phase_a, held.o_phase_b, held.o_level_a, held.o_level_b, None, None)
        else:
            o_part = launched

        # Response register holds r_data while r_valid is low
        if self.response_queue:
            r_valid, r_data = 1, self.response_queue.pop(0)
        else:
            r_valid, r_data = 0, held.r_data
        if not self.initialized:
            o_part = Outputs(None, None, None, None, None, None, None)
            r_valid, r_data = None, None

        self.outputs = o_part._replace(r_valid=r_valid, r_data=r_data)
        self.accept(s_valid, s_type, s_data)
        return self.outputs
