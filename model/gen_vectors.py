"""Reticulum-SCS vector generator"""

import argparse
import cmath
import math
import os
import random
from pathlib import Path

import scs_model as scs

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_vectors.py"

FULL_SCALE = 32767
SAMPLE_RATE = 2.25e9
SUPPLY = [0.25, 0.5, 0.75, 1.0]
RESET_CYCLES = 4
DRAIN_CYCLES = 40


# Stimulus

class Stimulus:
    """Per-cycle inputs of one run: (rst_n, s_valid, s_type, s_data)."""

    def __init__(self):
        self.cycles = []
        self.written = set()

    def idle(self, count=1, rst_n=1):
        for _ in range(count):
            self.cycles.append((rst_n, 0, 0, 0))

    def reset(self, count=RESET_CYCLES):
        # The core stays in reset for two edges after rst_n rises
        self.idle(count, rst_n=0)
        self.idle(2)

    def sample(self, i0, q0, i1, q1, rst_n=1):
        data = 0
        for shift, value in ((0, i0), (16, q0), (32, i1), (48, q1)):
            data |= (value & 0xFFFF) << shift
        self.cycles.append((rst_n, 1, 0, data))

    def packet(self, opcode, fields=0, rst_n=1):
        self.cycles.append((rst_n, 1, 1, (opcode << 60) | fields))

    def stage(self, word, value):
        self.packet(scs.OP_STAGE, (word << 32) | value)

    def commit(self, bin_index, bank, lane_mask):
        self.packet(scs.OP_COMMIT, bin_index | (bank << 8) | (lane_mask << 16))
        for lane in range(scs.LANES):
            if (lane_mask >> lane) & 1:
                self.written.add((lane, bin_index, bank))

    def row_read(self, bin_index, bank, lane):
        self.packet(scs.OP_ROW_READ, bin_index | (bank << 8) | (lane << 16))

    def weight_write(self, weight_a, weight_b):
        self.packet(scs.OP_WEIGHT_WRITE, weight_a | (weight_b << 8))

    def load_row(self, bin_index, bank, lane_mask, entries):
        """Stage the four entries of one bank word and commit them."""
        for word in range(4):
            self.stage(word, entries[4 * bank + word])
        self.commit(bin_index, bank, lane_mask)

    def load_bin(self, bin_index, lane_mask, entries):
        for bank in range(scs.BANKS):
            self.load_row(bin_index, bank, lane_mask, entries)

    def loaded(self, lane, bin_index):
        return all((lane, bin_index, bank) in self.written for bank in range(scs.BANKS))


# Calibrated maps
#
# Branch A at level la has amplitude Va = SUPPLY[la], branch B likewise Vb,
# in units of full scale. The combined output is (Va e^ja + Vb e^jb) / 2,
# so pair (la, lb) reaches every amplitude from |Va - Vb| / 2 to (Va + Vb) / 2.
# Bin k is taken at its centre amplitude r = (k + 0.5) * 256 / (K * 32767).
# Offsets put the sum on the signal phase (law of cosines):
#   cos(a) = (4 r^2 + Va^2 - Vb^2) / (4 r Va),  offset A = +a
#   cos(b) = (4 r^2 + Vb^2 - Va^2) / (4 r Vb),  offset B = -b
# Residual error = min(254, round(254 * ((Va + Vb) / 2 - r))), the wasted
# supply, so the lowest feasible pair usually wins. A pair that cannot
# reach the amplitude gets the infeasible code 255.

def bin_amplitude(bin_index):
    return (bin_index + 0.5) * 256 / (scs.CORDIC_GAIN * FULL_SCALE)


def branch_angle(r, own, other):
    cosine = (4 * r * r + own * own - other * other) / (4 * r * own)
    return math.acos(max(-1.0, min(1.0, cosine)))


def to_phase(angle):
    return round(angle / (2 * math.pi) * 4096) % 4096


def calibrated_entry(bin_index, pair):
    r = bin_amplitude(bin_index)
    va = SUPPLY[scs.level_a(pair)]
    vb = SUPPLY[scs.level_b(pair)]
    if r > (va + vb) / 2 or r < abs(va - vb) / 2:
        return scs.make_entry(0, 0, scs.INFEASIBLE)
    offset_a = to_phase(branch_angle(r, va, vb))
    offset_b = to_phase(-branch_angle(r, vb, va))
    error = min(254, round(254 * ((va + vb) / 2 - r)))
    return scs.make_entry(offset_a, offset_b, error)


def calibrated_row(bin_index):
    return [calibrated_entry(bin_index, pair) for pair in range(16)]


def random_row(rng):
    """Random entries: often small errors (ties), sometimes infeasible."""
    row = []
    for _ in range(16):
        draw = rng.random()
        if draw < 0.2:
            error = scs.INFEASIBLE
        elif draw < 0.6:
            error = rng.randrange(0, 12)
        else:
            error = rng.randrange(0, 255)
        row.append(scs.make_entry(rng.randrange(4096), rng.randrange(4096), error))
    return row


# Sample helpers

def sample_in_bin(rng, bin_index):
    """A random (I, Q) whose CORDIC magnitude falls in the given bin."""
    for _ in range(1000):
        if bin_index == 255:
            i_value = rng.choice([-1, 1]) * rng.randrange(29000, 32768)
            q_value = rng.choice([-1, 1]) * rng.randrange(29000, 32768)
        else:
            radius = (bin_index + rng.random()) * 256 / scs.CORDIC_GAIN
            angle = rng.uniform(-math.pi, math.pi)
            i_value = max(-32768, min(32767, round(radius * math.cos(angle))))
            q_value = max(-32768, min(32767, round(radius * math.sin(angle))))
        if scs.bin_of(scs.cordic(i_value, q_value)[0]) == bin_index:
            return i_value, q_value
    raise ValueError(f"no sample found for bin {bin_index}")


def multicarrier(count, seed):
    """Full-scale 400 MHz multicarrier signal at 2.25 GS/s.

    Eight carriers at +/-25, 75, 125 and 175 MHz, each twelve subcarriers
    3 MHz apart with random phases, so the band is +/-192 MHz. It is scaled
    so that 0.5% of samples exceed full scale and clipped in magnitude to
    32767, which keeps I and Q in range.
    """
    rng = random.Random(seed)
    tones = []
    for centre in (-175e6, -125e6, -75e6, -25e6, 25e6, 75e6, 125e6, 175e6):
        for index in range(12):
            frequency = centre + (index - 5.5) * 3e6
            tones.append((2 * math.pi * frequency / SAMPLE_RATE, rng.uniform(0, 2 * math.pi)))

    # Sum the subcarriers
    signal = []
    for n in range(count):
        signal.append(sum(cmath.exp(1j * (step * n + phase)) for step, phase in tones))

    # Scale to full scale at the 99.5th percentile, then clip
    magnitudes = sorted(abs(value) for value in signal)
    scale = FULL_SCALE / magnitudes[int(0.995 * count)]
    samples = []
    for value in signal:
        value *= scale
        if abs(value) > FULL_SCALE:
            value *= FULL_SCALE / abs(value)
        samples.append((round(value.real), round(value.imag)))
    return samples


# Runs

def run_workload(npairs):
    stim = Stimulus()
    stim.reset()
    stim.weight_write(0, 0)

    # Same calibrated maps in both lanes
    for bin_index in range(scs.BINS):
        stim.load_bin(bin_index, 3, calibrated_row(bin_index))

    # A sample beat every cycle, two samples a beat
    samples = multicarrier(2 * 4096, seed=400)
    for beat in range(4096):
        (i0, q0), (i1, q1) = samples[2 * beat], samples[2 * beat + 1]
        stim.sample(i0, q0, i1, q1)
    stim.idle(DRAIN_CYCLES)
    return stim


def run_packets(npairs):
    rng = random.Random(2)
    stim = Stimulus()
    bins = [40, 90, 140, 200]

    # A packet as the first beat, then reads of the reset state
    stim.reset()
    stim.packet(scs.OP_STATUS_READ)
    stim.idle(2)
    stim.packet(scs.OP_ID_READ)
    stim.idle(2)
    stim.packet(scs.OP_WEIGHT_READ)

    # MAPS_INVALID is seen by a read just before the first commit, not after
    for word in range(4):
        stim.stage(word, calibrated_entry(bins[0], word))
    stim.packet(scs.OP_STATUS_READ)
    stim.commit(bins[0], 0, 3)
    stim.packet(scs.OP_STATUS_READ)
    for bank in range(1, scs.BANKS):
        stim.load_row(bins[0], bank, 3, calibrated_row(bins[0]))
    for bin_index in bins[1:]:
        stim.load_bin(bin_index, 3, calibrated_row(bin_index))

    # Samples right behind the loads
    for _ in range(8):
        stim.sample(*sample_in_bin(rng, rng.choice(bins)), *sample_in_bin(rng, rng.choice(bins)))

    # Weight writes between two samples
    for weight_a, weight_b in ((40, 70), (0, 255), (255, 0), (3, 5)):
        stim.sample(*sample_in_bin(rng, bins[1]), *sample_in_bin(rng, bins[3]))
        stim.weight_write(weight_a, weight_b)
        stim.sample(*sample_in_bin(rng, bins[1]), *sample_in_bin(rng, bins[3]))
        stim.packet(scs.OP_WEIGHT_READ)
        stim.sample(*sample_in_bin(rng, bins[2]), *sample_in_bin(rng, bins[0]))
    stim.weight_write(0, 0)

    # Back-to-back row loads, commits 5 beats apart, then samples in those bins
    row_a = random_row(rng)
    row_b = random_row(rng)
    stim.load_row(bins[1], 1, 3, row_a)
    stim.load_row(bins[2], 1, 3, row_b)
    for _ in range(4):
        stim.sample(*sample_in_bin(rng, bins[1]), *sample_in_bin(rng, bins[2]))

    # Row read right after a commit of the same word
    stim.load_row(bins[3], 2, 1, random_row(rng))
    stim.row_read(bins[3], 2, 0)
    stim.idle(8)
    stim.row_read(bins[1], 1, 1)
    stim.idle(8)
    stim.row_read(bins[2], 1, 0)
    stim.idle(8)

    # Drop back-to-back reads, then clear READ_DROPPED with a status read
    stim.row_read(bins[0], 3, 1)
    stim.row_read(bins[0], 2, 1)
    stim.idle(1)
    stim.packet(scs.OP_WEIGHT_READ)
    stim.idle(2)
    stim.packet(scs.OP_ID_READ)
    stim.packet(scs.OP_STATUS_READ)
    stim.idle(1)
    stim.packet(scs.OP_STATUS_READ)
    stim.packet(scs.OP_STATUS_READ)
    stim.idle(2)

    # Space reads at the limit (8 after a row read, 2 after ID_READ, 1 otherwise)
    stim.row_read(bins[2], 0, 0)
    stim.idle(6)
    stim.packet(scs.OP_STATUS_READ)
    stim.packet(scs.OP_ID_READ)
    stim.idle(1)
    stim.packet(scs.OP_WEIGHT_READ)
    stim.packet(scs.OP_STATUS_READ)
    stim.packet(scs.OP_ID_READ)
    stim.packet(scs.OP_WEIGHT_READ)
    stim.packet(scs.OP_STATUS_READ)
    stim.idle(2)

    # No-op opcodes with random fields, between samples
    for opcode in [0] + list(range(8, 16)):
        stim.packet(opcode, rng.getrandbits(60))
        stim.sample(*sample_in_bin(rng, rng.choice(bins)), *sample_in_bin(rng, rng.choice(bins)))
    stim.packet(scs.OP_ROW_READ, bins[1] | (1 << 8) | rng.getrandbits(43) << 17)
    stim.idle(8)

    # STAGE, COMMIT and a sample back to back
    stim.stage(2, scs.make_entry(1234, 2345, 0))
    stim.commit(bins[2], 1, 3)
    stim.sample(*sample_in_bin(rng, bins[2]), *sample_in_bin(rng, bins[2]))
    stim.stage(3, scs.make_entry(3210, 123, 0) | rng.getrandbits(26) << 34)
    stim.commit(bins[2], 1, 2)
    stim.sample(*sample_in_bin(rng, bins[2]), *sample_in_bin(rng, bins[2]))

    # A weight read, then row reads one and two cycles later: in order
    stim.packet(scs.OP_WEIGHT_READ)
    stim.row_read(bins[1], 1, 0)
    stim.idle(8)
    stim.packet(scs.OP_WEIGHT_READ)
    stim.idle(1)
    stim.row_read(bins[2], 1, 1)
    stim.idle(9)

    # A word rewritten with fewer ones reads back exactly
    stim.load_row(bins[3], 3, 1, [0xFFFFFFFF] * 16)
    stim.load_row(bins[3], 3, 1, [0x0F0F0F0F] * 16)
    stim.row_read(bins[3], 3, 0)
    stim.idle(8)

    # Valid, idle, valid
    for gap in (1, 0, 2, 1, 3, 0, 1):
        stim.sample(*sample_in_bin(rng, rng.choice(bins)), *sample_in_bin(rng, rng.choice(bins)))
        stim.idle(gap)
    stim.idle(DRAIN_CYCLES)
    return stim


def run_corners(npairs):
    stim = Stimulus()
    values = [32767, 0, -32768, -1, 1]
    combos = [(i, q) for i in values for q in values]
    corner_bins = sorted({scs.bin_of(scs.cordic(i, q)[0]) for i, q in combos})

    # Designed rows
    def row(errors):
        return [scs.make_entry(97 * p + 5, 4000 - 131 * p, errors[p]) for p in range(16)]

    infeasible = row([scs.INFEASIBLE] * 16)
    all_tied = row([9] * 16)
    some_tied = row([30, 50, 20, 20, 50, 40, 20, 60, 20, 45, 20, 33, 20, 35, 35, 30])
    outside = row([0 if p in (3, 12, 13, 8) else 100 + p for p in range(16)])
    mixed = row([scs.INFEASIBLE if p % 3 else 200 - 10 * p for p in range(16)])
    rows = [infeasible, all_tied, some_tied, outside, mixed]

    stim.reset()
    phases = [(0, 0), (255, 255), (255, 0), (0, 255), (1, 1)]
    for phase, (weight_a, weight_b) in enumerate(phases):
        # Different row per bin and lane, rotated each phase
        for slot, bin_index in enumerate(corner_bins):
            for lane in range(scs.LANES):
                choice = rows[(phase + 2 * slot + 3 * lane) % len(rows)]
                stim.load_bin(bin_index, 1 << lane, choice)
        stim.weight_write(weight_a, weight_b)

        # Every combination on lane 0 against every one on lane 1
        for i0, q0 in combos:
            for i1, q1 in combos:
                stim.sample(i0, q0, i1, q1)

    # Every prior pair in each lane against one designed row. A forced bin
    # makes its lane choose pair p, which the next selection takes as prior.
    # The designed row has a clear winner in each half of every group, so
    # each level-1 compare decides under every prior.
    rng = random.Random(3)
    forced_bins = list(range(100, 116))
    designed_bin = 130
    designed = row([50, 10, 60, 20, 55, 15, 65, 25, 52, 12, 62, 22, 57, 17, 67, 27])
    for pair, bin_index in enumerate(forced_bins):
        stim.load_bin(bin_index, 3, row([0 if p == pair else 200 for p in range(16)]))
    stim.load_bin(designed_bin, 3, designed)
    stim.weight_write(3, 5)
    for bin_index in forced_bins:
        forced = sample_in_bin(rng, bin_index)
        plain = sample_in_bin(rng, designed_bin)
        stim.sample(*forced, *plain)
        stim.sample(*plain, *forced)
        stim.sample(*plain, *plain)
    stim.idle(DRAIN_CYCLES)
    return stim


def run_reset(npairs):
    rng = random.Random(4)
    stim = Stimulus()
    bins = [20, 60, 120, 180, 210]

    # Maps, weights and a prior pair that differ from the reset state
    stim.reset()
    for lane in range(scs.LANES):
        for bin_index in bins:
            stim.load_bin(bin_index, 1 << lane, random_row(rng))
    stim.weight_write(200, 100)
    for _ in range(30):
        stim.sample(*sample_in_bin(rng, rng.choice(bins)), *sample_in_bin(rng, rng.choice(bins)))
    stim.idle(DRAIN_CYCLES)

    # Reset with no traffic for 100 cycles, then one sample beat
    stim.reset(100)
    stim.sample(*sample_in_bin(rng, bins[2]), *sample_in_bin(rng, bins[3]))
    stim.idle(25)
    stim.packet(scs.OP_WEIGHT_READ)
    stim.idle(2)
    stim.weight_write(17, 33)

    # Reset mid-stream with samples, a commit and a row read in flight
    for _ in range(10):
        stim.sample(*sample_in_bin(rng, rng.choice(bins)), *sample_in_bin(rng, rng.choice(bins)))
    stim.row_read(bins[1], 2, 1)
    for _ in range(5):
        stim.sample(*sample_in_bin(rng, rng.choice(bins)), *sample_in_bin(rng, rng.choice(bins)))
    stim.load_row(bins[4], 0, 3, random_row(rng))
    for _ in range(5):
        stim.sample(*sample_in_bin(rng, rng.choice(bins)), *sample_in_bin(rng, rng.choice(bins)))

    # Beats on the edges in reset are not accepted, so this commit, which
    # arrives while the core is in reset, writes nothing
    stim.stage(0, scs.make_entry(1, 2, 0))
    for _ in range(2):
        stim.sample(*sample_in_bin(rng, bins[0]), *sample_in_bin(rng, bins[0]), rst_n=0)
    stim.packet(scs.OP_COMMIT, bins[1] | (2 << 8) | (3 << 16), rst_n=0)
    stim.sample(*sample_in_bin(rng, bins[0]), *sample_in_bin(rng, bins[0]), rst_n=0)
    for _ in range(2):
        stim.sample(*sample_in_bin(rng, bins[0]), *sample_in_bin(rng, bins[0]))

    # First accepted beat after reset is a sample
    for _ in range(6):
        stim.sample(*sample_in_bin(rng, rng.choice(bins)), *sample_in_bin(rng, rng.choice(bins)))
    stim.row_read(bins[1], 2, 1)
    stim.idle(8)
    stim.row_read(bins[4], 0, 0)
    stim.idle(8)
    stim.packet(scs.OP_STATUS_READ)
    stim.idle(DRAIN_CYCLES)

    # First accepted beat after reset is a packet
    stim.reset()
    stim.packet(scs.OP_STATUS_READ)
    stim.sample(*sample_in_bin(rng, bins[1]), *sample_in_bin(rng, bins[2]))
    stim.packet(scs.OP_WEIGHT_READ)
    stim.idle(DRAIN_CYCLES)

    # A weight write and a read just before a minimum reset are dropped, so
    # the read after the reset finds both weights 0
    stim.weight_write(99, 77)
    stim.packet(scs.OP_WEIGHT_READ)
    stim.reset()
    stim.packet(scs.OP_WEIGHT_READ)
    stim.idle(DRAIN_CYCLES)
    return stim


def run_random(npairs):
    rng = random.Random(5)
    stim = Stimulus()

    # Load random maps, different per lane, on a subset of bins. One row in
    # eight has no feasible pair at all.
    stim.reset()
    bins = sorted(set([0, 255] + rng.sample(range(1, 255), 22)))
    for bin_index in bins:
        for lane in range(scs.LANES):
            row = random_row(rng)
            if rng.random() < 0.125:
                row = [entry | (scs.INFEASIBLE << 24) for entry in row]
            stim.load_bin(bin_index, 1 << lane, row)
    stim.weight_write(rng.randrange(256), rng.randrange(256))

    # Random traffic
    for _ in range(5000):
        draw = rng.random()
        if draw < 0.55:
            usable = [[b for b in range(scs.BINS) if stim.loaded(lane, b)] for lane in range(scs.LANES)]
            i0, q0 = sample_in_bin(rng, rng.choice(usable[0]))
            i1, q1 = sample_in_bin(rng, rng.choice(usable[1]))
            stim.sample(i0, q0, i1, q1)
        elif draw < 0.65:
            stim.idle(rng.randrange(1, 4))
        else:
            random_packet(stim, rng, bins)
    stim.idle(DRAIN_CYCLES)
    return stim


def random_packet(stim, rng, bins):
    opcode = rng.randrange(16)
    if opcode == scs.OP_STAGE:
        stim.stage(rng.randrange(4), random_row(rng)[0])
    elif opcode == scs.OP_COMMIT:
        bin_index = rng.choice(bins) if rng.random() < 0.7 else rng.randrange(scs.BINS)
        stim.commit(bin_index, rng.randrange(4), rng.randrange(4))
    elif opcode == scs.OP_ROW_READ:
        # Only words that were written, so the response is known
        lane, bin_index, bank = rng.choice(sorted(stim.written))
        stim.row_read(bin_index, bank, lane)
    elif opcode == scs.OP_WEIGHT_WRITE:
        small = rng.random() < 0.5
        stim.weight_write(rng.randrange(8 if small else 256), rng.randrange(8 if small else 256))
    else:
        # Unused field bits are random to show that they are ignored
        stim.packet(opcode, rng.getrandbits(60))


RUNS = {
    "workload": run_workload,
    "packets": run_packets,
    "corners": run_corners,
    "reset": run_reset,
    "random": run_random,
}


# Expected outputs and file format

def encode(inputs, outputs, check):
    rst_n, s_valid, s_type, s_data = inputs
    word = s_data | (s_type << 64) | (s_valid << 65) | (rst_n << 66) | (check << 67)
    if check:
        word |= outputs.o_phase_a << 68
        word |= outputs.o_phase_b << 92
        word |= outputs.o_level_a << 116
        word |= outputs.o_level_b << 120
        word |= outputs.o_valid << 124
        word |= outputs.r_valid << 125
        word |= outputs.r_data << 128
    return word


def simulate(stim, npairs):
    """Run the model and return the cycle words. Every cycle after the
    first core reset must have known outputs."""
    model = scs.ScsModel(npairs)
    words = []
    for cycle, inputs in enumerate(stim.cycles, start=1):
        outputs = model.step(*inputs)
        check = int(model.initialized)
        if check and None in outputs:
            raise ValueError(f"cycle {cycle}: output depends on unknown state: {outputs}")
        words.append(encode(inputs, outputs, check))
    return words


def write_hex(path, words, npairs, run):
    header = len(words) | (npairs << 32)
    lines = [
        f"// {run} vectors for scs, NPAIRS {npairs}",
        f"// Generated by {COMMAND}. Do not edit.",
        f"{header:048x}",
    ]
    lines += [f"{word:048x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def read_hex(path):
    """Return (NPAIRS, cycle words) of a vector file."""
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    header = words[0]
    count = header & 0xFFFFFFFF
    if count != len(words) - 1:
        raise ValueError(f"{path}: header says {count} cycles, file has {len(words) - 1}")
    return (header >> 32) & 0xFF, words[1:]


def main():
    parser = argparse.ArgumentParser(description="Write the scs vector files")
    parser.add_argument("--npairs", type=int, default=None, help="override NPAIRS of the package")
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args()
    npairs = scs.read_npairs() if args.npairs is None else args.npairs

    args.out.mkdir(parents=True, exist_ok=True)
    for run, build in RUNS.items():
        stim = build(npairs)
        words = simulate(stim, npairs)
        path = args.out / f"{run}.hex"
        write_hex(path, words, npairs, run)
        # Count output beats, because beats sent in reset are dropped
        output_beats = sum((word >> 124) & 1 for word in words)
        response_beats = sum((word >> 125) & 1 for word in words)
        print(f"wrote {os.path.relpath(path)}: {len(words)} cycles, {output_beats} output beats, "
              f"{response_beats} response beats, {path.stat().st_size} bytes")


if __name__ == "__main__":
    main()
