"""Reference model self-checks"""

import math
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors as gen  # noqa: E402
import scs_model as scs  # noqa: E402

PHASE_LSB = 1
MAGNITUDE_TOLERANCE = 0.001


# Vector file checker

def check_vectors(path):
    """Replay a vector file through a fresh model; return mismatching cycles."""
    npairs, words = gen.read_hex(path)
    model = scs.ScsModel(npairs)
    mismatches = []
    for cycle, word in enumerate(words, start=1):
        rst_n = (word >> 66) & 1
        s_valid = (word >> 65) & 1
        s_type = (word >> 64) & 1
        s_data = word & ((1 << 64) - 1)
        outputs = model.step(rst_n, s_valid, s_type, s_data)
        if (word >> 67) & 1:
            expected = word & ~((1 << 68) - 1)
            actual = gen.encode((0, 0, 0, 0), outputs, 1) & ~((1 << 68) - 1)
            if expected != actual:
                mismatches.append(cycle)
    return mismatches


def run_cycles(model, cycles):
    return [model.step(*inputs) for inputs in cycles]


def reset_cycles():
    return [(0, 0, 0, 0)] * 4 + [(1, 0, 0, 0)] * 2


def read_packet(opcode):
    return (1, 1, 1, opcode << 60)


# CORDIC

def test_cordic_against_atan2_and_hypot():
    rng = random.Random(11)
    for _ in range(20000):
        radius = rng.uniform(1024, 32767)
        angle = rng.uniform(-math.pi, math.pi)
        i_value = round(radius * math.cos(angle))
        q_value = round(radius * math.sin(angle))
        magnitude, z = scs.cordic(i_value, q_value)

        exact = math.hypot(i_value, q_value) * scs.CORDIC_GAIN
        assert abs(magnitude - exact) <= MAGNITUDE_TOLERANCE * exact

        reference = round(math.atan2(q_value, i_value) / (2 * math.pi) * 4096) % 4096
        error = (scs.phase_of(z) - reference + 2048) % 4096 - 2048
        assert abs(error) <= PHASE_LSB, (i_value, q_value)


def test_bin_mapping():
    assert scs.bin_of(scs.cordic(0, 0)[0]) == 0
    for angle_step in range(64):
        angle = 2 * math.pi * angle_step / 64
        i_value = round(32767 * math.cos(angle))
        q_value = round(32767 * math.sin(angle))
        assert scs.bin_of(scs.cordic(i_value, q_value)[0]) == 210
    assert scs.bin_of(scs.cordic(-32768, 0)[0]) == 210
    assert scs.bin_of(scs.cordic(32767, 32767)[0]) == 255
    assert scs.bin_of(scs.cordic(-32768, -32768)[0]) == 255
    assert scs.bin_of(1 << 17) == 255


# Selection

def brute_force(entries, prior, weight_a, weight_b, candidates):
    scored = []
    for pair in candidates:
        error = entries[pair] >> 24
        if error == scs.INFEASIBLE:
            continue
        penalty = weight_a * (pair >> 2 != prior >> 2) + weight_b * (pair & 3 != prior & 3)
        scored.append((error + penalty, pair))
    return min(scored)[1] if scored else prior


@pytest.mark.parametrize("npairs", [13, 14, 15, 16])
def test_selection_against_brute_force(npairs):
    rng = random.Random(npairs)
    candidates = scs.PAIR_ORDER[:npairs]
    for _ in range(5000):
        entries = gen.random_row(rng)
        prior = rng.choice(candidates)
        weight_a = rng.choice([0, 1, rng.randrange(256), 255])
        weight_b = rng.choice([0, 1, rng.randrange(256), 255])
        expected = brute_force(entries, prior, weight_a, weight_b, candidates)
        assert scs.choose(entries, prior, weight_a, weight_b, candidates) == expected


def test_ties_go_to_lowest_pair_index():
    entries = [scs.make_entry(0, 0, 9)] * 16
    assert scs.choose(entries, 0, 0, 0, scs.PAIR_ORDER) == 0
    assert scs.choose(entries, 10, 0, 0, scs.PAIR_ORDER) == 0

    # With a penalty, the prior pair itself is cheapest
    assert scs.choose(entries, 10, 1, 1, scs.PAIR_ORDER) == 10

    # Pairs 12 and 3 tie below the rest but are not candidates at 13
    errors = [50] * 16
    errors[12] = errors[3] = 0
    errors[7] = errors[14] = 20
    entries = [scs.make_entry(0, 0, e) for e in errors]
    assert scs.choose(entries, 0, 0, 0, scs.PAIR_ORDER[:13]) == 7
    assert scs.choose(entries, 0, 0, 0, scs.PAIR_ORDER) == 3


def test_all_infeasible_keeps_prior_pair():
    entries = [scs.make_entry(p, 2 * p, scs.INFEASIBLE) for p in range(16)]
    for prior in scs.PAIR_ORDER:
        assert scs.choose(entries, prior, 7, 9, scs.PAIR_ORDER) == prior


# Whole model

def loaded_model(row):
    """A model after reset, with both lanes of bin 0 holding the given row."""
    model = scs.ScsModel(16)
    cycles = reset_cycles()
    for bank in range(4):
        for word in range(4):
            data = (scs.OP_STAGE << 60) | (word << 32) | row[4 * bank + word]
            cycles.append((1, 1, 1, data))
        cycles.append((1, 1, 1, (scs.OP_COMMIT << 60) | (bank << 8) | (3 << 16)))
    cycles += [(1, 0, 0, 0)] * 20
    run_cycles(model, cycles)
    return model


def test_latency_and_infeasible_output():
    row = [scs.make_entry(100 + p, 200 + p, scs.INFEASIBLE) for p in range(16)]
    model = loaded_model(row)

    # A zero sample has phase 1136 and bin 0, and no pair is feasible, so pair 0 stays
    outputs = run_cycles(model, [(1, 1, 0, 0)] + [(1, 0, 0, 0)] * 21)
    valid = [n for n, out in enumerate(outputs) if out.o_valid]
    assert valid == [20]
    phase_a = (1136 + 100) % 4096
    assert outputs[20].o_phase_a == phase_a | (phase_a << 12)
    assert outputs[20].o_level_a == 0

    # Outputs hold while o_valid is low
    assert outputs[21].o_phase_a == outputs[20].o_phase_a


def test_reset_synchronizer():
    model = loaded_model([scs.make_entry(0, 0, 0)] * 16)

    # rst_n low at edge t takes effect at t+2, beats at t and t+1 still go in
    cycles = [(0, 1, 0, 0), (0, 1, 0, 0), (0, 1, 0, 0), (0, 0, 0, 0), (1, 1, 0, 0), (1, 1, 0, 0)]
    cycles += [(1, 1, 0, 0)] + [(1, 0, 0, 0)] * 22
    outputs = run_cycles(model, cycles)
    valid = [n for n, out in enumerate(outputs) if out.o_valid]
    assert valid == [26]


def test_response_drop_rule():
    model = scs.ScsModel(16)
    idle = (1, 0, 0, 0)
    cycles = reset_cycles()

    # ID_READ, a read 1 later (dropped), a read 2 later (answered)
    cycles += [read_packet(scs.OP_ID_READ), read_packet(scs.OP_WEIGHT_READ), read_packet(scs.OP_WEIGHT_READ)]
    cycles += [idle] * 20

    # A status read sees READ_DROPPED and clears it
    cycles += [read_packet(scs.OP_STATUS_READ), read_packet(scs.OP_STATUS_READ)]
    cycles += [idle] * 20
    outputs = run_cycles(model, cycles)

    beats = [out.r_data for out in outputs if out.r_valid]
    assert beats == [0x5001, 0x105C, 0x0000, 0x0C00, 0x0400]


def test_checker_sees_a_flipped_bit(tmp_path):
    stim = gen.run_packets(16)
    words = gen.simulate(stim, 16)
    good = tmp_path / "good.hex"
    gen.write_hex(good, words, 16, "packets")
    assert check_vectors(good) == []

    # Flip expected o_phase_a bit 0 on the first cycle with o_valid high
    cycle = next(n for n, w in enumerate(words) if (w >> 124) & 1)
    words[cycle] ^= 1 << 68
    bad = tmp_path / "bad.hex"
    gen.write_hex(bad, words, 16, "packets")
    assert check_vectors(bad) == [cycle + 1]


def test_committed_vectors_match_the_model():
    files = sorted((ROOT / "tests" / "cases").glob("*.hex"))
    assert {f.stem for f in files} >= set(gen.RUNS)
    for path in files:
        print(f"checking {path.name}")
        assert check_vectors(path) == []


def test_npairs_read_from_package():
    assert 13 <= scs.read_npairs() <= 16
    assert scs.ScsModel(13).candidates == scs.PAIR_ORDER[:13]
    with pytest.raises(ValueError):
        scs.ScsModel(12)
