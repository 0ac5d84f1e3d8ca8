#!/usr/bin/env python3
"""Reference model self-tests"""

import math
import random
import sys
import time
from fractions import Fraction
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_twiddle  # noqa: E402
import scr_model as model  # noqa: E402

FORWARD_BOUND = {64: 8.0, 128: 11.0}
INVERSE_BOUND = 4.5
ROUND_TRIP_BOUND = 2
LANE_LIMIT = (1 << 16) - 1


def say(text):
    print(f"  {text}", flush=True)


def raises(error, function, *args, **kwargs):
    try:
        function(*args, **kwargs)
    except error:
        return True
    return False


def random_block(rng, n, bits=8):
    top = 1 << (bits - 1)
    return [(rng.randrange(-top, top), rng.randrange(-top, top)) for _ in range(n)]


def complex_array(points):
    return numpy.array([complex(re, im) for re, im in points])


def worst_error(points, reference):
    return max(max(abs(a[0] - b.real), abs(a[1] - b.imag)) for a, b in zip(points, reference))


# Rounding and twiddles

def test_rhe_ties_and_negatives():
    cases = {(5, 1): 2, (7, 1): 4, (-5, 1): -2, (-7, 1): -4, (-1, 1): 0, (1, 1): 0,
             (3, 1): 2, (-3, 1): -2, (1536, 10): 2, (2560, 10): 2, (-2560, 10): -2,
             (513, 10): 1, (511, 10): 0, (-513, 10): -1, (-511, 10): 0}
    for (v, s), expected in cases.items():
        assert model.rhe(v, s) == expected, f"rhe({v}, {s}) = {model.rhe(v, s)}, expected {expected}"

    # Compare with exact rational rounding
    for s in (1, 8, 10):
        for v in range(-3000, 3000, 7):
            exact = Fraction(v, 1 << s)
            assert model.rhe(v, s) == round(exact), f"rhe({v}, {s})"
    say("rhe matches exact ties-to-even rounding for s = 1, 8, 10")


def test_sat():
    assert model.sat(2048, 12) == 2047
    assert model.sat(-2049, 12) == -2048
    assert model.sat(-2048, 12) == -2048
    assert model.sat(40000, 16) == 32767


def test_twiddles_match_generator():
    cosines, sines = gen_twiddle.table()
    for n in (4, 8, 16, 32, 64, 128):
        for e in range(-n, 2 * n):
            index = (e * 128 // n) % 128
            assert model.twiddle(e, n) == (cosines[index], -sines[index]), f"W_{n}^{e}"
    for index in range(128):
        angle = 2 * math.pi * index / 128
        assert abs(cosines[index] - 1024 * math.cos(angle)) <= 0.5
        assert abs(sines[index] - 1024 * math.sin(angle)) <= 0.5
    say("twiddle(e, n) equals gen_twiddle.table() for n = 4 to 128")


def test_cmul():
    assert model.cmul((100, -7), (1024, 0)) == (100, -7)
    assert model.cmul((100, -7), (0, -1024)) == (-7, -100)
    assert model.cmul((3, 1), (512, 0)) == (2, 0)
    assert model.cmul((1, 0), (512, 0)) == (0, 0)


# Forward transform

def test_forward_impulse_and_constant():
    for n in (64, 128):
        impulse = [(-128, 127)] + [(0, 0)] * (n - 1)
        assert model.forward_spectrum(impulse, n) == [(-128, 127)] * n

        constant = [(-128, 127)] * n
        expected = [(-128 * n, 127 * n)] + [(0, 0)] * (n - 1)
        assert model.forward_spectrum(constant, n) == expected
    say("impulse at 0 and constant blocks transform exactly at N = 64 and 128")


def test_forward_against_fft():
    rng = random.Random(1)
    for n in (64, 128):
        worst = 0.0
        for _ in range(100):
            block = random_block(rng, n)
            spectrum = model.forward_spectrum(block, n)
            worst = max(worst, worst_error(spectrum, numpy.fft.fft(complex_array(block))))
        say(f"forward N = {n}: worst bin error {worst:.2f} LSB against numpy.fft.fft")
        assert worst <= FORWARD_BOUND[n], f"forward error {worst} at N = {n}"


def test_forward_full_scale_fits_banks():
    for n in (64, 128):
        for corner in ((-128, -128), (127, 127), (-128, 127)):
            model.forward_spectrum([corner] * n, n)
        tone = [(round(127 * math.cos(2 * math.pi * 5 * k / n)), round(127 * math.sin(2 * math.pi * 5 * k / n)))
                for k in range(n)]
        assert max(abs(v) for x in model.forward_spectrum(tone, n) for v in x) < 1 << 15


def test_stream_order():
    rng = random.Random(2)
    n = 128
    block = random_block(rng, n, 9)
    stream = model.engine_stream(block, False, n)
    natural = model.engine(block, False, n)
    assert [entry[0] for entry in stream] == list(range(n // 2))
    for m, even, odd in stream:
        bits = format(m, "06b")
        bin_index = 2 * int(bits[::-1], 2)
        assert natural[bin_index] == even and natural[bin_index + 1] == odd


def test_rejects_wide_input():
    n = 64
    assert raises(model.ModelError, model.forward_spectrum, [(128, 0)] + [(0, 0)] * (n - 1), n)
    assert raises(model.ModelError, model.engine, [(32768, 0)] + [(0, 0)] * (n - 1), True, n)
    assert raises(model.ModelError, model.engine, [(0, 0)] * (n - 1), True, n)


def test_lane_overflow_is_refused():
    # A 16-bit forward input of full scale needs more than 17 bits.
    n = 64
    assert raises(model.ModelError, model.engine, [(32767, 32767)] * n, False, n)


# Inverse transform

def test_inverse_against_ifft():
    rng = random.Random(3)
    for n in (64, 128):
        worst = 0.0
        for _ in range(100):
            bins = random_block(rng, n, 16)
            outputs = model.engine(bins, True, n)
            worst = max(worst, worst_error(outputs, numpy.fft.ifft(complex_array(bins))))
        say(f"inverse N = {n}: worst error {worst:.2f} LSB against numpy.fft.ifft")
        assert worst <= INVERSE_BOUND


def test_round_trip_unity_gain():
    rng = random.Random(4)
    for n in (64, 128):
        worst = 0
        for _ in range(100):
            block = random_block(rng, n)
            bins = [model.gain_bin(x, 256) for x in model.forward_spectrum(block, n)]
            back = model.kept(model.inverse_block(bins, n), n)
            assert len(back) == 3 * n // 4
            worst = max(worst, max(max(abs(a[0] - b[0]), abs(a[1] - b[1]))
                                   for a, b in zip(back, block[n // 4:])))
        say(f"round trip N = {n}, gain 256: worst error {worst} LSB")
        assert worst <= ROUND_TRIP_BOUND


def test_inverse_full_scale_fits_lanes():
    rng = random.Random(5)
    for n in (64, 128):
        peak = 0
        cases = [[(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(n)] for _ in range(100)]
        cases += [[corner] * n for corner in ((32767, 32767), (-32768, -32768), (32767, -32768))]
        cases.append([(round(32767 * math.cos(math.pi * k * k / n)), round(32767 * math.sin(math.pi * k * k / n)))
                      for k in range(n)])
        for bins in cases:
            peak = max(peak, model.lane_peak(bins, True, n))
        say(f"inverse N = {n}, full-scale inputs: largest lane value {peak}")
        assert peak <= LANE_LIMIT


def test_saturation_with_large_gain():
    # Take each slot from its own full-scale block, as the crossbar may, so that the sum exceeds 12 bits.
    rng = random.Random(6)
    n = 128
    spectra = [model.forward_spectrum([(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(n)], n)
               for _ in range(n // 8)]
    bins = [model.gain_bin(spectra[k // 8][k], 4095) for k in range(n)]
    raw = model.engine(bins, True, n)
    sent = model.inverse_block(bins, n)
    clipped = 0
    for y, s in zip(raw, sent):
        for value, limited in zip(y, s):
            if value > 2047:
                assert limited == 2047
                clipped += 1
            elif value < -2048:
                assert limited == -2048
                clipped += 1
            else:
                assert limited == value
    assert clipped > 0
    assert model.gain_bin((30000, -30000), 4095) == (32767, -32768)
    assert model.gain_bin((-3, 3), 128) == (-2, 2)
    say(f"gain 4095: {clipped} of {2 * n} values saturate at 12 bits, the rest pass unchanged")


def test_word_packing():
    assert model.rx_word((-1, 1)) == 0x01FF
    assert model.rx_unpack(0x80FF) == (-1, -128)
    assert model.tx_word((-2048, 2047)) == 0x7FF800
    assert model.tx_unpack(0x7FF800) == (-2048, 2047)
    for sample in ((5, -6), (-2048, -1), (2047, 0)):
        assert model.tx_unpack(model.tx_word(sample)) == sample


# Router

def receive_stream(n, samples, beams=range(4), offset=0):
    rng = random.Random(8)
    data = [random_block(rng, samples) for _ in range(4)]
    events = [[(12 * i + offset + r, model.rx_word(data[r][i])) for i in range(samples)] if r in beams else []
              for r in range(4)]
    return events, data


def check_identity_run(n, periods):
    events, data = receive_stream(n, 3 * n // 4 * periods + n)
    period = model.period_length(n)
    result = model.Router(n).run(periods, events, enable_writes=[(0, 0xFF)], maps=model.identity_map(n),
                                 gains=[[256] * n for _ in range(4)])

    # Valid tags from period 1 on
    assert result.inverse_tags[0] == [0] * 4
    assert all(result.inverse_tags[p] == [1] * 4 for p in range(1, periods))

    for t in range(4):
        sent = result.tx[t]
        cycles = [cycle for cycle, _ in sent]
        assert len(sent) == 3 * n // 4 * (periods - 1)
        assert all(b - a == 12 for a, b in zip(cycles, cycles[1:])), f"tx{t} spacing"
        assert all(cycle % 12 == (3 * t + 3) % 12 for cycle in cycles)

        # First tvalid three cycles after the block start of period 1
        assert cycles[0] == model.block_start(1, t, n) + 3, f"tx{t} first tvalid in cycle {cycles[0]}"
        assert result.blocks[1][t] is not None
        assert sent[0][1] == model.tx_word(result.blocks[1][t][n // 4])

        # Kept parts of valid blocks follow the receive stream
        first = next(p for p in range(periods) if result.forward_tags[p][t])
        stream = [model.tx_unpack(word) for _, word in sent[3 * n // 4 * (first - 1):]]
        worst = None
        for start in range(len(data[t]) - len(stream)):
            window = data[t][start:start + len(stream)]
            error = max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(stream, window))
            if worst is None or error < worst[0]:
                worst = (error, start)
        assert worst[0] <= ROUND_TRIP_BOUND, f"tx{t} does not follow rx{t}"
    say(f"N = {n}: four beams, {periods} periods, 12-cycle spacing, first tvalid at "
        f"{[result.tx[t][0][0] - period for t in range(4)]} of period 1, kept samples within "
        f"{ROUND_TRIP_BOUND} LSB")
    return result


def test_router_identity_128():
    result = check_identity_run(128, 5)

    # tx2 and tx3 blocks start in the next period
    period = model.period_length(128)
    starts = [model.block_start(1, t, 128) - period for t in range(4)]
    assert starts == [900, 1035, 1152 + 6, 1152 + 129], starts
    assert result.tx[3][0][0] // period == 2


def test_router_identity_64():
    check_identity_run(64, 5)
    starts = [model.block_start(0, t, 64) for t in range(4)]
    assert starts == [480, 555, 576 + 42, 576 + 105], starts


def test_router_disabled_beam_sends_nothing():
    n = 128
    events, _ = receive_stream(n, 600)
    result = model.Router(n).run(4, events, enable_writes=[(0, 0xBF)], maps=model.identity_map(n),
                                 gains=[[256] * n for _ in range(4)])
    assert result.tx[2] == []
    assert all(len(result.tx[t]) == 3 * 96 for t in (0, 1, 3))
    say("tx2 disabled: no tvalid on tx2, 288 samples on each other beam")


def test_router_block_finishes_after_disable():
    n = 128
    period = model.period_length(n)
    events, _ = receive_stream(n, 600)
    writes = [(0, 0xFF), (2 * period + 100, 0x0F)]
    result = model.Router(n).run(5, events, enable_writes=writes, maps=model.identity_map(n),
                                 gains=[[256] * n for _ in range(4)])
    assert [result.inverse_tags[p][0] for p in range(5)] == [0, 1, 1, 0, 0]
    for t in range(4):
        assert len(result.tx[t]) == 2 * 96
    assert result.tx[0][-1][0] > 3 * period
    say("transmit enables cleared in period 2: the period 2 blocks are still sent in full")


def test_router_unrouted_and_missing_blocks():
    n = 128
    events, _ = receive_stream(n, 700)
    maps = model.identity_map(n)
    maps[1] = [(0, 1, j) for j in range(n // 8)]
    rx_live = [[(0, None)], [(0, None)], [], [(0, None)]]
    enables = [0] + [0xFF] * 4
    result = model.Router(n).run(5, events, enables=enables, rx_live=rx_live, maps=maps,
                                 gains=[[256] * n for _ in range(4)])
    assert all(result.forward_tags[p][2] == 0 for p in range(5))
    assert result.forward_tags[4][0] == 1
    for t in (1, 2):
        assert len(result.tx[t]) == 4 * 96
        assert all(word == 0 for _, word in result.tx[t])
    assert any(word for _, word in result.tx[0])
    say("unrouted tx1 and tx2 fed by a beam without blocks send zeros under a valid tag")


def test_router_crossbar_slots_and_gain():
    n = 64
    events, _ = receive_stream(n, 500)
    rng = random.Random(9)
    maps = [[(rng.randrange(2), rng.randrange(4), rng.randrange(n // 8)) for _ in range(n // 8)] for _ in range(4)]
    gains = [[rng.randrange(4096) for _ in range(n)] for _ in range(4)]
    result = model.Router(n).run(5, events, enable_writes=[(0, 0xFF)], maps=maps, gains=gains)
    p = 4
    for t in range(4):
        bins = []
        for k in range(n):
            route, r, slot = maps[t][k // 8]
            if route and result.forward_tags[p][r]:
                bins.append(model.gain_bin(result.spectra[p][r][8 * slot + k % 8], gains[t][k]))
            else:
                bins.append((0, 0))
        assert result.blocks[p][t] == model.inverse_block(bins, n)
    say("random map and gains at N = 64 give the block-level crossbar result")


def test_router_gain_write_timing():
    n = 64
    period = model.period_length(n)
    events, _ = receive_stream(n, 500)
    gains = [[256] * n for _ in range(4)]
    bin_read = 3 * period + 5 * n + 10 - model.XBAR_LATENCY
    before = model.Router(n).run(4, events, enable_writes=[(0, 0xFF)], maps=model.identity_map(n), gains=gains,
                                 gain_writes=[(bin_read, 0, 10, 0)])
    after = model.Router(n).run(4, events, enable_writes=[(0, 0xFF)], maps=model.identity_map(n), gains=gains,
                                gain_writes=[(bin_read - 1, 0, 10, 0)])
    assert before.blocks[3][0] != after.blocks[3][0]
    plain = model.Router(n).run(4, events, enable_writes=[(0, 0xFF)], maps=model.identity_map(n), gains=gains)
    assert before.blocks[3][0] == plain.blocks[3][0]


def static_block_run(n, beam, block, tx_beam, maps, gains, periods=4):
    """One receive block loaded once, so that every period transforms the same block."""
    events = [[] for _ in range(4)]
    events[beam] = [(20 + 12 * i, model.rx_word(block[i])) for i in range(n)]
    return model.Router(n).run(periods, events, enable_writes=[(0, (1 << beam) | (16 << tx_beam))],
                               maps=maps, gains=gains)


def test_saturation_gain_events():
    n = 64
    period = model.period_length(n)
    tone = [(round(127 * math.cos(2 * math.pi * 3 * i / n)), round(127 * math.sin(2 * math.pi * 3 * i / n)))
            for i in range(n)]
    maps = [[(0, 0, 0)] * (n // 8) for _ in range(4)]
    maps[2][5] = (1, 1, 0)
    gains = [[256] * n for _ in range(4)]
    gains[2][43] = 4095
    result = static_block_run(n, 1, tone, 2, maps, gains)
    expected = [(p * period + 7 * n + 43, 2) for p in range(4) if result.forward_tags[p][1]]
    assert expected and result.saturation == expected, result.saturation

    # The same bin unrouted, by its route bit, sets nothing
    maps[2][5] = (0, 1, 0)
    assert static_block_run(n, 1, tone, 2, maps, gains).saturation == []
    say(f"a clamped bin of tx2 sets flag 2 at the end of its engine input cycle, "
        f"{expected[0][0] % period} of each period; unrouted it sets nothing")


def test_saturation_output_events():
    n = 64
    period = model.period_length(n)
    maps = [[(1, 0, 0)] * (n // 8) for _ in range(4)]
    gains = [[1024] * n for _ in range(4)]

    # A constant block through every slot gives a comb at every 8th sample
    result = static_block_run(n, 0, [(127, 0)] * n, 1, maps, gains)
    block = next(result.blocks[p][1] for p in range(4) if result.forward_tags[p][0])
    assert block[0] == (2047, 0) and block[16] == (2047, 0) and block[1] == (0, 0)
    writes = []
    for m in range(n // 2):
        index = model.stream_index(m, n)
        if index >= n // 4 and index % 8 == 0:
            writes.append(model.Router(n).output_cycle(6 * n, m) + 2)
    expected = sorted((p * period + w, 5) for p in range(4) if result.inverse_tags[p][1]
                      and result.forward_tags[p][0] for w in writes)
    assert [event for event in result.saturation if event[1] == 5] == expected
    assert all(bit == 5 for _, bit in result.saturation)
    say(f"full-scale kept samples of tx1 set flag 5 at the end of the cycle after their write, "
        f"{len(writes)} writes a block; samples 0 and 8 are dropped")


def test_saturation_flags_read_and_clear():
    events = [(100, 0), (200, 4)]
    assert model.saturation_flags(events, 0, 100) == 0
    assert model.saturation_flags(events, 0, 101) == 0x01
    assert model.saturation_flags(events, 100, 300) == 0x11
    assert model.saturation_flags(events, 101, 300) == 0x10
    assert model.saturation_flags(events, 201, 300) == 0


def test_receive_spacing_is_checked():
    n = 64
    events = [[(0, 0), (11, 0)], [], [], []]
    assert raises(model.ModelError, model.Router(n).run, 2, events, enable_writes=[(0, 0xFF)])


def test_receive_block_latch():
    n = 128
    latch = model.forward_latch(2, 1, n)
    assert latch - 2 * model.period_length(n) == 125

    # Complete rx1 so that its last pair is written 11 cycles before the latch, then 1 cycle after
    for last, tag in ((latch - 12, 1), (latch - 11, 0)):
        events = [[], [(last - 12 * (127 - i), model.rx_word((1, 0))) for i in range(128)], [], []]
        result = model.Router(n).run(4, events, enables=[0, 0xFF], rx_live=[[(0, None)]] * 4)
        assert result.forward_tags[2][1] == tag, f"last sample at {last}"
        assert result.forward_tags[3][1] == 1
    say("an rx1 block whose last pair is written 11 cycles before the latch is taken, 1 cycle after is not")


# Runner

def main():
    tests = [(name, value) for name, value in list(globals().items()) if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    started = time.time()
    for name, test in tests:
        print(f"{name} ...", flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"{name} FAILED: {type(error).__name__}: {error}", flush=True)
        else:
            passed += 1
            print(f"{name} ok", flush=True)
    print(f"test_model: {time.time() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
