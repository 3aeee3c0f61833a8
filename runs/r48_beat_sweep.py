#!/usr/bin/env python3
"""Fine beat sweep of run r48, from the project's loop model (model/loop_model.py).

One free tone in band 3 beyond crossover 2, beating against crossover 2's common tone, with common
tones of 1,000 at every crossover, as run r45 placed it (runs/r45_loop_figures.py, beat_job). The
sweep looks at every fraction p/q of the 250 MHz frame rate with q up to 16 in fine offsets, at
every beat from 20 MHz in 0.1 MHz steps, and at beats within 5 MHz of the common tone, to find
the beats at which 4.5 dB, 10 dB and 12 dB are not enough, as built and at the 24-cycle latency
budget. Run from the project's root:
python3 runs/r48_beat_sweep.py [section ...] [--workers N] [--raw FILE]

Each line gives a beat, the ratio of the common signal over the free tone in band 3's half of
crossover 2's pair, the seeds on which crossover 2 held or ended more than 1 degree off, and the
worst mean. Beats whose free tone would pass the converter's full scale (4,095 at the band) are
counted and left out.
"""
import argparse
import sys
from fractions import Fraction
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import r45_loop_figures as r45  # noqa: E402

FRAME_RATE_MHZ = 250.0
FULL_SCALE = 4095.0
SEEDS = range(1, 17)
FEW_SEEDS = range(1, 9)
OFFSETS_MHZ = (0.0, 0.1, -0.1, 0.2, -0.2, 0.3, -0.3, 0.5, -0.5)
REAL, BUDGET = False, True


def fractions(largest_q):
    """Every reduced p/q with 0 < p/q < 1 and q up to largest_q, in order."""
    return sorted({Fraction(p, q) for q in range(2, largest_q + 1) for p in range(1, q)})


def within_scale(beat, ratio):
    return r45.beat_amplitude(beat, ratio) <= FULL_SCALE


def run_groups(pool, groups, seeds, at_budget, raw, label):
    """groups: (name, beat, ratio); prints one line a group and returns the failing ones."""
    kept = [g for g in groups if within_scale(g[1], g[2])]
    skipped = len(groups) - len(kept)
    jobs = [(beat, ratio, seed, at_budget) for _, beat, ratio in kept for seed in seeds]
    runs = pool.map(r45.beat_job, jobs, chunksize=4)
    count = len(seeds)
    failing = []
    timing = "budget" if at_budget else "real"
    for index, (name, beat, ratio) in enumerate(kept):
        group = runs[index * count:(index + 1) * count]
        off = [seed for seed, r in zip(seeds, group) if not r["locked"]]
        worst = max(abs(r["mean"]) for r in group)
        held = max(r["held"] for r in group)
        print(f"  {label} {timing} {ratio:5.1f} dB  beat {beat:8.3f} MHz {name:>12s}  "
              f"off {len(off):2d}/{count} {off}  worst |mean| {worst:6.2f} deg  held {held:4.2f}")
        if raw is not None:
            for seed, r in zip(seeds, group):
                raw.write(f"{label},{timing},{ratio},{beat:.4f},{name},{seed},{r['mean']:.4f},"
                          f"{r['rms']:.4f},{r['held']:.4f},{int(r['locked'])}\n")
        if off:
            failing.append((name, beat, ratio, len(off), worst))
    print(f"  {label} {timing}: {len(kept)} beats run on {count} seeds, {skipped} beyond full scale left out, "
          f"{len(failing)} with a seed off")
    for name, beat, ratio, off, worst in failing:
        print(f"    FAIL {ratio:5.1f} dB beat {beat:8.3f} MHz {name:>12s} off {off}/{count} worst {worst:5.2f} deg")
    sys.stdout.flush()
    if raw is not None:
        raw.flush()
    return failing


def fraction_groups(largest_q, ratio, offsets=OFFSETS_MHZ):
    groups = []
    for fraction in fractions(largest_q):
        centre = FRAME_RATE_MHZ * float(fraction)
        for offset in offsets:
            groups.append((f"{fraction.numerator}/{fraction.denominator}{offset:+.2f}", centre + offset, ratio))
    return groups


def section_low(pool, raw):
    print("BEATS WITHIN 5 MHZ OF CROSSOVER 2'S COMMON TONE, 0.05 MHz steps at 12 dB and 0.1 MHz otherwise, seeds 1 to 16")
    beats = [round(b, 2) for b in np.arange(0.0, 5.001, 0.05)]
    run_groups(pool, [("low", b, 12.0) for b in beats], SEEDS, REAL, raw, "low")
    for ratio in (10.0, 4.5):
        run_groups(pool, [("low", b, ratio) for b in beats[::2]], SEEDS, REAL, raw, "low")
    below = [round(b, 2) for b in np.arange(-3.0, -0.099, 0.1)]
    run_groups(pool, [("below", b, 12.0) for b in below], SEEDS, REAL, raw, "below")
    print()


def section_near(pool, raw):
    print("BEATS FROM 5 TO 20 MHz IN 0.1 MHz STEPS AT 4.5 dB, seeds 1 to 8; BELOW THE COMMON TONE, seeds 1 to 16")
    beats = [round(b, 2) for b in np.arange(5.1, 19.951, 0.1)]
    run_groups(pool, [("gap", b, 4.5) for b in beats], FEW_SEEDS, REAL, raw, "gap")
    below = [round(b, 2) for b in np.arange(-5.0, -0.099, 0.1)]
    run_groups(pool, [("below", b, 4.5) for b in below], SEEDS, REAL, raw, "below")
    below = [round(b, 2) for b in np.arange(-5.0, -3.099, 0.1)]
    run_groups(pool, [("below", b, 12.0) for b in below], SEEDS, REAL, raw, "below")
    print()


def section_fractions(pool, raw):
    print("EVERY p/q OF THE FRAME RATE WITH q UP TO 16, OFFSETS UP TO 0.5 MHz, 4.5 dB, seeds 1 to 16")
    run_groups(pool, fraction_groups(16, 4.5), SEEDS, REAL, raw, "fractions")
    print()


def section_high(pool, raw):
    print("EVERY p/q WITH q UP TO 10, OFFSETS UP TO 0.5 MHz, 12 AND 10 dB, seeds 1 to 16")
    run_groups(pool, fraction_groups(10, 12.0), SEEDS, REAL, raw, "high")
    run_groups(pool, fraction_groups(10, 10.0, (0.0, 0.3, -0.3)), SEEDS, REAL, raw, "high")
    print()


def section_uniform(pool, raw):
    print("EVERY BEAT FROM 20 MHz IN 0.1 MHz STEPS, 4.5 dB, seeds 1 to 8")
    beats = [round(b, 1) for b in np.arange(20.0, 240.01, 0.1)]
    run_groups(pool, [("uniform", b, 4.5) for b in beats], FEW_SEEDS, REAL, raw, "uniform")
    print()


def section_uniform_high(pool, raw):
    print("EVERY BEAT FROM 5 MHz IN 0.25 MHz STEPS, 12 dB, seeds 1 to 8")
    beats = [round(b, 2) for b in np.arange(5.0, 240.01, 0.25)]
    run_groups(pool, [("uniform", b, 12.0) for b in beats], FEW_SEEDS, REAL, raw, "uniform12")
    print()


def section_budget(pool, raw):
    print("AT THE 24-CYCLE LATENCY BUDGET: LOW BEATS AND p/q WITH q UP TO 10 AT 12 dB, seeds 1 to 8")
    beats = [round(b, 2) for b in np.arange(0.0, 5.001, 0.1)]
    run_groups(pool, [("low", b, 12.0) for b in beats], FEW_SEEDS, BUDGET, raw, "budget")
    run_groups(pool, fraction_groups(10, 12.0), FEW_SEEDS, BUDGET, raw, "budget")
    print("AT THE 24-CYCLE LATENCY BUDGET: BEATS FROM 20 MHz IN 0.5 MHz STEPS AT 4.5 dB, seeds 1 to 8")
    beats = [round(b, 2) for b in np.arange(20.0, 240.01, 0.5)]
    run_groups(pool, [("uniform", b, 4.5) for b in beats], FEW_SEEDS, BUDGET, raw, "budget")
    print()


def section_edges(pool, raw):
    print("BEATS FROM 123 TO 127 MHz IN 0.1 MHz STEPS AT 4.5 dB, AS BUILT AND AT THE BUDGET, seeds 1 to 16")
    beats = [round(b, 1) for b in np.arange(123.0, 127.001, 0.1)]
    run_groups(pool, [("half", b, 4.5) for b in beats], SEEDS, REAL, raw, "edges")
    run_groups(pool, [("half", b, 4.5) for b in beats], SEEDS, BUDGET, raw, "edges")
    print("AT THE 24-CYCLE LATENCY BUDGET: EVERY p/q WITH q UP TO 10, OFFSETS UP TO 0.5 MHz, 4.5 dB, seeds 1 to 16")
    run_groups(pool, fraction_groups(10, 4.5), SEEDS, BUDGET, raw, "edges")
    print("AT THE 24-CYCLE LATENCY BUDGET: EVERY BEAT FROM 20 MHz IN 0.1 MHz STEPS, 4.5 dB, seeds 1 to 8")
    beats = [round(b, 1) for b in np.arange(20.0, 240.01, 0.1)]
    run_groups(pool, [("uniform", b, 4.5) for b in beats], FEW_SEEDS, BUDGET, raw, "edges")
    print()


SECTIONS = {"low": section_low, "near": section_near, "fractions": section_fractions, "high": section_high,
            "uniform": section_uniform, "budget": section_budget, "uniform12": section_uniform_high,
            "edges": section_edges}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sections", nargs="*", help="all by default: " + ", ".join(SECTIONS))
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--raw", help="also write every run as a CSV line to this file")
    args = parser.parse_args()
    unknown = [name for name in args.sections if name not in SECTIONS]
    if unknown:
        parser.error("unknown section " + ", ".join(unknown))
    raw = open(args.raw, "a") if args.raw else None
    with Pool(args.workers) as pool:
        for name in args.sections or list(SECTIONS):
            SECTIONS[name](pool, raw)
    if raw is not None:
        raw.close()


if __name__ == "__main__":
    main()
