#!/usr/bin/env python3
"""Tail sweep of run r49, from the project's loop model (model/loop_model.py).

Runs the free tone of run r48 (run r45's beat_job: one free tone in band 3 beyond crossover 2,
common tones of 1,000 at every crossover) on enough seeds a beat to see how far crossover 2's end
phase spreads over random starts, and so how often a run ends more than 1 degree off where 8 or 16
seeds showed none. Run from the project's root:
python3 runs/r49_tail_sweep.py SECTION [...] [--workers N] [--raw FILE]
python3 runs/r49_tail_sweep.py deep --timing real|budget --ratio DB --seeds FIRST-LAST --beats B,B,...

Each line gives a beat, the ratio, the timing, the seeds run, the seeds on which crossover 2 held
or ended more than 1 degree off, the mean and standard deviation of its end phase over the seeds,
the worst end phase, and the share of runs beyond 1 degree that a normal spread with that mean and
deviation would give. Beats whose free tone would pass the converter's full scale (4,095 at the
band) are counted and left out.
"""
import argparse
import math
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import r45_loop_figures as r45  # noqa: E402
import loop_model as lm  # noqa: E402  (on the path through r45_loop_figures)

FULL_SCALE = 4095.0
LIMIT_DEG = 1.0


def normal_tail(mean, deviation):
    """Share of a normal spread with this mean and deviation that lies beyond +-1 degree."""
    if deviation <= 0.0:
        return 0.0 if abs(mean) <= LIMIT_DEG else 1.0
    upper = (LIMIT_DEG - mean) / deviation
    lower = (LIMIT_DEG + mean) / deviation
    return 0.5 * math.erfc(upper / math.sqrt(2)) + 0.5 * math.erfc(lower / math.sqrt(2))


def run_beats(pool, beats, ratio, seeds, at_budget, raw, label):
    """Runs every beat on every seed, prints one line a beat and returns (beat, summary) pairs."""
    kept = [b for b in beats if r45.beat_amplitude(b, ratio) <= FULL_SCALE]
    jobs = [(beat, ratio, seed, at_budget) for beat in kept for seed in seeds]
    runs = pool.map(r45.beat_job, jobs, chunksize=2)
    count = len(seeds)
    timing = "budget" if at_budget else "real"
    summary = []
    for index, beat in enumerate(kept):
        group = runs[index * count:(index + 1) * count]
        means = np.array([r["mean"] for r in group])
        off = [seed for seed, r in zip(seeds, group) if not r["locked"]]
        deviation = float(np.std(means, ddof=1)) if count > 1 else 0.0
        tail = normal_tail(float(means.mean()), deviation)
        worst = float(means[np.argmax(np.abs(means))])
        held = max(r["held"] for r in group)
        print(f"  {label} {timing} {ratio:4.1f} dB beat {beat:8.3f} MHz  seeds {count:4d}  off {len(off):3d}  "
              f"mean {means.mean():+6.3f}  sd {deviation:5.3f}  worst {worst:+6.3f} deg  "
              f"normal tail {tail:8.2e}  held {held:4.2f}"
              + (f"  off seeds {off[:12]}{' ...' if len(off) > 12 else ''}" if off else ""))
        if raw is not None:
            for seed, r in zip(seeds, group):
                raw.write(f"{label},{timing},{ratio},{beat:.4f},{seed},{r['mean']:.5f},{r['rms']:.4f},"
                          f"{r['held']:.4f},{int(r['locked'])}\n")
        summary.append((beat, len(off), float(means.mean()), deviation, worst, tail))
    print(f"  {label} {timing} {ratio:4.1f} dB: {len(kept)} beats on {count} seeds, "
          f"{len(beats) - len(kept)} beyond full scale left out")
    sys.stdout.flush()
    if raw is not None:
        raw.flush()
    return summary


def steps(first, last, step):
    return [round(b, 3) for b in np.arange(first, last + step / 2, step)]


def section_screen(pool, raw, args):
    print("EVERY BEAT FROM 5 MHz IN 0.25 MHz STEPS, 4.5 dB, seeds 1001 to 1016, as built and at the budget")
    for at_budget in (False, True):
        run_beats(pool, steps(5.0, 240.0, 0.25), 4.5, range(1001, 1017), at_budget, raw, "screen")
    print()


def section_screen12(pool, raw, args):
    print("EVERY BEAT FROM 3 MHz IN 1 MHz STEPS AND FROM -5 TO -3 MHz, 12 dB, seeds 1001 to 1016, "
          "as built and at the budget")
    for at_budget in (False, True):
        run_beats(pool, steps(-5.0, -3.0, 1.0) + steps(3.0, 240.0, 1.0), 12.0, range(1001, 1017),
                  at_budget, raw, "screen12")
    print()


def section_near(pool, raw, args):
    print("BEATS FROM 3 TO 5 MHz EITHER SIDE OF THE COMMON TONE IN 0.1 MHz STEPS, 4.5 AND 12 dB, "
          "seeds 1001 to 1032, as built and at the budget")
    beats = steps(-5.0, -3.0, 0.1) + steps(3.0, 5.0, 0.1)
    for ratio in (4.5, 12.0):
        for at_budget in (False, True):
            run_beats(pool, beats, ratio, range(1001, 1033), at_budget, raw, "near")
    print()


def section_sevenths(pool, raw, args):
    print("BEATS FROM 209.4 TO 216.9 MHz IN 0.1 MHz STEPS, 4.5 dB, seeds 1 to 64, as built and at the budget")
    for at_budget in (False, True):
        run_beats(pool, steps(209.4, 216.9, 0.1), 4.5, range(1, 65), at_budget, raw, "sevenths")
    print()


def section_normal(pool, raw, args):
    print("ONE BEAT ON 2,048 SEEDS: HOW THE END PHASE SPREADS, 213.0 MHz AS BUILT AND 216.0 MHz AT THE BUDGET")
    run_beats(pool, [213.0], 4.5, range(1, 2049), False, raw, "normal")
    run_beats(pool, [216.0], 4.5, range(1, 2049), True, raw, "normal")
    print()


def section_sets(pool, raw, args):
    print("THE 60 AND 162 MHZ FREE-TONE SETS AT 4.5 dB AT THE WORSE CROSSOVER, seeds 1 to 512, as built and at the budget")
    seeds = range(1, 513)
    for distance in (60, 162):
        tones = lm.FREE_TONES_MHZ[distance]
        free = lm.free_amplitude(4.5, tones)
        for at_budget in (False, True):
            runs = pool.map(lm.workload_run, [(free, distance, seed, at_budget) for seed in seeds], chunksize=2)
            timing = "budget" if at_budget else "real"
            for k in range(len(runs[0])):
                means = np.array([r[k]["mean"] for r in runs])
                off = [seed for seed, r in zip(seeds, runs) if not r[k]["locked"]]
                deviation = float(np.std(means, ddof=1))
                print(f"  sets {distance} MHz {timing} free {free:5.0f} crossover {k} "
                      f"({lm.free_ratio_db(k, lm.FREE_COMMON, free, tones):5.2f} dB)  off {len(off):3d}  "
                      f"mean {means.mean():+6.3f}  sd {deviation:5.3f}  "
                      f"worst {means[np.argmax(np.abs(means))]:+6.3f} deg  "
                      f"normal tail {normal_tail(float(means.mean()), deviation):8.2e}  "
                      f"held {max(r[k]['held'] for r in runs):4.2f}" + (f"  off seeds {off[:12]}" if off else ""))
                if raw is not None:
                    for seed, r in zip(seeds, runs):
                        raw.write(f"sets{distance}-{k},{timing},4.5,0,{seed},{r[k]['mean']:.5f},{r[k]['rms']:.4f},"
                                  f"{r[k]['held']:.4f},{int(r[k]['locked'])}\n")
            sys.stdout.flush()
    print()


def section_deep(pool, raw, args):
    first, last = (int(v) for v in args.seeds.split("-"))
    beats = [float(b) for b in args.beats.split(",")]
    print(f"DEEP: {len(beats)} beats at {args.ratio} dB, seeds {first} to {last}, {args.timing}")
    run_beats(pool, beats, args.ratio, range(first, last + 1), args.timing == "budget", raw, "deep")
    print()


SECTIONS = {"screen": section_screen, "screen12": section_screen12, "near": section_near,
            "sevenths": section_sevenths, "normal": section_normal, "sets": section_sets, "deep": section_deep}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sections", nargs="+", help=", ".join(SECTIONS))
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--raw", help="also write every run as a CSV line to this file")
    parser.add_argument("--timing", choices=("real", "budget"), default="real", help="deep only")
    parser.add_argument("--ratio", type=float, default=4.5, help="deep only")
    parser.add_argument("--seeds", default="1-256", help="deep only: FIRST-LAST")
    parser.add_argument("--beats", default="", help="deep only: comma-separated beats in MHz")
    args = parser.parse_args()
    unknown = [name for name in args.sections if name not in SECTIONS]
    if unknown:
        parser.error("unknown section " + ", ".join(unknown))
    if "deep" in args.sections and not args.beats:
        parser.error("deep needs --beats")
    raw = open(args.raw, "a") if args.raw else None
    with Pool(args.workers) as pool:
        for name in args.sections:
            SECTIONS[name](pool, raw, args)
    if raw is not None:
        raw.close()


if __name__ == "__main__":
    main()
