#!/usr/bin/env python3
"""Stowe-SCR reference model"""

import heapq
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_twiddle import TABLE_POINTS, table  # noqa: E402

ENGINE_DEPTH = 15
XBAR_LATENCY = 5
LANE_BITS = 17
BANK_BITS = 16
IN_BITS = 16
RX_BITS = 8
TX_BITS = 12
GAIN_BITS = 12
FRAME = 12

COSINES, SINES = table()


class ModelError(ValueError):
    pass


# Rounding and saturation

def rhe(v, s):
    """Round v / 2**s to the nearest integer, ties to even."""
    if s == 0:
        return v
    q = v >> s
    r = v - (q << s)
    half = 1 << (s - 1)
    if r > half or (r == half and q & 1):
        return q + 1
    return q


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, v))


def fits(v, bits):
    return -(1 << (bits - 1)) <= v < (1 << (bits - 1))


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def check_points(n):
    if n < 2 or n > TABLE_POINTS or n & (n - 1):
        raise ModelError(f"transform length {n} is not a power of two up to {TABLE_POINTS}")


# Complex arithmetic

def twiddle(e, n):
    """W_n^e as the integer pair (C[m], -S[m]), m = (e * 128 / n) mod 128."""
    check_points(n)
    m = (e * (TABLE_POINTS // n)) % TABLE_POINTS
    return COSINES[m], -SINES[m]


def cmul(a, w):
    re, im = a
    c, d = w
    return rhe(re * c - im * d, 10), rhe(re * d + im * c, 10)


def cadd(a, b):
    return a[0] + b[0], a[1] + b[1]


def csub(a, b):
    return a[0] - b[0], a[1] - b[1]


def minus_j(a):
    return a[1], -a[0]


def swap(a):
    return a[1], a[0]


def bit_reverse(m, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (m & 1)
        m >>= 1
    return result


# Transform engine

class Engine:
    def __init__(self, inverse):
        self.inverse = inverse
        self.peak = 0

    def lane_value(self, a):
        # Every stored lane value must fit the 17-bit datapath.
        if not (fits(a[0], LANE_BITS) and fits(a[1], LANE_BITS)):
            raise ModelError(f"lane value {a} exceeds {LANE_BITS} bits")
        self.peak = max(self.peak, abs(a[0]), abs(a[1]))
        return a

    def butterfly(self, a, b):
        total = cadd(a, b)
        difference = csub(a, b)
        if self.inverse:
            total = (rhe(total[0], 1), rhe(total[1], 1))
            difference = (rhe(difference[0], 1), rhe(difference[1], 1))
        return self.lane_value(total), self.lane_value(difference)

    def radix22(self, y):
        size = len(y)
        if size == 1:
            return list(y)

        if size == 2:
            return list(self.butterfly(y[0], y[1]))

        half = size // 2
        quarter = size // 4

        # BF I
        p = [None] * size
        for n in range(half):
            p[n], p[n + half] = self.butterfly(y[n], y[n + half])

        # BF II
        q = [None] * size
        for h in (0, 1):
            for n in range(quarter):
                a = p[h * half + n]
                b = p[h * half + n + quarter]
                if h:
                    b = minus_j(b)
                q[h * half + n], q[h * half + n + quarter] = self.butterfly(a, b)

        # Quarter twiddles
        if size > 4:
            for part, rotation in enumerate((0, 2, 1, 3)):
                for n in range(quarter):
                    index = part * quarter + n
                    q[index] = self.lane_value(cmul(q[index], twiddle(n * rotation, size)))

        output = []
        for part in range(4):
            output.extend(self.radix22(q[part * quarter:(part + 1) * quarter]))
        return output

    def stream(self, points):
        n = len(points)
        half = n // 2
        x = [swap(a) for a in points] if self.inverse else list(points)

        # Stage 1
        u = []
        v = []
        for k in range(half):
            total, difference = self.butterfly(x[k], x[k + half])
            u.append(total)
            v.append(self.lane_value(cmul(difference, twiddle(k, n))))

        even = self.radix22(u)
        odd = self.radix22(v)
        if self.inverse:
            even = [swap(a) for a in even]
            odd = [swap(a) for a in odd]
        return [(m, even[m], odd[m]) for m in range(half)]


def check_input(points, n, bits):
    if len(points) != n:
        raise ModelError(f"block has {len(points)} points, expected {n}")
    for point in points:
        if not (fits(point[0], bits) and fits(point[1], bits)):
            raise ModelError(f"input point {point} exceeds {bits} bits")


def engine_stream(points, inverse, n):
    """Engine outputs in stream order.

    points is a list of n (re, im) 16-bit integer pairs at the engine input.
    The result is a list of n/2 tuples (m, (even_re, even_im), (odd_re, odd_im)),
    where the even lane carries index 2 br(m) and the odd lane 2 br(m) + 1.
    """
    check_points(n)
    if n < 4:
        raise ModelError("the engine needs at least 4 points")
    check_input(points, n, IN_BITS)
    return Engine(inverse).stream([tuple(a) for a in points])


def lane_peak(points, inverse, n):
    """Largest magnitude of any I or Q lane value while transforming points."""
    check_points(n)
    check_input(points, n, IN_BITS)
    unit = Engine(inverse)
    unit.stream([tuple(a) for a in points])
    return unit.peak


def stream_index(m, n):
    return 2 * bit_reverse(m, (n // 2).bit_length() - 1)


def engine(points, inverse, n):
    """Engine outputs in natural order (bin for forward, time index for inverse)."""
    result = [None] * n
    for m, even, odd in engine_stream(points, inverse, n):
        index = stream_index(m, n)
        result[index] = even
        result[index + 1] = odd
    return result


# Receive and transmit paths

def forward_spectrum(samples, n):
    """Bank contents for one receive block of n (i8, q8) samples, in bin order."""
    check_input(samples, n, RX_BITS)
    bins = engine(samples, False, n)
    for x in bins:
        if not (fits(x[0], BANK_BITS) and fits(x[1], BANK_BITS)):
            raise ModelError(f"forward bin {x} exceeds {BANK_BITS} bits")
    return bins


def gain_bin(x, g):
    if not 0 <= g < (1 << GAIN_BITS):
        raise ModelError(f"gain {g} is not a {GAIN_BITS}-bit unsigned value")
    return sat(rhe(x[0] * g, 8), IN_BITS), sat(rhe(x[1] * g, 8), IN_BITS)


def inverse_block(bins, n):
    """Transmit values (sat12 I, Q) of one inverse block, in time order."""
    return [(sat(y[0], TX_BITS), sat(y[1], TX_BITS)) for y in engine(bins, True, n)]


def kept(block_out, n):
    return list(block_out[n // 4:])


def full_scale(value, bits):
    return value in ((1 << (bits - 1)) - 1, -(1 << (bits - 1)))


def saturation_flags(events, cleared, cycle):
    """SATURATION as a read in cycle reads it, after a clear of every flag in cycle cleared.

    events is a list of (set cycle, bit): the flag is set at the end of its set
    cycle, and an event at the clear's own edge survives the clear.
    """
    flags = 0
    for set_cycle, bit in events:
        if cleared <= set_cycle < cycle:
            flags |= 1 << bit
    return flags


def rx_word(sample):
    i, q = sample
    return ((q & 0xFF) << 8) | (i & 0xFF)


def rx_unpack(word):
    return signed(word, 8), signed(word >> 8, 8)


def tx_word(sample):
    i, q = sample
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def tx_unpack(word):
    return signed(word, 12), signed(word >> 12, 12)


# Schedule

def period_length(n):
    return 9 * n


def forward_latch(p, r, n):
    """Cycle of the first block read of forward rx r in period p."""
    return p * period_length(n) + r * n - 3


def block_start(p, t, n):
    """Pacer block start B(p, t) for the inverse block of tx t in period p."""
    earliest = p * period_length(n) + (6 + t) * n + n // 2 + 64
    return earliest + (3 * t - earliest) % FRAME


def map_entry(entry, n):
    """(route, rx, slot) from a tuple or from the MAP register encoding."""
    if isinstance(entry, int):
        route, rx, slot = (entry >> 6) & 1, (entry >> 4) & 3, entry & 0xF
    else:
        route, rx, slot = entry
    return int(bool(route)), rx & 3, slot & (n // 8 - 1)


def identity_map(n, route=1):
    return [[(route, t, j) for j in range(n // 8)] for t in range(4)]


def enables_from_writes(writes, n, periods):
    """Sampled enables and live receive intervals from ENABLE register values.

    writes is a list of (cycle, value): the register holds the 8-bit value
    from that cycle on, and is 0 before the first write. Returns (enables,
    rx_live) in the formats that Router.run takes.
    """
    period = period_length(n)
    writes = sorted(writes)

    def value_at(cycle):
        value = 0
        for start, written in writes:
            if start <= cycle:
                value = written
        return value

    enables = [0] + [value_at(p * period - 8) for p in range(1, periods)]

    rx_live = []
    for r in range(4):
        intervals = []
        start = None
        for cycle, value in writes:
            on = (value >> r) & 1
            if on and start is None:
                start = cycle
            elif not on and start is not None:
                if cycle > start:
                    intervals.append((start, cycle))
                start = None
        if start is not None:
            intervals.append((start, None))
        rx_live.append(intervals)
    return enables, rx_live


class ReceiveBeam:
    """Sample pairing, pair writes and block completion of one receive beam."""

    def __init__(self, beam, n, intervals):
        self.beam = beam
        self.n = n
        self.phase = 0 if beam % 2 == 0 else 6
        self.intervals = [(start, float("inf") if end is None else end) for start, end in intervals]
        self.completions = []

    def episode(self, cycle):
        for index, (start, end) in enumerate(self.intervals):
            if start <= cycle < end:
                return index
        return None

    def load(self, events):
        pairs_needed = self.n // 2
        pairs_after = 3 * self.n // 8
        last_cycle = None
        state = {}

        for cycle, word in sorted(events):
            if cycle < 0:
                continue
            if last_cycle is not None and cycle - last_cycle < FRAME:
                raise ModelError(f"rx{self.beam}: samples at cycles {last_cycle} and {cycle} are closer than {FRAME}")
            last_cycle = cycle

            episode = self.episode(cycle)
            if episode is None:
                continue

            # Restart pairing and count at every enable
            if state.get("episode") != episode:
                state = {"episode": episode, "even": None, "pairs": [], "written": 0}

            sample = rx_unpack(word)
            if state["even"] is None:
                state["even"] = sample
                continue

            # Write the pair at the next own phase
            pair = (state["even"], sample)
            state["even"] = None
            write = cycle + 1 + (self.phase - cycle - 1) % FRAME
            if self.episode(write) != episode:
                continue
            state["pairs"].append(pair)
            state["written"] += 1
            count = state["written"]
            if count >= pairs_needed and (count - pairs_needed) % pairs_after == 0:
                block = [s for p in state["pairs"][-pairs_needed:] for s in p]
                self.completions.append((write, episode, block))

    def latest_block(self, cycle):
        """Block latched at cycle, or None when the has-block flag is clear."""
        episode = self.episode(cycle)
        if episode is None:
            return None
        latest = None
        for write, completed_episode, block in self.completions:
            if completed_episode == episode and write < cycle:
                latest = block
        return latest


def per_period(value, is_single, periods):
    if value is None:
        return None
    if is_single(value):
        return [value] * periods
    value = list(value)
    if not value:
        raise ModelError("empty per-period list")
    return value + [value[-1]] * (periods - len(value))


def is_single_map(value):
    first = value[0][0]
    return isinstance(first, int) or len(first) == 3


def is_single_table(value):
    return isinstance(value[0][0], int)


class RouterResult:
    def __init__(self, periods):
        self.tx = [[] for _ in range(4)]
        self.forward_tags = [[0] * 4 for _ in range(periods)]
        self.inverse_tags = [[0] * 4 for _ in range(periods)]
        self.spectra = [[None] * 4 for _ in range(periods)]
        self.blocks = [[None] * 4 for _ in range(periods)]
        self.block_starts = [[None] * 4 for _ in range(periods)]
        self.saturation = []


class Router:
    """Cycle-level model of the whole block from period 0 cycle 0 after a core reset."""

    def __init__(self, n, depth=ENGINE_DEPTH):
        check_points(n)
        if n < 64:
            raise ModelError("the schedule needs at least 64 points")
        if depth + XBAR_LATENCY > n // 2:
            raise ModelError(f"engine depth {depth} leaves no bank margin at N = {n}")
        self.n = n
        self.depth = depth
        self.period = period_length(n)

    def output_cycle(self, start, m):
        # Anchor the output stream on its last position (T0 + 3N/2 - 2 + d), because the
        # first-output cycle T0 + N - 2 + d would leave N/2 + 1 cycles for N/2 positions.
        return start + self.n - 1 + self.depth + m

    def run(self, periods, rx_events, enables=None, rx_live=None, maps=None, gains=None,
            gain_writes=(), enable_writes=None):
        """Simulate the transforms of periods 0 to periods - 1.

        rx_events: four lists of (cycle, word16), one per receive beam, the cycle
            counted from period 0 cycle 0 and word16 = {Q, I} as on rxN_tdata.
        enables: per period, the 8-bit sampled enables that decide the
            transforms of that period ([3:0] rx, [7:4] tx). Entry 0 must be 0
            after a core reset. A short list is extended with its last entry.
        rx_live: four lists of (start, end) intervals in which the live receive
            enable is 1 (start <= cycle < end, end None for open).
        enable_writes: instead of enables and rx_live, a list of (cycle, value)
            giving the ENABLE register from that cycle on.
        maps: the active map, 4 x N/8 entries of (route, rx, slot) or MAP
            register values, either one map for every period or a list in
            which maps[p] is the active bank during period p.
        gains: the gain table, 4 x N 12-bit gains, one table or one per period.
        gain_writes: list of (cycle, t, k, gain) for gains that change while
            running. A write at cycle c is seen by crossbar reads after c.

        Returns a RouterResult: tx[t] is the list of (tvalid cycle, 24-bit word)
        of beam t. forward_tags[p][r], inverse_tags[p][t], spectra[p][r] (bank
        contents or None), blocks[p][t] (sat12 inverse block or None) and
        block_starts[p][t] are kept for tests. saturation lists the events of
        the SATURATION register as (set cycle, bit), sorted: a gained bin of tx t
        at a 16-bit full-scale code sets bit t at the end of its engine input
        cycle, and a written sample pair of tx t with a 12-bit full-scale code
        sets bit 4 + t at the end of the cycle after its buffer write.
        """
        n = self.n
        period = self.period
        result = RouterResult(periods)

        if enable_writes is not None:
            enables, rx_live = enables_from_writes(enable_writes, n, periods)
        if enables is None or rx_live is None:
            raise ModelError("give enables and rx_live, or enable_writes")
        enables = per_period(enables, lambda value: isinstance(value, int), periods)
        if enables[0]:
            raise ModelError("sampled enables of period 0 are 0 after a core reset")
        maps = per_period(maps if maps is not None else identity_map(n, 0), is_single_map, periods)
        gains = per_period(gains if gains is not None else [[0] * n for _ in range(4)], is_single_table, periods)
        gain_writes = sorted(gain_writes)

        # Receive beams
        beams = []
        for r in range(4):
            beam = ReceiveBeam(r, n, rx_live[r])
            beam.load(rx_events[r])
            beams.append(beam)

        def gain_at(p, t, k, cycle):
            value = gains[p][t][k]
            for write_cycle, beam, bin_index, written in gain_writes:
                if beam == t and bin_index == k and write_cycle < cycle:
                    value = written
            return value

        buffer_events = []
        for p in range(periods):
            sampled = enables[p]

            # Forward transforms
            for r in range(4):
                block = beams[r].latest_block(forward_latch(p, r, n))
                tag = int(bool((sampled >> r) & 1) and block is not None and forward_latch(p, r, n) >= 0)
                result.forward_tags[p][r] = tag
                if tag:
                    result.spectra[p][r] = forward_spectrum(block, n)

            # Inverse transforms
            for t in range(4):
                tag = (sampled >> (4 + t)) & 1
                result.inverse_tags[p][t] = tag
                if not tag:
                    continue
                start = p * period + (5 + t) * n
                bins = []
                for k in range(n):
                    route, r, slot = map_entry(maps[p][t][k // 8], n)
                    if route and result.forward_tags[p][r]:
                        source = result.spectra[p][r][8 * slot + k % 8]
                        gained = gain_bin(source, gain_at(p, t, k, start + k - XBAR_LATENCY))
                        bins.append(gained)
                        if any(full_scale(v, IN_BITS) for v in gained):
                            result.saturation.append((start + k, t))
                    else:
                        bins.append((0, 0))
                block_out = inverse_block(bins, n)
                result.blocks[p][t] = block_out

                # Output buffer writes of the kept indices
                for m in range(n // 2):
                    index = stream_index(m, n)
                    if index < n // 4:
                        continue
                    write = self.output_cycle(start, m) + 1
                    buffer_events.append((write, 0, t, index, (block_out[index], block_out[index + 1])))
                    if any(full_scale(v, TX_BITS) for v in block_out[index] + block_out[index + 1]):
                        result.saturation.append((write + 1, 4 + t))

        result.saturation.sort()

        # Pacer block starts
        for p in range(periods):
            for t in range(4):
                start = block_start(p, t, n)
                result.block_starts[p][t] = start
                buffer_events.append((start, 1, t, None, None))

        self.pace(buffer_events, result)
        return result

    def pace(self, events, result):
        n = self.n
        advance = 3 * n // 4
        ring = [[None] * n for _ in range(4)]
        base = [0] * 4
        ready = [0] * 4
        unread = [set() for _ in range(4)]
        heapq.heapify(events)

        while events:
            cycle = events[0][0]
            now = []
            while events and events[0][0] == cycle:
                now.append(heapq.heappop(events))

            # Start blocks, the first read in the start cycle itself
            for _, kind, t, _, _ in list(now):
                if kind != 1 or not ready[t]:
                    continue
                if any(other[1] == 0 and other[2] == t for other in now):
                    raise ModelError(f"tx{t}: output write and block start in cycle {cycle}")
                ready[t] = 0
                now.append((cycle, 2, t, base[t], None))
                for i in range(1, advance):
                    heapq.heappush(events, (cycle + FRAME * i, 2, t, (base[t] + i) % n, None))
                unread[t].update((base[t] + i) % n for i in range(advance))
                base[t] = (base[t] + advance) % n

            # Read before write, refusing a read and write of one word
            written = {(t, ((base[t] + index - n // 4) % n) // 2) for _, kind, t, index, _ in now if kind == 0}
            for _, kind, t, position, _ in now:
                if kind != 2:
                    continue
                if (t, position // 2) in written:
                    raise ModelError(f"tx{t}: read and write of one output word in cycle {cycle}")
                if ring[t][position] is None:
                    raise ModelError(f"tx{t}: read of unwritten ring position {position} in cycle {cycle}")
                result.tx[t].append((cycle + 3, tx_word(ring[t][position])))
                unread[t].discard(position)

            for _, kind, t, index, values in now:
                if kind == 0:
                    position = (base[t] + index - n // 4) % n
                    if position in unread[t] or position + 1 in unread[t]:
                        raise ModelError(f"tx{t}: write over an unread ring position {position} in cycle {cycle}")
                    ring[t][position] = values[0]
                    ring[t][position + 1] = values[1]
                    ready[t] = 1


# Command line

def selftest():
    print("scr_model: rhe ties 5/2 -> 2, 7/2 -> 4, -5/2 -> -2, -7/2 -> -4")
    assert [rhe(v, 1) for v in (5, 7, -5, -7)] == [2, 4, -2, -4]

    print("scr_model: twiddle W_128^32 = -j")
    assert twiddle(32, 128) == (0, -1024)

    n = 128
    print(f"scr_model: forward impulse and inverse round trip at N = {n}")
    impulse = [(100, -50)] + [(0, 0)] * (n - 1)
    assert forward_spectrum(impulse, n) == [(100, -50)] * n
    samples = [((7 * k) % 256 - 128, (13 * k) % 256 - 128) for k in range(n)]
    spectrum = forward_spectrum(samples, n)
    back = inverse_block([gain_bin(x, 256) for x in spectrum], n)
    worst = max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(back, samples))
    print(f"scr_model: round trip error {worst} LSB")
    assert worst <= 1

    print("scr_model: identity routing, all beams on, 4 periods")
    router = Router(n)
    events = [[(12 * i + r, rx_word(samples[i % n])) for i in range(4 * 96 + 32)] for r in range(4)]
    result = router.run(4, events, enable_writes=[(0, 0xFF)], maps=identity_map(n), gains=[[256] * n] * 4)
    for t in range(4):
        cycles = [cycle for cycle, _ in result.tx[t]]
        print(f"scr_model: tx{t} sends {len(cycles)} samples from cycle {cycles[0] if cycles else None}")
        assert cycles and all(b - a == FRAME for a, b in zip(cycles, cycles[1:]))
    print("scr_model: self-test passed")


if __name__ == "__main__":
    if "--selftest" in sys.argv:
        selftest()
    else:
        print("usage: scr_model.py --selftest")
        sys.exit(2)
