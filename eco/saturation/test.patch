diff --git a/design.json b/design.json
index cc2ec98..35a72c1 100644
--- a/design.json
+++ b/design.json
@@ -72,7 +72,9 @@
       "+test=reset_core",
       "+test=reset_ring",
       "+test=reset_min",
-      "+test=ring"
+      "+test=ring",
+      "+test=saturation",
+      "+test=saturation_reset"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index baed168..cfb6743 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,6 +1,8 @@
 #!/usr/bin/env python3
 """Stowe-SCR bench case generator"""
 
+import cmath
+import math
 import random
 import re
 import sys
@@ -35,17 +37,28 @@ EXEC_LAST = 90
 ACCESS = 110
 SLACK = 16
 
+# The bench measures the delay from a ring clock aligned to a core cycle to
+# the execute cycle, and then sends a frame to execute in an exact cycle.
+# It needs the ring free EXACT_LEAD cycles before that cycle.
+CALIBRATE_PERIODS = 24
+EXACT_LEAD = 120
+RING_RESET_SPAN = 40
+
 # Ring frame fields
 READ = 0x00
 WRITE = 0x40
 KIND_ACCESS = 0
 KIND_RING_RESET = 1
 KIND_CUT = 2
+KIND_CALIBRATE = 3
+KIND_EXACT = 4
+KIND_CLEAR_SHOWN = 5
 KIND_END = 15
 
 ENABLE = 0x0001
 COMMIT = 0x0002
 STATUS = 0x0003
+SATURATION = 0x0004
 POINTS = 0x0000
 
 
@@ -88,6 +101,7 @@ class Segment:
         self.end = None
         self.reset_after = 0
         self.reset_length = 0
+        self.saturation_ops = []
 
     # Ring frames
 
@@ -121,6 +135,99 @@ class Segment:
     def wait_until(self, cycle):
         self.hold = cycle
 
+    # SATURATION accesses, whose expected data come from the model's events
+
+    def saturation_op(self, what, data, window, op):
+        op.update(saturation=what, window=window)
+        self.saturation_ops.append((op, data))
+
+    def saturation_read(self, at, mask=0xFFFF, codes=(0,)):
+        # Fill the read's data field, which must clear nothing
+        self.frame(READ, SATURATION, 0xFFFF, 0, codes, mask=mask, at=at)
+        self.saturation_op("read", 0, (at + EXEC_FIRST, at + SLACK + EXEC_LAST), self.ops[-1])
+
+    def saturation_clear(self, data, at):
+        self.frame(WRITE, SATURATION, data, data, at=at)
+        self.saturation_op("clear", data, (at + EXEC_FIRST, at + SLACK + EXEC_LAST), self.ops[-1])
+
+    def saturation_exact(self, header, data, cycle):
+        """A SATURATION access that the core executes in the given cycle."""
+        self.frame(header, SATURATION, data, data, at=cycle - EXACT_LEAD, kind=KIND_EXACT,
+                   duration=EXACT_LEAD + ACCESS)
+        op = self.ops[-1]
+        op.update(not_before=cycle, slack=0)
+        self.saturation_op("read" if header == READ else "clear", data, (cycle, cycle), op)
+
+    def saturation_after_ring_reset(self, at, edges, mask=0xFFFF):
+        """A ring reset, then a SATURATION read in the first cycle the node takes a frame."""
+        self.frame(0, 0, 0, 0, codes=(), kind=KIND_RING_RESET, param=edges, at=at,
+                   duration=RING_RESET_SPAN + edges * RING_CYCLE)
+        first = at + (edges + 2) * RING_CYCLE
+        self.frame(READ, SATURATION, 0xFFFF, 0, mask=mask, at=None, duration=ACCESS)
+        self.saturation_op("read", 0, (int(first) + EXEC_FIRST, at + SLACK + RING_RESET_SPAN + int(
+            edges * RING_CYCLE) + EXEC_LAST), self.ops[-1])
+
+    def saturation_dropped_clear(self, data, at, after_bytes):
+        """A SATURATION write whose response a ring reset drops; the core may or may not execute it."""
+        self.frame(WRITE, SATURATION, data, 0, codes=(), kind=KIND_RING_RESET, param=(after_bytes << 4) | 3,
+                   at=at, duration=RING_RESET_SPAN + 8 * RING_CYCLE)
+        self.saturation_op("maybe", data, (at + EXEC_FIRST, at + SLACK + EXEC_LAST), self.ops[-1])
+
+    def saturation_clear_shown(self, at):
+        """Clear exactly the flags that the last SATURATION read returned."""
+        self.frame(WRITE, SATURATION, 0, 0, at=at, kind=KIND_CLEAR_SHOWN)
+        self.saturation_op("shown", 0, (at + EXEC_FIRST, at + SLACK + EXEC_LAST), self.ops[-1])
+
+    def calibrate(self, at):
+        """Let the bench measure the ring-to-core delay on the map copy edge."""
+        commits = [c for c, what, _ in self.map_events if what == "commit"]
+        if not commits or any(what == "write" and c > max(commits) for c, what, _ in self.map_events):
+            raise ScheduleError("calibration needs the shadow map equal to the active map")
+        self.frame(0, COMMIT, 0, 0, codes=(), at=at, kind=KIND_CALIBRATE,
+                   duration=CALIBRATE_PERIODS * PERIOD)
+
+    def resolve_saturation(self, events):
+        """Fill in the expected data of every SATURATION access from the model's events."""
+        cleared = [(0, 0)] * 8
+        shown = None
+        shown_window = None
+        for op, data in self.saturation_ops:
+            first, last = op["window"]
+            what = op["saturation"]
+            if what == "read":
+                value = 0
+                unknown = 0
+                for bit in range(8):
+                    times = [c for c, b in events if b == bit]
+                    clear_first, clear_last = cleared[bit]
+                    surely = any(clear_last <= c < first for c in times)
+                    maybe = any(clear_first <= c < last for c in times)
+                    if surely:
+                        value |= 1 << bit
+                    elif maybe:
+                        unknown |= 1 << bit
+                if unknown & op["mask"]:
+                    raise ScheduleError(f"SATURATION read at {first} to {last} is ambiguous in bits {unknown:02x}")
+                op["expect"] = value
+                shown = value | unknown
+                shown_window = first
+            elif what == "shown":
+                if shown is None:
+                    raise ScheduleError("SATURATION clear of the shown flags without a read")
+                if any(shown_window <= c < last for c, _ in events):
+                    raise ScheduleError(f"an event between the SATURATION read at {shown_window} and its clear")
+                for bit in range(8):
+                    cleared[bit] = (first, last)
+            else:
+                for bit in range(8):
+                    if (data >> bit) & 1:
+                        clear_first, clear_last = cleared[bit]
+                        if what == "maybe":
+                            # Unknown whether the core executed it: keep the earlier clear as the earliest
+                            cleared[bit] = (clear_first, last)
+                        else:
+                            cleared[bit] = (first, last)
+
     # Registers with effects on the datapath
 
     def write_enable(self, value, at):
@@ -227,6 +334,7 @@ class Case:
         self.name = name
         self.random = random.Random(seed)
         self.segments = []
+        self.labels = []
 
     def segment(self, gains=None):
         segment = Segment(gains)
@@ -244,6 +352,8 @@ class Case:
             tail = 1 if segment.reset_after else 0
             tx = segment.expected(segment.end, tail)
             segment.tx = tx
+            if segment.saturation_ops:
+                segment.resolve_saturation(segment.result.saturation)
             lines.append(f"{segment.end:06x}{segment.reset_after:02x}{segment.reset_length:02x}000000")
             write_hex(folder / f"s{index}_ring.hex", [ring_line(op) for op in segment.ops]
                       + [ring_line(dict(not_before=0, slack=0, kind=KIND_END, codes=(), header=0,
@@ -258,6 +368,8 @@ class Case:
             summary.append(f"segment {index}: {segment.end} cycles, {len(segment.ops)} frames, {counts}")
         lines.append("ffffff0000000000")
         write_hex(folder / "case.hex", lines)
+        if self.labels:
+            (folder / "checks.txt").write_text("".join(f"{label}\n" for label in self.labels))
         (folder / "README").write_text(f"Generated by {COMMAND} {self.name}\n")
         for line in summary:
             print(f"gen_cases: {self.name}: {line}", flush=True)
@@ -709,6 +821,325 @@ def case_after_reset():
     return case
 
 
+# Saturation cases
+
+SATURATION_GAIN = 2400
+CLAMP_GAIN = 4095
+PULSE_AMPLITUDE = 230
+TONE_AMPLITUDE = 127
+READ_AT = 60
+WRITE_AT = 170
+
+# Gain clamp bin of each transmit beam, each fed by its own receive beam
+CLAMP_BINS = (8, 17, 34, N - 1)
+
+# Sign and part of each beam's clamp: +I, -I, +Q, -Q
+CLAMP_SIGNS = (1, -1, 1j, -1j)
+
+# Output clamp index of each beam: the first kept one, an odd one, an even one, the last
+CLAMP_SAMPLES = (N // 4, N // 2 + 5, N - 14, N - 1)
+
+
+def saturation_route(j):
+    """Slot j of every transmit beam takes receive beam j mod 4, slot j / 4."""
+    return 1, j % 4, j // 4
+
+
+def clamp_source(t):
+    k = CLAMP_BINS[t]
+    _, r, slot = saturation_route(k // 8)
+    return r, 8 * slot + k % 8
+
+
+def block_from_bins(bins, label):
+    block = []
+    for n in range(N):
+        value = sum(x * cmath.exp(2j * math.pi * b * n / N) for b, x in bins.items()) / N
+        i_part, q_part = round(value.real), round(value.imag)
+        if max(abs(i_part), abs(q_part)) > 127:
+            raise ScheduleError(f"{label}: receive block exceeds 8 bits")
+        block.append((i_part, q_part))
+    return block
+
+
+def tone_bins(t, amplitude):
+    r, b = clamp_source(t)
+    return r, {b: amplitude * N * CLAMP_SIGNS[t]}
+
+
+def pulse_bins(sample, sign):
+    """Receive bins that give one transmit sample of size PULSE_AMPLITUDE * gain through every slot."""
+    bins = [{} for _ in range(4)]
+    for j in range(SLOTS):
+        _, r, slot = saturation_route(j)
+        for i in range(8):
+            k = 8 * j + i
+            bins[r][8 * slot + i] = PULSE_AMPLITUDE * sign * cmath.exp(-2j * math.pi * k * sample / N)
+    return bins
+
+
+def tone_blocks(t):
+    r, bins = tone_bins(t, TONE_AMPLITUDE)
+    return {r: block_from_bins(bins, f"tx{t} clamp tone")}
+
+
+def pulse_blocks(sample, sign, label):
+    return {r: block_from_bins(bins, label) for r, bins in enumerate(pulse_bins(sample, sign))}
+
+
+def all_flag_blocks():
+    """A pulse on every transmit beam, with each clamp bin raised in phase far enough to clamp."""
+    sample = CLAMP_SAMPLES[0]
+    bins = pulse_bins(sample, 1)
+    for t in range(4):
+        r, b = clamp_source(t)
+        bins[r][b] = 2900 * cmath.exp(-2j * math.pi * CLAMP_BINS[t] * sample / N)
+    return {r: block_from_bins(beam, "every flag") for r, beam in enumerate(bins)}
+
+
+def saturation_setup(seg):
+    for t in range(4):
+        for j in range(SLOTS):
+            seg.write_map(t, j, *saturation_route(j))
+    for t in range(4):
+        for k in range(N):
+            seg.write_gain(t, k, CLAMP_GAIN if k == CLAMP_BINS[t] else SATURATION_GAIN)
+    commit = period_at(seg.clock + 50, 100)
+    seg.commit(commit)
+    return commit // PERIOD + 1
+
+
+def load_blocks(seg, period, blocks, tx_mask):
+    """Enable the beams, load one block into each receive beam, and return the first period whose
+    SATURATION read sees the events of the first inverse blocks."""
+    rx_mask = sum(1 << r for r in blocks)
+    at = period * PERIOD + WRITE_AT
+    seg.write_enable((tx_mask << 4) | rx_mask, at)
+    start = at + EXEC_LAST + 20
+    for r, block in blocks.items():
+        seg.stream(r, start + r, N, lambda i, block=block: block[i])
+    return (start + FRAME * N + FRAME) // PERIOD + 2
+
+
+def stop_beams(seg, period, tx_mask=0):
+    seg.write_enable(tx_mask << 4, period * PERIOD + WRITE_AT)
+
+
+def flag_phase(seg, period, blocks, t, bit, checks):
+    """One flag from its own event: read it, keep it through writes of 0, clear it with every beam off."""
+    p = load_blocks(seg, period, blocks, 1 << t)
+    others = 0xFF & ~(1 << bit)
+    seg.saturation_read(p * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} alone"))
+    seg.saturation_clear(0x0000, p * PERIOD + WRITE_AT)
+    seg.saturation_read((p + 1) * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} after a write of 0"))
+    seg.saturation_clear(0xFF00 | others, (p + 1) * PERIOD + WRITE_AT)
+    seg.saturation_read((p + 2) * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} after clearing every other bit"))
+    stop_beams(seg, p + 2)
+    seg.saturation_read((p + 3) * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} after every beam stopped"))
+    seg.saturation_read((p + 3) * PERIOD + WRITE_AT)
+    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} after a read with every data bit set"))
+    seg.saturation_clear(1 << bit, (p + 4) * PERIOD + READ_AT)
+    seg.saturation_read((p + 4) * PERIOD + WRITE_AT)
+    checks.append((seg.ops[-1], 0, f"flag {bit} cleared with every beam off"))
+    return p + 5
+
+
+def exact_trials(seg, period, bit, set_cycle, checks):
+    """Reads and clears in exact cycles around an event that sets its flag at the end of set_cycle
+    (a period offset) in every period."""
+    p = period
+    seg.saturation_clear(1 << bit, p * PERIOD + READ_AT)
+    seg.saturation_exact(READ, 0xFFFF, p * PERIOD + set_cycle)
+    checks.append((seg.ops[-1], 0, f"flag {bit} read in the cycle of its event"))
+    p += 1
+    seg.saturation_clear(1 << bit, p * PERIOD + READ_AT)
+    seg.saturation_exact(READ, 0xFFFF, p * PERIOD + set_cycle + 1)
+    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} read one cycle after its event"))
+    p += 1
+    seg.saturation_exact(WRITE, 1 << bit, p * PERIOD + set_cycle)
+    p += 1
+    seg.saturation_read(p * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} cleared at the edge of its event (set over clear)"))
+    seg.saturation_exact(WRITE, 1 << bit, p * PERIOD + set_cycle + 1)
+    p += 1
+    seg.saturation_read(p * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 0, f"flag {bit} cleared one edge after its event"))
+    return p
+
+
+def output_set_cycle(t, sample):
+    """Period offset at whose end the output flag of tx t is set by its sample."""
+    m = next(m for m in range(N // 2) if model.stream_index(m, N) == sample & ~1)
+    write = model.Router(N).output_cycle((5 + t) * N, m) + 1
+    return (write + 1) % PERIOD
+
+
+def label_checks(case, checks):
+    """Number the checks in the frames' param field, so that the bench can name them."""
+    if len(checks) > 255:
+        raise ScheduleError(f"{case.name}: more than 255 labelled checks")
+    for index, (op, _, label) in enumerate(checks):
+        op["param"] = index + 1
+        case.labels.append(label)
+
+
+def check_saturation(case, checks):
+    for op, value, label in checks:
+        if op["expect"] != value:
+            raise ScheduleError(f"{case}: {label}: the model gives {op['expect']:02x}, expected {value:02x}")
+    print(f"gen_cases: {case}: {len(checks)} SATURATION reads agree with their purpose", flush=True)
+
+
+def case_saturation():
+    """Each flag from its own event, exact cycles, unrouted bins and dropped samples."""
+    case = Case("saturation", 10)
+    seg = case.segment()
+    checks = []
+    p = saturation_setup(seg)
+    seg.calibrate(p * PERIOD + WRITE_AT)
+    p += CALIBRATE_PERIODS + 1
+
+    # Clamp each beam's gain, tx0 in exact cycles, tx3 in the window's last bin
+    for t in range(4):
+        blocks = tone_blocks(t)
+        if t == 0:
+            first = load_blocks(seg, p, blocks, 1)
+            seg.saturation_read(first * PERIOD + READ_AT)
+            checks.append((seg.ops[-1], 0x01, "flag 0 before the exact trials"))
+            p = exact_trials(seg, first + 1, 0, 5 * N + CLAMP_BINS[0], checks)
+            stop_beams(seg, p)
+            p += 2
+        p = flag_phase(seg, p, blocks, t, t, checks)
+
+    # Leave the clamp bin unrouted, by its receive beam and by its route bit
+    r, _ = clamp_source(0)
+    blocks = tone_blocks(0)
+    first = load_blocks(seg, p, blocks, 1)
+    seg.saturation_read(first * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 0x01, "flag 0 before the unrouted checks"))
+    stop_beams(seg, first, 1)
+    seg.saturation_clear(0xFF, (first + 1) * PERIOD + WRITE_AT)
+    seg.saturation_read((first + 4) * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 0, "tx0 clamp bin routed from a beam without a block"))
+    p = first + 4
+    stop_beams(seg, p)
+    seg.write_map(0, CLAMP_BINS[0] // 8, 0, r, 0, at=(p + 1) * PERIOD + READ_AT)
+    seg.commit((p + 1) * PERIOD + WRITE_AT)
+    first = load_blocks(seg, p + 2, blocks, 1)
+    seg.saturation_read((first + 1) * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 0, "tx0 clamp bin with a route bit of 0"))
+    p = first + 1
+    stop_beams(seg, p)
+    seg.write_map(0, CLAMP_BINS[0] // 8, *saturation_route(CLAMP_BINS[0] // 8), at=(p + 1) * PERIOD + READ_AT)
+    seg.commit((p + 1) * PERIOD + WRITE_AT)
+    p += 2
+
+    # Drop a full-scale sample, then clamp each beam's output
+    dropped = pulse_blocks(N // 4 - 1, 1, "dropped sample")
+    first = load_blocks(seg, p, dropped, 1 << 1)
+    seg.saturation_read((first + 1) * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 0, "full-scale dropped sample of tx1"))
+    stop_beams(seg, first + 1)
+    p = first + 3
+    dropped_periods = (first - 1, first + 1)
+    for t in range(4):
+        blocks = pulse_blocks(CLAMP_SAMPLES[t], CLAMP_SIGNS[t], f"tx{t} output clamp")
+        if t == 1:
+            first = load_blocks(seg, p, blocks, 1 << 1)
+            seg.saturation_read(first * PERIOD + READ_AT)
+            checks.append((seg.ops[-1], 0x20, "flag 5 before the exact trials"))
+            p = exact_trials(seg, first + 1, 5, output_set_cycle(1, CLAMP_SAMPLES[1]), checks)
+            stop_beams(seg, p)
+            p += 2
+        p = flag_phase(seg, p, blocks, t, 4 + t, checks)
+    seg.end = p * PERIOD + WRITE_AT + ACCESS
+    label_checks(case, checks)
+    case.write()
+    check_saturation("saturation", checks)
+
+    # Confirm that only the dropped sample was at full scale
+    result = seg.result
+    blocks = [result.blocks[q][1] for q in range(*dropped_periods) if result.blocks[q][1] is not None]
+    if not blocks:
+        raise ScheduleError("saturation: no tx1 block while the dropped sample is loaded")
+    for block in blocks:
+        if not any(model.full_scale(v, model.TX_BITS) for v in block[N // 4 - 1]):
+            raise ScheduleError(f"saturation: dropped sample {N // 4 - 1} of tx1 is {block[N // 4 - 1]}")
+        if any(model.full_scale(v, model.TX_BITS) for x in block[N // 4:] for v in x):
+            raise ScheduleError("saturation: a kept sample of the dropped-sample block is at full scale")
+    last_bin = {c % PERIOD for c, bit in result.saturation if bit == 3}
+    if last_bin != {PERIOD - 1}:
+        raise ScheduleError(f"saturation: tx3 clamps in period cycles {sorted(last_bin)}, not only in the last")
+    events = {}
+    for _, bit in result.saturation:
+        events[bit] = events.get(bit, 0) + 1
+    print(f"gen_cases: saturation: events by flag {dict(sorted(events.items()))}", flush=True)
+    return case
+
+
+def case_saturation_reset():
+    """Flags through ring resets and a core reset, and the host's clear after a lost response."""
+    case = Case("saturation_reset", 11)
+    seg = case.segment()
+    checks = []
+    p = saturation_setup(seg)
+
+    # Set every flag, then reset the ring alone
+    first = load_blocks(seg, p, all_flag_blocks(), 0xF)
+    seg.saturation_read(first * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 0xFF, "every flag set"))
+    seg.saturation_after_ring_reset((first + 1) * PERIOD + READ_AT, 3)
+    checks.append((seg.ops[-1], 0xFF, "every flag kept through a ring reset"))
+    stop_beams(seg, first + 2)
+    p = first + 4
+
+    # Let an event come during a long ring reset
+    first = load_blocks(seg, p, tone_blocks(0), 1)
+    seg.saturation_clear(0xFF, first * PERIOD + WRITE_AT)
+    seg.saturation_after_ring_reset(first * PERIOD + 5 * N + CLAMP_BINS[0] - 30, 15)
+    checks.append((seg.ops[-1], 0x01, "flag 0 set during a ring reset"))
+
+    # Lose a clear's response, then read and clear what the read shows
+    p = first + 1
+    seg.saturation_read(p * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 0x01, "flag 0 before the lost clear"))
+    seg.saturation_dropped_clear(0x01, p * PERIOD + WRITE_AT, 6)
+    seg.saturation_read(p * PERIOD + 5 * N + CLAMP_BINS[0] + 12)
+    checks.append((seg.ops[-1], 0x01, "flag 0 from the event after the lost clear"))
+    seg.saturation_clear_shown(p * PERIOD + 5 * N + CLAMP_BINS[0] + 12 + ACCESS)
+    seg.saturation_read((p + 1) * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 0, "flags after clearing what the read showed"))
+
+    # Set every flag again, then reset the core in mid-traffic
+    p += 1
+    stop_beams(seg, p, 0)
+    p += 2
+    first = load_blocks(seg, p, all_flag_blocks(), 0xF)
+    seg.saturation_read(first * PERIOD + READ_AT)
+    checks.append((seg.ops[-1], 0xFF, "every flag set before the core reset"))
+    seg.end = (first + 1) * PERIOD + 5 * N + 40
+    seg.reset_after = 1
+    seg.reset_length = 3
+    gains = seg.gains
+
+    # Read at once after the reset, then once the core executes
+    after = case.segment(gains)
+    after.frame(READ, SATURATION, 0, 0, codes=(0, 1))
+    checks.append((after.ops[-1], 0, "first access after the core reset"))
+    after.read(SATURATION, 0)
+    checks.append((after.ops[-1], 0, "every flag cleared by the core reset"))
+    after.read(ENABLE, 0)
+    after.end = 2 * PERIOD
+    label_checks(case, checks)
+    case.write()
+    check_saturation("saturation_reset", checks)
+    return case
+
+
 BUILDERS = {
     "workload": case_workload,
     "idle": case_idle,
@@ -719,6 +1150,8 @@ BUILDERS = {
     "reset_core": case_reset_core,
     "reset_ring": case_reset_ring,
     "after_reset": case_after_reset,
+    "saturation": case_saturation,
+    "saturation_reset": case_saturation_reset,
 }
 
 
diff --git a/model/scr_model.py b/model/scr_model.py
index 3b2709c..7b6b428 100644
--- a/model/scr_model.py
+++ b/model/scr_model.py
@@ -251,6 +251,23 @@ def kept(block_out, n):
     return list(block_out[n // 4:])
 
 
+def full_scale(value, bits):
+    return value in ((1 << (bits - 1)) - 1, -(1 << (bits - 1)))
+
+
+def saturation_flags(events, cleared, cycle):
+    """SATURATION as a read in cycle reads it, after a clear of every flag in cycle cleared.
+
+    events is a list of (set cycle, bit): the flag is set at the end of its set
+    cycle, and an event at the clear's own edge survives the clear.
+    """
+    flags = 0
+    for set_cycle, bit in events:
+        if cleared <= set_cycle < cycle:
+            flags |= 1 << bit
+    return flags
+
+
 def rx_word(sample):
     i, q = sample
     return ((q & 0xFF) << 8) | (i & 0xFF)
@@ -431,6 +448,7 @@ class RouterResult:
         self.spectra = [[None] * 4 for _ in range(periods)]
         self.blocks = [[None] * 4 for _ in range(periods)]
         self.block_starts = [[None] * 4 for _ in range(periods)]
+        self.saturation = []
 
 
 class Router:
@@ -474,7 +492,11 @@ class Router:
         Returns a RouterResult: tx[t] is the list of (tvalid cycle, 24-bit word)
         of beam t. forward_tags[p][r], inverse_tags[p][t], spectra[p][r] (bank
         contents or None), blocks[p][t] (sat12 inverse block or None) and
-        block_starts[p][t] are kept for tests.
+        block_starts[p][t] are kept for tests. saturation lists the events of
+        the SATURATION register as (set cycle, bit), sorted: a gained bin of tx t
+        at a 16-bit full-scale code sets bit t at the end of its engine input
+        cycle, and a written sample pair of tx t with a 12-bit full-scale code
+        sets bit 4 + t at the end of the cycle after its buffer write.
         """
         n = self.n
         period = self.period
@@ -529,7 +551,10 @@ class Router:
                     route, r, slot = map_entry(maps[p][t][k // 8], n)
                     if route and result.forward_tags[p][r]:
                         source = result.spectra[p][r][8 * slot + k % 8]
-                        bins.append(gain_bin(source, gain_at(p, t, k, start + k - XBAR_LATENCY)))
+                        gained = gain_bin(source, gain_at(p, t, k, start + k - XBAR_LATENCY))
+                        bins.append(gained)
+                        if any(full_scale(v, IN_BITS) for v in gained):
+                            result.saturation.append((start + k, t))
                     else:
                         bins.append((0, 0))
                 block_out = inverse_block(bins, n)
@@ -542,6 +567,10 @@ class Router:
                         continue
                     write = self.output_cycle(start, m) + 1
                     buffer_events.append((write, 0, t, index, (block_out[index], block_out[index + 1])))
+                    if any(full_scale(v, TX_BITS) for v in block_out[index] + block_out[index + 1]):
+                        result.saturation.append((write + 1, 4 + t))
+
+        result.saturation.sort()
 
         # Pacer block starts
         for p in range(periods):
diff --git a/model/test_model.py b/model/test_model.py
index e20ba4e..2b06659 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -369,6 +369,66 @@ def test_router_gain_write_timing():
     assert before.blocks[3][0] == plain.blocks[3][0]
 
 
+def static_block_run(n, beam, block, tx_beam, maps, gains, periods=4):
+    """One receive block loaded once, so that every period transforms the same block."""
+    events = [[] for _ in range(4)]
+    events[beam] = [(20 + 12 * i, model.rx_word(block[i])) for i in range(n)]
+    return model.Router(n).run(periods, events, enable_writes=[(0, (1 << beam) | (16 << tx_beam))],
+                               maps=maps, gains=gains)
+
+
+def test_saturation_gain_events():
+    n = 64
+    period = model.period_length(n)
+    tone = [(round(127 * math.cos(2 * math.pi * 3 * i / n)), round(127 * math.sin(2 * math.pi * 3 * i / n)))
+            for i in range(n)]
+    maps = [[(0, 0, 0)] * (n // 8) for _ in range(4)]
+    maps[2][5] = (1, 1, 0)
+    gains = [[256] * n for _ in range(4)]
+    gains[2][43] = 4095
+    result = static_block_run(n, 1, tone, 2, maps, gains)
+    expected = [(p * period + 7 * n + 43, 2) for p in range(4) if result.forward_tags[p][1]]
+    assert expected and result.saturation == expected, result.saturation
+
+    # The same bin unrouted, by its route bit, sets nothing
+    maps[2][5] = (0, 1, 0)
+    assert static_block_run(n, 1, tone, 2, maps, gains).saturation == []
+    say(f"a clamped bin of tx2 sets flag 2 at the end of its engine input cycle, "
+        f"{expected[0][0] % period} of each period; unrouted it sets nothing")
+
+
+def test_saturation_output_events():
+    n = 64
+    period = model.period_length(n)
+    maps = [[(1, 0, 0)] * (n // 8) for _ in range(4)]
+    gains = [[1024] * n for _ in range(4)]
+
+    # A constant block through every slot gives a comb at every 8th sample
+    result = static_block_run(n, 0, [(127, 0)] * n, 1, maps, gains)
+    block = next(result.blocks[p][1] for p in range(4) if result.forward_tags[p][0])
+    assert block[0] == (2047, 0) and block[16] == (2047, 0) and block[1] == (0, 0)
+    writes = []
+    for m in range(n // 2):
+        index = model.stream_index(m, n)
+        if index >= n // 4 and index % 8 == 0:
+            writes.append(model.Router(n).output_cycle(6 * n, m) + 2)
+    expected = sorted((p * period + w, 5) for p in range(4) if result.inverse_tags[p][1]
+                      and result.forward_tags[p][0] for w in writes)
+    assert [event for event in result.saturation if event[1] == 5] == expected
+    assert all(bit == 5 for _, bit in result.saturation)
+    say(f"full-scale kept samples of tx1 set flag 5 at the end of the cycle after their write, "
+        f"{len(writes)} writes a block; samples 0 and 8 are dropped")
+
+
+def test_saturation_flags_read_and_clear():
+    events = [(100, 0), (200, 4)]
+    assert model.saturation_flags(events, 0, 100) == 0
+    assert model.saturation_flags(events, 0, 101) == 0x01
+    assert model.saturation_flags(events, 100, 300) == 0x11
+    assert model.saturation_flags(events, 101, 300) == 0x10
+    assert model.saturation_flags(events, 201, 300) == 0
+
+
 def test_receive_spacing_is_checked():
     n = 64
     events = [[(0, 0), (11, 0)], [], [], []]
diff --git a/tb/stowe_scr_tb.sv b/tb/stowe_scr_tb.sv
index 06a03e0..3472792 100644
--- a/tb/stowe_scr_tb.sv
+++ b/tb/stowe_scr_tb.sv
@@ -20,12 +20,16 @@ module stowe_scr_tb;
   localparam logic [15:0] ADDR_ENABLE = 16'h0001;
   localparam logic [15:0] ADDR_COMMIT = 16'h0002;
   localparam logic [15:0] ADDR_STATUS = 16'h0003;
+  localparam logic [15:0] ADDR_SATURATION = 16'h0004;
   localparam logic [15:0] ADDR_MAP = 16'h0100;
   localparam logic [15:0] MAP_MASK = 16'h0070 | 16'((1 << SLOT_BITS) - 1);
   localparam logic [15:0] ADDR_GAIN = 16'h0200;
   localparam int KIND_ACCESS = 0;
   localparam int KIND_RING_RESET = 1;
   localparam int KIND_CUT = 2;
+  localparam int KIND_CALIBRATE = 3;
+  localparam int KIND_EXACT = 4;
+  localparam int KIND_CLEAR_SHOWN = 5;
   localparam int KIND_END = 15;
 
   // Design ports
@@ -111,6 +115,12 @@ module stowe_scr_tb;
     end
   end
 
+  // A hold stretches one low phase of ring_clk until core cycle ring_hold_cycle
+  // starts, so that the next frame starts a known number of core cycles later.
+  bit   ring_hold = 1'b0;
+  int   ring_hold_cycle;
+  logic ring_hold_due;
+
   initial begin
     int offset_ps;
     ring_clk = 1'b0;
@@ -121,6 +131,11 @@ module stowe_scr_tb;
     #(ring_offset_ns);
     forever begin
       #(ring_half_ns) ring_clk = ~ring_clk;
+      if (ring_hold && !ring_clk) begin
+        wait (ring_hold_due);
+        #(ring_offset_ns);
+        ring_hold = 1'b0;
+      end
     end
   end
 
@@ -156,6 +171,7 @@ module stowe_scr_tb;
   end
 
   assign cycle = int'(tick - base);
+  assign ring_hold_due = cycle >= ring_hold_cycle;
 
   // Ring cycle count, the same rule on ring_clk
   longint ring_tick;
@@ -535,6 +551,113 @@ module stowe_scr_tb;
     ring_frames.delete();
   endtask
 
+  // Exact execute cycles
+  // Each delay runs from the core cycle in which a held ring_clk restarts to the
+  // cycle in which the core executes the frame sent on it.
+  localparam int DELAY_SHORTEST = 8;
+  localparam int DELAY_LONGEST = 72;
+
+  int exact_read_delay = -1;
+  int exact_write_delay = -1;
+
+  task automatic ring_align(input int start);
+    if (cycle > start - 12) begin
+      fail($sformatf("ring clock hold for core cycle %0d asked at cycle %0d", start, cycle));
+    end
+    while (cycle < start - 12) @(negedge core_clk);
+    ring_hold_cycle = start;
+    ring_hold = 1'b1;
+    wait (!ring_hold);
+    if (cycle != start) begin
+      fail($sformatf("ring clock restarted in core cycle %0d, expected %0d", cycle, start));
+    end
+  endtask
+
+  // Find the next cycle with a period offset
+  function automatic int next_at(input int from, input int offset);
+    int start;
+    start = from - from % PERIOD + offset;
+    return start >= from ? start : start + PERIOD;
+  endfunction
+
+  // Try a COMMIT write against the copy edge
+  task automatic commit_write_trial(input int offset, output bit pending);
+    int code;
+    logic [15:0] value;
+    int start;
+    start = next_at(cycle + 20, offset);
+    ring_align(start);
+    ring_access(HEADER_WRITE, ADDR_COMMIT, 16'h0001, 4'b0001, 16'h0001, 16'hffff, code, value);
+    while (cycle < start - start % PERIOD + PERIOD + 60) @(negedge ring_clk);
+    ring_access(HEADER_READ, ADDR_COMMIT, 16'h0, 4'b0001, 16'h0, 16'h0, code, value);
+    pending = value[0];
+  endtask
+
+  // Try a COMMIT read against the copy edge
+  task automatic commit_read_trial(input int offset, output bit pending);
+    int code;
+    logic [15:0] value;
+    int start;
+    start = next_at(cycle + 200, offset);
+    while (cycle < start - start % PERIOD + 60) @(negedge ring_clk);
+    ring_access(HEADER_WRITE, ADDR_COMMIT, 16'h0001, 4'b0001, 16'h0001, 16'hffff, code, value);
+    ring_align(start);
+    ring_access(HEADER_READ, ADDR_COMMIT, 16'h0, 4'b0001, 16'h0, 16'h0, code, value);
+    pending = value[0];
+  endtask
+
+  // Find the delays on the map copy edge at the end of cycle P - 1, which a
+  // COMMIT write executed there misses and a COMMIT read executed there sees.
+  task automatic calibrate_exact();
+    int early;
+    int late;
+    int middle;
+    bit pending;
+    early = PERIOD - 1 - DELAY_LONGEST;
+    late = PERIOD - 1 - DELAY_SHORTEST;
+    commit_write_trial(early, pending);
+    if (pending) fail($sformatf("calibration: COMMIT write started at offset %0d missed the copy edge", early));
+    commit_write_trial(late, pending);
+    if (!pending) fail($sformatf("calibration: COMMIT write started at offset %0d was copied", late));
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      commit_write_trial(middle, pending);
+      if (pending) late = middle;
+      else early = middle;
+    end
+    exact_write_delay = PERIOD - 1 - late;
+
+    early = PERIOD - 1 - DELAY_LONGEST;
+    late = PERIOD - 1 - DELAY_SHORTEST;
+    commit_read_trial(early, pending);
+    if (!pending) fail($sformatf("calibration: COMMIT read started at offset %0d missed the request", early));
+    commit_read_trial(late, pending);
+    if (pending) fail($sformatf("calibration: COMMIT read started at offset %0d saw the request", late));
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      commit_read_trial(middle, pending);
+      if (pending) early = middle;
+      else late = middle;
+    end
+    exact_read_delay = PERIOD - 1 - early;
+    $display("calibration: a frame on a ring clock restarted in core cycle c executes in cycle c + %0d (read), c + %0d (write)",
+             exact_read_delay, exact_write_delay);
+  endtask
+
+  // Send a frame that the core executes in the given cycle
+  task automatic exact_access(input int execute, input logic [7:0] header, input logic [15:0] address,
+                              input logic [15:0] data, input logic [3:0] codes, input logic [15:0] expect_data,
+                              input logic [15:0] mask, output int code, output logic [15:0] value);
+    int delay;
+    delay = header == HEADER_READ ? exact_read_delay : exact_write_delay;
+    if (delay < 0) begin
+      fail("exact access before calibration");
+      return;
+    end
+    ring_align(execute - delay);
+    ring_access(header, address, data, codes, expect_data, mask, code, value);
+  endtask
+
   // Case files
   logic [63:0]  case_segments [MAX_SEGMENTS + 1];
   logic [127:0] ring_ops [MAX_OPS];
@@ -586,7 +709,29 @@ module stowe_scr_tb;
     endcase
   endtask
 
+  // Load the names of labelled checks
+  string check_labels [$];
+  int    checks_passed = 0;
+  int    checks_failed = 0;
+
+  task automatic load_labels(input string path);
+    int handle;
+    string line;
+    check_labels.delete();
+    handle = $fopen(path, "r");
+    if (handle == 0) return;
+    while ($fgets(line, handle) != 0) begin
+      if (line.len() != 0 && line[line.len() - 1] == "\n") begin
+        line = line.substr(0, line.len() - 2);
+      end
+      check_labels.push_back(line);
+    end
+    $fclose(handle);
+  endtask
+
   // Play the ring frames of one segment at their cycles
+  logic [15:0] last_saturation = 16'h0;
+
   task automatic play_ring();
     int code;
     logic [15:0] value;
@@ -613,14 +758,40 @@ module stowe_scr_tb;
       end
 
       // Wait for the frame's cycle, and refuse a frame that leaves late
-      while (cycle < not_before) @(negedge ring_clk);
-      if (slack != 0 && cycle > not_before + slack) begin
-        fail($sformatf("ring frame %0d for cycle %0d left %0d cycles late", i, not_before, cycle - not_before));
+      if (kind != KIND_EXACT) begin
+        while (cycle < not_before) @(negedge ring_clk);
+        if (slack != 0 && cycle > not_before + slack) begin
+          fail($sformatf("ring frame %0d for cycle %0d left %0d cycles late", i, not_before, cycle - not_before));
+        end
       end
 
       case (kind)
-        KIND_ACCESS: begin
-          ring_access(header, address, data, codes, expect_data, mask, code, value);
+        KIND_ACCESS, KIND_EXACT, KIND_CLEAR_SHOWN: begin
+          int errors_before;
+          errors_before = errors;
+          if (kind == KIND_EXACT) begin
+            exact_access(not_before, header, address, data, codes, expect_data, mask, code, value);
+          end else if (kind == KIND_CLEAR_SHOWN) begin
+            ring_access(header, address, last_saturation, codes, last_saturation, mask, code, value);
+          end else begin
+            ring_access(header, address, data, codes, expect_data, mask, code, value);
+          end
+          if (header == HEADER_READ && address == ADDR_SATURATION && code == 0) begin
+            last_saturation = value;
+          end
+          if (param != 0 && param <= check_labels.size()) begin
+            if (errors == errors_before) begin
+              checks_passed++;
+              $display("check %0d, %s: pass (%04x at core cycle %0d)", param, check_labels[param - 1], value, cycle);
+            end else begin
+              checks_failed++;
+              $display("check %0d, %s: FAIL (%04x, expected %04x)", param, check_labels[param - 1], value,
+                       expect_data);
+            end
+          end
+        end
+        KIND_CALIBRATE: begin
+          calibrate_exact();
         end
         KIND_RING_RESET: begin
           int bytes;
@@ -651,10 +822,16 @@ module stowe_scr_tb;
   endtask
 
   // Play a generated case from the reset that has just been released
+  // A build can point the bench at its own copy of the cases with +cases=DIR
   task automatic play_case(input string name);
+    string root;
     string folder;
-    folder = {"tests/cases/", name};
+    if (!$value$plusargs("cases=%s", root)) begin
+      root = "tests/cases";
+    end
+    folder = {root, "/", name};
     load_hex({folder, "/case.hex"}, 0, 0);
+    load_labels({folder, "/checks.txt"});
     for (int segment = 0; segment < MAX_SEGMENTS && !stop_run; segment++) begin
       int last_cycle;
       int reset_kind;
@@ -878,10 +1055,18 @@ module stowe_scr_tb;
     reg_read(ADDR_ENABLE, 16'h0);
     reg_read(ADDR_COMMIT, 16'h0);
     reg_read(ADDR_STATUS, 16'h0);
+    reg_read(ADDR_SATURATION, 16'h0);
     expect_code(HEADER_WRITE, ADDR_POINTS, 16'h1234, 2, 16'h1234);
     expect_code(HEADER_WRITE, ADDR_STATUS, 16'h00ff, 2, 16'h00ff);
     reg_read(ADDR_POINTS, 16'(POINTS));
 
+    // Accept SATURATION, upper byte zero
+    $display("ring: SATURATION");
+    expect_code(HEADER_WRITE, ADDR_SATURATION, 16'hffff, 0, 16'hffff);
+    expect_code(HEADER_READ, ADDR_SATURATION, 16'h5a5a, 0, 16'h0000);
+    expect_code(HEADER_WRITE, ADDR_SATURATION, 16'h0000, 0, 16'h0000);
+    expect_code(HEADER_READ, ADDR_SATURATION, 16'ha5a5, 0, 16'h0000);
+
     // Enable register
     $display("ring: ENABLE, MAP, GAIN and COMMIT");
     reg_write(ADDR_ENABLE, 16'h00a5);
@@ -1214,7 +1399,7 @@ module stowe_scr_tb;
   endtask
 
     int gain_bins [7] = '{0, 1, 2, POINTS / 2 - 1, POINTS / 2, POINTS - 2, POINTS - 1};
-  logic [15:0] bad_addresses [8] = '{16'h0004, 16'h00ff, 16'h0140, 16'h01ff, 16'h0400, 16'h1000, 16'h8001, 16'hffff};
+  logic [15:0] bad_addresses [8] = '{16'h0005, 16'h00ff, 16'h0140, 16'h01ff, 16'h0400, 16'h1000, 16'h8001, 16'hffff};
 
   // Watchdog
   initial begin
@@ -1282,7 +1467,7 @@ module stowe_scr_tb;
       "reset_min": begin
         test_reset_min();
       end
-      "enable", "disable", "map", "reset_core", "reset_ring": begin
+      "enable", "disable", "map", "reset_core", "reset_ring", "saturation", "saturation_reset": begin
         start_up();
         pt_playing = 1'b1;
         play_case(test_name);
@@ -1294,6 +1479,9 @@ module stowe_scr_tb;
 
     $display("%s: %0d transmit samples, %0d pass-through cycles, %0d ring accesses checked",
              test_name, checks_tx, checks_pt, checks_ring);
+    if (checks_passed + checks_failed != 0) begin
+      $display("%s: %0d labelled checks passed, %0d failed", test_name, checks_passed, checks_failed);
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
