#!/usr/bin/env python3
import re
import shutil
import subprocess
import tempfile
from pathlib import Path

import numpy as np

import sbc_model as sm


def zero_phase_response(taps, freq):
    """Real response of a symmetric filter around its centre tap, freq in cycles per sample."""
    centre = (len(taps) - 1) // 2
    offsets = np.arange(len(taps)) - centre
    return np.array([np.sum(taps * np.cos(2 * np.pi * f * offsets)) for f in freq]) / 32768.0


def dominant_frequency(x, rate):
    spectrum = np.abs(np.fft.fft(x * np.hanning(len(x))))
    return np.fft.fftfreq(len(x), 1.0 / rate)[np.argmax(spectrum)]


# TRIM
def test_trim_dc():
    for level, offset, gain in [(1000, 0, 0x4000), (-3000, 25, 0x3A00), (8191, -8192, 0x1234),
                                (8191, 8191, 0xFFFF), (-8192, -8192, 0xFFFF), (-1, 0, 0x0001)]:
        x = np.full(64, level, dtype=np.int64)
        t, saturated = sm.trim(x, offset, gain)
        exact = (level + offset) * gain // 4096
        expected = min(max(exact, -32768), 32767)
        assert np.all(t == expected), (level, offset, gain, t[0], expected)
        assert (saturated > 0) == (expected != exact)

    config = sm.BandConfig(gain=0x4000, offset=-100)
    result = sm.band_channel(np.full(400, 1100), np.ones(400, dtype=bool), config, 32767, 0)
    assert np.all(result.stages["t"] == 4000)
    assert result.status == 0 and result.miss_count == 0


# NCO
def test_nco_frequency():
    t = np.full(4096, 20000, dtype=np.int64)
    for freq in (0x20000000, 0x12345678, 0xF0F0F0F1, 0x80000000):
        m_i, m_q = sm.nco_mixer(t, freq, 0)
        m = m_i + 1j * m_q
        step = np.angle(np.sum(m[1:] * np.conj(m[:-1])))
        expected = -2 * np.pi * (((freq + (1 << 31)) % (1 << 32)) - (1 << 31)) / 2 ** 32
        assert abs(np.angle(np.exp(1j * (step - expected)))) < 2e-3, (hex(freq), step, expected)

    n = np.arange(4096)
    tone = np.round(6000 * np.cos(2 * np.pi * 0.1604 * n)).astype(np.int64)
    config = sm.BandConfig(nco_freq=round(0.125 * 2 ** 32))
    result = sm.band_channel(tone, np.ones(len(n), dtype=bool), config, 32767, 0)
    band = (result.band_i + 1j * result.band_q)[100:]
    measured = dominant_frequency(band, 500e6)
    assert abs(measured - (160.4e6 - 125e6)) < 500e6 / len(band), measured


def test_sine_table():
    cos, sin = sm.sincos(np.arange(1024))
    angle = 2 * np.pi * (np.arange(1024) + 0.5) / 1024
    assert np.max(np.abs(cos - 32767 * np.cos(angle))) <= 0.5 + 1e-6
    assert np.max(np.abs(sin - 32767 * np.sin(angle))) <= 0.5 + 1e-6
    assert sm.QUARTER[0] == 101 and sm.QUARTER[255] == 32767


# HALFBANDS
def test_halfband_complementary():
    freq = np.linspace(-0.5, 0.5, 2001)
    for taps in (sm.HALFBAND, sm.CROSSOVER):
        total = zero_phase_response(taps, freq) + zero_phase_response(taps, freq - 0.5)
        assert np.max(np.abs(total - 1.0)) < 1e-12, np.max(np.abs(total - 1.0))

        # the sum above cancels the odd taps, so unity gain and symmetry are checked apart
        assert np.sum(taps) == 32768, np.sum(taps)
        assert np.array_equal(taps, taps[::-1])

    # crossover at 125 MHz of the 500 MS/s band rate, 250 MHz apart
    across = np.linspace(75e6, 175e6, 101) / 500e6
    upper = zero_phase_response(sm.CROSSOVER, across)
    lower = zero_phase_response(sm.CROSSOVER, across - 0.5)
    assert np.max(np.abs(upper + lower - 1.0)) < 1e-12
    assert abs(zero_phase_response(sm.CROSSOVER, [0.25])[0] - 0.5) < 1e-12


def test_decimator_phase():
    amplitude = 20000
    for position in (40, 41, 100, 101):
        impulse = np.zeros(200, dtype=np.int64)
        impulse[position] = amplitude
        y, _ = sm.halfband_decimator(impulse)
        expected = np.zeros(100, dtype=np.int64)
        for m in range(100):
            k = 2 * m + 1 - position
            if 0 <= k < len(sm.HALFBAND):
                expected[m] = (sm.HALFBAND[k] * amplitude) >> 15
        assert np.array_equal(y, expected), position
        nonzero = np.nonzero(y)[0]
        if position % 2 == 0:
            assert nonzero[0] == position // 2 + 5 and y[nonzero[0]] == amplitude // 2
        else:
            assert nonzero[0] == (position - 1) // 2 and y[nonzero[0]] == (-6 * amplitude) >> 15


# STITCHER
def test_interpolator_and_rotation():
    u = np.arange(1, 21, dtype=np.int64) * 100
    v, _ = sm.interpolate(u)
    assert np.array_equal(v[1::2], np.concatenate(([0], u[:-1])))
    assert v[6] == (-u[3] + 9 * u[2] + 9 * u[1] - u[0]) >> 4

    ones = np.full(64, 10000, dtype=np.int64)
    for step in sm.ROTATION_STEPS:
        w_i, w_q = sm.fixed_rotation(ones, np.zeros(64, dtype=np.int64), step)
        w = w_i + 1j * w_q
        turn = np.angle(np.sum(w[1:] * np.conj(w[:-1]))) / (2 * np.pi) * 8
        assert abs(turn - step) < 1e-3, (step, turn)
        assert abs(w[1] - 10000 * np.exp(1j * np.pi / 4 * step)) < 2

    # odd angles leave 16 bits unclamped, the sum and the stored pair clamp
    corner = np.full(8, -32768, dtype=np.int64)
    w_i, w_q = sm.fixed_rotation(corner, corner, 1)
    assert w_q[1] == -46340 and w_i[1] == 0, (w_i[1], w_q[1])
    assert w_i[3] == 46340 and w_q[3] == 0, (w_i[3], w_q[3])
    edge = np.array([-32768, 32767, -32768, 32767], dtype=np.int64)
    for step in sm.ROTATION_STEPS:
        for x in edge:
            for y in edge:
                w_i, w_q = sm.fixed_rotation(np.full(8, x), np.full(8, y), step)
                assert np.max(np.abs(np.concatenate((w_i, w_q)))) <= 46341

    band_i = np.zeros((4, 64), dtype=np.int64)
    band_q = np.zeros((4, 64), dtype=np.int64)
    band_i[1] = 32767
    band_q[1] = 32767
    band_i[2] = -14142
    band_q[2] = 14142
    result = sm.stitcher(band_i, band_q)
    wide = np.abs(result.w_i[1]) > 32767
    assert np.any(wide)
    total = result.w_i[1] + result.w_i[2]
    assert np.array_equal(result.wb_i, np.clip(total, -32768, 32767))
    assert np.any(wide & (np.abs(total) <= 32767))
    a, b = result.pair(0)
    assert np.max(a.real) == 32767 and np.min(a.real) == -32768


def test_crossover_sum():
    """A tone at a crossover through two neighbouring bands adds up to one band's amplitude."""
    samples = 2048
    m = np.arange(samples)
    amplitude = 8000
    band_i = np.zeros((4, samples), dtype=np.int64)
    band_q = np.zeros((4, samples), dtype=np.int64)
    for band, baseband in ((1, 0.25 + 0.004), (2, -0.25 + 0.004)):
        tone = amplitude * np.exp(2j * np.pi * baseband * m)
        band_i[band] = np.round(tone.real)
        band_q[band] = np.round(tone.imag)
    result = sm.stitcher(band_i, band_q)
    a, b = result.pair(1)
    a, b = a[200:], b[200:]
    rotation = np.angle(np.sum(a * np.conj(b)))
    aligned = np.mean(np.abs(a * np.exp(-1j * rotation) + b)) / amplitude

    # crossover pair sums to one, the interpolator's own droop remains
    interpolator = np.array([-1, 0, 9, 16, 9, 0, -1]) / 16.0
    offsets = np.arange(7) - 3
    expected = 0.0
    for baseband in (0.254, -0.246):
        crossover = zero_phase_response(sm.CROSSOVER, [baseband])[0]
        droop = np.sum(interpolator * np.cos(2 * np.pi * baseband / 2 * offsets)) / 2
        expected += crossover * droop
    assert abs(aligned - expected) < 0.002, (aligned, expected)


# EQUALIZER AND LMS
def test_prbs_and_lms():
    bits = sm.prbs15_bits(32767 + 20)
    assert np.array_equal(bits[:20], bits[32767:32767 + 20])
    assert bits[0] == 0 and np.sum(bits[:32767]) == 16384

    state = 0x7FFF
    for expected in bits[:40]:
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        assert bit == expected

    # symbol j is the reference of sample TRAIN_DELAY + j
    ref_i, ref_q = sm.training_reference(40, 7, 100)
    assert np.all(ref_i[:7] == 0) and np.all(ref_q[:7] == 0)
    assert np.array_equal(ref_i[7:], 100 * (1 - 2 * bits[0:66:2]))
    assert np.array_equal(ref_q[7:], 100 * (1 - 2 * bits[1:66:2]))

    count = 3000
    ref_i, ref_q = sm.training_reference(count, 0, 0x2000)
    z_i, z_q = ref_i >> 1, ref_q >> 1
    e_i, e_q, taps, _, _ = sm.lms_equalize(z_i, z_q, sm.identity_taps(3), ref_i, ref_q, 1, sm.LMS_DELAY)
    assert abs(taps[0][0] - 8192) < 64 and abs(taps[0][1]) < 64, taps
    assert all(abs(tap_i) < 64 and abs(tap_q) < 64 for tap_i, tap_q in taps[1:]), taps
    assert np.max(np.abs(e_i[-100:] - ref_i[-100:])) < 200

    z = np.zeros(16, dtype=np.int64)
    z[3] = 1000
    e_i, e_q, _ = sm.equalize(z, np.zeros_like(z), [(4096, 0), (0, 2048), (-1024, 0)])
    assert e_i[3] == 1000 and e_q[4] == 500 and e_i[5] == -250


def test_lms_update_delay():
    """The update from sample m first shows in e[m + U]."""
    assert sm.LMS_DELAY == 6 and sm.EQ_TAPS == 3 and sm.BandConfig().eq_taps == 3
    count = 24
    z_i = np.full(count, 4096, dtype=np.int64)
    z_q = np.zeros(count, dtype=np.int64)
    ref_i = np.full(count, 8192, dtype=np.int64)
    ref_q = np.zeros(count, dtype=np.int64)
    for delay in (1, sm.LMS_DELAY):
        e_i, _, _, _, _ = sm.lms_equalize(z_i, z_q, sm.identity_taps(3), ref_i, ref_q, 0, delay)
        changed = np.nonzero(e_i != 4096)[0]
        assert changed[0] == delay, (delay, e_i[:10])

    # a profile load puts the tap at W[23:10]
    _, _, taps, _, _ = sm.lms_equalize(z_i[:1], z_q[:1], [(-3, 5), (1, 0), (0, -1)], ref_i[:1], ref_q[:1], 8, 6)
    assert taps == [(-3, 5), (1, 0), (0, -1)]


def test_lms_tap_limits():
    """A reference beyond reach drives the tap into sat24 and holds it there, on either rail."""
    count = 2000
    flip = 500
    z = np.full(count, 16000, dtype=np.int64)
    z[flip:] = -16000
    zero = np.zeros(count, dtype=np.int64)
    ref = np.full(count, 60000, dtype=np.int64)

    # I rises to the top rail, then the sign change takes it to the bottom one
    _, _, taps, _, clamps = sm.lms_equalize(z[:flip], zero[:flip], [(4096, 0)], ref[:flip], zero[:flip], 0,
                                            sm.LMS_DELAY)
    assert taps[0][0] == 8191 and clamps[0, 0] > 0 and clamps[0, 1] == 0, (taps, clamps)
    _, _, taps, _, clamps = sm.lms_equalize(z, zero, [(4096, 0)], ref, zero, 0, sm.LMS_DELAY)
    assert taps[0][0] == -8192 and clamps[0, 0] > 0 and clamps[0, 1] > 0, (taps, clamps)
    assert clamps[0, 2] == 0 and clamps[0, 3] == 0, clamps

    # Q alone, from an input on Q against a reference on I
    _, _, taps, _, clamps = sm.lms_equalize(zero, z, [(0, 0)], ref, zero, 0, sm.LMS_DELAY)
    assert taps[0][1] in (8191, -8192) and clamps[0, 2] + clamps[0, 3] > 0, (taps, clamps)
    assert clamps[0, 0] == 0 and clamps[0, 1] == 0, clamps

    # the band sets STATUS[5] and keeps the count of every clamped component
    adc = np.zeros(64, dtype=np.int64)
    front = sm.band_front(adc, np.ones(64, dtype=bool), sm.BandConfig(cal_en=True))
    assert front.saturations["lms_tap"] == 0 and front.stages["tap_clamps"].shape == (3, 4)


# LOOP
def test_phase_error():
    cases = [
        (0, 0, 0),
        (4095, 1000, 1000),
        (4095, -1000, -1000),
        (4096, 4095, 2047),
        (4096, -4095, -2047),              # truncated toward zero, a floor gives -2048
        (3, -1, -1024),                    # L = 1, shifted left by 10
        (-1, 0, 0),
        (0, -7, -3584),
        (1 << 31, -(1 << 31), -2048),
        (0x7FF, 0x800, 2048),              # L from the OR of both magnitudes
        (0x600, 0x5FF, 0xBFE),
    ]
    for p_re, p_im, expected in cases:
        assert sm.phase_error(p_re, p_im) == expected, (p_re, p_im, sm.phase_error(p_re, p_im), expected)

    rng = np.random.default_rng(3)
    for _ in range(2000):
        p_re, p_im = (int(v) for v in rng.integers(-(1 << 31), 1 << 31, size=2) >> rng.integers(0, 31))
        error = sm.phase_error(p_re, p_im)
        leading = max(abs(p_re), abs(p_im))
        assert -4095 <= error <= 4095
        if leading:
            assert abs(error) <= abs(p_im) * 2 ** 11 / 2 ** (leading.bit_length() - 1) < abs(error) + 1


def test_loop_update():
    loop = sm.CrossoverLoop(coh_thresh=0)
    assert loop.kp == 896 and loop.ki == 448 and loop.coh_shift == 10

    # first pair holds on the empty averages, which then take it in
    error, held = loop.update((0, 3000), (3000, 0))
    assert held and error == 9000000 >> 12 == 2197 and loop.phase == 0 and loop.integ == 0
    assert loop.avg_im == (3000 * 3000) >> 10 and loop.avg_mag == (3000 * 3000) >> 10

    error, held = loop.update((0, 3000), (3000, 0))
    assert not held
    assert loop.integ == (2197 * 448) >> 12
    assert loop.phase == (-((2197 * 896) >> 6)) % sm.PHASE_TURN
    integ_old = loop.integ
    phase_old = loop.phase
    error, held = loop.update((0, -3000), (3000, 0))
    assert error == -2197 and not held
    ki_term = (-2197 * 448) >> 12
    kp_term = (-2197 * 896) >> 6
    assert ki_term == -241 and kp_term == -30758
    assert loop.integ == integ_old + ki_term
    assert loop.phase == (phase_old - (integ_old + kp_term)) % sm.PHASE_TURN

    # the averages follow while the loop is off
    idle = sm.CrossoverLoop()
    _, held = idle.update((0, 3000), (3000, 0), loop_en=False)
    assert held and idle.phase == 0 and idle.avg_mag > 0 and not idle.hold_seen

    saturated = sm.CrossoverLoop(coh_thresh=0, integ=sm.INTEG_LIMIT - 10)
    saturated.update((0, 3000), (3000, 0))
    saturated.update((0, 3000), (3000, 0))
    assert saturated.integ == sm.INTEG_LIMIT and saturated.limit_seen


def test_coherence_hold():
    # equal ratio holds, so silent bands hold
    loop = sm.CrossoverLoop(coh_thresh=48, avg_re=48, avg_im=0, avg_mag=256)
    assert loop.low_coherence()
    loop.avg_re = 49
    assert not loop.low_coherence()
    silent = sm.CrossoverLoop(coh_thresh=0)
    assert silent.low_coherence()
    assert sm.magnitude(-7, 4) == 9 and sm.magnitude(3, -3) == 4

    # a pair that flips sign every update averages out and holds
    loop = sm.CrossoverLoop(coh_shift=3)
    pairs = [((0, 3000), (3000, 0)), ((0, -3000), (3000, 0))]
    held = []
    phases = []
    for j in range(64):
        held.append(loop.update(*pairs[j % 2])[1])
        phases.append(loop.phase)
    assert held[0] and not all(held[1:8]) and all(held[16:]), held
    assert loop.hold_seen and len(set(phases[16:])) == 1


# OVERLAP PAIRS
def tone_result(parts, length=1024):
    """Stitcher result whose adder inputs carry the given (band, MHz, amplitude, degrees) tones."""
    n = np.arange(length)
    w = np.zeros((sm.BANDS, length), dtype=complex)
    for band, mhz, amplitude, degrees in parts:
        w[band] += amplitude * np.exp(1j * (2 * np.pi * mhz / 1000.0 * n + np.radians(degrees)))
    w_i = np.round(w.real).astype(np.int64)
    w_q = np.round(w.imag).astype(np.int64)
    return sm.StitcherResult(None, None, 0, {}, w_i, w_q)


def test_overlap_pairs():
    rng = np.random.default_rng(7)
    w_i = rng.integers(-40000, 40000, (sm.BANDS, 64))
    w_q = rng.integers(-40000, 40000, (sm.BANDS, 64))
    result = sm.StitcherResult(None, None, 0, {}, w_i, w_q)
    for k in range(sm.CROSSOVERS):
        a, b = result.pair(k)

        # as stored today, output 4f + k + 1
        (plain_a_i, plain_a_q), (plain_b_i, plain_b_q) = sm.overlap_pairs(result, k, frame_sum=False)
        assert np.array_equal(plain_a_i, a.real[k + 1::4]) and np.array_equal(plain_b_q, b.imag[k + 1::4])
        if not sm.FRAME_SUM:
            assert np.array_equal(sm.overlap_pairs(result, k)[0][0], plain_a_i)

        # frame sum, written out by hand
        (sum_a_i, sum_a_q), (sum_b_i, sum_b_q) = sm.overlap_pairs(result, k, frame_sum=True)
        for f in range(len(sum_a_i)):
            n = 4 * f + k + 1
            total = np.zeros(4, dtype=np.int64)
            for j in range(max(n - 3, 0), n + 1):
                turn = 1j ** (((1 - k) * j) % 4)
                za = complex(a[j]) * turn
                zb = complex(b[j]) * turn
                total += np.array([za.real, za.imag, zb.real, zb.imag]).round().astype(np.int64)
            expected = np.clip(total >> 2, -32768, 32767)
            got = [sum_a_i[f], sum_a_q[f], sum_b_i[f], sum_b_q[f]]
            assert np.array_equal(got, expected), (k, f, got, expected)

    # a common tone at crossover 2 keeps its phase, while the crossover 1 tone 250 MHz below
    # in band 2 is summed away
    result = tone_result([(3, 259.7, 4000, 30), (2, 259.7, 1500, -20), (2, 1.1, 4000, 70)])
    (a_i, a_q), (b_i, b_q) = sm.overlap_pairs(result, 2, frame_sum=True)
    p = ((a_i + 1j * a_q) * np.conj(b_i + 1j * b_q))[4:]
    assert abs(np.degrees(np.angle(np.mean(p))) - 50) < 0.2, np.degrees(np.angle(np.mean(p)))
    assert np.max(np.abs(p) / (4000 * 1500)) < 1.03 and np.min(np.abs(p) / (4000 * 1500)) > 0.97
    (a_i, a_q), (b_i, b_q) = sm.overlap_pairs(result, 2, frame_sum=False)
    plain = (a_i + 1j * a_q) * np.conj(b_i + 1j * b_q)
    assert np.max(np.abs(plain) / (4000 * 1500)) > 3


def test_full_averages():
    # accumulators hold 2^s times the average, and avg = floor(acc / 2^s)
    loop = sm.CrossoverLoop(coh_shift=4, full_averages=True)
    loop.update((0, 3000), (3000, 0))
    assert loop.acc_im == 9000000 and loop.avg_im == 9000000 >> 4 and loop.acc_re == 0
    assert loop.acc_mag == 9000000 and loop.avg_mag == 9000000 >> 4
    loop.update((3, -1), (1, 0))
    assert loop.acc_im == 9000000 - 1 - (9000000 >> 4) and loop.acc_re == 3
    assert loop.avg_im == loop.acc_im >> 4 and loop.avg_mag == loop.acc_mag >> 4

    # a small negative input followed by silence decays to zero, where the floored average sticks
    for full, settled in ((True, 0), (False, -1)):
        loop = sm.CrossoverLoop(coh_shift=4, full_averages=full)
        for _ in range(40):
            loop.update((0, -1), (1, 0))
        for _ in range(400):
            loop.update((0, 0), (0, 0))
        assert loop.avg_im == settled and loop.avg_re == 0, (full, loop.avg_im)


# CLOSED LOOP
def crossover_stimulus(samples, amplitude=2500.0, offsets=(-0.0083, 0.0011, 0.0097), angles=(0.3, 2.1, 4.0, 5.2)):
    """Converter tones at all three crossovers, every NCO at a quarter of the rate."""
    n = np.arange(samples)
    x = np.zeros((sm.BANDS, samples))
    for k, offset in enumerate(offsets):
        x[k] += amplitude * np.cos(2 * np.pi * (0.375 + offset) * n + angles[k])
        x[k + 1] += amplitude * np.cos(2 * np.pi * (0.125 + offset) * n + angles[k + 1])
    adc = np.clip(np.round(x), -8192, 8191).astype(np.int64)
    writes = [(0x100 * (k + 1) + 0x10, 0x40000000) for k in range(sm.BANDS)]
    return adc, np.ones((sm.BANDS, samples), dtype=bool), writes


def test_closed_loop_holding():
    # with loop_en clear the stepped loop gives the static phasors and the same output
    adc, valid, writes = crossover_stimulus(1200)
    writes += [(0x510, 0x2A0000), (0x530, 0x123456), (0x534, 0x654321), (0x538, 0xABCDEF)]
    bands, stitcher_config = sm.configure(writes)
    fronts = [sm.band_front(adc[k], valid[k], bands[k]) for k in range(sm.BANDS)]
    cos, sin, trace = sm.closed_loop(fronts, stitcher_config)
    for k, (c, s) in enumerate(sm.static_phasors(stitcher_config)):
        assert np.all(cos[k] == c) and np.all(sin[k] == s), k
    assert trace.held.all() and np.all(trace.phase == np.array(stitcher_config.phase)[:, None])
    assert np.all(trace.integ == 0)


def test_closed_loop_timing():
    adc, valid, writes = crossover_stimulus(3000)
    writes += [(0x530, 0x400000), (0x534, 0x900000), (0x538, 0xE00000), (0x500, 1)]
    results, stitched, trace = sm.receiver(adc, valid, writes, trace=True)
    start = [0x400000, 0x900000, 0xE00000]

    # band k+1's sample m meets the phasor of the last pair n <= 2m - 34 of crossover k
    for k in range(sm.CROSSOVERS):
        for m in range(len(results[0].band_i)):
            f = (2 * m - sm.PHASOR_LOOKBACK - sm.PHASOR_STEP - (k + 1)) // 4
            value = trace.phase[k, f] if f >= 0 else start[k]
            expected = sm.rotate(results[k + 1].stages["e_i"][m], results[k + 1].stages["e_q"][m],
                                 *sm.phasor(value))
            assert results[k + 1].band_i[m] == expected[0] and results[k + 1].band_q[m] == expected[1], (k, m)

    # the pairs of the finished output, replayed through fresh loops, retrace the stepped loops
    for k in range(sm.CROSSOVERS):
        (a_i, a_q), (b_i, b_q) = sm.overlap_pairs(stitched, k)
        loop = sm.CrossoverLoop(phase=start[k])
        for f in range(trace.integ.shape[1]):
            loop.update((int(a_i[f]), int(a_q[f])), (int(b_i[f]), int(b_q[f])))
            assert loop.integ == trace.integ[k, f] and loop.phase == trace.phase[k, f], (k, f)
    assert sm.PHASOR_LOOKBACK == 18 and sm.ADDER_CYCLE == 46


def test_closed_loop_locks():
    # each crossover's pair turns to a small angle once the loops have settled
    adc, valid, writes = crossover_stimulus(12000)
    writes += [(0x530, 0x300000), (0x534, 0xA00000), (0x538, 0x5C0000), (0x500, 1)]
    _, stitched, trace = sm.receiver(adc, valid, writes, trace=True)
    for k in range(sm.CROSSOVERS):
        (a_i, a_q), (b_i, b_q) = sm.overlap_pairs(stitched, k)
        p = ((a_i + 1j * a_q) * np.conj(b_i + 1j * b_q))[-300:]
        assert abs(np.degrees(np.angle(np.sum(p)))) < 2.0, (k, np.degrees(np.angle(np.sum(p))))
        assert not trace.held[k, -300:].any()


def test_loop_model_timing():
    # the loop model steps the same loop delay as the bit-exact model
    import loop_model as lm
    assert lm.TRANSPORT + lm.ROTATOR_DELAY + lm.FORWARD == sm.PHASOR_LOOKBACK
    assert lm.PHASOR_DELAY == sm.PHASOR_STEP and lm.PHASE_DELAY == sm.PHASE_STEP
    assert lm.INTEG_DELAY == sm.INTEG_STEP
    assert [lm.latency(k) for k in range(sm.CROSSOVERS)] == [19, 18, 19]



# FORWARD LATENCY OF THE BUILT STITCHER
ROOT = Path(__file__).resolve().parent.parent
FORWARD_SAMPLE = 20

# Band sample m leaves the band channel in cycle FIRST + 2m. The bench reports the first cycle
# of each event as seen after that cycle's rising edge.
FORWARD_BENCH = """`timescale 1ns/1ps
module forward_tb;
  localparam FIRST = 10;
  localparam SAMPLE = %(sample)d;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #0.5 clk = ~clk;

  reg  [15:0] source_i [0:3];
  reg  [15:0] source_q [0:3];
  reg  [3:0]  source_valid = 4'd0;
  wire [15:0] pin_i [0:3];
  wire [15:0] pin_q [0:3];
  wire [3:0]  pin_valid;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_transport
      sbc_band_transport u_transport (
        .clk(clk), .rst_n(rst_n), .in_i(source_i[b]), .in_q(source_q[b]), .in_valid(source_valid[b]),
        .out_i(pin_i[b]), .out_q(pin_q[b]), .out_valid(pin_valid[b]));
    end
  endgenerate

  wire [3:0]  scan_out;
  wire [15:0] phasor_cos [0:3];
  wire [15:0] phasor_sin [0:3];
  wire [15:0] wb_i;
  wire [15:0] wb_q;
  wire        wb_valid;
  wire        reg_ready;
  wire [31:0] reg_rdata;
  wire        alarm;

  stitcher dut (
    .clk_sample(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out),
    .band0_i(pin_i[0]), .band1_i(pin_i[1]), .band2_i(pin_i[2]), .band3_i(pin_i[3]),
    .band0_q(pin_q[0]), .band1_q(pin_q[1]), .band2_q(pin_q[2]), .band3_q(pin_q[3]),
    .band0_valid(pin_valid[0]), .band1_valid(pin_valid[1]), .band2_valid(pin_valid[2]),
    .band3_valid(pin_valid[3]),
    .phasor0_cos(phasor_cos[0]), .phasor1_cos(phasor_cos[1]), .phasor2_cos(phasor_cos[2]),
    .phasor3_cos(phasor_cos[3]), .phasor0_sin(phasor_sin[0]), .phasor1_sin(phasor_sin[1]),
    .phasor2_sin(phasor_sin[2]), .phasor3_sin(phasor_sin[3]),
    .wb_i(wb_i), .wb_q(wb_q), .wb_valid(wb_valid),
    .reg_valid(1'b0), .reg_write(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0),
    .reg_ready(reg_ready), .reg_rdata(reg_rdata), .alarm(alarm));

  // STIMULUS
  integer cycle = 0;
  integer k;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 3)
      rst_n <= 1'b1;
    for (k = 0; k < 4; k = k + 1) begin
      source_i[k] <= 16'd0;
      source_q[k] <= 16'd0;
    end
    source_valid <= (cycle >= FIRST - 1 && (cycle - FIRST + 1) %% 2 == 0) ? 4'hF : 4'h0;
    if (cycle == FIRST - 1 + 2 * SAMPLE)
      source_i[1] <= 16'd16384;
  end

  // EVENTS
  integer valid_source = -1;
  integer valid_pin = -1;
  integer sum_valid = -1;
  integer impulse_source = -1;
  integer impulse_pin = -1;
  integer adder = -1;
  integer unknown = 0;

  always @(negedge clk) begin
    if (valid_source < 0 && source_valid[0] === 1'b1) valid_source = cycle;
    if (valid_pin < 0 && pin_valid[0] === 1'b1) valid_pin = cycle;
    if (sum_valid < 0 && dut.sum_valid === 1'b1) sum_valid = cycle;
    if (impulse_source < 0 && source_i[1] !== 16'd0) impulse_source = cycle;
    if (impulse_pin < 0 && pin_i[1] !== 16'd0 && cycle > FIRST) impulse_pin = cycle;
    if (adder < 0 && impulse_pin >= 0 && {dut.rotated_i[33:17], dut.rotated_q[33:17]} != 34'd0)
      adder = cycle;
    if (sum_valid >= 0 && ^{dut.rotated_i, dut.rotated_q} === 1'bx)
      unknown = unknown + 1;
    if (cycle == FIRST + 2 * SAMPLE + 100) begin
      $display("FORWARD valid_source %%0d valid_pin %%0d sum_valid %%0d impulse_source %%0d impulse_pin %%0d adder %%0d unknown %%0d",
               valid_source, valid_pin, sum_valid, impulse_source, impulse_pin, adder, unknown);
      $finish;
    end
  end
endmodule
"""


def measure_forward():
    """Cycles of the built band transport and stitcher, from an impulse and the stream start."""
    for tool in ("iverilog", "vvp"):
        assert shutil.which(tool), f"{tool} is missing, the forward latency cannot be measured"
    sources = [ROOT / "rtl/top/sbc_band_transport.v", ROOT / "tb/cells/ICGx1_ASAP7_75t_L.v"]
    for folder in ("rtl/common", "rtl/models", "rtl/stitcher"):
        sources += sorted((ROOT / folder).glob("*.v"))
    with tempfile.TemporaryDirectory() as folder:
        bench = Path(folder) / "forward_tb.v"
        bench.write_text(FORWARD_BENCH % {"sample": FORWARD_SAMPLE})
        image = Path(folder) / "forward.vvp"
        build = subprocess.run(["iverilog", "-g2012", "-s", "forward_tb", "-o", str(image), str(bench)]
                               + [str(path) for path in sources], capture_output=True, text=True)
        assert build.returncode == 0, build.stdout + build.stderr
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=120)
    found = re.search(r"^FORWARD (.*)$", run.stdout, re.M)
    assert run.returncode == 0 and found, run.stdout + run.stderr
    words = found.group(1).split()
    events = {name: int(value) for name, value in zip(words[0::2], words[1::2])}
    assert all(value >= 0 for value in events.values()), events
    return events


def forward_mismatches(events, stitcher_forward, transport):
    problems = []
    if events["unknown"]:
        problems.append(f"adder inputs unknown in {events['unknown']} cycles after the stream start")
    if events["adder"] - events["sum_valid"] != 2 * FORWARD_SAMPLE:
        problems.append(f"band sample {FORWARD_SAMPLE} reached the adder as output "
                        f"{events['adder'] - events['sum_valid']}, not {2 * FORWARD_SAMPLE}")
    for name, first, second, model in (
            ("stream start, band pins to adder", "valid_pin", "sum_valid", stitcher_forward),
            ("impulse, band pins to adder", "impulse_pin", "adder", stitcher_forward),
            ("stream start, transport", "valid_source", "valid_pin", transport),
            ("impulse, transport", "impulse_source", "impulse_pin", transport)):
        built = events[second] - events[first]
        if built != model:
            problems.append(f"{name}: built {built} cycles, model {model}")
    return problems


def test_forward_latency():
    # both models step the stitcher's built forward pipeline and band transport
    import loop_model as lm
    events = measure_forward()
    assert not forward_mismatches(events, sm.STITCHER_FORWARD, sm.TRANSPORT), \
        forward_mismatches(events, sm.STITCHER_FORWARD, sm.TRANSPORT)
    assert lm.FORWARD == events["adder"] - events["impulse_source"], (lm.FORWARD, events)
    assert lm.TRANSPORT == events["impulse_pin"] - events["impulse_source"], (lm.TRANSPORT, events)
    assert sm.ADDER_CYCLE == sm.BAND_OUT + events["adder"] - events["impulse_source"]

    # the forward latency of the earlier loop runs must be refused
    assert forward_mismatches(events, 7, sm.TRANSPORT)


# FREE TONES
def test_free_tone_lock():
    # inside the lock condition every crossover locks on every seed, as built and at the budget
    import loop_model as lm
    tones = lm.FREE_TONES_MHZ[162]
    free = lm.free_amplitude(lm.FREE_MARGIN_DB, tones)
    assert min(lm.free_ratio_db(k, lm.FREE_COMMON, free, tones) for k in range(sm.CROSSOVERS)) >= lm.FREE_MARGIN_DB
    for at_budget in (False, True):
        outcomes = lm.workload_runs([(free, 162, seed, at_budget) for seed in lm.FREE_SEEDS])
        for seed, outcome in zip(lm.FREE_SEEDS, outcomes):
            for k, run in enumerate(outcome):
                assert run["locked"], (at_budget, seed, k, run)


def test_free_tone_outside():
    # 3 dB outside the condition a seed may fail, so the result is printed and not checked
    import loop_model as lm
    tones = lm.FREE_TONES_MHZ[162]
    outcomes = lm.workload_runs([(lm.FREE_EDGE, 162, seed, False) for seed in lm.FREE_SEEDS])
    for k in range(sm.CROSSOVERS):
        runs = [outcome[k] for outcome in outcomes]
        ratio = lm.free_ratio_db(k, lm.FREE_COMMON, lm.FREE_EDGE, tones)
        level = "no free tone" if np.isinf(ratio) else f"free tone {ratio:.2f} dB below the common tone"
        print(f"  {level}: crossover {k} locked on "
              f"{sum(run['locked'] for run in runs)} of {len(runs)} seeds, worst mean "
              f"{max(abs(run['mean']) for run in runs):.2f} deg, worst held share "
              f"{max(run['held'] for run in runs):.2f}")


def test_coherence_limits():
    # averages above 2^32 - 1 are limited in the check, so here the crossover does not hold
    loop = sm.CrossoverLoop(coh_thresh=129, avg_re=(1 << 32) - 1, avg_im=0, avg_mag=1 << 33)
    assert not loop.low_coherence()
    assert sm.magnitude(loop.avg_re, 0) * 256 <= loop.coh_thresh * loop.avg_mag
    loop.avg_re = -(1 << 34)
    loop.coh_thresh = 255
    assert not loop.low_coherence()
    loop.avg_re = (1 << 31) - 1
    assert loop.low_coherence()

    # the limit bit follows the clamp, not the value
    loop = sm.CrossoverLoop(coh_thresh=0, integ=sm.INTEG_LIMIT)
    loop.update((0, 3000), (3000, 0))
    loop.update((0, -3000), (3000, 0))
    assert loop.integ < sm.INTEG_LIMIT and not loop.limit_seen


# WRITES IN TRAFFIC
def test_deskew_in_traffic():
    y = np.arange(1, 401, dtype=np.int64)
    z = sm.deskew_restarts(y, 3, [(100, 5), (200, 0)])
    assert np.array_equal(z[:100], sm.delay(y, 3)[:100])
    assert np.all(z[100:105] == 0) and np.array_equal(z[105:200], y[100:195])
    assert np.array_equal(z[200:], y[200:])

    # a write lands in the frame of four cycles that holds c + 1 and acts from the next frame
    n = np.arange(1600)
    adc = np.round(3000 * np.cos(2 * np.pi * 0.0371 * n)).astype(np.int64)
    valid = np.ones(len(n), dtype=bool)
    config = sm.BandConfig(deskew=4, eq_bypass=True)
    for c in range(601, 609):
        front = sm.band_front(adc, valid, config, events=[(c, 0x18, 7)])
        y_i = front.stages["y_i"]
        z_i = front.stages["z_i"]
        first = 2 * (c // 4) - 6
        assert np.array_equal(z_i[:first], sm.delay(y_i, 4)[:first]), c
        assert np.all(z_i[first:first + 7] == 0) and np.array_equal(z_i[first + 7:], y_i[first:-7]), c


def test_calibration_restart():
    config = sm.BandConfig(cal_en=True, train_delay=5, train_amplitude=0x1000)
    events = [(400, 0x00, 0), (430, 0x30, (0x2000 << 16) | 9), (500, 0x00, 1)]
    calibrating, ref_i, ref_q = sm.calibration_schedule(600, config, events)

    # sample m calibrates while cal_en is set in cycle 2m + 28, and cal_en follows from c + 2
    assert calibrating[:187].all() and not calibrating[187:237].any() and calibrating[237:].all()
    first_i, first_q = sm.training_reference(187, 5, 0x1000)
    assert np.array_equal(ref_i[:187], first_i) and np.array_equal(ref_q[:187], first_q)

    # the restart reseeds the PRBS and counts the new delay again
    again_i, again_q = sm.training_reference(600 - 237, 9, 0x2000)
    assert np.array_equal(ref_i[237:], again_i) and np.array_equal(ref_q[237:], again_q)
    assert np.all(ref_i[237:246] == 0) and abs(ref_i[246]) == 0x2000


def test_bypass_in_traffic():
    config = sm.BandConfig(cal_en=True)

    # sample m is bypassed while eq_bypass is set in cycle 2m + 27, and a write acts from c + 2
    for c in range(600, 608):
        for gap in (100, 101):
            events = [(c, 0x00, 0x3), (c + gap, 0x00, 0x1)]
            bypassed = sm.bypass_schedule(400, config, events)
            first = c // 2 - 12
            last = (c + gap) // 2 - 12
            assert not bypassed[:first].any() and bypassed[first:last].all(), (c, gap)
            assert not bypassed[last:].any(), (c, gap)
            calibrating, _, _ = sm.calibration_schedule(400, config, events)
            assert calibrating.all()
    assert sm.bypass_schedule(8, config, [(25, 0x00, 0x3)]).all()
    assert not sm.bypass_schedule(8, config, [(26, 0x00, 0x3)])[0]

    # one tap, a reference out of reach on both components, so every update moves e by (4, -4)
    count = 160
    z_i = np.full(count, 4096, dtype=np.int64)
    z_q = np.zeros(count, dtype=np.int64)
    ref_i = np.full(count, 30000, dtype=np.int64)
    ref_q = np.full(count, -30000, dtype=np.int64)
    bypassed = np.zeros(count, dtype=bool)
    bypassed[40:47] = True
    bypassed[90:120] = True
    e_i, e_q, taps, _, _ = sm.lms_equalize(z_i, z_q, [(4096, 0)], ref_i, ref_q, 0, sm.LMS_DELAY, None, bypassed)
    for m in range(count):
        landed = int(np.count_nonzero(~bypassed[:max(m - sm.LMS_DELAY + 1, 0)]))
        if bypassed[m]:
            assert e_i[m] == 4096 and e_q[m] == 0, m
        else:
            assert e_i[m] == 4096 + 4 * landed and e_q[m] == -4 * landed, (m, e_i[m], e_q[m], landed)
    landed = int(np.count_nonzero(~bypassed[:count - sm.LMS_DELAY]))
    assert taps == [(4096 + 4 * landed, -4 * landed)], taps

    # the band takes CTRL writes in traffic and passes z through exactly where the schedule says
    n = np.arange(1200)
    adc = np.round(3000 * np.cos(2 * np.pi * 0.0371 * n)).astype(np.int64)
    config = sm.BandConfig(taps=[(2048, 0), (0, 0), (0, 0)])
    events = [(401, 0x00, 0x2), (522, 0x00, 0x0)]
    front = sm.band_front(adc, np.ones(len(n), dtype=bool), config, events=events)
    e_i, z_i = front.stages["e_i"], front.stages["z_i"]
    assert np.array_equal(e_i[188:249], z_i[188:249])
    assert np.array_equal(e_i[:188], z_i[:188] >> 1) and np.array_equal(e_i[249:], z_i[249:] >> 1)
    assert z_i[187] != 0 and z_i[249] != 0


def test_phase_write_in_traffic():
    # crossover k takes its step of frame f in cycle 4f + k + 59; a write with reg_valid at the
    # pin in cycle c lands at the end of c + 1 and meets the first step from c + 2 on
    assert [sm.phase_step_cycle(k, 0) for k in range(sm.CROSSOVERS)] == [59, 60, 61]
    assert sm.phase_write_frame(1, 1000) == 236 and sm.phase_step_cycle(1, 236) == 1004
    assert sm.phase_write_frame(1, 1002) == 236 and sm.phase_write_frame(1, 1003) == 237
    assert sm.phase_write_frame(0, 0) == 0

    adc, valid, writes = crossover_stimulus(1600)
    writes += [(0x530, 0x400000), (0x534, 0x900000), (0x538, 0xE00000), (0x514, sm.COH_SHIFT << 8), (0x500, 1)]
    _, _, plain = sm.receiver(adc, valid, writes, trace=True)
    value = 0x123456
    for k, c in ((0, 1001), (1, 1202), (2, 1203), (2, 1204)):
        f0 = sm.phase_write_frame(k, c)
        _, _, trace = sm.receiver(adc, valid, writes, trace=True, timed=[(c, 0x530 + 4 * k, value)])
        # every loop before the write's step, and the integrator up to it, run as without the write
        assert np.array_equal(trace.phase[:, :f0], plain.phase[:, :f0]), (k, c)
        assert np.array_equal(trace.integ[:, :f0 + 1], plain.integ[:, :f0 + 1]), (k, c)
        # the step of frame f0 starts from the written value
        assert not trace.held[k, f0]
        step = trace.integ[k, f0 - 1] + ((int(trace.error[k, f0]) * sm.KP) >> sm.KP_SHIFT)
        assert trace.phase[k, f0] == (value - step) % sm.PHASE_TURN, (k, c)
        assert trace.phase[k, f0] != plain.phase[k, f0], (k, c)

    # other stitcher writes in traffic, and PHASE writes while the loops hold, are outside the model
    for address, extra in ((0x510, []), (0x530, [(0x500, 0)])):
        try:
            sm.receiver(adc, valid, writes + extra, timed=[(1500, address, 1)])
        except ValueError:
            continue
        raise AssertionError(f"write to 0x{address:03X} in traffic taken")


TESTS = [test_trim_dc, test_nco_frequency, test_sine_table, test_halfband_complementary,
         test_decimator_phase, test_interpolator_and_rotation, test_crossover_sum, test_prbs_and_lms,
         test_lms_update_delay, test_lms_tap_limits, test_phase_error, test_loop_update, test_coherence_hold,
         test_overlap_pairs, test_full_averages, test_closed_loop_holding, test_closed_loop_timing,
         test_closed_loop_locks, test_loop_model_timing, test_forward_latency, test_free_tone_lock,
         test_free_tone_outside, test_coherence_limits, test_deskew_in_traffic, test_calibration_restart,
         test_bypass_in_traffic, test_phase_write_in_traffic]

if __name__ == "__main__":
    for test in TESTS:
        test()
        print(f"pass {test.__name__}")
    print(f"{len(TESTS)} tests passed")
