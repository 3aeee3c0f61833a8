#!/usr/bin/env python3
"""Beats at p/q of the frame rate with q from 11 up, on the reference model (run r51).

Drives the whole-block reference model (model/sbc_model.py), which the bench matches bit for bit
on the RTL, from converter streams: common tones at crossovers 0, 1 and 2, one free tone at
converter 3 only, beside crossover 2's common tone, and independent noise at every converter.
Each run writes PHASE 0 to 2 and BAND0_PHASE with random values and sets loop_en before the
streams start, then runs 24,000 cycles. Crossover 2 is locked when it holds in none of the last
1,000 frames and the mean phase between the two bands' parts of its common signal over them is
within 1 degree, measured as the loop model measures it. Run from the project's root:

OMP_NUM_THREADS=1 python3 runs/r51_fraction_regions.py SECTION [...] [--workers N] [--raw FILE]
OMP_NUM_THREADS=1 python3 runs/r51_fraction_regions.py beats --beats B,B,... --seeds FIRST-LAST
    [--ratio DB] [--common LOW-HIGH] [--noise RMS]
OMP_NUM_THREADS=1 python3 runs/r51_fraction_regions.py summary --summary FILE

Sections: level, check, profile, span, edge, control, fifteenths, twentieths, wide, levels,
levelbase, widths, twelve, loopmodel (run r48's scene in the loop model, as built and at the
latency budget), beats and summary (pools the runs of a raw file by distance from the fraction
and runs nothing).

The closed loop runs in closed_loop_fast below, a faster form of the reference model's
closed_loop. The section check compares the two on every register, error, hold and phasor of
whole runs and fails on any difference; every section that runs the reference model first
checks one run in the same way.
Each line gives a beat, the ratio, the seeds run, the seeds on which crossover 2 held or ended more
than 1 degree off, the mean and standard deviation of its end phase over the seeds, the worst end
phase, and the share of runs beyond 1 degree that a normal spread with that mean and deviation
would give.
"""
import argparse
import math
import sys
import types
from fractions import Fraction
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import loop_model as lm  # noqa: E402
import sbc_model as sm  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import r45_loop_figures as r45  # noqa: E402

CYCLES = 24000
OFFSETS_MHZ = (-8.3, 1.1, 9.7)        # common tone beside crossovers 0, 1 and 2
COMMON_RANGE = (1600.0, 2400.0)      # converter amplitude of each common tone, drawn per run
NOISE_RMS = 60.0                     # independent noise at each converter
RATIO_DB = 4.5                       # common over free in band 3's half of crossover 2's pair
FRAME_MHZ = 250.0
IF_UPPER, IF_LOWER = 375.0, 125.0    # a crossover in the converter of the band below and above
NCO_250 = 0x40000000
STITCHER = 0x500
CTRL, BAND0_PHASE, PHASE0 = 0x00, 0x10, 0x30
NCO_FREQ = 0x10
LOCK_FRAMES = 1000
LIMIT_DEG = 1.0
CONVERTER_MAX = 8191
BEAT_TOP_MHZ = 186.5


# SCENE
def common_mhz():
    return lm.CROSSOVER_MHZ[2] + OFFSETS_MHZ[2]


def free_scale(beat_mhz):
    """Free over common amplitude at the converter that puts them level in band 3's half."""
    return lm.pair_level(3, 2, common_mhz()) / lm.pair_level(3, 2, common_mhz() + beat_mhz)


def scene(beat_mhz, ratio_db, seed, common_range=COMMON_RANGE, noise_rms=NOISE_RMS):
    """Register writes, converter streams, and converters 2 and 3 with crossover 2's tone only."""
    rng = np.random.default_rng(seed)
    n = np.arange(CYCLES)
    amplitudes = rng.uniform(*common_range, 3)
    x = np.zeros((sm.BANDS, CYCLES))
    common = np.zeros((sm.BANDS, CYCLES))
    for k in range(sm.CROSSOVERS):
        for converter, if_mhz in ((k, IF_UPPER + OFFSETS_MHZ[k]), (k + 1, IF_LOWER + OFFSETS_MHZ[k])):
            wave = amplitudes[k] * np.cos(2 * np.pi * if_mhz / 1000.0 * n + rng.uniform(0, 2 * np.pi))
            x[converter] += wave
            if k == 2:
                common[converter] += wave
    free = amplitudes[2] * free_scale(beat_mhz) * 10 ** (-ratio_db / 20)
    x[3] += free * np.cos(2 * np.pi * (IF_LOWER + OFFSETS_MHZ[2] + beat_mhz) / 1000.0 * n
                          + rng.uniform(0, 2 * np.pi))
    x += rng.normal(0, noise_rms, x.shape)
    writes = [(0x100 * (band + 1) + NCO_FREQ, NCO_250) for band in range(sm.BANDS)]
    writes += [(STITCHER + PHASE0 + 4 * k, int(value)) for k, value in enumerate(rng.integers(0, 1 << 24, 3))]
    writes += [(STITCHER + BAND0_PHASE, int(rng.integers(0, 1 << 24))), (STITCHER + CTRL, 1)]
    peak = float(np.max(np.abs(x)))
    if peak > CONVERTER_MAX:
        raise ValueError(f"beat {beat_mhz} seed {seed}: converter peak {peak:.0f} beyond full scale")
    adc = np.round(x).astype(np.int64)
    return writes, adc, np.round(common).astype(np.int64), free


# CLOSED LOOP
def pair_fast(w_i, w_q, crossover, n):
    """sm.pair_at on Python integers."""
    first = max(n - 3, 0)
    pair = []
    for band in (crossover + 1, crossover):
        total_i = total_q = 0
        for t in range(first, n + 1):
            i = min(max(int(w_i[band, t]), -32768), 32767)
            q = min(max(int(w_q[band, t]), -32768), 32767)
            turns = ((1 - crossover) * t) % 4
            i, q = ((i, q), (-q, i), (-i, -q), (q, -i))[turns]
            total_i += i
            total_q += q
        pair.append((min(max(total_i >> 2, -32768), 32767), min(max(total_q >> 2, -32768), 32767)))
    return pair[0], pair[1]


def closed_loop_fast(fronts, config, block=16):
    """sm.closed_loop without PHASE writes in traffic, with the phasors looked up a block at a time."""
    assert 2 * block <= sm.PHASOR_LOOKBACK + sm.PHASOR_STEP
    e_i = np.array([front.stages["e_i"] for front in fronts])
    e_q = np.array([front.stages["e_q"] for front in fronts])
    samples = e_i.shape[1]
    outputs = 2 * samples
    frames = outputs // sm.FRAME
    loops = [sm.CrossoverLoop(kp=config.kp, ki=config.ki, coh_thresh=config.coh_thresh,
                              coh_shift=config.coh_shift, phase=config.phase[k]) for k in range(sm.CROSSOVERS)]
    integ = np.zeros((sm.CROSSOVERS, frames), dtype=np.int64)
    phase = np.zeros((sm.CROSSOVERS, frames), dtype=np.int64)
    error = np.zeros((sm.CROSSOVERS, frames), dtype=np.int64)
    held = np.ones((sm.CROSSOVERS, frames), dtype=bool)
    cos = np.zeros((sm.BANDS, samples), dtype=np.int64)
    sin = np.zeros((sm.BANDS, samples), dtype=np.int64)
    cos[0], sin[0] = sm.phasor(config.band0_phase)
    b_i = np.zeros((sm.BANDS, samples), dtype=np.int64)
    b_q = np.zeros((sm.BANDS, samples), dtype=np.int64)
    w_i = np.zeros((sm.BANDS, outputs), dtype=np.int64)
    w_q = np.zeros((sm.BANDS, outputs), dtype=np.int64)
    next_pair = [k + 1 for k in range(sm.CROSSOVERS)]
    for first in range(0, samples, block):
        last = min(first + block, samples)
        m = np.arange(first, last)
        t = 2 * m - sm.PHASOR_LOOKBACK
        for k in range(sm.CROSSOVERS):
            refresh = t - ((t - (k + 1)) % sm.FRAME)
            f = (refresh - sm.PHASOR_STEP - (k + 1)) // sm.FRAME
            value = np.where(f >= 0, phase[k, np.maximum(f, 0)], config.phase[k])
            cos[k + 1, first:last], sin[k + 1, first:last] = sm.phasor(value)
        r_i, r_q, _ = sm.rotate(e_i[:, first:last], e_q[:, first:last], cos[:, first:last], sin[:, first:last])
        b_i[:, first:last] = r_i
        b_q[:, first:last] = r_q
        w_i[:, 2 * first:2 * last], w_q[:, 2 * first:2 * last] = sm.stitcher_block(b_i, b_q, first, last)
        for k in range(sm.CROSSOVERS):
            while next_pair[k] < 2 * last:
                n = next_pair[k]
                f = (n - k - 1) // sm.FRAME
                a, b = pair_fast(w_i, w_q, k, n)
                error[k, f], held[k, f] = loops[k].update(a, b, config.loop_en)
                integ[k, f] = loops[k].integ
                phase[k, f] = loops[k].phase
                next_pair[k] += sm.FRAME
    return cos, sin, sm.LoopTrace(integ, phase, error, held, loops)


def fronts_of(writes, adc):
    bands, config = sm.configure(writes)
    valid = np.ones(adc.shape[1], dtype=bool)
    return [sm.band_front(adc[band], valid, bands[band]) for band in range(sm.BANDS)], bands, config


def residual(common, bands, cos, sin):
    """Crossover 2's residual per frame over the last LOCK_FRAMES frames, as the loop model takes it."""
    valid = np.ones(common.shape[1], dtype=bool)
    parts = {}
    for band in (2, 3):
        front = sm.band_front(common[band], valid, bands[band])
        parts[(band, 2)] = front.stages["e_i"] + 1j * front.stages["e_q"]
    stimulus = types.SimpleNamespace(common=parts)
    trace = types.SimpleNamespace(path_phase=np.zeros(cos.shape), phasors=(cos + 1j * sin) / 32768.0)
    return lm.residual_degrees(stimulus, trace, 2, window=16)[-LOCK_FRAMES:]


def job(args):
    beat, ratio, seed, *stimulus = args
    writes, adc, common, free = scene(beat, ratio, seed, *stimulus)
    fronts, bands, config = fronts_of(writes, adc)
    cos, sin, trace = closed_loop_fast(fronts, config)
    res = residual(common, bands, cos, sin)
    held = float(np.mean(trace.held[2][-LOCK_FRAMES:]))
    mean = float(np.mean(res))
    return {"mean": mean, "rms": float(np.std(res)), "held": held,
            "locked": held == 0 and abs(mean) <= LIMIT_DEG}


def check_job(args):
    """Runs the reference model's closed_loop and closed_loop_fast on one scene; returns the differences."""
    beat, ratio, seed = args
    writes, adc, _, _ = scene(beat, ratio, seed)
    fronts, _, config = fronts_of(writes, adc)
    ref = sm.closed_loop(fronts, config)
    fast = closed_loop_fast(fronts, config)
    differ = []
    for name, a, b in (("cos", ref[0], fast[0]), ("sin", ref[1], fast[1]),
                       ("integ", ref[2].integ, fast[2].integ), ("phase", ref[2].phase, fast[2].phase),
                       ("error", ref[2].error, fast[2].error), ("held", ref[2].held, fast[2].held)):
        if a.shape != b.shape or not np.array_equal(a, b):
            differ.append(name)
    for name in ("acc_re", "acc_im", "acc_mag", "hold_seen", "limit_seen"):
        if [getattr(loop, name) for loop in ref[2].loops] != [getattr(loop, name) for loop in fast[2].loops]:
            differ.append(name)
    return beat, seed, differ


def check(pool, jobs):
    results = pool.map(check_job, jobs)
    bad = [r for r in results if r[2]]
    for beat, seed, differ in results:
        print(f"  check beat {beat:9.4f} MHz seed {seed}: "
              + ("closed_loop_fast equals closed_loop" if not differ else "DIFFERS in " + ", ".join(differ)))
    sys.stdout.flush()
    if bad:
        raise SystemExit("closed_loop_fast differs from the reference model's closed_loop")


# SUMMARY
def normal_tail(mean, deviation):
    if deviation <= 0.0:
        return 0.0 if abs(mean) <= LIMIT_DEG else 1.0
    return (0.5 * math.erfc((LIMIT_DEG - mean) / deviation / math.sqrt(2))
            + 0.5 * math.erfc((LIMIT_DEG + mean) / deviation / math.sqrt(2)))


def run_beats(pool, beats, ratio, seeds, raw, label, common_range=COMMON_RANGE, noise_rms=NOISE_RMS):
    jobs = [(beat, ratio, seed, common_range, noise_rms) for _, beat in beats for seed in seeds]
    runs = pool.map(job, jobs, chunksize=2)
    count = len(seeds)
    for index, (name, beat) in enumerate(beats):
        group = runs[index * count:(index + 1) * count]
        means = np.array([r["mean"] for r in group])
        off = [seed for seed, r in zip(seeds, group) if not r["locked"]]
        deviation = float(np.std(means, ddof=1)) if count > 1 else 0.0
        worst = float(means[np.argmax(np.abs(means))])
        held = max(r["held"] for r in group)
        print(f"  {label} {name:>16s} {ratio:4.1f} dB beat {beat:10.5f} MHz  seeds {count:4d}  off {len(off):3d}  "
              f"mean {means.mean():+6.3f}  sd {deviation:5.3f}  worst {worst:+6.3f} deg  "
              f"normal tail {normal_tail(float(means.mean()), deviation):8.2e}  held {held:4.2f}"
              + (f"  off seeds {off[:10]}{' ...' if len(off) > 10 else ''}" if off else ""))
        if raw is not None:
            for seed, r in zip(seeds, group):
                raw.write(f"{label},{name},{ratio},{beat:.6f},{seed},{r['mean']:.5f},{r['rms']:.4f},"
                          f"{r['held']:.4f},{int(r['locked'])}\n")
    sys.stdout.flush()
    if raw is not None:
        raw.flush()


def fractions(q_first, q_last):
    """Every p/q in lowest terms with q_first <= q <= q_last whose beat lies from 4 to 186.5 MHz."""
    found = set()
    for q in range(q_first, q_last + 1):
        for p in range(1, q):
            value = Fraction(p, q)
            if value.denominator == q and 4.0 <= float(value) * FRAME_MHZ <= BEAT_TOP_MHZ:
                found.add(value)
    return sorted(found)


def beside(values, offsets_khz):
    return [(f"{v.numerator}/{v.denominator}{o:+g}kHz", float(v) * FRAME_MHZ + o / 1000.0)
            for v in values for o in offsets_khz]


PROFILE_FRACTIONS = (Fraction(1, 11), Fraction(6, 11), Fraction(7, 11), Fraction(1, 12), Fraction(7, 12),
                     Fraction(1, 13), Fraction(6, 13))
PROFILE_OFFSETS_KHZ = (-100, -50, -35, -25, -20, -15, -10, -5, -2, 0, 2, 5, 10, 15, 20, 25, 35, 50, 100)
SPAN_OFFSETS_KHZ = (-50, -30, -20, -10, 0, 10, 20, 30, 50)
EDGE_OFFSETS_KHZ = (-75, -50, 50, 75)
LOOP_MODEL_OFFSETS_KHZ = (-50, -20, -10, 0, 10, 20, 50)


def section_level(pool, raw, args):
    print("LEVEL OF A FREE TONE OF 927 AGAINST A COMMON TONE OF 2,309 AT THE CONVERTERS, BEAT 20.8333 MHz")
    ratio = 20 * math.log10(2309.0 / 927.0 * free_scale(FRAME_MHZ / 12))
    print(f"  band 3's half of crossover 2's pair: {ratio:.2f} dB under the common tone")
    print()


def section_check(pool, raw, args):
    print("closed_loop_fast AGAINST THE REFERENCE MODEL'S closed_loop")
    check(pool, [(FRAME_MHZ / 12, RATIO_DB, seed) for seed in (1, 2, 3)]
          + [(FRAME_MHZ * 7 / 11, RATIO_DB, 4), (60.0, 12.0, 5), (41.6667, 4.5, 6)])
    print()


def section_profile(pool, raw, args):
    print(f"PROFILE BESIDE {len(PROFILE_FRACTIONS)} FRACTIONS, {RATIO_DB} dB, seeds 1 to 128")
    run_beats(pool, beside(PROFILE_FRACTIONS, PROFILE_OFFSETS_KHZ), RATIO_DB, list(range(1, 129)), raw, "profile")
    print()


def section_span(pool, raw, args):
    values = fractions(11, 13)
    print(f"EVERY p/q WITH q FROM 11 TO 13 BELOW {BEAT_TOP_MHZ} MHz ({len(values)}), {RATIO_DB} dB, seeds 201 to 264")
    run_beats(pool, beside(values, SPAN_OFFSETS_KHZ), RATIO_DB, list(range(201, 265)), raw, "span")
    print()


def section_edge(pool, raw, args):
    values = fractions(11, 13)
    print(f"50 AND 75 kHz EITHER SIDE OF EVERY p/q WITH q FROM 11 TO 13, {RATIO_DB} dB, seeds 301 to 556")
    run_beats(pool, beside(values, EDGE_OFFSETS_KHZ), RATIO_DB, list(range(301, 557)), raw, "edge")
    print()


def section_control(pool, raw, args):
    values = fractions(14, 17)
    print(f"EVERY p/q WITH q FROM 14 TO 17 BELOW {BEAT_TOP_MHZ} MHz ({len(values)}), AT THE FRACTION, "
          f"{RATIO_DB} dB, seeds 401 to 656")
    run_beats(pool, beside(values, (0,)), RATIO_DB, list(range(401, 657)), raw, "control")
    print()


def section_fifteenths(pool, raw, args):
    values = fractions(14, 15)
    print(f"EVERY p/q WITH q FROM 14 TO 15 BELOW {BEAT_TOP_MHZ} MHz ({len(values)}), 20 AND 30 kHz EITHER SIDE, "
          f"{RATIO_DB} dB, seeds 701 to 764")
    run_beats(pool, beside(values, (-30, -20, 20, 30)), RATIO_DB, list(range(701, 765)), raw, "fifteenths")
    print(f"THE SAME, 50 AND 75 kHz EITHER SIDE, {RATIO_DB} dB, seeds 801 to 1056")
    run_beats(pool, beside(values, EDGE_OFFSETS_KHZ), RATIO_DB, list(range(801, 1057)), raw, "fifteenths-edge")
    print()


def section_twentieths(pool, raw, args):
    values = fractions(18, 20)
    print(f"EVERY p/q WITH q FROM 18 TO 20 BELOW {BEAT_TOP_MHZ} MHz ({len(values)}), AT THE FRACTION, "
          f"{RATIO_DB} dB, seeds 401 to 656")
    run_beats(pool, beside(values, (0,)), RATIO_DB, list(range(401, 657)), raw, "twentieths")
    print()


LEVELS = (600, 1000, 1400, 1800, 2200, 2600, 3000)


def section_levels(pool, raw, args):
    values = fractions(11, 20)
    for level in LEVELS:
        print(f"EVERY p/q WITH q FROM 11 TO 20 BELOW {BEAT_TOP_MHZ} MHz ({len(values)}), AT THE FRACTION, "
              f"COMMON TONES OF {level} AT THE CONVERTERS, {RATIO_DB} dB, seeds 1 to 64")
        run_beats(pool, beside(values, (0,)), RATIO_DB, list(range(1, 65)), raw, f"levels-{level}",
                  (float(level), float(level)))
    print()


BASE_BEATS_MHZ = (31.1, 47.3, 97.7, 121.3, 139.6, 163.9, 164.3, 178.3)   # 100 kHz or more from p/q, q <= 30


def section_levelbase(pool, raw, args):
    beats = [(f"{b:g}MHz", b) for b in BASE_BEATS_MHZ]
    for level in LEVELS + (3400,):
        print(f"BEATS 100 kHz OR MORE FROM EVERY p/q WITH q UP TO 30, COMMON TONES OF {level} AT THE CONVERTERS, "
              f"{RATIO_DB} dB, seeds 1 to 64")
        run_beats(pool, beats, RATIO_DB, list(range(1, 65)), raw, f"levelbase-{level}", (float(level), float(level)))
    print()


WIDTH_CASES = ((Fraction(1, 12), 2200), (Fraction(5, 12), 2200), (Fraction(7, 13), 2600), (Fraction(8, 13), 2600),
               (Fraction(1, 11), 3200), (Fraction(7, 11), 3200), (Fraction(1, 18), 2200), (Fraction(11, 18), 1000))


def section_widths(pool, raw, args):
    for value, level in WIDTH_CASES:
        print(f"{value} AT 50 AND 75 kHz EITHER SIDE, COMMON TONES OF {level} AT THE CONVERTERS, {RATIO_DB} dB, "
              f"seeds 1 to 128")
        run_beats(pool, beside([value], EDGE_OFFSETS_KHZ), RATIO_DB, list(range(1, 129)), raw, f"widths-{level}",
                  (float(level), float(level)))
    print()


TWELVE_FRACTIONS = (Fraction(1, 11), Fraction(7, 11), Fraction(1, 12), Fraction(5, 12), Fraction(11, 16),
                    Fraction(14, 19), Fraction(7, 22))
TWELVE_CASES = ((2000, 20.0), (2200, 20.0), (3000, 20.0), (2200, 60.0))


def section_twelve(pool, raw, args):
    beats = beside(TWELVE_FRACTIONS, (0,)) + [("97.7MHz", 97.7)]
    for level, noise in TWELVE_CASES:
        print(f"12 dB AT SEVEN FRACTIONS AND 97.7 MHz, COMMON TONES OF {level} AND NOISE OF {noise:g} RMS AT THE "
              f"CONVERTERS, seeds 1 to 128")
        run_beats(pool, beats, 12.0, list(range(1, 129)), raw, f"twelve-{level}-{noise:g}",
                  (float(level), float(level)), noise)
    beats = [("31.1MHz", 31.1), ("97.7MHz", 97.7)] + beside((Fraction(1, 12), Fraction(7, 11)), (0,))
    for level in (600, 1000):
        print(f"12 dB AT 31.1 AND 97.7 MHz, 1/12 AND 7/11, COMMON TONES OF {level} AND NOISE OF 60 RMS AT THE "
              f"CONVERTERS, seeds 1 to 128")
        run_beats(pool, beats, 12.0, list(range(1, 129)), raw, f"twelve-{level}-60", (float(level), float(level)))
    print()


def section_wide(pool, raw, args):
    values = fractions(2, 10)
    beats = []
    for v in values:
        edge = 1500 if v == Fraction(1, 2) else 1000
        beats += beside([v], (-edge, edge))
    print(f"THE EDGES OF THE NAMED REGIONS OF THE HALF AND EVERY p/q WITH q FROM 3 TO 10 ({len(values)}), 1 MHz EITHER SIDE "
          f"(1.5 MHz FOR THE HALF), {RATIO_DB} dB, seeds 601 to 728")
    run_beats(pool, beats, RATIO_DB, list(range(601, 729)), raw, "wide")
    print()


def section_beats(pool, raw, args):
    first, last = (int(v) for v in args.seeds.split("-"))
    beats = [(f"{float(b):g}MHz", float(b)) for b in args.beats.split(",")]
    common_range = tuple(float(v) for v in args.common.split("-"))
    print(f"BEATS {args.beats} MHz, {args.ratio} dB, seeds {first} to {last}, common tones of "
          f"{common_range[0]:g} to {common_range[1]:g} and noise of {args.noise:g} rms at the converters")
    run_beats(pool, beats, args.ratio, list(range(first, last + 1)), raw, "beats", common_range, args.noise)
    print()


def loop_model_job(args):
    return r45.beat_job(args)


def section_loopmodel(pool, raw, args):
    beats = beside(PROFILE_FRACTIONS, LOOP_MODEL_OFFSETS_KHZ)
    seeds = list(range(1, 65))
    for at_budget in (False, True):
        timing = "budget" if at_budget else "real"
        print(f"LOOP MODEL (run r48's scene), {timing}, {RATIO_DB} dB, seeds 1 to 64")
        jobs = [(beat, RATIO_DB, seed, at_budget) for _, beat in beats for seed in seeds]
        runs = pool.map(loop_model_job, jobs, chunksize=2)
        for index, (name, beat) in enumerate(beats):
            group = runs[index * len(seeds):(index + 1) * len(seeds)]
            means = np.array([r["mean"] for r in group])
            off = sum(1 for r in group if not r["locked"])
            deviation = float(np.std(means, ddof=1))
            print(f"  loopmodel {timing:6s} {name:>16s} beat {beat:10.5f} MHz  seeds {len(seeds)}  off {off:3d}  "
                  f"mean {means.mean():+6.3f}  sd {deviation:5.3f}  "
                  f"worst {float(means[np.argmax(np.abs(means))]):+6.3f} deg  "
                  f"normal tail {normal_tail(float(means.mean()), deviation):8.2e}  "
                  f"held {max(r['held'] for r in group):4.2f}")
            if raw is not None:
                for seed, r in zip(seeds, group):
                    raw.write(f"loopmodel-{timing},{name},{RATIO_DB},{beat:.6f},{seed},{r['mean']:.5f},"
                              f"{r['rms']:.4f},{r['held']:.4f},{int(r['locked'])}\n")
        sys.stdout.flush()
        if raw is not None:
            raw.flush()
    print()


def section_summary(pool, raw, args):
    """Pools the runs of a raw file by section and distance from the fraction; runs nothing."""
    groups = {}
    with open(args.summary) as source:
        for line in source:
            label, name, _, beat, seed, mean, _, held, locked = line.strip().split(",")
            if "/" not in name or "kHz" not in name:
                continue
            fraction, offset = name.split("+") if "+" in name else name.split("-", 1)
            offset = abs(float(offset.replace("kHz", "")))
            key = (label, offset)
            group = groups.setdefault(key, {"runs": 0, "off": 0, "worst": 0.0, "held": 0.0})
            group["runs"] += 1
            group["off"] += int(locked) == 0
            group["worst"] = max(group["worst"], abs(float(mean)))
            group["held"] = max(group["held"], float(held))
    print(f"POOLED BY DISTANCE FROM THE FRACTION, {args.summary}")
    for (label, offset), group in sorted(groups.items()):
        print(f"  {label:18s} {offset:6.1f} kHz  runs {group['runs']:6d}  off {group['off']:4d}  "
              f"worst |mean| {group['worst']:5.3f} deg  held {group['held']:4.2f}")
    print()


SECTIONS = {"level": section_level, "check": section_check, "profile": section_profile,
            "span": section_span, "edge": section_edge, "control": section_control, "beats": section_beats, "wide": section_wide,
            "fifteenths": section_fifteenths, "levels": section_levels, "levelbase": section_levelbase,
            "twelve": section_twelve, "widths": section_widths, "twentieths": section_twentieths,
            "loopmodel": section_loopmodel, "summary": section_summary}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sections", nargs="+", choices=sorted(SECTIONS))
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--raw", help="append one line a run to this CSV file")
    parser.add_argument("--beats", help="beats (MHz) for the section beats")
    parser.add_argument("--seeds", default="1-64", help="seeds for the section beats")
    parser.add_argument("--ratio", type=float, default=RATIO_DB, help="ratio (dB) for the section beats")
    parser.add_argument("--common", default="-".join(f"{v:g}" for v in COMMON_RANGE),
                        help="converter amplitudes LOW-HIGH of the common tones for the section beats")
    parser.add_argument("--summary", help="raw file that the section summary pools")
    parser.add_argument("--noise", type=float, default=NOISE_RMS, help="converter noise (rms) for the section beats")
    args = parser.parse_args()
    raw = open(args.raw, "a") if args.raw else None
    with Pool(args.workers) as pool:
        if "check" not in args.sections and set(args.sections) - {"level", "loopmodel", "summary"}:
            check(pool, [(FRAME_MHZ / 12, RATIO_DB, 1)])
        for name in args.sections:
            SECTIONS[name](pool, raw, args)
    if raw is not None:
        raw.close()


if __name__ == "__main__":
    main()
