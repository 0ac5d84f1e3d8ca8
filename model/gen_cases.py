#!/usr/bin/env python3
"""Stowe-SCR bench case generator"""

import cmath
import math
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

# The bench measures the delay from a ring clock aligned to a core cycle to
# the execute cycle, and then sends a frame to execute in an exact cycle.
# It needs the ring free EXACT_LEAD cycles before that cycle.
CALIBRATE_PERIODS = 24
EXACT_LEAD = 120
RING_RESET_SPAN = 40

# Ring frame fields
READ = 0x00
WRITE = 0x40
KIND_ACCESS = 0
KIND_RING_RESET = 1
KIND_CUT = 2
KIND_CALIBRATE = 3
KIND_EXACT = 4
KIND_CLEAR_SHOWN = 5
KIND_END = 15

ENABLE = 0x0001
COMMIT = 0x0002
STATUS = 0x0003
SATURATION = 0x0004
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
        self.saturation_ops = []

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

    # SATURATION accesses, whose expected data come from the model's events

    def saturation_op(self, what, data, window, op):
        op.update(saturation=what, window=window)
        self.saturation_ops.append((op, data))

    def saturation_read(self, at, mask=0xFFFF, codes=(0,)):
        # Fill the read's data field, which must clear nothing
        self.frame(READ, SATURATION, 0xFFFF, 0, codes, mask=mask, at=at)
        self.saturation_op("read", 0, (at + EXEC_FIRST, at + SLACK + EXEC_LAST), self.ops[-1])

    def saturation_clear(self, data, at):
        self.frame(WRITE, SATURATION, data, data, at=at)
        self.saturation_op("clear", data, (at + EXEC_FIRST, at + SLACK + EXEC_LAST), self.ops[-1])

    def saturation_exact(self, header, data, cycle):
        """A SATURATION access that the core executes in the given cycle."""
        self.frame(header, SATURATION, data, data, at=cycle - EXACT_LEAD, kind=KIND_EXACT,
                   duration=EXACT_LEAD + ACCESS)
        op = self.ops[-1]
        op.update(not_before=cycle, slack=0)
        self.saturation_op("read" if header == READ else "clear", data, (cycle, cycle), op)

    def saturation_after_ring_reset(self, at, edges, mask=0xFFFF):
        """A ring reset, then a SATURATION read in the first cycle the node takes a frame."""
        self.frame(0, 0, 0, 0, codes=(), kind=KIND_RING_RESET, param=edges, at=at,
                   duration=RING_RESET_SPAN + edges * RING_CYCLE)
        first = at + (edges + 2) * RING_CYCLE
        self.frame(READ, SATURATION, 0xFFFF, 0, mask=mask, at=None, duration=ACCESS)
        self.saturation_op("read", 0, (int(first) + EXEC_FIRST, at + SLACK + RING_RESET_SPAN + int(
            edges * RING_CYCLE) + EXEC_LAST), self.ops[-1])

    def saturation_dropped_clear(self, data, at, after_bytes):
        """A SATURATION write whose response a ring reset drops; the core may or may not execute it."""
        self.frame(WRITE, SATURATION, data, 0, codes=(), kind=KIND_RING_RESET, param=(after_bytes << 4) | 3,
                   at=at, duration=RING_RESET_SPAN + 8 * RING_CYCLE)
        self.saturation_op("maybe", data, (at + EXEC_FIRST, at + SLACK + EXEC_LAST), self.ops[-1])

    def saturation_clear_shown(self, at):
        """Clear exactly the flags that the last SATURATION read returned."""
        self.frame(WRITE, SATURATION, 0, 0, at=at, kind=KIND_CLEAR_SHOWN)
        self.saturation_op("shown", 0, (at + EXEC_FIRST, at + SLACK + EXEC_LAST), self.ops[-1])

    def calibrate(self, at):
        """Let the bench measure the ring-to-core delay on the map copy edge."""
        commits = [c for c, what, _ in self.map_events if what == "commit"]
        if not commits or any(what == "write" and c > max(commits) for c, what, _ in self.map_events):
            raise ScheduleError("calibration needs the shadow map equal to the active map")
        self.frame(0, COMMIT, 0, 0, codes=(), at=at, kind=KIND_CALIBRATE,
                   duration=CALIBRATE_PERIODS * PERIOD)

    def resolve_saturation(self, events):
        """Fill in the expected data of every SATURATION access from the model's events."""
        cleared = [(0, 0)] * 8
        shown = None
        shown_window = None
        for op, data in self.saturation_ops:
            first, last = op["window"]
            what = op["saturation"]
            if what == "read":
                value = 0
                unknown = 0
                for bit in range(8):
                    times = [c for c, b in events if b == bit]
                    clear_first, clear_last = cleared[bit]
                    surely = any(clear_last <= c < first for c in times)
                    maybe = any(clear_first <= c < last for c in times)
                    if surely:
                        value |= 1 << bit
                    elif maybe:
                        unknown |= 1 << bit
                if unknown & op["mask"]:
                    raise ScheduleError(f"SATURATION read at {first} to {last} is ambiguous in bits {unknown:02x}")
                op["expect"] = value
                shown = value | unknown
                shown_window = first
            elif what == "shown":
                if shown is None:
                    raise ScheduleError("SATURATION clear of the shown flags without a read")
                if any(shown_window <= c < last for c, _ in events):
                    raise ScheduleError(f"an event between the SATURATION read at {shown_window} and its clear")
                for bit in range(8):
                    cleared[bit] = (first, last)
            else:
                for bit in range(8):
                    if (data >> bit) & 1:
                        clear_first, clear_last = cleared[bit]
                        if what == "maybe":
                            # Unknown whether the core executed it: keep the earlier clear as the earliest
                            cleared[bit] = (clear_first, last)
                        else:
                            cleared[bit] = (first, last)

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
        self.labels = []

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
            if segment.saturation_ops:
                segment.resolve_saturation(segment.result.saturation)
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
        if self.labels:
            (folder / "checks.txt").write_text("".join(f"{label}\n" for label in self.labels))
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


# Saturation cases

SATURATION_GAIN = 2400
CLAMP_GAIN = 4095
PULSE_AMPLITUDE = 230
TONE_AMPLITUDE = 127
READ_AT = 60
WRITE_AT = 170

# Gain clamp bin of each transmit beam, each fed by its own receive beam
CLAMP_BINS = (8, 17, 34, N - 1)

# Sign and part of each beam's clamp: +I, -I, +Q, -Q
CLAMP_SIGNS = (1, -1, 1j, -1j)

# Output clamp index of each beam: the first kept one, an odd one, an even one, the last
CLAMP_SAMPLES = (N // 4, N // 2 + 5, N - 14, N - 1)


def saturation_route(j):
    """Slot j of every transmit beam takes receive beam j mod 4, slot j / 4."""
    return 1, j % 4, j // 4


def clamp_source(t):
    k = CLAMP_BINS[t]
    _, r, slot = saturation_route(k // 8)
    return r, 8 * slot + k % 8


def block_from_bins(bins, label):
    block = []
    for n in range(N):
        value = sum(x * cmath.exp(2j * math.pi * b * n / N) for b, x in bins.items()) / N
        i_part, q_part = round(value.real), round(value.imag)
        if max(abs(i_part), abs(q_part)) > 127:
            raise ScheduleError(f"{label}: receive block exceeds 8 bits")
        block.append((i_part, q_part))
    return block


def tone_bins(t, amplitude):
    r, b = clamp_source(t)
    return r, {b: amplitude * N * CLAMP_SIGNS[t]}


def pulse_bins(sample, sign):
    """Receive bins that give one transmit sample of size PULSE_AMPLITUDE * gain through every slot."""
    bins = [{} for _ in range(4)]
    for j in range(SLOTS):
        _, r, slot = saturation_route(j)
        for i in range(8):
            k = 8 * j + i
            bins[r][8 * slot + i] = PULSE_AMPLITUDE * sign * cmath.exp(-2j * math.pi * k * sample / N)
    return bins


def tone_blocks(t):
    r, bins = tone_bins(t, TONE_AMPLITUDE)
    return {r: block_from_bins(bins, f"tx{t} clamp tone")}


def pulse_blocks(sample, sign, label):
    return {r: block_from_bins(bins, label) for r, bins in enumerate(pulse_bins(sample, sign))}


def all_flag_blocks():
    """A pulse on every transmit beam, with each clamp bin raised in phase far enough to clamp."""
    sample = CLAMP_SAMPLES[0]
    bins = pulse_bins(sample, 1)
    for t in range(4):
        r, b = clamp_source(t)
        bins[r][b] = 2900 * cmath.exp(-2j * math.pi * CLAMP_BINS[t] * sample / N)
    return {r: block_from_bins(beam, "every flag") for r, beam in enumerate(bins)}


def saturation_setup(seg):
    for t in range(4):
        for j in range(SLOTS):
            seg.write_map(t, j, *saturation_route(j))
    for t in range(4):
        for k in range(N):
            seg.write_gain(t, k, CLAMP_GAIN if k == CLAMP_BINS[t] else SATURATION_GAIN)
    commit = period_at(seg.clock + 50, 100)
    seg.commit(commit)
    return commit // PERIOD + 1


def load_blocks(seg, period, blocks, tx_mask):
    """Enable the beams, load one block into each receive beam, and return the first period whose
    SATURATION read sees the events of the first inverse blocks."""
    rx_mask = sum(1 << r for r in blocks)
    at = period * PERIOD + WRITE_AT
    seg.write_enable((tx_mask << 4) | rx_mask, at)
    start = at + EXEC_LAST + 20
    for r, block in blocks.items():
        seg.stream(r, start + r, N, lambda i, block=block: block[i])
    return (start + FRAME * N + FRAME) // PERIOD + 2


def stop_beams(seg, period, tx_mask=0):
    seg.write_enable(tx_mask << 4, period * PERIOD + WRITE_AT)


def flag_phase(seg, period, blocks, t, bit, checks):
    """One flag from its own event: read it, keep it through writes of 0, clear it with every beam off."""
    p = load_blocks(seg, period, blocks, 1 << t)
    others = 0xFF & ~(1 << bit)
    seg.saturation_read(p * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} alone"))
    seg.saturation_clear(0x0000, p * PERIOD + WRITE_AT)
    seg.saturation_read((p + 1) * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} after a write of 0"))
    seg.saturation_clear(0xFF00 | others, (p + 1) * PERIOD + WRITE_AT)
    seg.saturation_read((p + 2) * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} after clearing every other bit"))
    stop_beams(seg, p + 2)
    seg.saturation_read((p + 3) * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} after every beam stopped"))
    seg.saturation_read((p + 3) * PERIOD + WRITE_AT)
    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} after a read with every data bit set"))
    seg.saturation_clear(1 << bit, (p + 4) * PERIOD + READ_AT)
    seg.saturation_read((p + 4) * PERIOD + WRITE_AT)
    checks.append((seg.ops[-1], 0, f"flag {bit} cleared with every beam off"))
    return p + 5


def exact_trials(seg, period, bit, set_cycle, checks):
    """Reads and clears in exact cycles around an event that sets its flag at the end of set_cycle
    (a period offset) in every period."""
    p = period
    seg.saturation_clear(1 << bit, p * PERIOD + READ_AT)
    seg.saturation_exact(READ, 0xFFFF, p * PERIOD + set_cycle)
    checks.append((seg.ops[-1], 0, f"flag {bit} read in the cycle of its event"))
    p += 1
    seg.saturation_clear(1 << bit, p * PERIOD + READ_AT)
    seg.saturation_exact(READ, 0xFFFF, p * PERIOD + set_cycle + 1)
    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} read one cycle after its event"))
    p += 1
    seg.saturation_exact(WRITE, 1 << bit, p * PERIOD + set_cycle)
    p += 1
    seg.saturation_read(p * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 1 << bit, f"flag {bit} cleared at the edge of its event (set over clear)"))
    seg.saturation_exact(WRITE, 1 << bit, p * PERIOD + set_cycle + 1)
    p += 1
    seg.saturation_read(p * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 0, f"flag {bit} cleared one edge after its event"))
    return p


def output_set_cycle(t, sample):
    """Period offset at whose end the output flag of tx t is set by its sample."""
    m = next(m for m in range(N // 2) if model.stream_index(m, N) == sample & ~1)
    write = model.Router(N).output_cycle((5 + t) * N, m) + 1
    return (write + 1) % PERIOD


def label_checks(case, checks):
    """Number the checks in the frames' param field, so that the bench can name them."""
    if len(checks) > 255:
        raise ScheduleError(f"{case.name}: more than 255 labelled checks")
    for index, (op, _, label) in enumerate(checks):
        op["param"] = index + 1
        case.labels.append(label)


def check_saturation(case, checks):
    for op, value, label in checks:
        if op["expect"] != value:
            raise ScheduleError(f"{case}: {label}: the model gives {op['expect']:02x}, expected {value:02x}")
    print(f"gen_cases: {case}: {len(checks)} SATURATION reads agree with their purpose", flush=True)


def case_saturation():
    """Each flag from its own event, exact cycles, unrouted bins and dropped samples."""
    case = Case("saturation", 10)
    seg = case.segment()
    checks = []
    p = saturation_setup(seg)
    seg.calibrate(p * PERIOD + WRITE_AT)
    p += CALIBRATE_PERIODS + 1

    # Clamp each beam's gain, tx0 in exact cycles, tx3 in the window's last bin
    for t in range(4):
        blocks = tone_blocks(t)
        if t == 0:
            first = load_blocks(seg, p, blocks, 1)
            seg.saturation_read(first * PERIOD + READ_AT)
            checks.append((seg.ops[-1], 0x01, "flag 0 before the exact trials"))
            p = exact_trials(seg, first + 1, 0, 5 * N + CLAMP_BINS[0], checks)
            stop_beams(seg, p)
            p += 2
        p = flag_phase(seg, p, blocks, t, t, checks)

    # Leave the clamp bin unrouted, by its receive beam and by its route bit
    r, _ = clamp_source(0)
    blocks = tone_blocks(0)
    first = load_blocks(seg, p, blocks, 1)
    seg.saturation_read(first * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 0x01, "flag 0 before the unrouted checks"))
    stop_beams(seg, first, 1)
    seg.saturation_clear(0xFF, (first + 1) * PERIOD + WRITE_AT)
    seg.saturation_read((first + 4) * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 0, "tx0 clamp bin routed from a beam without a block"))
    p = first + 4
    stop_beams(seg, p)
    seg.write_map(0, CLAMP_BINS[0] // 8, 0, r, 0, at=(p + 1) * PERIOD + READ_AT)
    seg.commit((p + 1) * PERIOD + WRITE_AT)
    first = load_blocks(seg, p + 2, blocks, 1)
    seg.saturation_read((first + 1) * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 0, "tx0 clamp bin with a route bit of 0"))
    p = first + 1
    stop_beams(seg, p)
    seg.write_map(0, CLAMP_BINS[0] // 8, *saturation_route(CLAMP_BINS[0] // 8), at=(p + 1) * PERIOD + READ_AT)
    seg.commit((p + 1) * PERIOD + WRITE_AT)
    p += 2

    # Drop a full-scale sample, then clamp each beam's output
    dropped = pulse_blocks(N // 4 - 1, 1, "dropped sample")
    first = load_blocks(seg, p, dropped, 1 << 1)
    seg.saturation_read((first + 1) * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 0, "full-scale dropped sample of tx1"))
    stop_beams(seg, first + 1)
    p = first + 3
    dropped_periods = (first - 1, first + 1)
    for t in range(4):
        blocks = pulse_blocks(CLAMP_SAMPLES[t], CLAMP_SIGNS[t], f"tx{t} output clamp")
        if t == 1:
            first = load_blocks(seg, p, blocks, 1 << 1)
            seg.saturation_read(first * PERIOD + READ_AT)
            checks.append((seg.ops[-1], 0x20, "flag 5 before the exact trials"))
            p = exact_trials(seg, first + 1, 5, output_set_cycle(1, CLAMP_SAMPLES[1]), checks)
            stop_beams(seg, p)
            p += 2
        p = flag_phase(seg, p, blocks, t, 4 + t, checks)
    seg.end = p * PERIOD + WRITE_AT + ACCESS
    label_checks(case, checks)
    case.write()
    check_saturation("saturation", checks)

    # Confirm that only the dropped sample was at full scale
    result = seg.result
    blocks = [result.blocks[q][1] for q in range(*dropped_periods) if result.blocks[q][1] is not None]
    if not blocks:
        raise ScheduleError("saturation: no tx1 block while the dropped sample is loaded")
    for block in blocks:
        if not any(model.full_scale(v, model.TX_BITS) for v in block[N // 4 - 1]):
            raise ScheduleError(f"saturation: dropped sample {N // 4 - 1} of tx1 is {block[N // 4 - 1]}")
        if any(model.full_scale(v, model.TX_BITS) for x in block[N // 4:] for v in x):
            raise ScheduleError("saturation: a kept sample of the dropped-sample block is at full scale")
    last_bin = {c % PERIOD for c, bit in result.saturation if bit == 3}
    if last_bin != {PERIOD - 1}:
        raise ScheduleError(f"saturation: tx3 clamps in period cycles {sorted(last_bin)}, not only in the last")
    events = {}
    for _, bit in result.saturation:
        events[bit] = events.get(bit, 0) + 1
    print(f"gen_cases: saturation: events by flag {dict(sorted(events.items()))}", flush=True)
    return case


def case_saturation_reset():
    """Flags through ring resets and a core reset, and the host's clear after a lost response."""
    case = Case("saturation_reset", 11)
    seg = case.segment()
    checks = []
    p = saturation_setup(seg)

    # Set every flag, then reset the ring alone
    first = load_blocks(seg, p, all_flag_blocks(), 0xF)
    seg.saturation_read(first * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 0xFF, "every flag set"))
    seg.saturation_after_ring_reset((first + 1) * PERIOD + READ_AT, 3)
    checks.append((seg.ops[-1], 0xFF, "every flag kept through a ring reset"))
    stop_beams(seg, first + 2)
    p = first + 4

    # Let an event come during a long ring reset
    first = load_blocks(seg, p, tone_blocks(0), 1)
    seg.saturation_clear(0xFF, first * PERIOD + WRITE_AT)
    seg.saturation_after_ring_reset(first * PERIOD + 5 * N + CLAMP_BINS[0] - 30, 15)
    checks.append((seg.ops[-1], 0x01, "flag 0 set during a ring reset"))

    # Lose a clear's response, then read and clear what the read shows
    p = first + 1
    seg.saturation_read(p * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 0x01, "flag 0 before the lost clear"))
    seg.saturation_dropped_clear(0x01, p * PERIOD + WRITE_AT, 6)
    seg.saturation_read(p * PERIOD + 5 * N + CLAMP_BINS[0] + 12)
    checks.append((seg.ops[-1], 0x01, "flag 0 from the event after the lost clear"))
    seg.saturation_clear_shown(p * PERIOD + 5 * N + CLAMP_BINS[0] + 12 + ACCESS)
    seg.saturation_read((p + 1) * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 0, "flags after clearing what the read showed"))

    # Set every flag again, then reset the core in mid-traffic
    p += 1
    stop_beams(seg, p, 0)
    p += 2
    first = load_blocks(seg, p, all_flag_blocks(), 0xF)
    seg.saturation_read(first * PERIOD + READ_AT)
    checks.append((seg.ops[-1], 0xFF, "every flag set before the core reset"))
    seg.end = (first + 1) * PERIOD + 5 * N + 40
    seg.reset_after = 1
    seg.reset_length = 3
    gains = seg.gains

    # Read at once after the reset, then once the core executes
    after = case.segment(gains)
    after.frame(READ, SATURATION, 0, 0, codes=(0, 1))
    checks.append((after.ops[-1], 0, "first access after the core reset"))
    after.read(SATURATION, 0)
    checks.append((after.ops[-1], 0, "every flag cleared by the core reset"))
    after.read(ENABLE, 0)
    after.end = 2 * PERIOD
    label_checks(case, checks)
    case.write()
    check_saturation("saturation_reset", checks)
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
    "saturation": case_saturation,
    "saturation_reset": case_saturation_reset,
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
