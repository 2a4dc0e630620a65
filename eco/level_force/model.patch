--- a/model/scs_model.py
+++ b/model/scs_model.py
@@ -10,6 +10,7 @@
 ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
 CORDIC_GAIN = 1.64676
 IDCODE = 0x105C5001
+IDCODE_LEVEL_FORCE = 0x205C5001
 INFEASIBLE = 255
 LANES = 2
 BANKS = 4
@@ -23,6 +24,7 @@
 OP_WEIGHT_READ = 5
 OP_ID_READ = 6
 OP_STATUS_READ = 7
+OP_LEVEL_FORCE = 8
 READ_OPS = (OP_ROW_READ, OP_WEIGHT_READ, OP_ID_READ, OP_STATUS_READ)
 
 # Edges after acceptance at which each stage acts
@@ -33,8 +35,16 @@
 EDGE_OUTPUT = 20
 
 # Status word bits
+STATUS_BIST_BUSY = 1 << 0
+STATUS_BIST_DONE = 1 << 1
 STATUS_MAPS_INVALID = 1 << 10
 STATUS_READ_DROPPED = 1 << 11
+STATUS_FORCE_ON = 1 << 12
+
+# Memory BIST: edges with BIST_BUSY high, and the word every address holds after
+# a run (bits [127:64] ones), as entries of one bank
+BIST_BUSY_CYCLES = 20509
+BIST_FINAL_ENTRIES = [0, 0, 0xFFFFFFFF, 0xFFFFFFFF]
 
 Outputs = namedtuple(
     "Outputs",
@@ -145,6 +155,7 @@
         self.entries = None
         self.weights = None
         self.read_beats = None
+        self.force = None
         self.choice = None
 
 
@@ -155,13 +166,19 @@
     rising edge. It returns the outputs after the edge. A value of None
     means the model does not know it (before the first core reset, or
     when it depends on a map word that was never written).
+
+    With level_force False the model is release 1.0, where opcode 8 is
+    no operation and the IDCODE has version 1. The macros are taken to be free of faults, so a BIST
+    run leaves BIST_FAIL at 0.
     """
 
-    def __init__(self, npairs=None):
+    def __init__(self, npairs=None, level_force=True):
         self.npairs = read_npairs() if npairs is None else npairs
         if not 13 <= self.npairs <= 16:
             raise ValueError(f"NPAIRS {self.npairs} outside 13 to 16")
         self.candidates = PAIR_ORDER[: self.npairs]
+        self.level_force = level_force
+        self.idcode = IDCODE_LEVEL_FORCE if level_force else IDCODE
 
         # Maps and staging row are not reset, so they are unknown until written
         self.memory = [[[None] * 16 for _ in range(BINS)] for _ in range(LANES)]
@@ -177,6 +194,10 @@
         self.weight_b = None
         self.maps_invalid = None
         self.read_dropped = None
+        self.force_on = None
+        self.force_pair = None
+        self.bist_left = None
+        self.bist_done = None
         self.response_queue = []
         self.outputs = Outputs(None, None, None, None, None, None, None)
 
@@ -198,6 +219,11 @@
             if beat.opcode == OP_COMMIT and age == EDGE_MEMORY:
                 self.commit(beat.data, unknown=True)
 
+        # A run cut short leaves the memories and the staging row partly written
+        if self.bist_left:
+            self.memory = [[[None] * 16 for _ in range(BINS)] for _ in range(LANES)]
+            self.staging = [None] * 4
+
         self.initialized = True
         self.in_flight = []
         self.c_prev = 0
@@ -205,6 +231,10 @@
         self.weight_b = 0
         self.maps_invalid = True
         self.read_dropped = False
+        self.force_on = False
+        self.force_pair = 0
+        self.bist_left = 0
+        self.bist_done = False
         self.response_queue = []
         self.outputs = Outputs(0, 0, 0, 0, 0, 0, 0)
 
@@ -267,10 +297,16 @@
 
     def status_word(self):
         status = 0
+        if self.bist_left:
+            status |= STATUS_BIST_BUSY | STATUS_MAPS_INVALID
+        if self.bist_done:
+            status |= STATUS_BIST_DONE
         if self.maps_invalid:
             status |= STATUS_MAPS_INVALID
         if self.read_dropped:
             status |= STATUS_READ_DROPPED
+        if self.force_on:
+            status |= STATUS_FORCE_ON
         return status
 
     def read_beats_of(self, beat):
@@ -279,16 +315,26 @@
         if beat.opcode == OP_WEIGHT_READ:
             return [(self.weight_b << 8) | self.weight_a]
         if beat.opcode == OP_ID_READ:
-            return [IDCODE & 0xFFFF, IDCODE >> 16]
+            return [self.idcode & 0xFFFF, self.idcode >> 16]
         return [self.status_word()]
 
     def stage_config(self, beat):
+        # The force state travels with the sample from here, as the weights do
         if not beat.is_packet:
             beat.weights = (self.weight_a, self.weight_b)
+            beat.force = self.force_pair if self.force_on else None
             return
         if beat.opcode == OP_WEIGHT_WRITE:
             self.weight_a = beat.data & 0xFF
             self.weight_b = (beat.data >> 8) & 0xFF
+        elif beat.opcode == OP_LEVEL_FORCE and self.level_force:
+            # A force of a pair that is not a candidate is no operation, and
+            # a release acts whatever its pair field holds
+            pair = beat.data & 0xF
+            enable = bool((beat.data >> 4) & 1)
+            if pair in self.candidates or not enable:
+                self.force_on = enable
+                self.force_pair = pair
         elif beat.opcode == OP_COMMIT:
             # Cleared here, in order with the reads, so a STATUS_READ accepted
             # before the COMMIT still reports MAPS_INVALID.
@@ -309,6 +355,10 @@
     # Selection loop, edge 19
 
     def stage_select(self, beat):
+        if beat.force is not None:
+            beat.choice = [beat.force, beat.force]
+            self.c_prev = beat.force
+            return
         weight_a, weight_b = beat.weights
         prior = self.c_prev
         choices = []
@@ -339,13 +389,39 @@
             levels_b |= level_b(pair) << (2 * lane)
         return Outputs(1, phase_a, phase_b, levels_a, levels_b, None, None)
 
+    # Memory BIST, seen from the functional ports
+
+    def start_bist(self):
+        if not self.initialized:
+            raise ValueError(f"BIST start at edge {self.edge} before the first core reset")
+        self.bist_left = BIST_BUSY_CYCLES
+        self.bist_done = False
+
+    def bist_edge(self):
+        """Hold what a busy run clears; end the run at its last busy edge."""
+        self.c_prev = 0
+        self.force_on = False
+        self.force_pair = 0
+        self.maps_invalid = True
+        self.bist_left -= 1
+        if self.bist_left == 0:
+            self.bist_done = True
+            self.staging = [None] * 4
+            for lane in range(LANES):
+                for bin_index in range(BINS):
+                    self.memory[lane][bin_index] = BIST_FINAL_ENTRIES * BANKS
+
     # One clock edge
 
-    def step(self, rst_n, s_valid, s_type, s_data):
+    def step(self, rst_n, s_valid, s_type, s_data, bist_start=0):
+        """bist_start is 1 at an edge where the synchronized MBIST_START
+        level rises; the start is taken unless the core is in reset or a
+        run is busy."""
         self.edge += 1
         if self.reset_taken(rst_n):
             self.apply_reset()
             return self.outputs
+        busy = bool(self.bist_left)
 
         # Stages act oldest beat first, so a stage reads state before
         # a younger beat at an earlier stage writes it at the same edge
@@ -360,9 +436,11 @@
                 self.stage_config(beat)
             elif age == EDGE_SELECT and not beat.is_packet:
                 self.stage_select(beat)
-            elif age == EDGE_OUTPUT and not beat.is_packet:
+            elif age == EDGE_OUTPUT and not beat.is_packet and not busy:
                 launched = self.stage_output(beat)
         self.in_flight = [b for b in self.in_flight if self.edge - b.edge < EDGE_OUTPUT]
+        if busy:
+            self.bist_edge()
 
         # Output register holds while o_valid is low
         held = self.outputs
@@ -381,5 +459,8 @@
             r_valid, r_data = None, None
 
         self.outputs = o_part._replace(r_valid=r_valid, r_data=r_data)
-        self.accept(s_valid, s_type, s_data)
+        if not busy:
+            self.accept(s_valid, s_type, s_data)
+            if bist_start:
+                self.start_bist()
         return self.outputs
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -11,7 +11,9 @@
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
+LEVEL_FORCE_CASES = CASES / "level_force"
 COMMAND = "python3 model/gen_vectors.py"
+PATCH = "eco/level_force/model.patch"
 
 FULL_SCALE = 32767
 SAMPLE_RATE = 2.25e9
@@ -62,6 +64,9 @@
     def weight_write(self, weight_a, weight_b):
         self.packet(scs.OP_WEIGHT_WRITE, weight_a | (weight_b << 8))
 
+    def level_force(self, pair, enable, ignored=0, rst_n=1):
+        self.packet(scs.OP_LEVEL_FORCE, pair | (enable << 4) | (ignored << 5), rst_n)
+
     def load_row(self, bin_index, bank, lane_mask, entries):
         """Stage the four entries of one bank word and commit them."""
         for word in range(4):
@@ -496,6 +501,139 @@
         stim.packet(opcode, rng.getrandbits(60))
 
 
+def force_row(bin_index):
+    """Calibrated row whose infeasible entries still hold offsets, which a
+    forced pair must show."""
+    row = calibrated_row(bin_index)
+    for pair, entry in enumerate(row):
+        if entry >> 24 == scs.INFEASIBLE:
+            row[pair] = scs.make_entry(97 * pair + 5 + bin_index, 4000 - 131 * pair + bin_index, scs.INFEASIBLE)
+    return row
+
+
+def run_force(npairs):
+    rng = random.Random(6)
+    stim = Stimulus()
+
+    # With zero weights bin 40 picks pair 0, 90 pair 2, 140 pair 7, 200 pair
+    # 15, and 230 has no feasible pair. Pair 10 is infeasible in bins 200
+    # and 230, pair 0 in every bin but 40.
+    bins = [40, 90, 140, 200, 230]
+    stim.reset()
+    for bin_index in bins:
+        stim.load_bin(bin_index, 3, force_row(bin_index))
+    stim.weight_write(0, 0)
+    stim.packet(scs.OP_STATUS_READ)
+
+    def traffic(count):
+        for _ in range(count):
+            stim.sample(*sample_in_bin(rng, rng.choice(bins)), *sample_in_bin(rng, rng.choice(bins)))
+
+    # Set and clear in mid-traffic, a status read right behind each
+    traffic(6)
+    stim.level_force(10, 1)
+    stim.packet(scs.OP_STATUS_READ)
+    traffic(12)
+    stim.level_force(10, 0)
+    stim.packet(scs.OP_STATUS_READ)
+    traffic(6)
+
+    # Set from an idle pipeline with samples right behind, both lanes in
+    # bins where unforced they would pick different pairs
+    stim.idle(30)
+    stim.level_force(0, 1)
+    for _ in range(4):
+        stim.sample(*sample_in_bin(rng, 140), *sample_in_bin(rng, 200))
+    stim.idle(30)
+
+    # Release from an idle pipeline with samples right behind. With large
+    # weights those in bin 90 stay on pair 10, which only a prior pair of 10
+    # gives.
+    stim.level_force(10, 1, rng.getrandbits(55))
+    stim.weight_write(100, 100)
+    traffic(4)
+    stim.idle(30)
+    stim.level_force(10, 0)
+    for _ in range(3):
+        stim.sample(*sample_in_bin(rng, 90), *sample_in_bin(rng, 90))
+    traffic(4)
+    stim.weight_write(0, 0)
+    traffic(4)
+
+    # Force and weight write in consecutive beats, both orders
+    traffic(3)
+    stim.weight_write(100, 100)
+    stim.level_force(3, 1)
+    traffic(5)
+    stim.level_force(3, 0)
+    stim.weight_write(0, 0)
+    stim.sample(*sample_in_bin(rng, 90), *sample_in_bin(rng, 40))
+    traffic(3)
+    stim.level_force(12, 1)
+    stim.weight_write(200, 0)
+    traffic(4)
+    stim.weight_write(0, 200)
+    stim.level_force(12, 0)
+    traffic(4)
+    stim.weight_write(0, 0)
+
+    # Two forces in consecutive beats; a new pair while on; a release while off
+    stim.level_force(5, 1)
+    stim.level_force(9, 1)
+    traffic(4)
+    stim.level_force(14, 1)
+    traffic(4)
+    stim.level_force(14, 0)
+    traffic(3)
+    stim.level_force(6, 0)
+    traffic(3)
+
+    # Pairs 13, 3 and 12 are not candidates below NPAIRS 14, 15 and 16. There
+    # a force of one leaves the force on pair 10 as it is, and a release with
+    # its pair field still ends the force.
+    for pair in (13, 3, 12):
+        stim.level_force(10, 1)
+        traffic(3)
+        stim.level_force(pair, 1)
+        stim.packet(scs.OP_STATUS_READ)
+        traffic(3)
+        stim.level_force(pair, 0, rng.getrandbits(55))
+        stim.packet(scs.OP_STATUS_READ)
+        traffic(3)
+
+    # Set from off with pair 13, which does nothing below NPAIRS 14
+    stim.level_force(13, 1)
+    stim.packet(scs.OP_STATUS_READ)
+    traffic(3)
+    stim.level_force(0, 0)
+    traffic(3)
+
+    # A weight write with s_data[16] set keeps its release 1.0 meaning. With
+    # wA 0x13 it must not become a force of pair 3.
+    stim.packet(scs.OP_WEIGHT_WRITE, 0x13 | (0x20 << 8) | (1 << 16) | (rng.getrandbits(43) << 17))
+    traffic(4)
+    stim.packet(scs.OP_WEIGHT_READ)
+    stim.packet(scs.OP_STATUS_READ)
+    traffic(4)
+    stim.weight_write(0, 0)
+
+    # Reset in a forced stream. The forces of pairs 15 and 0 are still in
+    # flight when the reset is taken, so after it the samples are unforced
+    # from pair 0 and FORCE_ON reads 0.
+    stim.level_force(10, 1)
+    traffic(24)
+    stim.level_force(15, 1)
+    traffic(3)
+    stim.sample(*sample_in_bin(rng, 40), *sample_in_bin(rng, 90), rst_n=0)
+    stim.level_force(0, 1, rst_n=0)
+    stim.idle(3, rst_n=0)
+    stim.idle(2)
+    stim.packet(scs.OP_STATUS_READ)
+    traffic(10)
+    stim.idle(DRAIN_CYCLES)
+    return stim
+
+
 RUNS = {
     "workload": run_workload,
     "packets": run_packets,
@@ -504,6 +642,13 @@
     "random": run_random,
 }
 
+# Release 1.1.1 runs. The random run sends opcode 8 with random fields, which
+# release 1.1.1 takes as level forces, so its vectors are written again.
+LEVEL_FORCE_RUNS = {
+    "force": run_force,
+    "random": run_random,
+}
+
 
 # Expected outputs and file format
 
@@ -521,10 +666,10 @@
     return word
 
 
-def simulate(stim, npairs):
+def simulate(stim, npairs, level_force=True):
     """Run the model and return the cycle words. Every cycle after the
     first core reset must have known outputs."""
-    model = scs.ScsModel(npairs)
+    model = scs.ScsModel(npairs, level_force)
     words = []
     for cycle, inputs in enumerate(stim.cycles, start=1):
         outputs = model.step(*inputs)
@@ -535,17 +680,50 @@
     return words
 
 
-def write_hex(path, words, npairs, run):
+def write_hex(path, words, npairs, run, level_force=False, command=COMMAND):
     header = len(words) | (npairs << 32)
-    lines = [
-        f"// {run} vectors for scs, NPAIRS {npairs}",
-        f"// Generated by {COMMAND}. Do not edit.",
-        f"{header:048x}",
-    ]
+    if level_force:
+        lines = [
+            f"// {run} vectors for scs release 1.1.1, NPAIRS {npairs}",
+            f"// Generated by {command}, as patched by {PATCH}. Do not edit.",
+        ]
+    else:
+        lines = [
+            f"// {run} vectors for scs, NPAIRS {npairs}",
+            f"// Generated by {COMMAND}. Do not edit.",
+        ]
+    lines.append(f"{header:048x}")
     lines += [f"{word:048x}" for word in words]
     path.write_text("\n".join(lines) + "\n")
 
 
+def as_release_1_1_1(words):
+    """Give release 1.0 vector words as release 1.1.1 answers them, as the
+    testbench plays them. Opcode 8 goes out as 9, a no-operation in both
+    releases, and the upper beat of each answered ID_READ has version 2, as
+    has r_data while it holds that beat."""
+    words = list(words)
+    upper_id = scs.IDCODE >> 16
+    change = (upper_id ^ (scs.IDCODE_LEVEL_FORCE >> 16)) << 128
+    for index, word in enumerate(words):
+        if (word >> 64) & 7 != 7:
+            continue
+        opcode = (word >> 60) & 15
+        if opcode == scs.OP_LEVEL_FORCE:
+            words[index] = word ^ (1 << 60)
+        upper = index + scs.EDGE_CONFIG + 1
+        if opcode != scs.OP_ID_READ or upper >= len(words):
+            continue
+        if not (words[upper] >> 125) & 1 or (words[upper] >> 128) & 0xFFFF != upper_id:
+            continue
+        words[upper] ^= change
+        held = upper + 1
+        while held < len(words) and not (words[held] >> 125) & 1 and (words[held] >> 128) & 0xFFFF == upper_id:
+            words[held] ^= change
+            held += 1
+    return words
+
+
 def read_hex(path):
     """Return (NPAIRS, cycle words) of a vector file."""
     words = []
@@ -563,16 +741,28 @@
 def main():
     parser = argparse.ArgumentParser(description="Write the scs vector files")
     parser.add_argument("--npairs", type=int, default=None, help="override NPAIRS of the package")
-    parser.add_argument("--out", type=Path, default=CASES)
+    parser.add_argument("--release", choices=["1.0", "1.1.1"], default="1.1.1",
+                        help="1.0 writes the released runs, in which opcode 8 is no operation")
+    parser.add_argument("--out", type=Path, default=None)
     args = parser.parse_args()
     npairs = scs.read_npairs() if args.npairs is None else args.npairs
+    level_force = args.release == "1.1.1"
+    runs = LEVEL_FORCE_RUNS if level_force else RUNS
+    command = COMMAND if args.npairs is None else f"{COMMAND} --npairs {npairs}"
+
+    # Keep level force runs at another NPAIRS apart from those of the package's
+    out = args.out
+    if out is None:
+        out = LEVEL_FORCE_CASES if level_force else CASES
+        if level_force and npairs != scs.read_npairs():
+            out = LEVEL_FORCE_CASES / f"npairs{npairs}"
 
-    args.out.mkdir(parents=True, exist_ok=True)
-    for run, build in RUNS.items():
+    out.mkdir(parents=True, exist_ok=True)
+    for run, build in runs.items():
         stim = build(npairs)
-        words = simulate(stim, npairs)
-        path = args.out / f"{run}.hex"
-        write_hex(path, words, npairs, run)
+        words = simulate(stim, npairs, level_force)
+        path = out / f"{run}.hex"
+        write_hex(path, words, npairs, run, level_force, command)
         # Count output beats, because beats sent in reset are dropped
         output_beats = sum((word >> 124) & 1 for word in words)
         response_beats = sum((word >> 125) & 1 for word in words)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -19,10 +19,13 @@
 
 # Vector file checker
 
-def check_vectors(path):
-    """Replay a vector file through a fresh model; return mismatching cycles."""
+def check_vectors(path, level_force=True, released=False):
+    """Replay a vector file through a fresh model; return mismatching cycles.
+    With released set, release 1.0 vectors are played as release 1.1.1."""
     npairs, words = gen.read_hex(path)
-    model = scs.ScsModel(npairs)
+    if released:
+        words = gen.as_release_1_1_1(words)
+    model = scs.ScsModel(npairs, level_force)
     mismatches = []
     for cycle, word in enumerate(words, start=1):
         rst_n = (word >> 66) & 1
@@ -189,7 +192,7 @@
     outputs = run_cycles(model, cycles)
 
     beats = [out.r_data for out in outputs if out.r_valid]
-    assert beats == [0x5001, 0x105C, 0x0000, 0x0C00, 0x0400]
+    assert beats == [0x5001, 0x205C, 0x0000, 0x0C00, 0x0400]
 
 
 def test_checker_sees_a_flipped_bit(tmp_path):
@@ -211,7 +214,38 @@
     files = sorted((ROOT / "tests" / "cases").glob("*.hex"))
     assert {f.stem for f in files} >= set(gen.RUNS)
     for path in files:
-        print(f"checking {path.name}")
+        print(f"checking {path.name} as release 1.0")
+        assert check_vectors(path, level_force=False) == []
+
+
+def test_generator_still_writes_the_released_runs():
+    for run, build in gen.RUNS.items():
+        npairs, words = gen.read_hex(gen.CASES / f"{run}.hex")
+        print(f"regenerating {run} as release 1.0")
+        assert gen.simulate(build(npairs), npairs, level_force=False) == words
+
+
+def test_release_1_1_1_vectors_match_the_model():
+    own = sorted(gen.LEVEL_FORCE_CASES.glob("*.hex"))
+    assert {f.stem for f in own} == set(gen.LEVEL_FORCE_RUNS)
+    for path in own:
+        print(f"checking {path.relative_to(ROOT)} as release 1.1.1")
+        assert check_vectors(path) == []
+
+    # The testbench plays every released run on release 1.1.1 as well
+    for run in gen.RUNS:
+        path = gen.CASES / f"{run}.hex"
+        print(f"checking {path.relative_to(ROOT)} as release 1.1.1 answers it")
+        assert check_vectors(path, released=True) == []
+    assert check_vectors(gen.CASES / "packets.hex") != []
+
+
+def test_npairs_13_vectors_match_the_model():
+    files = sorted((gen.LEVEL_FORCE_CASES / "npairs13").glob("*.hex"))
+    assert {f.stem for f in files} == set(gen.LEVEL_FORCE_RUNS)
+    for path in files:
+        print(f"checking {path.relative_to(ROOT)} as release 1.1.1")
+        assert gen.read_hex(path)[0] == 13
         assert check_vectors(path) == []
 
 
@@ -220,3 +254,248 @@
     assert scs.ScsModel(13).candidates == scs.PAIR_ORDER[:13]
     with pytest.raises(ValueError):
         scs.ScsModel(12)
+
+
+# Level force, release 1.1
+
+IDLE = (1, 0, 0, 0)
+ZERO_SAMPLE = (1, 1, 0, 0)
+ZERO_PHASE = 1136
+
+
+def force_packet(pair, enable, ignored=0):
+    return (1, 1, 1, (scs.OP_LEVEL_FORCE << 60) | (ignored << 5) | (enable << 4) | pair)
+
+
+def weight_packet(weight_a, weight_b, ignored=0):
+    return (1, 1, 1, (scs.OP_WEIGHT_WRITE << 60) | (ignored << 16) | (weight_b << 8) | weight_a)
+
+
+def force_row():
+    """Pair 5 is best with zero weights; pair 10 is infeasible. Every
+    entry has offsets of its own."""
+    errors = [40 + p for p in range(16)]
+    errors[5] = 10
+    errors[10] = scs.INFEASIBLE
+    return [scs.make_entry(100 + 7 * p, 300 + 11 * p, errors[p]) for p in range(16)]
+
+
+def force_model(npairs=16, level_force=True):
+    """Like loaded_model with force_row, at any NPAIRS; zero samples fall in bin 0."""
+    row = force_row()
+    model = scs.ScsModel(npairs, level_force)
+    cycles = reset_cycles()
+    for bank in range(4):
+        for word in range(4):
+            cycles.append((1, 1, 1, (scs.OP_STAGE << 60) | (word << 32) | row[4 * bank + word]))
+        cycles.append((1, 1, 1, (scs.OP_COMMIT << 60) | (bank << 8) | (3 << 16)))
+    cycles += [IDLE] * 20
+    run_cycles(model, cycles)
+    return model
+
+
+def output_pairs(outputs):
+    """(lane 0, lane 1) pair of every output beat, in order."""
+    pairs = []
+    for out in outputs:
+        if out.o_valid:
+            pair_0 = ((out.o_level_a & 3) << 2) | (out.o_level_b & 3)
+            pair_1 = ((out.o_level_a >> 2) << 2) | (out.o_level_b >> 2)
+            pairs.append((pair_0, pair_1))
+    return pairs
+
+
+def responses(outputs):
+    return [out.r_data for out in outputs if out.r_valid]
+
+
+def test_force_acts_in_order_with_samples():
+    model = force_model()
+    cycles = [ZERO_SAMPLE, ZERO_SAMPLE, force_packet(10, 1), ZERO_SAMPLE, ZERO_SAMPLE]
+    cycles += [force_packet(10, 0), ZERO_SAMPLE] + [IDLE] * 24
+    outputs = run_cycles(model, cycles)
+    assert output_pairs(outputs) == [(5, 5), (5, 5), (10, 10), (10, 10), (5, 5)]
+
+    # The sample right behind the force leaves at edge 21 of the force
+    valid = [n for n, out in enumerate(outputs) if out.o_valid]
+    assert valid[2] - 2 == 21
+
+
+def test_force_from_idle_pipeline():
+    model = force_model()
+    outputs = run_cycles(model, [force_packet(6, 1), ZERO_SAMPLE, ZERO_SAMPLE, ZERO_SAMPLE] + [IDLE] * 22)
+    assert output_pairs(outputs) == [(6, 6)] * 3
+
+    # Edges counted from the force, which is edge 0
+    valid = [n for n, out in enumerate(outputs) if out.o_valid]
+    assert valid == [21, 22, 23]
+
+
+def test_forced_offsets_come_from_the_entry_even_if_infeasible():
+    model = force_model()
+    outputs = run_cycles(model, [force_packet(10, 1), ZERO_SAMPLE] + [IDLE] * 21)
+    beat = next(out for out in outputs if out.o_valid)
+    phase_a = (ZERO_PHASE + 100 + 70) % 4096
+    phase_b = (ZERO_PHASE + 300 + 110) % 4096
+    assert beat.o_phase_a == phase_a | (phase_a << 12)
+    assert beat.o_phase_b == phase_b | (phase_b << 12)
+    assert beat.o_level_a == 0b1010
+    assert beat.o_level_b == 0b1010
+
+
+def test_first_sample_after_release_is_scored_against_the_forced_pair():
+    # With large weights the prior pair decides; pair 6 is not the best error
+    cycles = [weight_packet(200, 200), force_packet(6, 1), ZERO_SAMPLE, force_packet(6, 0), ZERO_SAMPLE]
+    outputs = run_cycles(force_model(), cycles + [IDLE] * 22)
+    assert output_pairs(outputs) == [(6, 6), (6, 6)]
+
+    # Without a forced sample before it, c_prev is still pair 0
+    cycles = [weight_packet(200, 200), force_packet(6, 1), force_packet(6, 0), ZERO_SAMPLE]
+    outputs = run_cycles(force_model(), cycles + [IDLE] * 22)
+    assert output_pairs(outputs) == [(0, 0)]
+
+
+def test_force_on_status_bit():
+    model = force_model()
+    status = read_packet(scs.OP_STATUS_READ)
+    cycles = [status, force_packet(3, 1), status, IDLE, force_packet(3, 0), status]
+    cycles += [force_packet(4, 1, ignored=(1 << 55) - 1), status] + [IDLE] * 20
+    outputs = run_cycles(model, cycles)
+    assert responses(outputs) == [0x0000, 0x1000, 0x0000, 0x1000]
+
+
+@pytest.mark.parametrize("force_first", [True, False])
+def test_force_and_weight_write_in_consecutive_beats(force_first):
+    packets = [force_packet(6, 1), weight_packet(200, 200)]
+    if not force_first:
+        packets.reverse()
+    cycles = [ZERO_SAMPLE] + packets + [ZERO_SAMPLE]
+    cycles += [force_packet(6, 0), ZERO_SAMPLE, weight_packet(0, 0), ZERO_SAMPLE]
+    cycles += [read_packet(scs.OP_WEIGHT_READ)] + [IDLE] * 22
+    outputs = run_cycles(force_model(), cycles)
+
+    # Forced, then held on 6 by the weights, then free again
+    assert output_pairs(outputs) == [(5, 5), (6, 6), (6, 6), (5, 5)]
+    assert responses(outputs) == [0x0000]
+
+
+def test_weight_write_with_bit_16_stays_a_weight_write():
+    model = force_model()
+    cycles = [weight_packet(0x13, 0x20, ignored=1), ZERO_SAMPLE, read_packet(scs.OP_WEIGHT_READ)]
+    cycles += [read_packet(scs.OP_STATUS_READ)] + [IDLE] * 22
+    outputs = run_cycles(model, cycles)
+    assert responses(outputs) == [0x2013, 0x0000]
+
+    # The new weights move the choice from pair 5 to pair 0; a force would give 3
+    assert output_pairs(outputs) == [(0, 0)]
+
+
+def test_reset_clears_the_force():
+    model = force_model()
+    run_cycles(model, [weight_packet(200, 200), force_packet(6, 1)] + [ZERO_SAMPLE] * 30)
+
+    # A second force is in flight when the reset is taken, two edges after
+    # rst_n falls
+    cycles = [force_packet(9, 1), (0, 1, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0), IDLE, IDLE]
+    outputs = run_cycles(model, cycles)
+    assert [out.o_valid for out in outputs] == [1, 1, 1, 0, 0, 0, 0]
+
+    # Unforced from pair 0, weights 0
+    cycles = [read_packet(scs.OP_STATUS_READ), ZERO_SAMPLE] + [IDLE] * 22
+    outputs = run_cycles(model, cycles)
+    assert output_pairs(outputs) == [(5, 5)]
+    assert responses(outputs) == [scs.STATUS_MAPS_INVALID]
+
+
+def test_bist_clears_the_force():
+    model = force_model()
+    run_cycles(model, [force_packet(6, 1)] + [ZERO_SAMPLE] * 4)
+
+    # A force accepted at the start edge completes but is discarded
+    model.step(*force_packet(9, 1), bist_start=1)
+    outputs = run_cycles(model, [ZERO_SAMPLE, force_packet(6, 1), read_packet(scs.OP_STATUS_READ)] + [IDLE] * 40)
+    assert not any(out.o_valid for out in outputs)
+    assert responses(outputs) == []
+
+    # A force written before the start is cleared, seen by a status read
+    # accepted at the start edge, which answers during the run
+    model = force_model()
+    run_cycles(model, [force_packet(6, 1)] + [IDLE] * 20)
+    model.step(*read_packet(scs.OP_STATUS_READ), bist_start=1)
+    outputs = run_cycles(model, [IDLE] * 20)
+    assert responses(outputs) == [scs.STATUS_BIST_BUSY | scs.STATUS_MAPS_INVALID]
+
+    # After the run FORCE_ON is 0 and the sample is not forced to pair 6.
+    # The first beat after the last busy edge is accepted.
+    outputs = run_cycles(model, [IDLE] * (scs.BIST_BUSY_CYCLES - 20))
+    assert not any(out.o_valid or out.r_valid for out in outputs)
+    cycles = [read_packet(scs.OP_STATUS_READ), ZERO_SAMPLE] + [IDLE] * 22
+    outputs = run_cycles(model, cycles)
+    assert responses(outputs) == [scs.STATUS_BIST_DONE | scs.STATUS_MAPS_INVALID]
+    assert output_pairs(outputs) == [(0, 0)]
+
+
+def test_force_of_a_pair_that_is_not_a_candidate_does_nothing():
+    status = read_packet(scs.OP_STATUS_READ)
+
+    # Pair 3 is not a candidate at NPAIRS 13, 14 or 15
+    cycles = [force_packet(3, 1), status, ZERO_SAMPLE] + [IDLE] * 22
+    outputs = run_cycles(force_model(13), cycles)
+    assert output_pairs(outputs) == [(5, 5)]
+    assert responses(outputs) == [0x0000]
+
+    # Nor does it move a force that is on
+    cycles = [force_packet(6, 1), ZERO_SAMPLE, force_packet(3, 1), status, ZERO_SAMPLE] + [IDLE] * 22
+    outputs = run_cycles(force_model(13), cycles)
+    assert output_pairs(outputs) == [(6, 6), (6, 6)]
+    assert responses(outputs) == [scs.STATUS_FORCE_ON]
+
+    # At NPAIRS 16 the same force acts
+    cycles = [force_packet(3, 1), status, ZERO_SAMPLE] + [IDLE] * 22
+    outputs = run_cycles(force_model(16), cycles)
+    assert output_pairs(outputs) == [(3, 3)]
+    assert responses(outputs) == [scs.STATUS_FORCE_ON]
+
+
+@pytest.mark.parametrize("pair", [12, 0])
+def test_release_ends_the_force_whatever_its_pair(pair):
+    # At NPAIRS 13 pair 12 is not a candidate and pair 0 is
+    status = read_packet(scs.OP_STATUS_READ)
+    cycles = [force_packet(6, 1), ZERO_SAMPLE, status, force_packet(pair, 0, ignored=(1 << 55) - 1), status]
+    outputs = run_cycles(force_model(13), cycles + [ZERO_SAMPLE] + [IDLE] * 22)
+    assert output_pairs(outputs) == [(6, 6), (5, 5)]
+    assert responses(outputs) == [scs.STATUS_FORCE_ON, 0x0000]
+
+
+@pytest.mark.parametrize("level_force, idcode", [(True, 0x205C5001), (False, 0x105C5001)], ids=["1.1.1", "1.0"])
+def test_id_read_gives_the_version_of_the_release(level_force, idcode):
+    outputs = run_cycles(force_model(16, level_force), [read_packet(scs.OP_ID_READ)] + [IDLE] * 20)
+    assert responses(outputs) == [idcode & 0xFFFF, idcode >> 16]
+
+
+def test_model_idcode_matches_the_package():
+    text = scs.PKG_FILE.read_text()
+    assert f"IDCODE = 32'h{scs.IDCODE_LEVEL_FORCE >> 16:04X}_{scs.IDCODE_LEVEL_FORCE & 0xFFFF:04X};" in text
+
+
+def test_release_1_0_ignores_opcode_8():
+    model = force_model(16, level_force=False)
+    cycles = [force_packet(10, 1), read_packet(scs.OP_STATUS_READ), ZERO_SAMPLE] + [IDLE] * 22
+    outputs = run_cycles(model, cycles)
+    assert output_pairs(outputs) == [(5, 5)]
+    assert responses(outputs) == [0x0000]
+
+
+def test_checker_sees_a_wrong_forced_level(tmp_path):
+    words = gen.simulate(gen.run_force(16), 16)
+    good = tmp_path / "good.hex"
+    gen.write_hex(good, words, 16, "force", level_force=True)
+    assert check_vectors(good) == []
+    assert check_vectors(good, level_force=False) != []
+
+    # Flip expected o_level_a bit 0 on the first output beat of a forced sample
+    cycle = next(n for n, w in enumerate(words) if (w >> 124) & 1 and (w >> 116) & 15 == 0b1010)
+    words[cycle] ^= 1 << 116
+    bad = tmp_path / "bad.hex"
+    gen.write_hex(bad, words, 16, "force", level_force=True)
+    assert check_vectors(bad) == [cycle + 1]
