Top rebuilt with thinned repeater runs and a planned boundary balance (run r31)
==============================================================================

Run r31 is the fourth attempt at the boundary window of review row R9 (25 ps at SS and FF).
It is ``make sbc_top.final`` from the top's placement, at 4 threads and 8 for detailed routing,
on the partitions of run r13, followed by a whole sign-off run of the top and the project's own
checks. The RTL, the constraints and the partitions are unchanged.

Cause
-----

Run r23 left the boundary registers spread over 54.3 ps at SS and 33.5 ps at FF. The balance
after detailed routing (``flow/top_route_balance.tcl``) stopped after five padding buffers,
because a group may take no more padding at SS than the setup slack of what it launches, less
10 ps, and the early group at band 0 (the first transport stage of band 0 and the phasor
registers beside it, 645.7 ps at SS) launches the hop to the stitcher, which had 23.3 ps of
flat setup slack. Two causes were read from run r23's final database.

- **The hop was slow for its length.** The path from ``u_band_transport0.stage1_i[4]`` to
  ``stitch0_i[4]`` spent 834 ps of its 1 ns at SS in 25 repeaters. Their places show why: the
  placement's two ``repair_design`` passes buffer the long buses along their Steiner trees,
  legalization pulls the buffers over a partition into the nearest channel, and there they stand
  in columns 5 to 10 um apart, five or six in each channel between the band channels::

    wire14983  BUFx4f  161.14 124.74
    wire14982  BUFx4f  161.68 120.15   5.1 um from the one before
    wire14981  BUFx4f  162.22 114.21   6.5 um
    wire14980  BUFx4f  167.45 110.70   8.7 um
    wire14979  BUFx4f  164.43 103.41  10.3 um
    wire14978  BUFx4f  167.99  99.36   7.6 um

  The global-route stage removed only the buffers within 5 um of their driver (run r23).
- **The balance could not track both corners.** With the room set aside, the greedy balance
  (one buffer at a time, whichever narrows the wider window most) stopped at 29.9 ps at SS and
  30.2 ps at FF on r23's arrivals. A padding buffer adds about 0.58 ps at FF for each ps at SS,
  and its smallest step (a BUFx6f, 16.1 ps at SS) is coarser than what the last groups need. A
  search over every group at once found a window of 24 ps on the same arrivals.

Changes
-------

- **Repeater runs** (``flow/top_repeaters.tcl``, end of the placement stage). Every chain of
  single-load repeaters is walked from its first buffer, and a repeater is removed wherever the
  buffer kept before it can drive its loads within the placement's own 100 um rule
  (half-perimeter of the driver's output pin and the loads). Clock nets, ports, fixed and
  don't-touch cells are left alone. 4,135 of the top's 7,325 repeaters went; the tree stage's
  ``repair_design`` added 84 back for slew.
- **Planned balance** (``scripts/balance_plan.py``). Each balance round writes the groups'
  arrival ranges at SS and FF, their room for a later and an earlier clock, the measured delay
  of each padding cell and each group's chain of single-load padding buffers. The script finds
  the narrowest window that every group can reach at both corners at once, with up to three new
  padding buffers and up to two swaps of a chain buffer for another padding cell (steps of 3 to
  9 ps), plans for 20 ps where a narrower window exists, and takes the moves with the fewest
  edits. On r23's final arrivals, with the room set aside, it planned 19.7 ps at SS and 19.8 ps
  at FF in 21 moves.
- **Partition pins.** A partition's first padding buffer takes the partition's pin capacitance
  (9.2 fF for a band channel, 16.3 fF for the stitcher) off the wire in front of it, so the
  partitions' shifts differed from the plan by -23 to +7 ps at SS in the first round. Later
  padding goes in front of that buffer, and the buffer that drives a partition pin is not
  swapped. The route stage runs three balance rounds instead of two.
- **Flow faults met on the way.** With no setup violation left at global route,
  ``repair_timing`` returned before closing the estimator's window, and the balancing stopped
  with EST-0104; a slew pass after it now opens and closes one. The hold pass's incremental
  detailed route stopped with DRT-1231 on ``u_band_transport3.stage1_i[7]/SI``, a pin on a net
  that the repair had not touched; the hold pass now routes that instance's nets again and
  repeats the route, at most three times (one repeat was needed).
- **Markers in the west channel.** That hold pass left 29 router markers that 64 iterations did
  not clear: in the 12 um channel between band 3 and the stitcher, where the long hops now come
  down as single nets beside the stitch registers, at the stitcher's south-west corner, in the
  north channel and at three input ports on the south edge. The routed ECO, which routes the
  marked nets again alone, stayed at 47 markers. It now also routes again every net whose guides
  pass within 1 um of a marker (1,034 nets). Held to their routes, the clock nets among them
  left the repair at 70 markers. With them, a trial on the same database routed clean in five
  iterations, but the stage itself stayed at 29 after eight: its strip along a partition edge
  (run r15), made for the marker at the stitcher's south-west corner, closed the corner where
  the nets turn into the stitcher's west pins. No strip is made at a partition's corner now.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r31
   * - top cells (buffers, clock-tree cells, hold buffers)
     - 9,284 (6,579, 345, 377)
     - 6,336 (3,565, 398, 390)
   * - top cell area
     - 1,338.8 um2
     - 1,001.8 um2
   * - setup at SS after global route (views)
     - +7.7 ps
     - +161.0 ps
   * - setup at SS, final (views)
     - +23.3 ps
     - +155.9 ps
   * - hold at FF, final (views)
     - +5.1 ps
     - +5.0 ps
   * - hold buffers
     - 2.05% of the top's cell area
     - 2.84%
   * - flat setup at SS
     - +14.15 ps (inside the stitcher)
     - +14.15 ps (the same path)
   * - flat hold at FF, func / shift
     - +1.91 / +1.91 ps
     - +2.01 / +2.01 ps
   * - boundary window, flat, SS / FF
     - 54.3 / 33.5 ps
     - 20.7 / 20.9 ps
   * - flat skew of clk_sample over every register, SS / FF
     - 83.7 / 49.5 ps
     - 56.2 / 46.1 ps

The balance rounds after detailed routing, as each measured the window on the flat arrivals
and planned it::

  round 1: window 55.0 ps SS 33.6 ps FF, planned 19.9 / 19.9 ps, 68 moves
  round 2: window 38.1 ps SS 26.4 ps FF, planned 19.8 / 19.7 ps, 11 moves
  round 3: window 20.7 ps SS 18.8 ps FF, planned 19.8 / 19.7 ps, 28 moves

In round 1 the top's groups moved within 2 ps of their plan, and the partitions by -23 to
+7 ps (see Partition pins). The final window, after hold repair, the routed ECO and the flat
hold stage, is 20.7 ps at SS and 20.9 ps at FF (``make flat_timing``, FLAT TIMING PASS). The
earliest register at SS is ``u_band_transport1.stage1_i[9]`` (688.3 ps) and the latest
``stitch3_i[10]`` (709.0 ps); at FF ``stitch0_i[3]`` (423.0 ps) and band 0's port register
``band_i[6]`` (443.8 ps).

Checks on the final database: ``make check_cells`` (hold buffers 2.84%, SLVT 0%),
``make sbc_top.check_layout``, ``make flat_timing`` and ``make flat_timing_bad`` (which still
fails on the slowed band channel clock) pass, as do ``make sbc_top.scan_shift`` (chain 21 of 604
flops) and ``make full_gatesim`` (the top's bench on the three final netlists together).

The whole sign-off run of the top (``signoff run signoff/sbc_top.toml``, recorded in
``runs/signoff.csv``) gives SIGNOFF PASS with 29 checks passing: setup +155.9 ps at SS, hold
+5.01 ps at FF, static drop 0.98% on VDD (1.19% in run r23), power 153.7 mW in the workload run,
DRC (the deck on 174 of the die's 867 windows), LVS traced to the cells' pins, equivalence with
the synthesized netlist and the RTL, ``levels`` and the outline goals. The picture of the top in
``doc/figures/sbc_top.png`` comes from this run.

Weaknesses
----------

- The third balance round planned 28 moves to go from 20.7 ps to a planned 19.8 ps at SS, since
  the plan always aims at 20 ps where it can; a plan that keeps a window already under the
  target would have made none.
- The hold pass's routine for DRT-1231 repeats one that the B0 stage already has
  (``flow/b0_route.tcl``); the two are not yet one.
