#!/usr/bin/env python3
"""Loop figures of run r45, from the project's loop model (model/loop_model.py).

Prints the figures that the plan, the phase-matching loop design and the design review quote for
common tones at neighbouring crossovers, free tones whose beat is a simple fraction of the frame
rate, the lock time from reset, the free-tone level from which crossovers hold or slip, common
noise at every crossover and the coherence hold after the common signal goes. Run from the
project's root: python3 runs/r45_loop_figures.py [section ...] [--workers N]
"""
import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import loop_model as lm  # noqa: E402
import sbc_model as sm  # noqa: E402

REAL, BUDGET = False, True


def outcome(stimulus, trace, crossover):
    return lm.lock_outcome(stimulus, trace, crossover)


# NEIGHBOURING CROSSOVERS
def frame_sum_db(offset_mhz):
    """Frame sum's response to a tone offset_mhz from the neighbouring crossover."""
    f = (250.0 + offset_mhz) / 1000.0
    return 20 * np.log10(abs(np.sin(4 * np.pi * f) / (4 * np.sin(np.pi * f))))


def equal_job(job):
    seed, offsets, at_budget = job
    stimulus, trace = lm.scenario_tones(lm.LoopSettings(at_budget=at_budget), seed=seed, offsets=offsets)
    return [outcome(stimulus, trace, k) for k in range(sm.CROSSOVERS)]


def section_neighbours(pool):
    print("FRAME SUM AGAINST A TONE NEAR THE NEIGHBOURING CROSSOVER")
    for offset in (0.5, 1.0, 1.4, 1.5, 2.0, 3.0, 5.0, 9.7):
        print(f"  {offset:4.1f} MHz from it: {frame_sum_db(offset):6.1f} dB")
    print()
    print("COMMON TONES 6000 AT CROSSOVERS 0, 1, 2, OFFSETS (-8.3, 9.7 - d, 9.7) MHz, last 1000 frames")
    print("timing  d (MHz)  seeds  per crossover: worst |mean| (deg), worst rms (deg), held frames")
    for at_budget in (REAL, BUDGET):
        for d in (0.0, 0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 5.0, 6.0, 8.0):
            seeds = range(1, 17) if d == 0.0 else range(1, 9)
            offsets = (-8.3, 9.7 - d, 9.7)
            runs = pool.map(equal_job, [(seed, offsets, at_budget) for seed in seeds])
            print(f"{'budget' if at_budget else 'real':6s}  {d:7.1f}  {len(runs):5d}  " + "  ".join(
                f"{max(abs(r[k]['mean']) for r in runs):5.2f} {max(r[k]['rms'] for r in runs):4.2f} "
                f"{max(r[k]['held'] for r in runs):4.2f}" for k in range(sm.CROSSOVERS)))
    print()


# FREE TONE BEATS
BEAT_COMMON = 1000.0


def beat_amplitude(beat_mhz, ratio_db):
    """Free tone in band 3, beat_mhz beyond crossover 2's common tone, ratio_db under it at the pair."""
    common_mhz = lm.CROSSOVER_MHZ[2] + lm.SPREAD_OFFSETS[2]
    wanted = BEAT_COMMON * lm.pair_level(3, 2, common_mhz)
    unit = lm.pair_level(3, 2, common_mhz + beat_mhz)
    return float(wanted / unit * 10 ** (-ratio_db / 20))


def beat_job(job):
    beat, ratio, seed, *at_budget = job
    mhz = lm.CROSSOVER_MHZ[2] + lm.SPREAD_OFFSETS[2] + beat
    settings = lm.LoopSettings(at_budget=bool(at_budget and at_budget[0]))
    stimulus, trace = lm.scenario_workload(settings, seed=seed, common=BEAT_COMMON,
                                           free=beat_amplitude(beat, ratio), free_tones=((3, mhz),))
    return outcome(stimulus, trace, 2)


def beat_table(pool, beats, ratios, seeds, at_budget=REAL):
    jobs = [(beat, ratio, seed, at_budget) for ratio in ratios for beat in beats for seed in seeds]
    runs = pool.map(beat_job, jobs)
    count = len(seeds)
    for index in range(0, len(jobs), count):
        beat, ratio, _, _ = jobs[index]
        group = runs[index:index + count]
        off = sum(1 for r in group if not r["locked"])
        print(f"  {ratio:5.1f} dB  beat {beat:6.1f} MHz  free {beat_amplitude(beat, ratio):7.0f}  "
              f"crossover 2 off by more than 1 deg or held: "
              f"{off}/{count}, worst |mean| {max(abs(r['mean']) for r in group):5.2f} deg, "
              f"held {max(r['held'] for r in group):4.2f}")


def section_beats(pool):
    print("ONE FREE TONE IN BAND 3 BEYOND CROSSOVER 2, COMMON 1000 AT EVERY CROSSOVER, real timing")
    print("coarse sweep of the beat against crossover 2's common tone, seeds 1 to 8")
    beat_table(pool, [float(b) for b in np.arange(20.0, 240.1, 2.5)], (5.0,), range(1, 9))
    print()
    print("near simple fractions of the 250 MHz frame rate, seeds 1 to 8")
    fine = sorted({round(c + d, 2) for c in (62.5, 83.33, 100.0, 125.0, 166.67, 187.5)
                   for d in (-4.0, -2.0, -1.0, -0.5, 0.0, 0.5, 1.0, 2.0, 4.0)})
    beat_table(pool, fine, (5.0, 8.0, 10.0, 12.0), range(1, 9))
    print()


def section_beat_margin(pool):
    print("ONE FREE TONE IN BAND 3 BEYOND CROSSOVER 2, COMMON 1000 AT EVERY CROSSOVER, real timing")
    print("coarse sweep of the beat at higher ratios, seeds 1 to 8, free tones within converter full scale")
    beat_table(pool, [float(b) for b in np.arange(20.0, 225.1, 2.5)], (8.0, 10.0, 12.0), range(1, 9))
    print()


def section_beat_budget(pool):
    print("ONE FREE TONE IN BAND 3 BEYOND CROSSOVER 2, COMMON 1000 AT EVERY CROSSOVER, at the latency budget")
    print("the coarse and fine beats at 10 and 12 dB, seeds 1 to 8")
    beats = sorted({float(b) for b in np.arange(20.0, 225.1, 2.5)} | {
        round(c + d, 2) for c in (62.5, 83.33, 100.0, 125.0, 166.67, 187.5)
        for d in (-4.0, -2.0, -1.0, -0.5, 0.0, 0.5, 1.0, 2.0, 4.0)})
    beat_table(pool, beats, (10.0, 12.0), range(1, 9), at_budget=BUDGET)
    print()


# LOCK TIME FROM RESET
def reset_job(job):
    crossover, seed, at_budget = job
    stimulus, trace = lm.scenario_single(lm.LoopSettings(at_budget=at_budget), crossover, seed=seed)
    residual = lm.residual_degrees(stimulus, trace, crossover, window=1)
    start = np.degrees(np.angle(np.exp(1j * (trace.path_phase[crossover + 1][0]
                                             - trace.path_phase[crossover][0]))))
    return start, lm.settle_cycles(residual, 1.0)


def section_reset(pool):
    print("LOCK FROM RESET, COMMON TONE 6000 AT ONE CROSSOVER, LOOP_EN FROM RESET, RANDOM PHASES, seeds 1 to 96")
    for at_budget in (REAL, BUDGET):
        for crossover in range(sm.CROSSOVERS):
            runs = pool.map(reset_job, [(crossover, seed, at_budget) for seed in range(1, 97)])
            cycles = np.array([r[1] for r in runs])
            starts = np.array([abs(r[0]) for r in runs])
            slow = cycles > 1756
            print(f"  {'budget' if at_budget else 'real':6s} crossover {crossover}: within 1 deg after "
                  f"{cycles.min()} to {cycles.max()} cycles, median {int(np.median(cycles))}, "
                  f"over 1756 on {slow.sum()}/96 (|start| {starts[slow].min() if slow.any() else 0:.0f} "
                  f"deg and more), the slowest from {starts[np.argmax(cycles)]:.0f} deg")
    print()


# FREE TONES AT 162 MHZ
def free_job(job):
    free, seed = job
    return lm.workload_run((free, 162, seed, REAL))


def section_free(pool):
    tones = lm.FREE_TONES_MHZ[162]
    seeds = range(1, 129)
    runs = pool.map(free_job, [(3000.0, seed) for seed in seeds])
    print("FREE TONES 3000 IN THE 162 MHZ SET, COMMON 1000, seeds 1 to 128, real timing; ratio at the pair "
          + ", ".join(f"crossover {k} {lm.free_ratio_db(k, 1000.0, 3000.0, tones):5.2f} dB" for k in (0, 2)))
    for k in range(sm.CROSSOVERS):
        slipped = [seed for seed, r in zip(seeds, runs) if r[k]["held"] > 0 or abs(r[k]["mean"]) > 10.0]
        off = [seed for seed, r in zip(seeds, runs) if not r[k]["locked"]]
        print(f"  crossover {k}: held or off by more than 10 deg on {len(slipped)} seeds {slipped}, "
              f"off by more than 1 deg or held on {len(off)}")
    print()
    print("LEVEL SWEEP, seeds 1 to 64: free tones set by the ratio at the worse of crossovers 0 and 2")
    for ratio in (-3.0, -4.0, -4.5, -5.0, -5.5, -6.0, -6.5, -7.0, -7.5, -8.0, -9.0):
        free = lm.free_amplitude(ratio, tones)
        runs = pool.map(free_job, [(free, seed) for seed in range(1, 65)])
        print(f"  {ratio:5.1f} dB (free {free:5.0f}): " + ", ".join(
            f"crossover {k} held or slipped {sum(1 for r in runs if r[k]['held'] > 0 or abs(r[k]['mean']) > 10.0)}"
            f"/64, off {sum(1 for r in runs if not r[k]['locked'])}/64" for k in range(sm.CROSSOVERS)))
    print()


# COMMON NOISE
def noise_job(seed):
    stimulus, trace = lm.scenario_noise(lm.LoopSettings(), seed=seed)
    result = []
    for k in range(sm.CROSSOVERS):
        residual = lm.residual_degrees(stimulus, trace, k, window=256)[-3000:]
        result.append((float(np.mean(residual)), float(np.std(residual))))
    return result


def section_noise(pool):
    seeds = range(1, 33)
    runs = pool.map(noise_job, seeds)
    print("COMMON NOISE, GAUSSIAN, 40 MHZ WIDE, 4000 RMS AT EACH CROSSOVER, 60 RMS PER BAND, seeds 1 to 32")
    for k in range(sm.CROSSOVERS):
        rms = [r[k][1] for r in runs]
        mean = [abs(r[k][0]) for r in runs]
        print(f"  crossover {k}: rms over 256 frames {min(rms):4.2f} to {max(rms):4.2f} deg "
              f"(over 3.0 on {sum(1 for v in rms if v > 3.0)}), |mean| up to {max(mean):4.2f} deg")
    print()


# COHERENCE HOLD
GONE = 24000
HOLD_CYCLES = 100000


def hold_job(job):
    crossover, seed = job
    rng = np.random.default_rng(seed)
    tone = lm.crossover_tone(crossover, lm.SPREAD_OFFSETS[crossover], 6000.0, HOLD_CYCLES)
    tone[GONE:] = 0
    stimulus = lm.build_stimulus(HOLD_CYCLES, {crossover: tone}, 40.0, rng)
    phases = lm.path_phases(HOLD_CYCLES // 2, lm.random_start(rng))
    trace = lm.run_loop(stimulus, phases, lm.LoopSettings())
    held = trace.held[crossover]
    after = GONE // lm.FRAME
    first = after + int(np.argmax(held[after:])) if held[after:].any() else None
    return None if first is None else first * lm.FRAME - GONE


def section_hold(pool):
    runs = pool.map(hold_job, [(k, seed) for k in range(sm.CROSSOVERS) for seed in range(1, 9)])
    found = [r for r in runs if r is not None]
    print(f"COHERENCE HOLD, TONE 6000 AT ONE CROSSOVER REMOVED AFTER {GONE} CYCLES, 40 RMS PER BAND, "
          f"crossovers 0 to 2, seeds 1 to 8")
    print(f"  hold engages {min(found)} to {max(found)} cycles after the tone goes; "
          f"{len(runs) - len(found)} of {len(runs)} runs never hold within {HOLD_CYCLES - GONE} cycles")
    print()


SECTIONS = {"neighbours": section_neighbours, "beats": section_beats, "margin": section_beat_margin,
            "budget": section_beat_budget,
            "reset": section_reset,
            "free": section_free, "noise": section_noise, "hold": section_hold}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sections", nargs="*", help="all by default: " + ", ".join(SECTIONS))
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()
    unknown = [name for name in args.sections if name not in SECTIONS]
    if unknown:
        parser.error("unknown section " + ", ".join(unknown))
    with Pool(args.workers) as pool:
        for name in args.sections or list(SECTIONS):
            SECTIONS[name](pool)
            sys.stdout.flush()


if __name__ == "__main__":
    main()
