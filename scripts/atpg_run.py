#!/usr/bin/env python3
"""Scan pattern generation by partitions of the capture model"""

import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="whole capture model in the generator's format")
    parser.add_argument("--generator", required=True, help="command of the pattern generator")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=250, help="observed points a partition")
    parser.add_argument("--budget", type=int, default=5000, help="gates in a partition's cone")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def read_bench(path):
    inputs, outputs, gates = [], [], {}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"(INPUT|OUTPUT)\((\S+)\)$", line)
        if match:
            (inputs if match.group(1) == "INPUT" else outputs).append(match.group(2))
            continue
        match = re.match(r"(\S+)\s*=\s*(\w+)\((.*)\)$", line)
        if not match:
            sys.exit(f"atpg_run: unparsed line in {path}: {line[:80]}")
        name, _, arguments = match.groups()
        sources = [word.strip() for word in arguments.split(",") if word.strip()]
        gates[name] = (line, sources)
    return inputs, outputs, gates


def write_partition(path, outputs, gates, input_set):
    """Write the cone of some outputs, with only the inputs it reads."""
    needed = set()
    stack = list(outputs)
    used_inputs = set()
    while stack:
        name = stack.pop()
        if name in needed:
            continue
        if name in input_set:
            used_inputs.add(name)
            continue
        needed.add(name)
        stack += gates[name][1]
    inputs = sorted(used_inputs, key=lambda name: int(name[1:]))
    with open(path, "w") as output:
        for name in inputs:
            output.write(f"INPUT({name})\n")
        for name in outputs:
            output.write(f"OUTPUT({name})\n")
        for name, (line, _) in gates.items():
            if name in needed:
                output.write(line + "\n")
    return inputs


def run_partition(job):
    generator, bench, patterns, log, seed = job
    with open(log, "w") as output:
        result = subprocess.run(generator.split() + ["atpg", bench, "-o", patterns, "--seed", str(seed)],
                                stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def read_patterns(path, width):
    vectors = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("*"):
            continue
        bits = line.split(":")[-1].strip()
        if len(bits) != width:
            sys.exit(f"atpg_run: {path}: a vector of {len(bits)} bits, expected {width}")
        vectors.append(bits)
    return vectors


def summary_lines(log):
    text = open(log).read().replace("\r", "\n")
    return [line.strip() for line in text.splitlines()
            if line.startswith(("Analyzing", "Generated", "Kept"))]


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    inputs, outputs, gates = read_bench(arguments.bench)
    input_set = set(inputs)
    print(f"atpg_run: {len(inputs)} inputs, {len(outputs)} outputs, {len(gates)} gates", flush=True)

    # Cut the model into partitions of neighbouring observed points
    # The generator keeps one flag for every fault and pattern, and a hard
    # fault costs it 64 patterns, so a partition's cone is held to a gate
    # budget to keep its memory bounded.
    groups = [[]]
    cone = set()
    for name in outputs:
        own = set()
        stack = [name]
        while stack:
            gate = stack.pop()
            if gate in own or gate in input_set:
                continue
            own.add(gate)
            stack += gates[gate][1]
        if groups[-1] and (len(cone | own) > arguments.budget or len(groups[-1]) >= arguments.size):
            groups.append([])
            cone = set()
        groups[-1].append(name)
        cone |= own
    jobs = []
    supports = []
    for group in groups:
        index = len(jobs)
        bench = os.path.join(arguments.out, f"part{index}.bench")
        support = write_partition(bench, group, gates, input_set)
        supports.append(support)
        jobs.append((arguments.generator, bench, os.path.join(arguments.out, f"part{index}.patterns"),
                     os.path.join(arguments.out, f"part{index}.log"), arguments.seed))
    print(f"atpg_run: {len(jobs)} partitions of up to {arguments.size} observed points and "
          f"{arguments.budget} gates", flush=True)

    # Generate each partition's patterns
    failed = 0
    with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as pool:
        for index, code in enumerate(pool.map(run_partition, jobs)):
            lines = summary_lines(jobs[index][3])
            print(f"atpg_run: partition {index}: " + (lines[-1] if lines else "no summary"), flush=True)
            if code != 0 or not lines or not lines[-1].startswith("Kept"):
                failed += 1
    if failed:
        sys.exit(f"atpg_run: FAIL, {failed} partitions did not finish")

    # Sum the generator's own figures
    totals = [0, 0, 0, 0]
    for job in jobs:
        lines = summary_lines(job[3])
        analyzing = re.search(r"(\d+) faults, (\d+) unique faults", lines[0])
        kept = re.search(r"Kept (\d+) patterns, detecting (\d+)/(\d+)", lines[-1])
        if not analyzing or not kept:
            sys.exit(f"atpg_run: FAIL, unread summary in {job[3]}")
        totals[0] += int(analyzing.group(1))
        totals[1] += int(analyzing.group(2))
        totals[2] += int(kept.group(2))
        totals[3] += int(kept.group(1))
    print(f"atpg_run: generator's sum over partitions: {totals[0]} faults, {totals[1]} unique, "
          f"{totals[2]} detected, {totals[3]} patterns kept", flush=True)

    # Merge patterns whose cared-for inputs agree
    # A partition's pattern only sets the inputs of its own cone, so patterns
    # of partitions with agreeing shared inputs can share one load.
    position = {name: index for index, name in enumerate(inputs)}
    slots = []
    for index, job in enumerate(jobs):
        support = supports[index]
        care = 0
        for name in support:
            care |= 1 << position[name]
        for vector in read_patterns(job[2], len(support)):
            value = 0
            for bit, name in zip(vector, support):
                if bit == "1":
                    value |= 1 << position[name]
            for slot in slots:
                shared = slot[0] & care
                if (slot[1] & shared) == (value & shared):
                    slot[0] |= care
                    slot[1] |= value
                    break
            else:
                slots.append([care, value])
    rng = random.Random(arguments.seed)
    everything = (1 << len(inputs)) - 1
    merged = os.path.join(arguments.out, "patterns.txt")
    with open(merged, "w") as output:
        output.write("* Scan patterns of the capture model, merged over partitions by scripts/atpg_run.py\n")
        for number, (care, value) in enumerate(slots):
            filler = rng.getrandbits(len(inputs)) & (everything ^ care)
            vector = value | filler
            bits = "".join("1" if vector >> index & 1 else "0" for index in range(len(inputs)))
            output.write(f"{number + 1}: {bits}\n")
    print(f"atpg_run: {totals[3]} partition patterns merged into {len(slots)}", flush=True)

    # Let the generator simulate the merged patterns on the whole model
    responses = os.path.join(arguments.out, "responses.txt")
    result = subprocess.run(arguments.generator.split() + ["simulate", arguments.bench, "-i", merged,
                                                          "-o", responses],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        sys.exit("atpg_run: FAIL, the generator's simulation stopped")
    print(f"atpg_run: PASS, {len(slots)} patterns and their responses", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
