Top rebuilt with split clock legs (run r35)
==========================================

Run r35 is ``make sbc_top.final`` from the top's placement at commit ``6444ba4``, at 4 threads
and 8 for detailed routing, on the partitions of run r13, followed by a whole sign-off run of the
top and the project's checks. The RTL, the constraints and the partitions are unchanged. Its aim
is the one item that kept B0 of the top from sign-off in runs r33 and r34.

Cause
-----

B0 holds every pin of the design to 100 ps at SS. OpenSTA checks the pins of a propagated clock
against the data limit, so the frozen A0 tree must meet 100 ps as well, and in run r31 one clock
pin did not. On run r31's final parasitics under the B0 constraints, ``clknet_1_0_1_clk_sample``
ran 161 um on M6 from its BUFx12 at x = 167.5 um to band 0's padding buffers, and
``clkpad_017091/A`` read 124.7 ps. A larger driver does not help, since the wire dominates
(BUFx16f 118.0 ps, BUFx24 114.4 ps). The tree builder's branch buffers stand at the median of
their loads, and the boundary balance puts each padding buffer at its group's centroid, so the
long wire is left on the driver's side.

Changes
-------

- **Clock legs** (``flow/top_clock.tcl``, ``split_clock_legs``, called in the tree stage after
  the padding buffers are placed and before the boundary is balanced). Every clock pin over 70 ps
  at SS on the placement estimate marks its net, and the net gets a BUFx12 halfway between its
  driver and the centroid of those loads; two rounds. The target lies well under 100 ps because
  the placement estimate reads these M6 runs low: in a first trial at 85 ps five legs were split
  and the final parasitics still read 102.4 ps behind another long branch. At 70 ps eight legs
  are split (four in each round).
- **Pin access retry** (``flow/top_route_retry.tcl``). The trial's first balance round stopped
  with DRT-1231 on a scan pin of a transport register. The routine that the hold pass had for
  this (the instance's nets go back to the global router and the route runs again, at most three
  times) now serves the balance rounds, the routed ECO and the flat hold stage as well. It is a
  file of its own, sourced only by stages after detailed routing. No retry was needed in this
  run.
- **Grid above the band channels** (``flow/top_pdn.tcl``). The first build with the legs failed
  sign-off's ``ir`` check, with the rest of the run passing::

    FAIL  ir           1 of 2 items passed, 945 s
            fail drop/VDD: 2.9 % (at most 2), 20.3 mV at clkbuf_leg_417095 (137.214, 154.98)

  The VDD rail of the row above the band channels lies 1.08 um above their north edge, and the
  top's M5 strap segments there began at 155.5 um, so the rail had no via over the band
  channels and was fed only from the channels between them. A BUFx12 leg in that row above band
  1 drew enough current to show it. The band channels' grid halo is now 0.5 um on their north
  edge, as the stitcher's already was on its north and south edges, and the rail gets a via stack
  at every strap. Placement is unchanged by it. That build was stopped, and every stage from the
  grid on was run again.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r31
     - r35
   * - top cells (clock-tree cells, hold buffers)
     - 6,336 (398, 390)
     - 6,280 (373, 354)
   * - top cell area
     - 1,001.8 um2
     - 992.9 um2
   * - setup at SS, final (sign-off)
     - +155.9 ps
     - +192.9 ps
   * - hold at FF, final (sign-off)
     - +5.01 ps
     - +5.30 ps
   * - hold buffers
     - 2.84% of the top's cell area
     - 2.60%
   * - static drop (VDD)
     - 0.98%
     - 0.76% (the first build: 2.9%)
   * - worst clock pin at SS under the B0 constraints, final parasitics
     - 124.7 ps (``clkpad_017091/A``)
     - 85.2 ps (``clkpad_717106/A``)
   * - flat setup at SS
     - +14.15 ps (inside the stitcher)
     - +14.15 ps (the same path)
   * - flat hold at FF, func / shift
     - +2.01 / +2.01 ps
     - +1.64 / +1.64 ps
   * - boundary window, flat, SS / FF
     - 20.7 / 20.9 ps
     - 20.3 / 19.5 ps
   * - flat skew of clk_sample over every register, SS / FF
     - 56.2 / 46.1 ps
     - 54.1 / 40.7 ps

The balance rounds after detailed routing::

  round 1: window 34.0 ps SS 19.7 ps FF, planned 19.5 / 19.1 ps, 9 moves
  round 2: window 19.3 ps SS 19.5 ps FF, planned 19.3 / 19.5 ps, 0 moves
  round 3: window 19.3 ps SS 19.5 ps FF, planned 19.3 / 19.5 ps, 0 moves

The legs took about 35 ps off the spread at detailed routing (55.0 ps at SS in run r31, 34.0 ps
here), so the first round needed 9 moves where run r31's needed 68, and the later rounds none.
Every incremental route of the stage ended with no router violation, and the routed ECO found
no pin over 150 ps and nothing to mend.

Checks on the final database, all passing: ``make flat_timing`` (every register clocked and
constrained in both modes) and ``flat_timing_bad``, ``flat_timing_unclocked_bad``,
``check_cells`` and ``check_cells_bad``, ``sbc_top.check_layout``, ``sbc_top.check_floorplan_bad``,
``sbc_top.scan_shift`` and its bad twin, ``b0_preview`` and ``b0_preview_unclocked_bad``, and
``full_gatesim`` (the top's bench on the three final netlists together) with
``full_gatesim_bad``.

The whole sign-off run of the top (``signoff run signoff/sbc_top.toml``, recorded in
``runs/signoff.csv``) gives SIGNOFF PASS with 29 checks passing: setup +192.9 ps at SS, hold
+5.30 ps at FF, static drop 0.76% on VDD (worst at band 3's M5 straps), power 153.4 mW in the
workload run, DRC, LVS traced to the cells' pins, equivalence with the synthesized netlist and
the RTL, ``levels`` and the outline goals. The picture of the top in ``doc/figures/sbc_top.png``
comes from this run.

Weaknesses
----------

- The legs are placed at the midpoint between the driver and the centroid of the far loads, so
  the second round can set a leg a few micrometres from the first (``clkbuf_leg_417095`` stands
  10 um from ``clkbuf_leg_017091``). It costs one BUFx12 on each such net.
- The flow runs no IR analysis of its own at the top; the grid fault was seen only by sign-off.
- The balance plan still aims at 20 ps even where the window is already narrower; in this run
  the later rounds found nothing to gain and made no move.
