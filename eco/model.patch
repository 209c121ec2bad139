--- a/model/pimc_model.py
+++ b/model/pimc_model.py
@@ -29,6 +29,7 @@
 TAP_BASE = 0x40
 
 BCTRL_RESET = 0x400
+FULL_SCALE = (-32768, 32767)
 
 
 class WidthError(AssertionError):
@@ -72,6 +73,10 @@
     return ((i & 0xFFFF) << 16) | (q & 0xFFFF)
 
 
+def clipped(word):
+    return any(half in FULL_SCALE for half in unpack(word))
+
+
 def branch_address(branch, offset):
     return 0x100 * (branch + 1) + offset
 
@@ -133,6 +138,7 @@
         self.second = 0
         self.updates = 0
         self.adapt = 0
+        self.clip_skip = 0
         self.mu_shift = (BCTRL_RESET >> 8) & 15
         self.pending = collections.deque()
         self.scheduled = []
@@ -150,6 +156,7 @@
     def _apply(self, offset, data, refill):
         if offset == BCTRL:
             self.adapt = data & 1
+            self.clip_skip = (data >> 1) & 1
             self.mu_shift = (data >> 8) & 15
         elif offset == DELAY_IQ:
             self.delay_iq = data & 0x1FF
@@ -168,7 +175,7 @@
 
     def read(self, offset):
         if offset == BCTRL:
-            return (self.mu_shift << 8) | self.adapt
+            return (self.mu_shift << 8) | (self.clip_skip << 1) | self.adapt
         if offset == DELAY_IQ:
             return self.delay_iq
         if offset == DELAY_ENV:
@@ -264,7 +271,11 @@
             raise AssertionError(f"running power {self.power} against {direct} at period {n}")
 
         # update
-        if rx_valid:
+        # a clipped sample skipped by CLIP_SKIP is taken as one with rx_in_valid low
+        skipped = rx_valid and self.clip_skip and clipped(rx_word)
+        self.stats["clipped samples skipped"] += bool(skipped)
+        self.stats["clipped samples used"] += bool(rx_valid and not skipped and clipped(rx_word))
+        if rx_valid and not skipped:
             first = self.first
             second = self.first_span + self.second
             gate = self.adapt and all(self.valid_at(n - FIR_OFFSET - d) for d in range(self.taps))
@@ -414,6 +425,27 @@
     return energy_in, energy_first, energy_last, adaptive
 
 
+def _clip_equivalence(taps, seed, periods=1500):
+    rng = random.Random(seed)
+    skipping = Branch(taps)
+    reference = Branch(taps)
+    skipping.write(BCTRL, 3 | 2 << 8)
+    reference.write(BCTRL, 1 | 2 << 8)
+    for n in range(periods):
+        tx = _random_word(rng)
+        env = rng.randrange(4096)
+        rx = _random_word(rng)
+        rx_valid = int(rng.randrange(20) != 0)
+        seen = skipping.step(tx, 1, env, 1, rx, rx_valid)
+        expected = reference.step(tx, 1, env, 1, rx, int(rx_valid and not clipped(rx)))
+        if seen[0] != expected[0] or seen[1] != rx_valid:
+            raise AssertionError(f"taps {taps}: clipped sample skip differs from rx_in_valid low at period {n}")
+    state = [(b.weights, b.updates, b.first, b.second) for b in (skipping, reference)]
+    if state[0] != state[1]:
+        raise AssertionError(f"taps {taps}: clipped sample skip leaves other taps or counters than rx_in_valid low")
+    return skipping.stats["clipped samples skipped"], skipping.updates
+
+
 def self_test():
     for mantissa_power in range(0, 1 << 20, 97):
         exponent, table = reciprocal(mantissa_power)
@@ -439,6 +471,8 @@
         counts = [adaptive.stats[f"tap {k} updates"] for k in range(span)]
         if max(counts) - min(counts) > 1 or abs(counts[0] - expected[0]) > 1:
             raise AssertionError(f"taps {taps}: first-tap schedule uneven {counts}")
+        skipped, updates = _clip_equivalence(taps, 10 + taps)
+        print(f"taps {taps}: {skipped} clipped samples skipped as invalid ones, updates {updates}")
     for name in sorted(extremes):
         low, high = extremes[name]
         print(f"{name:24s} {low:>14d} {high:>14d}")
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -32,6 +32,7 @@
 PAUSES = (500, 1520)
 PAUSE_PERIODS = 100
 FROZEN = ((540, 600), (750, 800))
+CLIP_MARGIN = (8, 40)
 NEAR_STEP = 32
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -188,7 +189,7 @@
     depth = pm.FIR_OFFSET + branch.taps + 1
     return (
         branch.terms[-depth:], branch.hist_valid[-depth:], [list(w) for w in branch.weights], branch.power,
-        branch.first, branch.second, branch.updates, branch.adapt, branch.mu_shift, branch.delay_iq,
+        branch.first, branch.second, branch.updates, branch.adapt, branch.clip_skip, branch.mu_shift, branch.delay_iq,
         branch.delay_env, branch.refill, list(branch.pending), sorted(branch.scheduled), branch.clean,
     )
 
@@ -665,7 +666,127 @@
     return figures
 
 
+def with_half(word, half, code):
+    return (word & 0xFFFF) | code << 16 if half == 0 else (word & 0xFFFF0000) | code
+
+
+def clip_patterns(word):
+    singles = [with_half(word, half, code) for half in (0, 1) for code in (0x8000, 0x7FFF, 0x8001, 0x7FFE)]
+    doubles = [0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x7FFF8000, 0x80017FFE, 0x7FFE8001, 0x80008001, 0x7FFE7FFF]
+    return singles + doubles
+
+
+# each pattern takes six periods from start on, with its samples in the middle
+def place_clips(rng, rx, rx_valid, start, end, kinds):
+    n = start
+    for kind in kinds:
+        assert n + 6 <= end
+        middle = n + 2 + rng.randrange(2)
+        codes = clip_patterns(rx[middle])
+        if kind == "any":
+            rx[middle] = codes[rng.randrange(len(codes))]
+        elif kind == "clipped":
+            rx[middle] = rng.choice([word for word in codes if pm.clipped(word)])
+        elif kind == "pair":
+            rx[middle] = with_half(rx[middle], rng.randrange(2), rng.choice((0x8000, 0x7FFF)))
+            rx[middle + 1] = rng.choice((0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x7FFF8000))
+        elif kind == "invalid":
+            rx[middle] = with_half(rx[middle], rng.randrange(2), rng.choice((0x8000, 0x7FFF)))
+            rx_valid[middle] = 0
+        elif kind == "after gap":
+            rx_valid[middle - 1] = 0
+            rx[middle] = with_half(rx[middle], rng.randrange(2), rng.choice((0x8000, 0x7FFF)))
+        else:
+            rx[middle] = with_half(rx[middle], *kind)
+        n += 6
+
+
+def clip(taps):
+    scenario = Scenario("clip", 8, 720, taps, (
+        "Clipped receive samples, with a half at -32768 or +32767, among normal ones and next to samples one "
+        "code inside full scale, which are not clipped. Every code appears in each half alone and in both "
+        "halves together, two clipped samples follow each other, and clipped values also come with rx_in_valid "
+        "low. Branch 0 adapts with CLIP_SKIP set, clears it mid-stream and sets it again. Branch 1 adapts "
+        "with CLIP_SKIP clear, sets it and clears it. Branch 2 sets and clears CLIP_SKIP while frozen, where "
+        "it moves only the update schedule, and then starts adapting with it set in a receive pause. Branch 3 "
+        "leaves BCTRL at its reset value, so that clipped samples advance the schedule as in release 1.1, and "
+        "starts adapting in a receive pause. No clipped sample with rx_in_valid high lies within "
+        f"{CLIP_MARGIN[0]} periods before or {CLIP_MARGIN[1]} periods after a write of BCTRL to its branch, so no "
+        "output depends on where the write lands. The bench first cuts the stream with a core reset ahead of these "
+        "writes, while branch 3 holds CLIP_SKIP from a write of its own, and then replays it from the reset values."
+    ))
+    rng = random.Random(scenario.seed)
+    length = scenario.length
+    ones = [1] * length
+    delays = [(3, 2 << 8 | 0x40), (7, 6 << 8 | 0x9A), (0, 0x20), (12, 11 << 8 | 0xC8)]
+    setup_control = [2 << 8 | 3, 3 << 8 | 1, 2 << 8, None]
+    single_codes = [(half, code) for half in (0, 1) for code in (0x8000, 0x7FFF, 0x8001, 0x7FFE)]
+    mixed = ["any"] * 4 + ["pair", "invalid", "after gap"]
+    plans = [
+        [(40, 230, single_codes + mixed * 2), (300, 430, mixed + ["any"] * 10), (490, 715, mixed * 5)],
+        [(40, 290, single_codes + mixed * 3), (350, 470, mixed * 2 + ["any"] * 6), (530, 715, mixed * 4)],
+        [(40, 200, mixed * 3), (270, 300, ["clipped"] * 5), (390, 420, ["clipped"] * 4), (580, 715, mixed * 3)],
+        [(40, 70, ["clipped"] * 5), (100, 370, mixed * 4 + ["any"] * 3), (450, 715, mixed * 5)],
+    ]
+    writes = [
+        (220, 2, 2 << 8 | 2), (260, 0, 2 << 8 | 1), (300, 1, 3 << 8 | 3), (340, 2, 2 << 8), (400, 3, 1 << 8 | 1),
+        (440, 0, 2 << 8 | 3), (480, 1, 3 << 8 | 1), (520, 2, 2 << 8 | 3),
+    ]
+    pauses = {2: (500, 560), 3: (380, 440)}
+
+    for b, (delay_iq, delay_env) in enumerate(delays):
+        tx = transmit(rng, length, 31000)
+        env = envelope(tx, 1000)
+        weights = true_taps(rng, taps, (1 << 25, 1 << 23, 1 << 25))
+        estimates = intermodulation(taps, weights, delay_iq, delay_env, list(zip(tx, ones, env, ones)))
+        rx = receive(rng, estimates, 16)
+        assert not any(pm.clipped(word) for word in rx), f"clip: branch {b} receives a clipped sample of its own"
+        rx_valid = [int(not (b in pauses and pauses[b][0] <= n < pauses[b][1])) for n in range(length)]
+        for start, end, kinds in plans[b]:
+            place_clips(rng, rx, rx_valid, start, end, kinds)
+        for when, branch, _ in writes:
+            if branch == b:
+                window = range(when - CLIP_MARGIN[0], when + CLIP_MARGIN[1] + 1)
+                assert not any(rx_valid[n] and pm.clipped(rx[n]) for n in window), f"clip: branch {b} write at {when}"
+        scenario.stream(b, tx, ones, env, ones, rx, rx_valid)
+        scenario.write(b, pm.DELAY_IQ, delay_iq)
+        scenario.write(b, pm.DELAY_ENV, delay_env)
+        if setup_control[b] is not None:
+            scenario.write(b, pm.BCTRL, 0xFFFFF0FC | setup_control[b])
+        if b >= 2:
+            for k, (wi, wq) in enumerate(weights):
+                scenario.write(b, pm.tap_offset(k, 0), (wi // 2) & 0xFFFFFFF)
+                scenario.write(b, pm.tap_offset(k, 1), (wq // 2) & 0xFFFFFFF)
+        scenario.read(b, pm.BCTRL, SETUP)
+    for when, b, data in writes:
+        scenario.write(b, pm.BCTRL, data, when)
+    for b in range(pm.BRANCHES):
+        scenario.read_branch(b)
+    return scenario
+
+
+def clip_figures(scenario, model):
+    unchecked = sum(check.count(0) for check in scenario.checks)
+    if unchecked:
+        raise AssertionError(f"clip: {unchecked} outputs depend on where a write lands")
+    figures = []
+    for b, branch in enumerate(model.branches):
+        stream = scenario.streams[b]
+        invalid = sum(not entry[5] and pm.clipped(entry[4]) for entry in stream)
+        figures.append(
+            f"branch {b}: clipped samples skipped {branch.stats['clipped samples skipped']}, "
+            f"used {branch.stats['clipped samples used']}, with rx_in_valid low {invalid}"
+        )
+    return figures
+
+
 def reaches(name, branches):
+    if name == "clip":
+        return (
+            all(branch.updates and branch.stats["clipped samples used"] for branch in branches)
+            and all(branches[b].stats["clipped samples skipped"] for b in (0, 1, 2))
+            and not branches[3].stats["clipped samples skipped"]
+        )
     if name == "saturation":
         return (
             all(branches[b].stats["estimate saturated"] for b in (0, 1, 3))
@@ -704,12 +825,16 @@
     figures = workload_figures(scenario, model, outputs, control, history_fill)
     write_files(scenario, model, outputs, control, arguments.out, figures)
 
-    for build in (gaps, saturation, delay, tap_writes, short, rounding):
+    for build in (gaps, saturation, delay, tap_writes, short, rounding, clip):
         scenario = build(taps)
         model, outputs, control = run(scenario)
         if not reaches(scenario.name, model.branches):
             raise AssertionError(f"{scenario.name}: the scenario misses what it is meant to reach")
-        figures = rounding_figures(scenario, model) if scenario.name == "rounding" else []
+        figures = []
+        if scenario.name == "rounding":
+            figures = rounding_figures(scenario, model)
+        if scenario.name == "clip":
+            figures = clip_figures(scenario, model)
         write_files(scenario, model, outputs, control, arguments.out, figures)
 
     for name in sorted(pm.extremes):
