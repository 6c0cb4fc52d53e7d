diff -ruN a/model/canceller.py b/model/canceller.py
--- a/model/canceller.py	2026-12-26 12:57:21.738031383 +0000
+++ b/model/canceller.py	2026-12-26 13:11:19.440774231 +0000
@@ -18,6 +18,10 @@
 TAG_DEPTH = 2
 CONTROL_RESET = 0x02
 
+# Parts of a sample clamped by sat12 at the subtract
+CLAMP_I = 1
+CLAMP_Q = 2
+
 
 def saturate(value, low, high):
     return low if value < low else high if value > high else value
@@ -122,11 +126,13 @@
         self.partial = np.zeros((self.bank.taps, 2), dtype=np.int64)
         self.strobe_count = 0
         self.accepted = 0
+        self.clamps = []
 
     def run(self, main_i, main_q, strobes, leak=None):
         """Run a chunk. leak is the front end's echo of c, or None for rx = main.
 
-        Returns rx_i, rx_q, c_i, c_q (lists) and the local indices of swaps.
+        Returns rx_i, rx_q, c_i, c_q (lists) and the local indices of swaps. The parts
+        that sat12 clamped in each sample (CLAMP_I, CLAMP_Q) are left in self.clamps.
         """
         taps = self.bank.taps
         length = len(main_i)
@@ -137,6 +143,7 @@
         pending = np.zeros((length + taps + 1, 2), dtype=np.int64)
         pending[:taps] = self.partial
         rx_i, rx_q, c_i, c_q = [], [], [], []
+        clamps = self.clamps = []
         swaps = []
         tables = self.bank.tables if self.bank.valid else None
         if leak is not None:
@@ -169,12 +176,20 @@
             out_i = value >> 3
             if (value & 7) > 4 or ((value & 7) == 4 and out_i & 1):
                 out_i += 1
-            out_i = -2048 if out_i < -2048 else 2047 if out_i > 2047 else out_i
             value = 8 * received_q - estimate_q
             out_q = value >> 3
             if (value & 7) > 4 or ((value & 7) == 4 and out_q & 1):
                 out_q += 1
-            out_q = -2048 if out_q < -2048 else 2047 if out_q > 2047 else out_q
+
+            # saturate, noting the clamped parts
+            parts = 0
+            if not -2048 <= out_i <= 2047:
+                parts |= CLAMP_I
+                out_i = -2048 if out_i < -2048 else 2047
+            if not -2048 <= out_q <= 2047:
+                parts |= CLAMP_Q
+                out_q = -2048 if out_q < -2048 else 2047
+            clamps.append(parts)
             c_i.append(out_i)
             c_q.append(out_q)
             if leak is not None:
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-26 12:57:21.738097878 +0000
+++ b/model/make_cases.py	2026-12-26 13:11:19.439535479 +0000
@@ -11,6 +11,7 @@
 
 import numpy as np  # noqa: E402
 
+from model.canceller import CLAMP_I, CLAMP_Q, broadcast, round_half_even, saturate  # noqa: E402
 from model.phase_reference import PHASES  # noqa: E402
 from model.repeater import Repeater  # noqa: E402
 from model.signal import DabSignal, EchoPath  # noqa: E402
@@ -56,6 +57,43 @@
 HALF_BAND_RAIL = (-2048, 0, 2047, 2047, 2047, 0, -2048)
 HALF_BAND_STARTS = (20, 41)
 
+# The clip case swaps in tap 0 alone, real and negative, at strobe 4. S/8 of each part
+# is then about half of that part's previous cancelled sample, so the bench can clamp I
+# and Q one at a time with received samples inside 12 bits.
+CLIP_TAP = -1000
+
+# Symbol 3 of the clip case ends at strobe 4, after the tap set has loaded
+CLIP_SHORT = 2200
+
+# Zero samples after strobe 4, which take the clip section past the bench's SWAPS poll
+CLIP_SETTLE = 120
+
+# Zero samples at the end, as in every case
+CLIP_TAIL = 16
+
+# A clamp at the 12-bit rail needs the previous cancelled sample of that part at about
+# this level and of the same sign, because the received sample cannot go past the rail.
+CLIP_PREPARE = 1500
+
+BOTH = CLAMP_I | CLAMP_Q
+
+# Clamp groups of the clip run, in its order: singles, bursts of 12 of I, Q and both,
+# 32 singles for the clearing write and a mixed burst for rst_n
+CLIP_SWEEP_FIRST = 6
+CLIP_SWEEP = 32
+CLIP_GROUPS = ([CLAMP_I], [CLAMP_Q], [BOTH], [CLAMP_I] * 12, [CLAMP_Q] * 12, [BOTH] * 12,
+               *([[CLAMP_I], [CLAMP_Q], [BOTH]] * CLIP_SWEEP)[:CLIP_SWEEP], [CLAMP_I, CLAMP_Q, BOTH] * 4)
+
+# Samples without a clamp ahead of each group, for the bench's register accesses
+CLIP_GAP = 16
+CLIP_SWEEP_GAP = 10
+
+# Rounded differences at the rails, in eighths of an LSB (8r - S), for the samples ahead
+# of the first clamp and for the three singles. Ties round to even, so 2047.5 clamps
+# and -2048.5 does not.
+CLIP_EDGES = ((8 * 2047 + 3, -8 * 2048 - 4), (8 * 2046 + 4, -8 * 2048 - 3), (8 * 2047, -8 * 2048))
+CLIP_SINGLES = ((8 * 2047 + 4, None), (None, -8 * 2048 - 5), (8 * 2048, -8 * 2049 - 4))
+
 
 def mid_symbol(signal, ordinal):
     return int(signal.strobe_index[ordinal - 1]) + MID_SYMBOL
@@ -206,6 +244,145 @@
     return Repeater(signal, lanes, leak=EchoPath(), writes=writes), writes
 
 
+def clip_plan():
+    """Per sample and part: ('quiet',), ('prepare', sign), ('clamp', sign, extra) or ('exact', value)."""
+    quiet = ("quiet",)
+    plan = [[quiet, quiet] for _ in range(CLIP_GAP)]
+
+    # rail values that must not clamp, each behind its own prepared sample
+    for edge in CLIP_EDGES:
+        plan.append([("prepare", 1), ("prepare", -1)])
+        plan.append([("exact", edge[0]), ("exact", edge[1])])
+
+    for number, group in enumerate(CLIP_GROUPS):
+        gap = CLIP_SWEEP_GAP if CLIP_SWEEP_FIRST <= number < CLIP_SWEEP_FIRST + CLIP_SWEEP else CLIP_GAP
+        plan += [[quiet, quiet] for _ in range(gap - 1)]
+        signs = [1 if (number + part) % 2 == 0 else -1 for part in (0, 1)]
+        if number < len(CLIP_SINGLES):
+            signs = [signs[part] if value is None else 1 if value > 0 else -1
+                     for part, value in enumerate(CLIP_SINGLES[number])]
+        plan.append([("prepare", signs[part]) if group[0] >> part & 1 else quiet for part in (0, 1)])
+        for position, parts in enumerate(group):
+            sample = []
+            for part in (0, 1):
+                if number < len(CLIP_SINGLES) and CLIP_SINGLES[number][part] is not None:
+                    sample.append(("exact", CLIP_SINGLES[number][part]))
+                elif parts >> part & 1:
+                    sample.append(("clamp", signs[part], (97 * position) % 500))
+                elif position + 1 < len(group) and group[position + 1] >> part & 1:
+                    sample.append(("prepare", signs[part]))
+                else:
+                    sample.append(quiet)
+            plan.append(sample)
+    plan += [[quiet, quiet] for _ in range(CLIP_GAP)]
+    return plan
+
+
+def clip_estimate(previous):
+    return (CLIP_TAP * broadcast(previous)) >> 6
+
+
+def clip_received(plan, rng):
+    """Received samples that give the planned differences behind tap 0 alone."""
+    received = np.zeros((len(plan), 2), dtype=np.int64)
+    expected = np.zeros((len(plan), 2), dtype=np.int64)
+    previous = [0, 0]
+    for index, sample in enumerate(plan):
+        for part, spec in enumerate(sample):
+            estimate = clip_estimate(previous[part])
+            following = plan[index + 1][part] if index + 1 < len(plan) else ("quiet",)
+
+            # pick the difference, or the exact value in eighths
+            if spec[0] == "exact":
+                value = spec[1]
+            elif spec[0] == "prepare":
+                difference = spec[1] * CLIP_PREPARE
+                if following[0] == "exact":
+                    # Set the fraction of the next estimate so that the exact value can be reached
+                    while (clip_estimate(difference) + following[1]) % 8:
+                        difference += spec[1]
+                value = None
+            elif spec[0] == "clamp":
+                difference = spec[1] * (2048 + spec[2]) - (1 if spec[1] < 0 else 0)
+                value = None
+            else:
+                difference = int(rng.integers(-600, 601))
+                value = None
+
+            # solve for the received sample
+            if value is not None:
+                if (value + estimate) % 8:
+                    raise RuntimeError(f"clip sample {index}: no received value gives {value} / 8")
+                level = (value + estimate) // 8
+            else:
+                level = (8 * difference + estimate) // 8
+                while round_half_even(8 * level - estimate, 3) < difference:
+                    level += 1
+                while round_half_even(8 * level - estimate, 3) > difference:
+                    level -= 1
+            if not -2048 <= level <= 2047:
+                raise RuntimeError(f"clip sample {index}: received value {level} is outside 12 bits")
+            received[index, part] = level
+            expected[index, part] = saturate(round_half_even(8 * level - estimate, 3), -2048, 2047)
+            previous[part] = int(expected[index, part])
+    return received, expected
+
+
+def clip_taps(number, values):
+    taps = np.zeros_like(values)
+    taps[0] = (CLIP_TAP, 0)
+    return taps
+
+
+def clip(lanes):
+    signal = DabSignal(["reference", "data", "data"], seed=18, tail=0, last=CLIP_SHORT)
+
+    # append symbol 4 with the clip section
+    plan = clip_plan()
+    received, expected = clip_received(plan, np.random.default_rng(18))
+    start = len(signal.main_i) + CLIP_SETTLE
+    size = CLIP_SETTLE + len(plan) + CLIP_TAIL
+    main_i = np.zeros(size, dtype=np.int64)
+    main_q = np.zeros(size, dtype=np.int64)
+    main_i[CLIP_SETTLE:CLIP_SETTLE + len(plan)] = received[:, 0]
+    main_q[CLIP_SETTLE:CLIP_SETTLE + len(plan)] = received[:, 1]
+    strobes = np.zeros(size, dtype=bool)
+    strobes[0] = True
+    signal.main_i = np.concatenate([signal.main_i, main_i])
+    signal.main_q = np.concatenate([signal.main_q, main_q])
+    signal.strobes = np.concatenate([signal.strobes, strobes])
+    signal.references = np.concatenate([signal.references, np.zeros(size, dtype=bool)])
+    signal.strobe_index = np.flatnonzero(signal.strobes)
+    repeater = Repeater(signal, lanes, set_hook=clip_taps)
+    repeater.clip_check = (start, expected, plan)
+    return repeater, []
+
+
+def check_clip(repeater):
+    """The model must cancel the clip section as planned and clamp exactly the planned parts."""
+    start, expected, plan = repeater.clip_check
+    end = start + len(plan)
+    if [record["effect"] for record in repeater.sets] != [4]:
+        raise RuntimeError("clip: the directed tap set does not swap at strobe 4")
+    cancelled = np.stack([repeater.tx_i[start:end], repeater.tx_q[start:end]], axis=1)
+    if not np.array_equal(cancelled, expected):
+        raise RuntimeError("clip: the model does not cancel the clip section as planned")
+    planned = [sum(1 << part for part in (0, 1) if sample[part][0] == "clamp"
+                   or (sample[part][0] == "exact" and not -2048 <= round_half_even(sample[part][1], 3) <= 2047))
+               for sample in plan]
+    clamps = repeater.clamps
+    if clamps[start:end] != planned or any(clamps[:start]) or any(clamps[end:]):
+        raise RuntimeError("clip: the model clamps other parts than planned")
+    groups = []
+    for index, parts in enumerate(clamps):
+        if parts and (index == 0 or not clamps[index - 1]):
+            groups.append([])
+        if parts:
+            groups[-1].append(parts)
+    if groups != [list(group) for group in CLIP_GROUPS]:
+        raise RuntimeError("clip: the clamp groups differ from CLIP_GROUPS")
+
+
 CASES = {
     "short": short,
     "workload": workload,
@@ -214,6 +391,11 @@
     "carriers": carriers,
     "overrun": overrun,
     "freeze_first": freeze_first,
+    "clip": clip,
+}
+
+CHECKS = {
+    "clip": check_clip,
 }
 
 
@@ -262,8 +444,11 @@
         origins.append(f"{record['origin']:08x}")
     events = [f"{word:08x}" for write in writes for word in write]
 
+    # clamped samples, with the parts in bits 29:28
+    clip = [f"{parts << 28 | index:08x}" for index, parts in enumerate(repeater.clamps) if parts]
+
     counts = [len(rx), len(tx), len(symbol), len(carrier), len(groups), len(estimate),
-              len(repeater.sets), len(writes)]
+              len(repeater.sets), len(writes), len(clip)]
     write_file(folder, "counts.hex", [f"{count:08x}" for count in counts])
     write_file(folder, "rx.hex", rx)
     write_file(folder, "tx.hex", tx)
@@ -275,6 +460,7 @@
     write_file(folder, "tap_sets.hex", sets)
     write_file(folder, "tap_origin.hex", origins)
     write_file(folder, "events.hex", events)
+    write_file(folder, "clip.hex", clip)
     return counts
 
 
@@ -289,12 +475,14 @@
         began = time.time()
         repeater, writes = CASES[name](options.lanes)
         repeater.run()
+        if name in CHECKS:
+            CHECKS[name](repeater)
         counts = write_case(os.path.join(options.out, name), repeater, writes)
         effects = [(record["origin"], record["effect"]) for record in repeater.sets]
         print(f"{name}: {counts[0]} rx, {len(repeater.readouts)} readouts, "
               f"{len(repeater.streams)} estimate streams, tap sets (origin, swap) {effects}, "
-              f"events {[kind for _, kind in repeater.events]}, {time.time() - began:.1f} s",
-              flush=True)
+              f"events {[kind for _, kind in repeater.events]}, {counts[8]} clamped samples, "
+              f"{time.time() - began:.1f} s", flush=True)
 
 
 if __name__ == "__main__":
diff -ruN a/model/repeater.py b/model/repeater.py
--- a/model/repeater.py	2026-12-26 12:57:21.738208305 +0000
+++ b/model/repeater.py	2026-12-26 12:59:55.912872273 +0000
@@ -41,6 +41,7 @@
         self.last_ordinal = len(signal.strobe_index) if last_ordinal is None else last_ordinal
 
         self.rx_i, self.rx_q, self.tx_i, self.tx_q = [], [], [], []
+        self.clamps = []
         self.readouts = []
         self.groups = []
         self.streams = []
@@ -83,6 +84,7 @@
             self.rx_q += rx_q
             self.tx_i += c_i
             self.tx_q += c_q
+            self.clamps += block.path.clamps
             ordinal = int(ordinals[start])
             self.taps_during[ordinal] = block.bank.in_use()
             for local in swaps:
