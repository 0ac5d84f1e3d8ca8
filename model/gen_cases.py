#!/usr/bin/env python3
"""Stowe-SCR bench case generator"""

import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import scr_model as model  # noqa: E402

# Transform length, as the RTL package sets it
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "scr_pkg.sv"
N = int(re.search(r"localparam int POINTS = (\d+);", PACKAGE.read_text()).group(1))
PERIOD = model.period_length(N)
SLOTS = N // 8
FRAME = model.FRAME
SAMPLE_CYCLE = PERIOD - 8
GAIN_BUSY_FIRST = 5 * N - 5
GAIN_BUSY_LAST = 9 * N - 6

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"

# Ring timing in core cycles at 7.5 ns against a 40 ns ring clock.  A frame
# sent at cycle c executes in the core between c + EXEC_FIRST and
# c + EXEC_LAST, and its response is back by c + ACCESS.  The bench fails a
# timed frame that leaves more than SLACK cycles late.
RING_CYCLE = 40.0 / 7.5
EXEC_FIRST = 20
EXEC_NOMINAL = 40
EXEC_LAST = 90
ACCESS = 110
SLACK = 16

# Ring frame fields
READ = 0x00
WRITE = 0x40
KIND_ACCESS = 0
KIND_RING_RESET = 1
KIND_CUT = 2
KIND_END = 15

ENABLE = 0x0001
COMMIT = 0x0002
STATUS = 0x0003
POINTS = 0x0000


def map_address(t, j):
    return 0x0100 + 16 * t + j


def gain_address(t, k):
    return 0x0200 + 128 * t + k


def map_value(route, rx, slot):
    return (route << 6) | (rx << 4) | slot


def in_gain_window(cycle):
    return GAIN_BUSY_FIRST <= cycle % PERIOD <= GAIN_BUSY_LAST


class ScheduleError(Exception):
    pass


class Segment:
    """Stimulus and expectations from one core reset to the next."""

    def __init__(self, gains=None):
        self.ops = []
        self.rx = [[] for _ in range(4)]
        self.enable_writes = [(0, 0)]
        self.enable_windows = []
        self.shadow = [[0] * SLOTS for _ in range(4)]
        self.map_events = []
        self.boundary_windows = []
        self.gains = [row[:] for row in gains] if gains else [[None] * N for _ in range(4)]
        self.setup_gains = [row[:] for row in self.gains]
        self.gain_writes = []
        self.clock = 0
        self.hold = None
        self.end = None
        self.reset_after = 0
        self.reset_length = 0

    # Ring frames

    def frame(self, header, address, data, expect, codes=(0,), mask=0xFFFF, at=None,
              kind=KIND_ACCESS, param=0, duration=ACCESS):
        if at is None and self.hold is not None:
            at = max(self.hold, self.clock)
        self.hold = None
        if at is None:
            not_before = 0
            start = self.clock
        else:
            if at < self.clock:
                raise ScheduleError(f"frame at cycle {at} before the ring is free at {self.clock:.0f}")
            not_before = at
            start = at
        self.ops.append(dict(not_before=not_before, slack=SLACK if at is not None else 0, kind=kind,
                             codes=codes, header=header, address=address, data=data,
                             expect=expect, param=param, mask=mask))
        self.clock = int(start + duration)
        if header in (READ, WRITE) and address >= 0x0200 and at is None and in_gain_window(start + EXEC_NOMINAL):
            self.clock = (start // PERIOD) * PERIOD + GAIN_BUSY_LAST + 1 + ACCESS // 2
        return start

    def write(self, address, data, at=None, codes=(0,), readback=None):
        return self.frame(WRITE, address, data, data if readback is None else readback, codes, at=at)

    def read(self, address, expect, at=None, mask=0xFFFF, codes=(0,)):
        return self.frame(READ, address, 0, expect, codes, mask=mask, at=at)

    def wait_until(self, cycle):
        self.hold = cycle

    # Registers with effects on the datapath

    def write_enable(self, value, at):
        self.write(ENABLE, value, at=at)
        self.enable_writes.append((at + EXEC_NOMINAL, value))
        self.enable_windows.append((at, at + EXEC_LAST, value))
        self.boundary_windows.append((at, at + EXEC_LAST, "sample", f"ENABLE write at {at}"))

    def write_map(self, t, j, route, rx, slot, at=None):
        value = map_value(route, rx, slot)
        start = self.write(map_address(t, j), value, at=at)
        self.map_events.append((start + EXEC_NOMINAL, "write", (t, j, value)))
        if at is not None:
            self.boundary_windows.append((at, at + EXEC_LAST, "copy", f"MAP write at {at}"))

    def commit(self, at):
        self.write(COMMIT, 1, at=at, readback=1)
        self.map_events.append((at + EXEC_NOMINAL, "commit", None))
        self.boundary_windows.append((at, at + EXEC_LAST, "copy", f"COMMIT write at {at}"))

    def write_gain(self, t, k, gain, at=None):
        if at is None:
            # Setup writes all finish before the first enable that follows them
            start = self.clock
            self.write(gain_address(t, k), gain)
            self.setup_gains[t][k] = gain
            self.gains[t][k] = gain
            return
        first, last = at + EXEC_FIRST, at + EXEC_LAST
        if in_gain_window(first) != in_gain_window(last) or last - first > PERIOD // 2:
            raise ScheduleError(f"gain write at {at} straddles the crossbar window")
        if in_gain_window(first):
            effect = (first // PERIOD) * PERIOD + GAIN_BUSY_LAST
            duration = effect - at + ACCESS
        else:
            effect = at + EXEC_LAST
            duration = ACCESS
        self.frame(WRITE, gain_address(t, k), gain, gain, at=at, duration=duration)
        self.gain_writes.append((effect, t, k, gain))
        self.gains[t][k] = gain

    # Receive streams

    def stream(self, beam, start, count, samples, interval=FRAME):
        for i in range(count):
            self.rx[beam].append((start + i * interval, model.rx_word(samples(i))))
        return start + count * interval

    # Model run

    def active_maps(self, periods):
        shadow = [[0] * SLOTS for _ in range(4)]
        active = [[0] * SLOTS for _ in range(4)]
        pending = False
        events = sorted(self.map_events, key=lambda event: event[0])
        maps = []
        index = 0
        for p in range(periods):
            boundary = p * PERIOD
            while index < len(events) and events[index][0] < boundary:
                cycle, what, detail = events[index]
                if what == "write":
                    t, j, value = detail
                    shadow[t][j] = value
                else:
                    pending = True
                index += 1
            if pending and p > 0:
                active = [row[:] for row in shadow]
                pending = False
            maps.append([row[:] for row in active])
        return maps

    def check_schedule(self):
        for first, last, edge, what in self.boundary_windows:
            for p in range(first // PERIOD, last // PERIOD + 2):
                point = p * PERIOD + (SAMPLE_CYCLE if edge == "sample" else PERIOD - 1)
                if first - 4 <= point <= last + 4:
                    raise ScheduleError(f"{what} may execute at the {edge} edge of cycle {point}")
        previous = 0
        for first, last, value in self.enable_windows:
            changed = value ^ previous
            previous = value
            for r in range(4):
                if (changed >> r) & 1:
                    near = [c for c, _ in self.rx[r] if first <= c <= last]
                    if near:
                        raise ScheduleError(f"rx{r} sample at {near[0]} while its enable changes")

    def expected(self, end, tail):
        self.check_schedule()
        periods = end // PERIOD + 3
        events = [[(c, w) for c, w in beam if c <= end] for beam in self.rx]
        router = model.Router(N)
        result = router.run(periods, events, enable_writes=self.enable_writes,
                            maps=self.active_maps(periods), gains=[self.setup_gains] * periods,
                            gain_writes=self.gain_writes)
        self.result = result
        return [[(c, w) for c, w in beam if c <= end + tail] for beam in result.tx]


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.segments = []

    def segment(self, gains=None):
        segment = Segment(gains)
        self.segments.append(segment)
        return segment

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.hex"):
            old.unlink()
        lines = []
        summary = []
        for index, segment in enumerate(self.segments):
            tail = 1 if segment.reset_after else 0
            tx = segment.expected(segment.end, tail)
            segment.tx = tx
            lines.append(f"{segment.end:06x}{segment.reset_after:02x}{segment.reset_length:02x}000000")
            write_hex(folder / f"s{index}_ring.hex", [ring_line(op) for op in segment.ops]
                      + [ring_line(dict(not_before=0, slack=0, kind=KIND_END, codes=(), header=0,
                                        address=0, data=0, expect=0, param=0, mask=0))])
            for r in range(4):
                write_hex(folder / f"s{index}_rx{r}.hex",
                          [f"{c:06x}{w:04x}" for c, w in segment.rx[r] if c <= segment.end] + ["ffffff0000"])
            for t in range(4):
                write_hex(folder / f"s{index}_tx{t}.hex",
                          [f"{c:06x}{w:06x}" for c, w in tx[t]] + ["ffffff000000"])
            counts = " ".join(f"tx{t}={len(tx[t])}" for t in range(4))
            summary.append(f"segment {index}: {segment.end} cycles, {len(segment.ops)} frames, {counts}")
        lines.append("ffffff0000000000")
        write_hex(folder / "case.hex", lines)
        (folder / "README").write_text(f"Generated by {COMMAND} {self.name}\n")
        for line in summary:
            print(f"gen_cases: {self.name}: {line}", flush=True)


def ring_line(op):
    codes = 0
    for code in op["codes"]:
        codes |= 1 << code
    return (f"{op['not_before']:06x}{op['slack']:04x}{op['kind']:01x}{codes:01x}{op['header']:02x}"
            f"{op['address']:04x}{op['data'] & 0xFFFF:04x}{op['expect'] & 0xFFFF:04x}"
            f"{op['param']:02x}{op['mask']:04x}")


def write_hex(path, lines):
    path.write_text("\n".join(lines) + "\n")


# Stimulus helpers

def random_samples(rng, full_scale=True):
    top = 128 if full_scale else 64
    table = [(rng.randrange(-top, top), rng.randrange(-top, top)) for _ in range(4096)]
    return lambda i: table[i % len(table)]


def tone_samples(rng, amplitude, frequency):
    import math
    phase = rng.random() * 6.283

    def sample(i):
        angle = 2 * math.pi * frequency * i + phase
        i_part = int(round(amplitude * math.cos(angle))) + rng.randrange(-3, 4)
        q_part = int(round(amplitude * math.sin(angle))) + rng.randrange(-3, 4)
        return max(-128, min(127, i_part)), max(-128, min(127, q_part))
    table = [sample(i) for i in range(4096)]
    return lambda i: table[i % len(table)]


def scaled(cycles):
    """A period offset written for N = 128, scaled to the package's N."""
    return cycles * N // 128


def period_at(cycle, offset):
    """First cycle at or after cycle whose period phase is offset."""
    base = (cycle // PERIOD) * PERIOD + offset
    return base if base >= cycle else base + PERIOD


def load_gains(segment, rng, beams, bins=range(N), large=()):
    for t in beams:
        for k in bins:
            if (t, k // 8) in large:
                gain = rng.randrange(3000, 4096)
            elif rng.random() < 0.05:
                gain = rng.randrange(0, 1024)
            else:
                gain = rng.randrange(230, 283)
            segment.write_gain(t, k, gain)


# Cases

def case_workload():
    case = Case("workload", 1)
    rng = case.random
    seg = case.segment()

    # Route every slot, rx3 to tx0 slot 0 with current-period data
    routes = {}
    for t in range(4):
        for j in range(SLOTS):
            routes[(t, j)] = (rng.randrange(4), rng.randrange(SLOTS))
    routes[(0, 0)] = (3, rng.randrange(SLOTS))
    for r in range(4):
        routes[(r, 5)] = (r, 5)
    for j in range(SLOTS):
        if j != 5:
            routes[(2, j)] = (rng.choice((0, 2)), rng.randrange(SLOTS))
    for (t, j), (r, s) in sorted(routes.items()):
        seg.write_map(t, j, 1, r, s)

    # Load gains, a few slots large enough to saturate
    large = {(2, j) for j in range(2, SLOTS)} | {(3, 0), (3, 12)}
    load_gains(seg, rng, range(4), large=large)

    commit = period_at(seg.clock + 50, 100)
    seg.commit(commit)
    enable = commit + 200
    seg.write_enable(0xFF, enable)

    # Aligned receive samples, then each beam at its own phase
    sources = [random_samples(rng), tone_samples(rng, 120, 5 / 128), random_samples(rng),
               tone_samples(rng, 100, 37 / 128)]
    start = enable + EXEC_LAST + 24
    start += (5 - start) % FRAME
    aligned = 5 * 96
    for r in range(4):
        seg.stream(r, start, aligned, sources[r])
    shifted = start + aligned * FRAME
    offsets = [1, 4, 7, 10]
    count = 7 * 96
    for r in range(4):
        seg.stream(r, shifted + offsets[r], count, lambda i, r=r: sources[r](aligned + i))
    seg.end = shifted + count * FRAME + 3 * FRAME
    seg.traffic_start = start
    case.write()

    # Report the saturation the large gains reach
    tx_peak = sum(1 for t in range(4) for _, w in seg.tx[t]
                  if max(abs(v) for v in model.tx_unpack(w)) >= 2047)
    print(f"gen_cases: workload: {tx_peak} transmit samples at the 12-bit limit", flush=True)
    if tx_peak == 0:
        raise ScheduleError("workload reaches no transmit saturation")
    return case


def case_idle():
    case = Case("idle", 2)
    rng = case.random
    seg = case.segment()
    sources = [random_samples(rng) for _ in range(4)]
    for r in range(4):
        seg.stream(r, 30 + 2 * r, 4 * 96, sources[r])
    seg.end = 4 * PERIOD
    case.write()
    return case


def case_one_beam():
    case = Case("one_beam", 3)
    rng = case.random
    seg = case.segment()
    for j in range(SLOTS):
        seg.write_map(0, j, 1, 0, j)
    for k in range(N):
        seg.write_gain(0, k, 256)

    # Read the setup back
    for j in range(SLOTS):
        seg.read(map_address(0, j), map_value(1, 0, j))
    for k in (0, 1, N // 2 - 1, N // 2, N - 1):
        seg.read(gain_address(0, k), 256)
    commit = period_at(seg.clock + 50, 100)
    seg.commit(commit)
    enable = commit + 200
    seg.write_enable(0x11, enable)
    start = enable + EXEC_LAST + 30
    source = random_samples(rng)
    count = 6 * 96
    seg.stream(0, start, count, source)
    seg.end = start + count * FRAME + 2 * PERIOD
    case.write()

    # Compare the transmitted stream with the received one
    # Skip the zero block of the period before rx0 has a block
    sent = [model.tx_unpack(w) for _, w in seg.tx[0]]
    while sent and sent[0] == (0, 0):
        sent.pop(0)
    sent = sent[:count - 2 * N]
    received = [source(i) for i in range(count)]
    best = None
    for shift in range(0, N):
        error = max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(sent, received[shift:]))
        if best is None or error < best[0]:
            best = (error, shift)
    print(f"gen_cases: one_beam: {len(sent)} samples, largest error {best[0]} LSB against "
          f"the received stream from sample {best[1]}", flush=True)
    if not sent or best[0] > 2:
        raise ScheduleError("one_beam output is not close to its input")
    return case


def case_enable():
    """Transmit enables toggled across period boundaries, every beam cleared and set again."""
    case = Case("enable", 4)
    rng = case.random
    seg = case.segment()
    for t in range(4):
        for j in range(SLOTS):
            seg.write_map(t, j, 1, (t + j) % 4, (j * 5) % SLOTS)
    load_gains(seg, rng, range(4))
    commit = period_at(seg.clock + 50, 100)
    seg.commit(commit)

    # Receive beams first, transmit beams one at a time
    first = commit + 200
    seg.write_enable(0x0F, first)
    start = first + EXEC_LAST + 20
    sources = [random_samples(rng) for _ in range(4)]
    count = 17 * 96
    for r in range(4):
        seg.stream(r, start + 3 * r, count, sources[r])

    p0 = first // PERIOD + 2
    steps = [
        (p0 * PERIOD + scaled(300), 0x1F),
        (p0 * PERIOD + SAMPLE_CYCLE - 140, 0x9F),
        (p0 * PERIOD + SAMPLE_CYCLE + 8, 0xBF),
        ((p0 + 1) * PERIOD + scaled(600), 0xFF),
        ((p0 + 2) * PERIOD + scaled(900), 0x7F),
        ((p0 + 3) * PERIOD + 40, 0x6F),
        ((p0 + 3) * PERIOD + SAMPLE_CYCLE - 120, 0x0F),
        ((p0 + 5) * PERIOD + scaled(200), 0xCF),
        ((p0 + 6) * PERIOD + scaled(1000), 0x3F),
        ((p0 + 7) * PERIOD + scaled(500), 0xFF),
    ]
    for cycle, value in steps:
        if (cycle % PERIOD) > SAMPLE_CYCLE - EXEC_LAST - 8 and (cycle % PERIOD) < SAMPLE_CYCLE + 8:
            cycle = cycle - cycle % PERIOD + SAMPLE_CYCLE + 8
        seg.write_enable(value, cycle)
    seg.end = (p0 + 10) * PERIOD
    if seg.end > start + count * FRAME:
        raise ScheduleError("enable case outlasts its receive streams")
    case.write()
    starts = []
    for t in range(4):
        if seg.tx[t]:
            cycles = [c for c, _ in seg.tx[t]]
            gaps = sum(1 for a, b in zip(cycles, cycles[1:]) if b - a != FRAME)
            starts.append(f"tx{t} {len(cycles)} samples in {gaps + 1} runs")
    print(f"gen_cases: enable: {', '.join(starts)}", flush=True)
    return case


def case_disable():
    """Every enable cleared at once in full traffic, an idle stretch, then every enable set again."""
    case = Case("disable", 9)
    rng = case.random
    seg = case.segment()
    for t in range(4):
        for j in range(SLOTS):
            seg.write_map(t, j, 1, rng.randrange(4), rng.randrange(SLOTS))
    load_gains(seg, rng, range(4))
    commit = period_at(seg.clock + 50, 100)
    seg.commit(commit)
    enable = commit + 200
    seg.write_enable(0xFF, enable)

    # Clear every enable after the sample edge, so this period's inverse blocks still run
    p_off = enable // PERIOD + 4
    off = p_off * PERIOD + scaled(700)
    seg.write_enable(0x00, off)

    # Check the idle state once every beam has gone quiet
    p_idle = p_off + 3
    seg.read(ENABLE, 0, at=p_idle * PERIOD + scaled(200))
    seg.read(STATUS, 0, mask=0x1FF)
    on = (p_off + 4) * PERIOD + scaled(300)
    seg.write_enable(0xFF, on)
    seg.end = (p_off + 9) * PERIOD

    # Stream every beam throughout, quiet around each ENABLE write
    sources = [random_samples(rng) for _ in range(4)]
    first = enable + EXEC_LAST + 20
    quiet = [(enable - FRAME, enable + EXEC_LAST + FRAME), (off - FRAME, off + EXEC_LAST + FRAME),
             (on - FRAME, on + EXEC_LAST + FRAME)]
    for r in range(4):
        index = 0
        for cycle in range(first + 3 * r, seg.end + 1, FRAME):
            if any(low <= cycle <= high for low, high in quiet):
                continue
            seg.rx[r].append((cycle, model.rx_word(sources[r](index))))
            index += 1
    case.write()

    # Confirm that blocks were in flight at the clear and that the idle stretch is silent
    result = seg.result
    if result.inverse_tags[p_off] != [1] * 4 or any(result.inverse_tags[p_off + 1]):
        raise ScheduleError("disable: the clear does not fall between two sample edges")
    tail = [c for c, _ in seg.tx[3] if result.block_starts[p_off][3] <= c < on]
    if len(tail) != 3 * N // 4 or any(result.blocks[p_off][t] is None for t in range(4)):
        raise ScheduleError("disable: tx3 does not send its last block in full after the clear")
    silent_from = max(c for t in range(4) for c, _ in seg.tx[t] if c < on)
    again = min(c for t in range(4) for c, _ in seg.tx[t] if c > on)
    if again - silent_from < PERIOD:
        raise ScheduleError("disable: idle stretch shorter than one period")
    print(f"gen_cases: disable: last sample before the idle stretch at {silent_from}, first after at {again}, "
          f"{len(tail)} tx3 samples of the last block after the clear", flush=True)
    return case


def case_map():
    """Full commit then a one-entry commit, a gain write with a commit, a write while pending."""
    case = Case("map", 5)
    rng = case.random
    seg = case.segment()
    routes = {}
    for t in range(4):
        for j in range(SLOTS):
            routes[(t, j)] = (rng.randrange(4), rng.randrange(SLOTS))
            seg.write_map(t, j, 1, *routes[(t, j)])
    load_gains(seg, rng, range(4))
    commit = period_at(seg.clock + 50, 100)
    seg.commit(commit)
    enable = commit + 200
    seg.write_enable(0xFF, enable)
    start = enable + EXEC_LAST + 20
    sources = [random_samples(rng) for _ in range(4)]
    count = 40 * 96
    for r in range(4):
        seg.stream(r, start + 2 * r, count, sources[r])
    p = enable // PERIOD + 3

    # Full map change, then a single entry
    seg.wait_until(p * PERIOD + 20)
    for t in range(4):
        for j in range(SLOTS):
            routes[(t, j)] = (rng.randrange(4), rng.randrange(SLOTS))
            seg.write_map(t, j, 1, *routes[(t, j)])
    seg.commit(period_at(seg.clock, 100))
    seg.read(COMMIT, 1, at=seg.clock)
    p = seg.clock // PERIOD + 1
    seg.write_map(1, 6, 1, 3, 2, at=p * PERIOD + 100)
    seg.commit(p * PERIOD + 250)

    # Read every entry back
    p += 1
    seg.wait_until(p * PERIOD + 20)
    seg.read(COMMIT, 0)
    for t in range(4):
        for j in range(SLOTS):
            value = map_value(1, 3, 2) if (t, j) == (1, 6) else map_value(1, *routes[(t, j)])
            seg.read(map_address(t, j), value)
    p = seg.clock // PERIOD + 1

    # Gain write and commit in one period
    seg.write_gain(2, 17, 1000, at=p * PERIOD + 60)
    seg.write_map(2, 2, 1, 0, 9 % SLOTS, at=p * PERIOD + 200)
    seg.commit(p * PERIOD + 320)

    # Map write while the commit is pending, then one after the copy
    p += 1
    seg.commit(p * PERIOD + 100)
    seg.read(STATUS, 0x100, mask=0x100, at=p * PERIOD + 240)
    seg.write_map(3, SLOTS - 1, 1, 1, 1, at=p * PERIOD + 400)
    seg.write_map(0, 4, 0, 0, 0, at=(p + 1) * PERIOD + 300)
    seg.read(COMMIT, 0, at=(p + 1) * PERIOD + 450)
    seg.read(map_address(0, 4), 0)
    seg.read(map_address(3, SLOTS - 1), map_value(1, 1, 1))
    seg.end = (p + 4) * PERIOD
    if seg.end > start + count * FRAME:
        raise ScheduleError("map case outlasts its receive streams")
    case.write()
    return case


def case_reset_core():
    """Core reset in mid-traffic, registers cleared, gains kept, traffic again."""
    case = Case("reset_core", 6)
    rng = case.random
    seg = case.segment()
    bins = range(0, 32)
    for j in range(4):
        seg.write_map(0, j, 1, 1, j)
        seg.write_map(3, j, 1, 1, j + 4)
    load_gains(seg, rng, [0, 3], bins)
    commit = period_at(seg.clock + 50, 100)
    seg.commit(commit)
    enable = commit + 200
    seg.write_enable(0x92, enable)
    start = enable + EXEC_LAST + 20
    source = random_samples(rng)
    seg.stream(1, start, 6 * 96, source)

    # Reset while tx3 is sending and its next block is in the engine
    p = start // PERIOD + 5
    seg.end = p * PERIOD + 60
    seg.reset_after = 1
    seg.reset_length = 3
    gains = seg.gains

    # Registers are cleared, gains are kept
    after = case.segment(gains)
    after.read(ENABLE, 0)
    after.read(COMMIT, 0)
    for t, j in ((0, 0), (0, 3), (3, 1), (2, 7)):
        after.read(map_address(t, j), 0)
    for k in (0, 5, 17, 31):
        after.read(gain_address(0, k), gains[0][k])
        after.read(gain_address(3, k), gains[3][k])

    # Enable again with the kept gains and a new map
    for j in range(4):
        after.write_map(0, j, 1, 2, j + 8)
    commit = period_at(after.clock + 50, 100)
    after.commit(commit)
    enable = commit + 200
    after.write_enable(0x14, enable)
    start = enable + EXEC_LAST + 20
    after.stream(2, start, 5 * 96, random_samples(rng))
    after.end = start + 5 * 96 * FRAME
    case.write()
    return case


def case_reset_ring():
    """Ring resets in mid-traffic leave the core untouched."""
    case = Case("reset_ring", 7)
    rng = case.random
    seg = case.segment()
    for j in range(SLOTS):
        seg.write_map(1, j, 1, 0, SLOTS - 1 - j)
    load_gains(seg, rng, [1])
    commit = period_at(seg.clock + 50, 100)
    seg.commit(commit)
    enable = commit + 200
    seg.write_enable(0x21, enable)
    start = enable + EXEC_LAST + 20
    seg.stream(0, start, 8 * 96, random_samples(rng))

    # Reset an idle ring, then take a frame in the first cycle after it
    p = start // PERIOD + 3
    seg.frame(0, 0, 0, 0, codes=(), kind=KIND_RING_RESET, param=3, at=p * PERIOD + 200, duration=40)
    seg.read(POINTS, N)

    # Reset the ring from the third byte of a frame, which is dropped
    seg.frame(WRITE, map_address(2, 3), map_value(1, 3, 3), 0, codes=(), kind=KIND_RING_RESET,
              param=0x23, at=p * PERIOD + 500, duration=60)
    seg.read(map_address(2, 3), 0)
    seg.read(ENABLE, 0x21)
    seg.end = start + 8 * 96 * FRAME
    case.write()
    return case


def case_after_reset():
    """Short traffic checked after the minimum-length resets from a random start."""
    case = Case("after_reset", 8)
    rng = case.random
    seg = case.segment()
    seg.read(POINTS, N)
    seg.read(ENABLE, 0)
    seg.read(COMMIT, 0)
    seg.write_map(0, 2, 1, 0, 2)
    upper = SLOTS // 2 + 1
    seg.write_map(0, upper, 1, 0, SLOTS * 11 // 16)
    for k in list(range(16, 24)) + list(range(8 * upper, 8 * upper + 8)):
        seg.write_gain(0, k, rng.randrange(200, 300))
    commit = period_at(seg.clock + 50, 100)
    seg.commit(commit)
    enable = commit + 200
    seg.write_enable(0x11, enable)
    start = enable + EXEC_LAST + 20
    seg.stream(0, start, 4 * 96, random_samples(rng))
    seg.end = start + 4 * 96 * FRAME
    case.write()
    return case


BUILDERS = {
    "workload": case_workload,
    "idle": case_idle,
    "one_beam": case_one_beam,
    "enable": case_enable,
    "disable": case_disable,
    "map": case_map,
    "reset_core": case_reset_core,
    "reset_ring": case_reset_ring,
    "after_reset": case_after_reset,
}


def main():
    names = sys.argv[1:] or list(BUILDERS)
    for name in names:
        if name not in BUILDERS:
            print(f"gen_cases: unknown case {name}")
            return 2
        print(f"gen_cases: building {name}", flush=True)
        BUILDERS[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main())
