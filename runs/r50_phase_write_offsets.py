#!/usr/bin/env python3
"""Run r50: how far the vector set retune fixes the rule for PHASE writes in traffic.

The reference model runs the set at the latency that the bench finds (6 cycles from the slot),
once as the bench compares it and once with only the PHASE writes moved by -2, -1, +1 and +2
cycles, the band writes left in place, and counts the output samples that differ. Run from the
project's root: python3 runs/r50_phase_write_offsets.py
"""
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import make_vectors as mv  # noqa: E402
import sbc_model as sm  # noqa: E402

LATENCY = 6
SHIFTS = (-2, -1, 1, 2)


def stream(writes, adc, valid, slots, shift):
    timed = [(mv.SLOT_CYCLES * slot + LATENCY + (shift if address >> 8 == mv.STITCHER_BASE >> 8 else 0),
              address, data) for slot, address, data in slots]
    _, stitched = sm.receiver(adc, valid, writes, timed=timed)
    return np.array(mv.wb_words(stitched))


def main():
    args = argparse.Namespace(eq_taps=sm.EQ_TAPS, lms_delay=sm.LMS_DELAY)
    run, seed = mv.RUNS["retune"]
    writes, adc, valid, slots = run(np.random.default_rng(seed), args)
    reference = stream(writes, adc, valid, slots, 0)
    print(f"retune at latency {LATENCY}: {len(reference)} output samples, "
          f"{sum(address >> 8 == mv.STITCHER_BASE >> 8 for _, address, _ in slots)} PHASE writes")
    for shift in SHIFTS:
        moved = stream(writes, adc, valid, slots, shift)
        differ = np.nonzero(moved != reference)[0]
        first = int(differ[0]) if len(differ) else None
        print(f"PHASE writes {shift:+d} cycle: {len(differ)} of {len(reference)} output samples differ, "
              f"first {first}")


if __name__ == "__main__":
    main()
