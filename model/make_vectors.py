#!/usr/bin/env python3
import argparse
import os

import numpy as np

import sbc_model as sm

GENERATOR = "model/make_vectors.py"
SAMPLES = 4000
DRAIN_SAMPLES = 1024       # converter samples of valid zeros, past the longest deskew

# REGISTER MAP
BAND_BASE = (0x100, 0x200, 0x300, 0x400)
STITCHER_BASE = 0x500
CTRL, GAIN, OFFSET, NCO_FREQ, NCO_PHASE, DESKEW = 0x00, 0x08, 0x0C, 0x10, 0x14, 0x18
PROFILE, TAP_ADDR, TAP_DATA, TAP_SAVE, LMS, TRAIN = 0x1C, 0x20, 0x24, 0x28, 0x2C, 0x30
ST_CTRL, KP, KI, BAND0_PHASE, COH, PHASE0 = 0x00, 0x08, 0x0C, 0x10, 0x14, 0x30


def band_reg(band, offset, data):
    return (BAND_BASE[band] + offset, data & 0xFFFFFFFF)


def stitcher_reg(offset, data):
    return (STITCHER_BASE + offset, data & 0xFFFFFFFF)


def nco_word(mhz):
    return round(mhz / 1000.0 * 2 ** 32) & 0xFFFFFFFF


def degrees_word(degrees):
    return round(degrees / 360.0 * 2 ** 24) & 0xFFFFFF


def load_profile(band, profile, taps):
    """Write all eight slots of a profile, then make it active."""
    slots = list(taps) + [(0, 0)] * (8 - len(taps))
    writes = [band_reg(band, TAP_ADDR, profile << 3)]
    writes += [band_reg(band, TAP_DATA, sm.pack_tap(tap_i, tap_q)) for tap_i, tap_q in slots]
    return writes


# STIMULUS
def tone(mhz, amplitude, phase=0.0, samples=SAMPLES):
    n = np.arange(samples)
    return amplitude * np.cos(2 * np.pi * mhz / 1000.0 * n + phase)


def to_adc(signal):
    return np.clip(np.round(signal), -8192, 8191).astype(np.int64)


def all_valid(samples=SAMPLES):
    return np.ones((sm.BANDS, samples), dtype=bool)


def training_signal(nco_mhz, scale, channel, samples=SAMPLES, symbols_delay=0):
    """PRBS-15 QPSK from the training seed through a symbol-spaced channel, on the band's NCO."""
    symbols = samples // 2
    bits = sm.prbs15_bits(2 * symbols)
    qpsk = (1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])
    qpsk = np.concatenate((np.zeros(symbols_delay), qpsk))[:symbols]
    shaped = np.convolve(qpsk, channel)[:symbols]

    # symbols on odd samples so that the decimator's centre tap meets them
    stuffed = np.zeros(samples, dtype=complex)
    stuffed[1::2] = shaped
    baseband = np.convolve(stuffed, sm.HALFBAND / 16384.0)[:samples]
    n = np.arange(samples)
    return 2 * scale * np.real(baseband * np.exp(2j * np.pi * nco_mhz / 1000.0 * n))


# RUNS
def run_datapath(rng, args):
    nco = (124.91, 374.2, -375.6, -125.3)
    writes = [band_reg(k, NCO_FREQ, nco_word(mhz)) for k, mhz in enumerate(nco)]
    writes += [band_reg(1, NCO_PHASE, 0x40000000),
               band_reg(2, GAIN, 0x5000),
               band_reg(3, OFFSET, -37)]
    writes += [band_reg(k, DESKEW, delay) for k, delay in enumerate((255, 17, 64, 1))]
    writes += [stitcher_reg(ST_CTRL, 0), stitcher_reg(BAND0_PHASE, degrees_word(30.0))]

    adc = np.array([
        to_adc(tone(160.2, 3000) + tone(232.0, 900, 1.0) + rng.normal(0, 4, SAMPLES)),
        to_adc(tone(301.7, 2500, 0.4) + tone(470.3, 1200, 2.0) + rng.normal(0, 4, SAMPLES)),
        to_adc(tone(420.9, 2000, 0.9) + rng.normal(0, 4, SAMPLES)),
        to_adc(tone(100.3, 3500, 2.2) + tone(20.5, 700) + rng.normal(0, 4, SAMPLES)),
    ])
    return writes, adc, all_valid()


def drop_samples(rng, adc, valid):
    """Put junk on the bus wherever a converter is not valid."""
    valid[:, 0] = True
    junk = rng.integers(-8192, 8192, size=adc.shape)
    return np.where(valid, adc, junk), valid


def phase_reg(band, degrees):
    offset = BAND0_PHASE if band == 0 else PHASE0 + 4 * (band - 1)
    return stitcher_reg(offset, degrees_word(degrees))


# ONE-RAIL SATURATION
# STATUS has one bit for both rails, so a band whose decimator, equalizer and rotator clamp on
# one rail only shows a flag lost on that rail. The NCO stands still at a phase a few degrees
# off the chosen axis, a real first tap adds gain, and a rotator phase of the same few degrees
# turns the equalizer output back past full scale on the same rail.
def one_rail_band(band, rail, mhz, gain, tilt, first_tap, profile, rng):
    axis = 90.0 if rail == "q" else 0.0
    writes = [band_reg(band, GAIN, gain),
              band_reg(band, NCO_PHASE, round((axis + tilt) / 360.0 * 2 ** 32)),
              phase_reg(band, tilt)]
    writes += load_profile(band, profile, [(first_tap, 0), (-300 - 40 * band, 0), (90 + 15 * band, 0)])
    writes += [band_reg(band, PROFILE, profile)]
    adc = to_adc(tone(mhz, 9000, 0.7 * band) * np.linspace(0.1, 1.0, SAMPLES) + rng.normal(0, 6, SAMPLES))
    return writes, adc


def one_rail_run(rng, rails, settings, delays):
    writes = []
    adc = []
    for band, (rail, (mhz, gain, tilt, first_tap, profile)) in enumerate(zip(rails, settings)):
        band_writes, band_adc = one_rail_band(band, rail, mhz, gain, tilt, first_tap, profile, rng)
        writes += band_writes + [band_reg(band, DESKEW, delays[band])]
        adc.append(band_adc)
    writes += [stitcher_reg(ST_CTRL, 0)]
    return writes, np.array(adc), all_valid()


def run_gaps(rng, args):
    settings = ((31.0, 0xC000, 2.0, 5600, 1),
                (22.4, 0xA800, -3.5, 6100, 4),
                (47.9, 0xE000, 5.0, 5200, 7),
                (36.3, 0x9000, -2.5, 5900, 2))
    writes, adc, valid = one_rail_run(rng, "iqiq", settings, (2, 1, 255, 33))
    valid[0] = rng.random(SAMPLES) > 0.02
    valid[1, 1000:1037] = False
    valid[2, 97::97] = False
    valid[3, 2500:2501] = False
    adc, valid = drop_samples(rng, adc, valid)
    return writes, adc, valid


def run_rails(rng, args):
    settings = ((26.6, 0xB400, -4.0, 6300, 6),
                (41.2, 0xD000, 3.0, 5500, 0),
                (33.8, 0xC800, -1.5, 6000, 3),
                (19.7, 0xF000, 4.5, 5300, 5))
    return one_rail_run(rng, "qiqi", settings, (6, 255, 7, 2))


# Every band clamps at trim, decimator, equalizer and rotator, on I and Q and in both
# directions. A slow NCO turns the clipped tone between I and Q, and the rising envelope
# passes through a stretch where only the later stages clamp.
SATURATION_BANDS = (
    # tone MHz, gain, offset, NCO MHz, taps, rotator degrees, deskew
    (40.0, 0xFFFF, 0, 2.9, [(5200, 900), (-600, 200), (150, -80)], 30.0, 3),
    (63.7, 0xB000, 250, -4.3, [(4600, -1800), (900, 0), (0, 300)], 100.0, 8),
    (27.1, 0x9C00, -400, 1.7, [(-5600, 0), (0, 700), (-200, -200)], -45.0, 1),
    (88.9, 0xD400, 900, -3.1, [(3000, 3600), (-400, -500), (100, 0)], 200.0, 255),
)


def run_saturation(rng, args):
    writes = []
    adc = []
    envelope = np.linspace(0.1, 1.0, SAMPLES)
    for band, (mhz, gain, offset, nco, taps, degrees, delay) in enumerate(SATURATION_BANDS):
        writes += [band_reg(band, GAIN, gain),
                   band_reg(band, OFFSET, offset),
                   band_reg(band, NCO_FREQ, nco_word(nco)),
                   band_reg(band, DESKEW, delay)]
        writes += load_profile(band, band + 1, taps)
        writes += [band_reg(band, PROFILE, band + 1)]
        writes += [phase_reg(band, degrees)]
        adc.append(to_adc(tone(mhz, 9000, 0.3 * band) * envelope + rng.normal(0, 20, SAMPLES)))
    writes += [stitcher_reg(ST_CTRL, 0)]
    return writes, np.array(adc), all_valid()


PROFILE_TAPS = {
    (0, 3): [(3500, 400), (600, -300), (-200, 120), (60, 25), (-30, 10), (12, -8)],
    (1, 0): [(-2900, 2100), (0, 0), (350, -700), (0, 90), (5, 5), (-4, 3)],
    (2, 5): [(100, 100), (200, -200), (300, 300), (-400, -400), (1, 1), (2, 2)],
    (3, 6): [(4096, 0), (-1500, 800), (400, 0), (-100, -50), (20, 10), (0, 0)],
    (3, 7): [(1000, 1000), (1000, 1000), (1000, 1000), (1000, 1000), (0, 0), (0, 0)],
}


def run_taps(rng, args):
    writes = []
    for (band, profile), taps in PROFILE_TAPS.items():
        writes += load_profile(band, profile, taps)
    writes += [band_reg(0, PROFILE, 3),
               band_reg(1, PROFILE, 0),
               band_reg(1, CTRL, 0x2),
               band_reg(2, PROFILE, 5),
               band_reg(3, PROFILE, 7),
               band_reg(3, PROFILE, 6),
               band_reg(3, TAP_SAVE, 1),
               band_reg(3, CTRL, 0x2)]
    writes += [band_reg(k, NCO_FREQ, nco_word(mhz)) for k, mhz in enumerate((125.0, 375.0, -375.0, -125.0))]
    writes += [band_reg(k, DESKEW, delay) for k, delay in enumerate((5, 255, 33, 1))]
    writes += [stitcher_reg(ST_CTRL, 0)]

    # broadband noise so that every tap shows
    noise = rng.normal(0, 1100, size=(sm.BANDS, SAMPLES))
    adc = np.array([to_adc(noise[k] + tone(110.0 + 70 * k, 1500)) for k in range(sm.BANDS)])
    return writes, adc, all_valid()


PROFILE_TAPS_SECOND = {
    (0, 1): [(-3100, -1700), (800, 450), (0, -260)],
    (1, 4): [(2500, -2900), (-700, 0), (120, 330)],
    (2, 2): [(4500, 1200), (-900, -900), (300, 0)],
    (3, 5): [(-1800, 3300), (0, 600), (-250, -90)],
}


def run_taps2(rng, args):
    """Second taps run, bypass on bands 0 and 2 and taps in bands 1 and 3."""
    writes = []
    for (band, profile), taps in PROFILE_TAPS_SECOND.items():
        writes += load_profile(band, profile, taps)
        writes += [band_reg(band, PROFILE, profile)]
    writes += [band_reg(0, CTRL, 0x2),
               band_reg(2, CTRL, 0x2)]
    writes += [band_reg(k, NCO_FREQ, nco_word(mhz)) for k, mhz in enumerate((131.3, 361.9, -388.2, -117.6))]
    writes += [band_reg(k, DESKEW, delay) for k, delay in enumerate((1, 6, 254, 12))]
    writes += [stitcher_reg(ST_CTRL, 0),
               stitcher_reg(BAND0_PHASE, degrees_word(-70.0)),
               stitcher_reg(PHASE0 + 4, degrees_word(15.0))]

    noise = rng.normal(0, 1000, size=(sm.BANDS, SAMPLES))
    adc = np.array([to_adc(noise[k] + tone(95.0 + 85 * k, 1400, 0.5 * k)) for k in range(sm.BANDS)])
    valid = all_valid()
    for band, start in enumerate((700, 1900, 3100, 2300)):
        valid[band, start:start + 3 + 2 * band] = False
    valid[2, 401] = False
    adc, valid = drop_samples(rng, adc, valid)
    return writes, adc, valid


# Every band converges, and band 3 asks for more gain than a tap can hold, so its first tap
# runs into the tap limit on the way. The TRAIN delay follows the deskew, because symbols reach
# z 11 band samples after they enter.
CALIBRATION_BANDS = (
    # NCO MHz, symbol scale, channel, deskew, amplitude, mu_shift
    (250.0, 1300, [1.0, 0.25 + 0.3j, 0.1 - 0.05j], 4, 0x2000, 1),
    (-250.0, 1700, [0.9 + 0.3j, -0.2 + 0.15j], 9, 0x1A00, 2),
    (250.0, 1500, [1.0, -0.3 - 0.1j, 0.05j], 20, 0x2600, 1),
    (-250.0, 1450, [1.0, 0.1j], 7, 0x3000, 1),
)
CALIBRATION_TAIL = 400


def run_calibration(rng, args):
    writes = []
    adc = []
    for band, (nco, scale, channel, delay, amplitude, mu_shift) in enumerate(CALIBRATION_BANDS):
        writes += [band_reg(band, NCO_FREQ, nco_word(nco)),
                   band_reg(band, DESKEW, delay),
                   band_reg(band, LMS, mu_shift),
                   band_reg(band, TRAIN, (amplitude << 16) | (11 + delay)),
                   band_reg(band, CTRL, 0x1)]
        adc.append(to_adc(training_signal(nco, scale, np.array(channel))))
    writes += [stitcher_reg(ST_CTRL, 0)]

    # silence at the end lets every tap settle before the registers are read
    adc = np.array(adc)
    adc[:, -CALIBRATION_TAIL:] = 0
    return writes, adc, all_valid()


# CLOSED-LOOP TRACKING
# All three loops run from sample 0 with random start phases, and the output is compared bit for
# bit. Crossover 0 tracks band 1 moving 1.6 MHz up and back, which takes its integrator through
# 2^16 to 2^18. Crossover 1 carries a weak common tone in band-limited noise, so that its products
# stay below 2^18 and its coherence hovers around the threshold. Crossover 2 loses band 3's copy
# of its tone for a while and holds.
TRACKING_SAMPLES = 24000
TRACKING_OFFSETS = (-0.0083, 0.0011, 0.0097)    # tone offsets from each crossover, cycles a sample
TRACKING_SHIFT = 1.6e-3
TRACKING_COH = (6 << 8) | 100


def band_noise(rng, centre, width, rms, samples):
    """Gaussian noise confined to centre +- width / 2 (cycles a sample)."""
    spectrum = np.fft.rfft(rng.normal(size=samples))
    spectrum[np.abs(np.fft.rfftfreq(samples) - centre) > width / 2] = 0
    noise = np.fft.irfft(spectrum, samples)
    return noise * rms / np.sqrt(np.mean(noise ** 2))


def run_tracking(rng, args):
    samples = TRACKING_SAMPLES
    n = np.arange(samples)
    low, middle, high = TRACKING_OFFSETS
    angles = rng.uniform(0, 2 * np.pi, 6)

    # band 1 ramps up over 9000 samples, holds, and returns
    shift = np.clip((n - 3000) / 9000, 0, 1) * TRACKING_SHIFT
    shift = np.where(n > 16000, np.clip(1 - (n - 16000) / 4000, -1, 1) * TRACKING_SHIFT, shift)
    band1_turns = np.cumsum(0.125 + low + shift)

    x = np.zeros((sm.BANDS, samples))
    x[0] += 2500 * np.cos(2 * np.pi * (0.375 + low) * n + angles[0])
    x[1] += 2500 * np.cos(2 * np.pi * band1_turns + angles[1])
    x[1] += 150 * np.cos(2 * np.pi * (0.375 + middle) * n + angles[2])
    x[2] += 150 * np.cos(2 * np.pi * (0.125 + middle) * n + angles[3])
    x[1] += band_noise(rng, 0.375, 0.04, 150.0, samples)
    x[2] += band_noise(rng, 0.125, 0.04, 150.0, samples)
    x[2] += 2000 * np.cos(2 * np.pi * (0.375 + high) * n + angles[4])
    gate = np.where((n > 9000) & (n < 14000), 0.0, 1.0)
    x[3] += 2000 * gate * np.cos(2 * np.pi * (0.125 + high) * n + angles[5])
    x += rng.normal(0, 20, size=x.shape)

    writes = [band_reg(k, NCO_FREQ, 0x40000000) for k in range(sm.BANDS)]
    writes += [stitcher_reg(PHASE0 + 4 * k, int(value)) for k, value in enumerate(rng.integers(0, 1 << 24, 3))]
    writes += [stitcher_reg(BAND0_PHASE, int(rng.integers(0, 1 << 24))),
               stitcher_reg(COH, TRACKING_COH),
               stitcher_reg(ST_CTRL, 1)]
    return writes, to_adc(x), all_valid(samples)


# DESKEW WRITES IN TRAFFIC
# Each band takes four DESKEW writes while the stream runs, one in each phase of the four-cycle
# frame, among them a write of the delay already in force and a write of 0.
TRAFFIC_DESKEW = (
    # delay before the stream, then the four writes
    (3, (5, 5, 0, 9)),
    (8, (2, 7, 7, 1)),
    (1, (12, 3, 0, 6)),
    (0, (1, 1, 4, 2)),
)


def run_traffic(rng, args):
    nco = (118.3, 371.9, -382.4, -131.7)
    writes = [band_reg(k, NCO_FREQ, nco_word(mhz)) for k, mhz in enumerate(nco)]
    writes += [band_reg(k, DESKEW, first) for k, (first, _) in enumerate(TRAFFIC_DESKEW)]
    writes += [stitcher_reg(ST_CTRL, 0)]
    noise = rng.normal(0, 700, size=(sm.BANDS, SAMPLES))
    adc = np.array([to_adc(noise[k] + tone(140.0 + 65 * k, 2000, 0.8 * k)) for k in range(sm.BANDS)])

    # slot 60 + 44 (4i + k) + i holds band k's write i, so its residue modulo 4 is i
    slots = []
    for i in range(4):
        for k, (_, delays) in enumerate(TRAFFIC_DESKEW):
            slots.append((60 + 44 * (4 * i + k) + i, BAND_BASE[k] + DESKEW, delays[i]))
    return writes, adc, all_valid(), sorted(slots)


# PHASE WRITES IN TRAFFIC
# The loops run from sample 0 on one tone in each crossover, with the coherence threshold at 0 so
# that no crossover holds once its pairs carry signal. Software writes each PHASE k four times
# while the loops run, in slots of the four residues modulo 4, so that for every latency of the
# crossing some write lands in each phase of the frame against its crossover's step. Four DESKEW
# writes to band 0, also one in each residue, restart its buffer at samples that differ from one
# latency to the next. Every partition takes its writes over the same bus, so a single latency
# must explain both kinds of write.
RETUNE_OFFSETS = (-0.0041, 0.0023, 0.0067)    # tone offsets from each crossover, cycles a sample
RETUNE_DESKEW = (3, (3, 6, 0, 2))              # band 0's delay before the stream, then its writes


def run_retune(rng, args):
    samples = SAMPLES
    n = np.arange(samples)
    angles = rng.uniform(0, 2 * np.pi, 3)
    x = np.zeros((sm.BANDS, samples))
    for k, offset in enumerate(RETUNE_OFFSETS):
        x[k] += 2500 * np.cos(2 * np.pi * (0.375 + offset) * n + angles[k])
        x[k + 1] += 2500 * np.cos(2 * np.pi * (0.125 + offset) * n + angles[k])
    x += rng.normal(0, 20, size=x.shape)

    writes = [band_reg(k, NCO_FREQ, 0x40000000) for k in range(sm.BANDS)]
    writes += [band_reg(0, DESKEW, RETUNE_DESKEW[0])]
    writes += [stitcher_reg(PHASE0 + 4 * k, int(value)) for k, value in enumerate(rng.integers(0, 1 << 24, 3))]
    writes += [stitcher_reg(KP, sm.KP), stitcher_reg(KI, sm.KI), stitcher_reg(COH, sm.COH_SHIFT << 8),
               stitcher_reg(ST_CTRL, 1)]

    # slot 100 + 50 (3i + k) + i holds PHASE k's write i, and slot 125 + 151 i band 0's DESKEW write i
    slots = []
    values = rng.integers(0, 1 << 24, (4, sm.CROSSOVERS))
    for i in range(4):
        for k in range(sm.CROSSOVERS):
            slots.append((100 + 50 * (3 * i + k) + i, STITCHER_BASE + PHASE0 + 4 * k, int(values[i, k])))
        slots.append((125 + 151 * i, BAND_BASE[0] + DESKEW, RETUNE_DESKEW[1][i]))
    return writes, to_adc(x), all_valid(samples), sorted(slots)


# CALIBRATION RESTART
# Every band calibrates from sample 0 as in the calibration run, then its channel changes and
# software clears cal_en, writes a longer TRAIN delay and sets cal_en again. The PRBS and the
# reference delay restart at the first calibration sample after the rise. The converters restart
# their symbols from the seed so that they meet the new reference when the writes reach the
# partitions TRAINING_LATENCY cycles after their slot, the latency that the traffic run finds in
# this bench. At any other latency the calibration does not converge, and the bench fails then.
# The restarts also pin the eq_bypass writes, whose effect under a rule one cycle off would
# otherwise be that of a neighbouring latency.
TRAINING_SAMPLES = 4000
TRAINING_LATENCY = 6
TRAINING_CHANNELS = (
    [0.8 - 0.2j, 0.3 + 0.1j, -0.05j],
    [1.0, 0.2 - 0.25j],
    [0.9 + 0.1j, 0.15j, -0.1],
    [0.95, -0.2 + 0.1j, 0.05],
)
TRAINING_GAP = 10          # band samples from the restart to the first new symbol

# Each band sets and clears eq_bypass once in either run. The windows start and end in slots of
# both parities, so their writes meet both cycles of a band sample. Band 3 also sets it with its
# cal_en clear and keeps it over the rise, so that its new run starts bypassed.
TRAINING_BYPASS = (
    # (set slot, clear slot) in the first run, then in the second
    ((100, 115), (451, 470)),
    ((141, 150), (480, 487)),
    ((180, 186), (501, 513)),
    ((221, 252), (530, 541)),
)
TRAINING_BYPASSED_RESTART = 3
TRAINING_BYPASS_HOLD = 15  # slots from the rise of cal_en to the clear in that band


def symbol_wave(shaped, nco_mhz, scale, samples):
    """Converter signal of a symbol-rate stream on odd samples, through the halfband, on the NCO."""
    stuffed = np.zeros(samples, dtype=complex)
    stuffed[1::2] = shaped[:samples // 2]
    baseband = np.convolve(stuffed, sm.HALFBAND / 16384.0)[:samples]
    n = np.arange(samples)
    return 2 * scale * np.real(baseband * np.exp(2j * np.pi * nco_mhz / 1000.0 * n))


def qpsk(count):
    bits = sm.prbs15_bits(2 * count)
    return (1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])


def run_training(rng, args):
    samples = TRAINING_SAMPLES
    symbols = samples // 2
    writes = []
    slots = []
    adc = []
    for band, ((nco, scale, channel, delay, amplitude, mu_shift), second) in enumerate(
            zip(CALIBRATION_BANDS, TRAINING_CHANNELS)):
        train = 11 + delay
        writes += [band_reg(band, NCO_FREQ, nco_word(nco)),
                   band_reg(band, DESKEW, delay),
                   band_reg(band, LMS, mu_shift),
                   band_reg(band, TRAIN, (amplitude << 16) | train),
                   band_reg(band, CTRL, 0x1)]

        # cal_en off, TRAIN, cal_en on, ten slots apart. Bands 1 and 3 use odd slots, so that the
        # restarts at either neighbour of TRAINING_LATENCY differ from those at it.
        off = 300 + 30 * band + band % 2
        cycle_on = SLOT_CYCLES * (off + 20) + TRAINING_LATENCY
        restart = -(-(cycle_on + 2 - sm.CALIBRATION_CYCLE) // 2)
        first = restart + TRAINING_GAP
        held = 0x2 if band == TRAINING_BYPASSED_RESTART else 0x0
        slots += [(off, BAND_BASE[band] + CTRL, held),
                  (off + 10, BAND_BASE[band] + TRAIN, (amplitude << 16) | (first - restart + train)),
                  (off + 20, BAND_BASE[band] + CTRL, held | 0x1)]
        if held:
            slots += [(off + 20 + TRAINING_BYPASS_HOLD, BAND_BASE[band] + CTRL, 0x1)]
        for start, end in TRAINING_BYPASS[band]:
            slots += [(start, BAND_BASE[band] + CTRL, 0x3),
                      (end, BAND_BASE[band] + CTRL, 0x1)]

        old = np.zeros(symbols, dtype=complex)
        old[:first] = qpsk(first)
        new = np.zeros(symbols, dtype=complex)
        new[first:] = qpsk(symbols - first)
        shaped = np.convolve(old, channel)[:symbols] + np.convolve(new, second)[:symbols]
        adc.append(to_adc(symbol_wave(shaped, nco, scale, samples)))
    writes += [stitcher_reg(ST_CTRL, 0)]

    adc = np.array(adc)
    adc[:, -CALIBRATION_TAIL:] = 0
    return writes, adc, all_valid(samples), sorted(slots)


# TAP LIMITS
# Each band trains one tap toward a gain that no tap can hold, so that tap alone runs into the
# limit and stays there. From symbol TAP_LIMIT_SWITCH on the channel gain changes sign and the
# tap crosses to the opposite rail. Tap 0 meets all four rails in band 2 and tap 2 in band 1,
# while band 0 leaves STATUS[5] to tap 1 alone.
TAP_LIMIT_SAMPLES = 6000
TAP_LIMIT_SWITCH = 1300    # first symbol with the gain negated
TAP_LIMIT_BANDS = (
    # NCO MHz, symbol scale, channel gain, deskew, trained tap
    (250.0, 2400, 1.0, 4, 1),
    (-250.0, 2400, -0.8 + 0.8j, 9, 2),
    (250.0, 2400, -0.8 - 0.8j, 20, 0),
    (-250.0, 2400, -1j, 7, 1),
)
TAP_LIMIT_AMPLITUDE = 0xF000


def run_wtap_rails(rng, args):
    samples = TAP_LIMIT_SAMPLES
    symbols = samples // 2
    first = np.arange(symbols) < TAP_LIMIT_SWITCH
    writes = []
    adc = []
    for band, (nco, scale, gain, delay, tap) in enumerate(TAP_LIMIT_BANDS):
        writes += [band_reg(band, NCO_FREQ, nco_word(nco)),
                   band_reg(band, DESKEW, delay),
                   band_reg(band, LMS, 0),
                   band_reg(band, TRAIN, (TAP_LIMIT_AMPLITUDE << 16) | (11 + delay + tap)),
                   band_reg(band, CTRL, 0x1)]
        shaped = np.where(first, gain, -gain) * qpsk(symbols)
        adc.append(to_adc(symbol_wave(shaped, nco, scale, samples)))
    writes += [stitcher_reg(ST_CTRL, 0)]

    adc = np.array(adc)
    adc[:, -CALIBRATION_TAIL:] = 0
    return writes, adc, all_valid(samples)


# Each run draws its random numbers from its own seed, so that a run added later changes no other.
RUNS = {
    "datapath": (run_datapath, 2),
    "gaps": (run_gaps, 3),
    "saturation": (run_saturation, 5),
    "taps": (run_taps, 6),
    "taps2": (run_taps2, 7),
    "rails": (run_rails, 4),
    "calibration": (run_calibration, 1),
    "tracking": (run_tracking, 8),
    "traffic": (run_traffic, 9),
    "training": (run_training, 10),
    "wtap_rails": (run_wtap_rails, 11),
    "retune": (run_retune, 12),
}


# FILES
def header():
    return f"// generated by {GENERATOR}, do not edit\n"


def pack_adc(adc, valid):
    words = []
    for n in range(adc.shape[1]):
        word = 0
        for band in range(sm.BANDS):
            word |= int(valid[band, n]) << (56 + band)
            word |= (int(adc[band, n]) & 0x3FFF) << (14 * band)
        words.append(f"{word:015X}")
    return words


def register_words(results, stitched):
    words = []
    for result in results:
        words += [result.status, result.miss_count]
        words += [sm.pack_tap(tap_i, tap_q) for tap_i, tap_q in result.taps]
    return words + [stitched.status]


def settled_registers(name, writes, adc, valid, args, results, stitched, timed=()):
    """Register words after the run, which must not change while the pipeline drains.

    Returns the words and the drained run, whose loop trace runs on past the last sample.
    """
    samples = adc.shape[1] + DRAIN_SAMPLES
    long_adc = np.zeros((sm.BANDS, samples), dtype=np.int64)
    long_adc[:, :adc.shape[1]] = adc
    long_valid = np.ones((sm.BANDS, samples), dtype=bool)
    long_valid[:, :adc.shape[1]] = valid
    drained = sm.receiver(long_adc, long_valid, writes, args.eq_taps, args.lms_delay, trace=True, timed=timed)
    words = register_words(results, stitched)
    if register_words(*drained[:2]) != words:
        raise SystemExit(f"{name}: registers still change after the last converter sample")
    return words, drained


def write_loop_trace(path, trace, stitcher_config):
    """INTEG and PHASE of every crossover, before frame 0 and after each frame's pair."""
    integ = np.concatenate((np.zeros((sm.CROSSOVERS, 1), dtype=np.int64), trace.integ), axis=1)
    phase = np.concatenate((np.array(stitcher_config.phase, dtype=np.int64)[:, None], trace.phase), axis=1)
    first_integ = sm.ADDER_CYCLE + 1 + sm.INTEG_STEP
    first_phase = sm.ADDER_CYCLE + 1 + sm.PHASE_STEP
    with open(path, "w") as handle:
        handle.write(header())
        handle.write(f"// word 0: band cycles {{INTEG, PHASE}} in which crossover 0 shows its step of frame 0,\n"
                     f"// crossover k and frame f show theirs 4f + k cycles later\n")
        handle.write(f"// then {{INTEG 2, INTEG 1, INTEG 0, PHASE 2, PHASE 1, PHASE 0}} before frame 0 and after\n"
                     f"// every frame, 24 bits each\n")
        handle.write(f"{first_integ:04X}{first_phase:04X}\n")
        for f in range(integ.shape[1]):
            fields = [integ[2, f], integ[1, f], integ[0, f], phase[2, f], phase[1, f], phase[0, f]]
            handle.write("".join(f"{int(value) & 0xFFFFFF:06X}" for value in fields) + "\n")


# WRITES IN TRAFFIC
# NAME.timed lists writes that the bench makes while the stream runs, each in its slot s of five
# clk_sample cycles. The bench issues them on the same clk_fabric edge of the 5 ns clock pattern,
# so each reaches the partition pins in cycle 5s + k for one constant k, which the crossing sets.
# The model gives the run for every k in TIMED_LATENCIES, and the bench takes the one that its
# output matches. Slots that differ by one move k + 5s by one frame phase, so four writes in
# slots of different residues modulo 4 meet all four phases of the four-cycle frame for every k.
# A register that answers in two cycles takes at most 17.5 ns for its whole access, so no write
# reaches the partitions 18 cycles after its slot starts.
TIMED_LATENCIES = range(0, 18)
SLOT_CYCLES = 5
TRAINING_WINDOW = 200      # calibration samples at the end of a run that judge convergence
TRAINING_LIMIT = 0.5       # converged below this rms error against the reference, relative to it


def training_error(result, calibrating, ref_i, ref_q, window):
    """Rms of the LMS error against the reference, over the last window calibration samples with
    a reference and a signal. Bypassed samples are left out of calibrating by the caller."""
    e = result.stages["e_i"] + 1j * result.stages["e_q"]
    d = ref_i + 1j * ref_q
    z = result.stages["z_i"] + 1j * result.stages["z_q"]
    used = np.nonzero(calibrating & (d != 0) & (z != 0))[0][-window:]
    if not len(used):
        return float("inf")
    return float(np.sqrt(np.mean(np.abs(d[used] - e[used]) ** 2) / np.mean(np.abs(d[used]) ** 2)))


def band_events(timed, band):
    return [(cycle, address & 0xFF, data) for cycle, address, data in timed if address >> 8 == band + 1]


def phase_write_effect(timed):
    """For each PHASE k write in traffic, its crossover, value and the first loop step it meets."""
    effect = []
    for cycle, address, data in timed:
        if address >> 8 == STITCHER_BASE >> 8:
            k = ((address & 0xFF) - PHASE0) >> 2
            effect.append((k, data, sm.phase_write_frame(k, cycle)))
    return tuple(effect)


def timed_effect(timed, configs, samples):
    """What the writes in traffic do to each band, so that latencies with one effect share a run."""
    effect = []
    for k, config in enumerate(configs):
        events = band_events(timed, k)
        restarts = tuple(sm.deskew_restart(cycle) for cycle, offset, _ in events if offset == 0x18)
        calibrating, ref_i, ref_q = sm.calibration_schedule(samples, config, events)
        bypassed = sm.bypass_schedule(samples, config, events)
        effect.append((restarts, calibrating.tobytes(), ref_i.tobytes(), ref_q.tobytes(), bypassed.tobytes()))
    return tuple(effect) + (phase_write_effect(timed),)


def model_run(name, writes, adc, valid, args, timed=()):
    results, stitched = sm.receiver(adc, valid, writes, args.eq_taps, args.lms_delay, timed=timed)
    words, drained = settled_registers(name, writes, adc, valid, args, results, stitched, timed)
    return results, stitched, words, drained


def wb_words(stitched):
    return [((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for i, q in zip(stitched.wb_i, stitched.wb_q)]


def timed_streams(name, writes, adc, valid, args, slots):
    """Distinct model runs over TIMED_LATENCIES, with each latency's stream and convergence."""
    configs = sm.configure(writes, args.eq_taps)[0]
    samples = (adc.shape[1] + DRAIN_SAMPLES) // 2
    streams = []
    keys = {}
    latency_stream = []
    for latency in TIMED_LATENCIES:
        timed = [(SLOT_CYCLES * slot + latency, address, data) for slot, address, data in slots]
        effect = timed_effect(timed, configs, samples)
        if effect not in keys:
            run = model_run(name, writes, adc, valid, args, timed)
            errors = []
            for k, result in enumerate(run[0]):
                if any(address >> 8 == k + 1 and address & 0xFF == 0x00 for _, address, _ in slots):
                    events = band_events(timed, k)
                    calibrating, ref_i, ref_q = sm.calibration_schedule(len(result.band_i), configs[k], events)
                    calibrating &= ~sm.bypass_schedule(len(result.band_i), configs[k], events)
                    errors.append(training_error(result, calibrating, ref_i, ref_q, TRAINING_WINDOW))
            keys[effect] = len(streams)
            streams.append((run, errors))
        latency_stream.append(keys[effect])

    # latencies with different effects may still give one output
    unique = []
    for run, errors in streams:
        key = (tuple(wb_words(run[1])), tuple(run[2]))
        unique.append(key)
    if len(set(unique)) != len(unique):
        merged = {}
        order = []
        for index, key in enumerate(unique):
            if key not in merged:
                merged[key] = len(order)
                order.append(index)
        latency_stream = [merged[unique[stream]] for stream in latency_stream]
        streams = [streams[index] for index in order]
    return streams, latency_stream


def write_run(name, writes, adc, valid, args, slots=()):
    if slots:
        streams, latency_stream = timed_streams(name, writes, adc, valid, args, slots)
    else:
        streams, latency_stream = [(model_run(name, writes, adc, valid, args), [])], []
    results, stitched, words, drained = streams[0][0]
    os.makedirs(args.out, exist_ok=True)
    base = os.path.join(args.out, name)

    write_cfg(base + ".cfg", writes)

    with open(base + ".adc.hex", "w") as handle:
        handle.write(header())
        handle.write("\n".join(pack_adc(adc, valid)) + "\n")

    with open(base + ".wb.hex", "w") as handle:
        handle.write(header())
        for word in wb_words(stitched):
            handle.write(f"{word:08X}\n")

    configs = sm.configure(writes, args.eq_taps)[0]
    uses_lms = any(config.cal_en for config in configs) or any(address & 0xFF == 0 for _, address, _ in slots)
    lines = [f"run {name}",
             f"adc_samples {adc.shape[1]}",
             f"wb_samples {len(stitched.wb_i)}",
             f"cfg_writes {len(writes)}",
             f"eq_taps {args.eq_taps}",
             f"lms_delay {args.lms_delay if uses_lms else 'any'}",
             "after_last_line valid 1 data 0"]
    for k, result in enumerate(results):
        lines.append(f"band{k}_status 0x{result.status:02X}")
        lines.append(f"band{k}_miss_count {result.miss_count}")
        for unit, count in result.saturations.items():
            lines.append(f"band{k}_saturated_{unit} {count}")
        if result.saturations["lms_tap"]:
            clamps = " ".join("/".join(str(int(count)) for count in tap) for tap in result.stages["tap_clamps"])
            lines.append(f"band{k}_lms_tap_clamps {clamps} (per tap: I high/I low/Q high/Q low)")
        words_k = " ".join(f"{sm.pack_tap(tap_i, tap_q):07X}" for tap_i, tap_q in result.taps)
        lines.append(f"band{k}_taps {words_k}")
        if configs[k].cal_en and not slots:
            ref_i, ref_q = sm.training_reference(len(result.band_i), configs[k].train_delay,
                                                 configs[k].train_amplitude)
            error = np.abs((ref_i - result.stages["e_i"]) + 1j * (ref_q - result.stages["e_q"]))
            lines.append(f"band{k}_lms_error_rms_first_200 {np.sqrt(np.mean(error[:200] ** 2)):.0f}")
            lines.append(f"band{k}_lms_error_rms_last_200 {np.sqrt(np.mean(error[-400:-200] ** 2)):.0f}")
    lines.append(f"stitcher_status_sum {stitched.status & 1}")
    if stitched.status & ~1:
        lines.append(f"stitcher_loop_status 0x{stitched.status & ~1:02X}")
    for unit, count in stitched.saturations.items():
        lines.append(f"stitcher_saturated_{unit} {count}")

    # outputs that differ when the rotated samples are clamped to 16 bits before the sum
    wide = (np.abs(stitched.w_i) > 32767) | (np.abs(stitched.w_q) > 32767)
    clamped_i = sm.sat16(np.sum(sm.sat16(stitched.w_i)[0], axis=0))[0]
    clamped_q = sm.sat16(np.sum(sm.sat16(stitched.w_q)[0], axis=0))[0]
    differ = (clamped_i != stitched.wb_i) | (clamped_q != stitched.wb_q)
    lines.append(f"stitcher_rotated_beyond_16_bits {int(np.count_nonzero(wide))}")
    lines.append(f"stitcher_wb_needing_17_bit_rotation {int(np.count_nonzero(differ))}")

    if slots:
        lines.append("figures above of stream 0")
        lines.append(f"timed_writes {len(slots)}, slot of {SLOT_CYCLES} cycles")
        lines.append(f"timed_streams {len(streams)} over latencies {TIMED_LATENCIES.start} to {TIMED_LATENCIES.stop - 1}")
        for latency, stream in zip(TIMED_LATENCIES, latency_stream):
            errors = streams[stream][1]
            text_errors = " ".join(f"{value:.2f}" for value in errors)
            lines.append(f"latency {latency} stream {stream}" + (f" relative training error {text_errors}" if errors else ""))
    with open(base + ".meta", "w") as handle:
        handle.write(header())
        handle.write("\n".join(lines) + "\n")

    # The bench reads the trace only in runs without writes in traffic.
    stitcher_config = sm.configure(writes, args.eq_taps)[1]
    if stitcher_config.loop_en and not slots:
        write_loop_trace(base + ".loop.hex", drained[2], stitcher_config)
    with open(base + ".expect.hex", "w") as handle:
        handle.write(header())
        handle.write("// per band 0 to 3: STATUS, MISS_COUNT, WTAP 0 to EQ_TAPS - 1, then stitcher STATUS\n")
        if slots:
            handle.write("// one block of these for each stream of NAME.alt.hex\n")
        for (_, _, stream_words, _), _ in streams:
            handle.write("".join(f"{word:08X}\n" for word in stream_words))

    if slots:
        write_timed(base, slots, streams, latency_stream)
    return results, stitched


def write_timed(base, slots, streams, latency_stream):
    with open(base + ".timed", "w") as handle:
        handle.write(header())
        handle.write("// slot, AHB address, data\n")
        for slot, address, data in slots:
            handle.write(f"{slot:04X} {address:03X} {data:08X}\n")

    reference = wb_words(streams[0][0][1])
    with open(base + ".alt.hex", "w") as handle:
        handle.write(header())
        handle.write("// word 0: {first latency, latencies, streams}, 16 bits each\n")
        handle.write("// then per latency: {converged, stream}, converged in bit 16\n")
        handle.write("// then {stream, output index, wb} where a stream differs from NAME.wb.hex, 8, 24 and 32 bits\n")
        handle.write(f"{TIMED_LATENCIES.start:04X}{len(TIMED_LATENCIES):04X}{len(streams):04X}\n")
        for stream in latency_stream:
            converged = all(value < TRAINING_LIMIT for value in streams[stream][1])
            handle.write(f"{int(converged):012X}{stream:04X}\n")
        for index, ((_, stitched, _, _), _) in enumerate(streams[1:], start=1):
            for n, (want, have) in enumerate(zip(wb_words(stitched), reference)):
                if want != have:
                    handle.write(f"{index:02X}{n:06X}{want:08X}\n")


def loop_writes():
    return [stitcher_reg(KP, sm.KP),
            stitcher_reg(KI, sm.KI),
            stitcher_reg(COH, (sm.COH_SHIFT << 8) | sm.COH_THRESH),
            stitcher_reg(ST_CTRL, 1)]


def write_cfg(path, writes):
    with open(path, "w") as handle:
        handle.write(header())
        for address, data in writes:
            handle.write(f"{address:03X} {data:08X}\n")


def main():
    parser = argparse.ArgumentParser(
        description="Write the bit-exact testbench vectors under tb/vectors/.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tb", "vectors"))
    parser.add_argument("--eq-taps", type=int, default=sm.EQ_TAPS, choices=range(3, 7))
    parser.add_argument("--lms-delay", type=int, default=sm.LMS_DELAY,
                        help="band samples from an LMS update's sample to the first output using it")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()

    for name in args.runs:
        run, seed = RUNS[name]
        rng = np.random.default_rng(seed)
        writes, adc, valid, *slots = run(rng, args)
        results, stitched = write_run(name, writes, adc, valid, args, *slots)
        status = " ".join(f"{r.status:02X}" for r in results)
        print(f"{name}: {adc.shape[1]} samples, {len(writes)} writes, band status {status}, "
              f"stitcher sum saturated {stitched.saturations['sum']}")

    write_cfg(os.path.join(args.out, "loop.cfg"), loop_writes())
    print(f"loop: KP {sm.KP}, KI {sm.KI}, COH 0x{(sm.COH_SHIFT << 8) | sm.COH_THRESH:03X}, loop_en")


if __name__ == "__main__":
    main()
