#!/usr/bin/env python3
"""Plan of the boundary clock balance after detailed routing (flow/top_route_balance.tcl).

The route stage's balance session writes each boundary group's clock arrival range at SS and
FF, its setup room for a later or an earlier clock, the padding buffers that lie alone in front
of it (its chain) and the measured delay of each padding cell. This script finds the narrowest
window that every group can reach at both corners at once, by adding up to three padding
buffers in front of a group and swapping up to two buffers of its chain for other padding
cells. Where that is narrower than the target width, it plans for the target instead, which
leaves room for the error of the measured delays with fewer edits; it writes the moves that
reach the planned width with the fewest edits.

Input lines (whitespace separated):
    PAD   cell ss ff
    GROUP key lo_ss hi_ss lo_ff hi_ff room_later room_earlier
    CHAIN key instance cell
Output lines:
    WINDOW before_ss before_ff planned_ss planned_ff
    MOVE key pad cell
    MOVE key swap instance cell
"""

import argparse
import itertools
import sys

import numpy as np

STEP = 0.25        # grid of the window's top edge, ps
SPAN = 60.0        # how far the top edges are searched around the latest group, ps


def read_input(path):
    pads, groups, chains = {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "PAD" and len(fields) == 4:
                pads[fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "GROUP" and len(fields) == 8:
                groups[fields[1]] = tuple(float(value) for value in fields[2:8])
            elif kind == "CHAIN" and len(fields) == 4:
                chains.setdefault(fields[1], []).append((fields[2], fields[3]))
            else:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not pads or not groups:
        raise SystemExit(f"{path}: no padding cells or no groups")
    for key in chains:
        if key not in groups:
            raise SystemExit(f"{path}: chain of unknown group {key}")
    return pads, groups, chains


def options(key, group, chain, pads, max_pads=3, max_swaps=2):
    """Every shift (dss, dff) that a group can take, with the fewest edits for each."""
    room_later, room_earlier = group[4], group[5]
    cells = sorted(pads)
    pad_sets = [()]
    for count in range(1, max_pads + 1):
        pad_sets += list(itertools.combinations_with_replacement(cells, count))
    swap_choices = [()]
    singles = [(name, old, new) for name, old in chain if old in pads
               for new in cells if new != old]
    for count in range(1, max_swaps + 1):
        for combo in itertools.combinations(singles, count):
            if len({name for name, _, _ in combo}) == count:
                swap_choices.append(combo)
    best = {}
    for pad_set in pad_sets:
        pad_ss = sum(pads[cell][0] for cell in pad_set)
        pad_ff = sum(pads[cell][1] for cell in pad_set)
        for swaps in swap_choices:
            dss = pad_ss + sum(pads[new][0] - pads[old][0] for _, old, new in swaps)
            dff = pad_ff + sum(pads[new][1] - pads[old][1] for _, old, new in swaps)
            if dss > room_later or -dss > room_earlier:
                continue
            cost = len(pad_set) + len(swaps)
            moves = [(key, "pad", cell) for cell in pad_set] + \
                    [(key, "swap", f"{name} {new}") for name, _, new in swaps]
            index = (round(dss, 2), round(dff, 2))
            if index not in best or cost < best[index][0]:
                best[index] = (cost, moves)
    return [(dss, dff, cost, moves) for (dss, dff), (cost, moves) in best.items()]


def window(groups, shifts):
    lo_ss = min(g[0] + shifts[k][0] for k, g in groups.items())
    hi_ss = max(g[1] + shifts[k][0] for k, g in groups.items())
    lo_ff = min(g[2] + shifts[k][1] for k, g in groups.items())
    hi_ff = max(g[3] + shifts[k][1] for k, g in groups.items())
    return hi_ss - lo_ss, hi_ff - lo_ff


def plan(groups, all_options, width):
    """Cheapest choice of one option a group within a window of this width, or None."""
    top_ss = max(g[1] for g in groups.values())
    top_ff = max(g[3] for g in groups.values())
    grid_ss = np.arange(top_ss - SPAN, top_ss + SPAN, STEP)
    grid_ff = np.arange(top_ff - SPAN, top_ff + SPAN, STEP)
    total = np.zeros((len(grid_ss), len(grid_ff)))
    for key, group in groups.items():
        lo_ss, hi_ss, lo_ff, hi_ff = group[:4]
        cost = np.full((len(grid_ss), len(grid_ff)), np.inf)
        for dss, dff, edits, _ in all_options[key]:
            # The window's top edges (T_ss, T_ff) that hold the shifted group.
            i0 = np.searchsorted(grid_ss, hi_ss + dss - 1e-9)
            i1 = np.searchsorted(grid_ss, lo_ss + dss + width + 1e-9)
            j0 = np.searchsorted(grid_ff, hi_ff + dff - 1e-9)
            j1 = np.searchsorted(grid_ff, lo_ff + dff + width + 1e-9)
            if i1 <= i0 or j1 <= j0:
                continue
            # A tenth of an edit for every 10 ps of padding at SS keeps setup where it is.
            value = edits + abs(dss) / 100.0
            block = cost[i0:i1, j0:j1]
            np.minimum(block, value, out=block)
        total += cost
        if not np.isfinite(total).any():
            return None
    index = np.unravel_index(np.argmin(total), total.shape)
    if not np.isfinite(total[index]):
        return None
    target_ss, target_ff = grid_ss[index[0]], grid_ff[index[1]]
    chosen = {}
    for key, group in groups.items():
        lo_ss, hi_ss, lo_ff, hi_ff = group[:4]
        fitting = [option for option in all_options[key]
                   if hi_ss + option[0] <= target_ss + 1e-9
                   and lo_ss + option[0] + width >= target_ss - 1e-9
                   and hi_ff + option[1] <= target_ff + 1e-9
                   and lo_ff + option[1] + width >= target_ff - 1e-9]
        chosen[key] = min(fitting, key=lambda option: (option[2] + abs(option[0]) / 100.0, abs(option[0])))
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--target", type=float, default=20.0,
                        help="width planned for where a narrower one exists, ps (default 20)")
    args = parser.parse_args()
    pads, groups, chains = read_input(args.input)
    all_options = {key: options(key, group, chains.get(key, []), pads)
                   for key, group in groups.items()}
    for key, found in all_options.items():
        if not any(dss == 0 and dff == 0 for dss, dff, _, _ in found):
            raise SystemExit(f"group {key} has no unchanged option")
    before = window(groups, {key: (0.0, 0.0) for key in groups})

    # The narrowest width, to 0.1 ps, by bisection between a width that fits (the present
    # window) and one that cannot.
    high = max(before) + 0.1
    low = 0.0
    best = plan(groups, all_options, high)
    if best is None:
        raise SystemExit("the present window does not fit its own plan")
    while high - low > 0.1:
        middle = (high + low) / 2.0
        found = plan(groups, all_options, middle)
        if found is None:
            low = middle
        else:
            high, best = middle, found
    if high < args.target:
        best = plan(groups, all_options, args.target)
    shifts = {key: (option[0], option[1]) for key, option in best.items()}
    after = window(groups, shifts)
    with open(args.output, "w") as handle:
        handle.write(f"WINDOW {before[0]:.2f} {before[1]:.2f} {after[0]:.2f} {after[1]:.2f}\n")
        for key in sorted(best):
            for move in best[key][3]:
                handle.write("MOVE " + " ".join(move) + "\n")
    print(f"balance plan: window {before[0]:.1f}/{before[1]:.1f} ps, planned {after[0]:.1f}/{after[1]:.1f} ps, "
          f"{sum(len(option[3]) for option in best.values())} moves")
    return 0


if __name__ == "__main__":
    sys.exit(main())
