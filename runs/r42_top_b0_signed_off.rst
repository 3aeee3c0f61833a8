Top B0 with partition-output repeaters in the slew rounds only (run r42)
========================================================================

Run r42 is ``make sbc_top.b0`` on the A0 top of run r40, at 8 threads, on the partitions' B0
views of runs r25 and r28, at commit ``4a51134``, followed by a whole B0 sign-off run of the top
(recorded in ``runs/signoff.csv``) and the project's B0 checks.

The change
----------

Run r41's second attempt put a channel repeater beside a partition output in every pass,
the functional pass among them. That pass then routed the corner under the stitcher's south
edge differently from the first attempt and left a metal spacing marker on M5 between the top's
``net10447`` and the stitcher's abstract, which the router kept in every later pass and sign-off
failed on. The first attempt, without those repeaters, had no marker in any pass but left two
partition outputs driving long channel wire at 102 to 109 ps. Commit ``4a51134`` keeps the
repeater beside a partition output to the slew rounds: the functional pass is the first
attempt's, and only the few nets still over the target after it get the repeater.

The stage
---------

The functional pass reproduced the first attempt's to the figure (179 drivers resized,
170 repeaters, 3,982 nets routed again, no router marker, setup +208.23 ps, hold -0.21 ps at FF,
134 pins over 100 ps), as a deterministic run at a fixed thread count should.

.. list-table::
   :header-rows: 1

   * - pass
     - resized, repeaters
     - nets routed (neighbours)
     - router markers
     - setup at SS
     - hold at FF
     - pins over 100 ps
   * - functional
     - 179, 170
     - 3,982 (3,126)
     - 0
     - +208.23 ps
     - -0.21 ps
     - 134
   * - slew round 1
     - 85, 96
     - 364 (0)
     - 0
     - +206.88 ps
     - +4.90 ps
     - 14
   * - slew round 2
     - 14, 14
     - 56 (0)
     - 0
     - +206.91 ps
     - +5.31 ps
     - 5
   * - slew round 3
     - 1, 6
     - 14 (0)
     - 0
     - +206.77 ps
     - +5.31 ps
     - 0
   * - shift
     - 0, 0
     - 2 (0)
     - 0
     - +5,052.0 ps
     - +5.31 ps
     - 0

Round 3 left no pin over the limit, so the fourth round was not needed. The first attempt of run
r41 ended its four rounds with two pins over the limit, both behind a partition output.

The flat hold stage read 30 points under its 2 ps target in each mode (worst -0.59 ps at FF,
``u_phasor_transport0.stage1_cos[7]``), added 28 BUFx2 and deferred the reset synchronizer's
two removal points to the repair with the shift constraints, which added one buffer on each.
Two points stayed at +1.98 ps, under the stage's 2 ps target and above zero
(``u_band_transport2.stage1_q[1]`` and ``u_phasor_transport0.stage1_cos[4]``). The flow's final
report: setup +206.77 ps at SS, hold +5.22 ps at FF and +19.99 ps at SS, 6,772 top cells
(1,094.0 um2), hold buffers 493 (3.29% of the top's cell area), no pin over 100 ps in either
mode, boundary spread 22.0 ps at SS and 21.6 ps at FF by the stage's own estimate.

Checks
------

``make flat_timing_b0`` passed: setup +16.34 ps at SS, hold +1.98 ps at FF in both modes,
every register clocked and constrained, and::

  pass  func SS boundary registers of clk_sample within 24.4 ps (window 25 ps)
  pass  func SS transport registers of clk_sample within 22.0 ps (window 25 ps)
  pass  func FF boundary registers of clk_sample within 19.5 ps (window 25 ps)
  pass  func FF transport registers of clk_sample within 18.8 ps (window 25 ps)

The window at SS, 24.4 ps, is 0.6 ps inside the plan's 25 ps; run r41's second attempt read
23.6 ps and its first 24.2 ps.

Sign-off
--------

``signoff run signoff/sbc_top_b0.toml --record`` on this database::

  PASS  routing      6 of 6 items passed, 491 s
  PASS  drc          3 of 3 items passed, 3090 s
  SIGNOFF PASS sbc_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The routing check that failed in run r41 passes: the router's report holds no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (run r40)
     - B0, run r41 (second attempt)
     - B0, run r42
   * - top cells, cell area
     - 6,341, 1,006.6 um2
     - 6,759, 1,093.0 um2
     - 6,772, 1,094.0 um2
   * - cells added, resized, moved (sign-off's frozen check; 188 moves allowed)
     -
     - 418 added, 0 moved
     - 431 added, 262 resized, 0 moved
   * - hold buffers (``check_cells``, ``check_cells_b0``)
     - 348, 2.52%
     - 480, 3.20%
     - 493, 3.29% (bound 8%)
   * - setup at SS, hold at FF (sign-off)
     - +181.2 ps, +5.02 ps
     - +203.3 ps, +5.37 ps
     - +206.8 ps, +5.22 ps
   * - worst pin transition (limit 150 ps A0, 100 ps B0)
     - 142.5 ps
     - 98.4 ps
     - 96.8 ps at SS (``_1566_/A``), 95.9 ps at FF
   * - worst register clock pin at TT (limit 60 ps)
     - 51.6 ps
     - 50.4 ps
     - 50.0 ps
   * - static drop, VDD
     - 0.765%
     - 0.768%
     - 0.768%
   * - power in the workload run
     - 153.6 mW
     - 154.3 mW
     - 154.3 mW
   * - wire length
     - 261,434 um
     - 263,946 um
     - 263,891 um
   * - router markers
     - 0
     - 1 (M5 spacing, ``net10447`` and the stitcher's abstract)
     - 0

The frozen check found no change to the clock tree, pins, pin order, outline or logic. Both
proofs were complete: ``equiv`` and ``rtl`` proved all 68 outputs, 717 registers' next states,
clocks and resets and 575 macro inputs equal to the synthesized netlist and to the RTL.
``check_cells_b0`` passed at every level and its bad twin failed at 9.00%;
``check_macros_b0`` passed at every level and each bad twin failed on its moved macro;
``full_gatesim_b0`` passed. After the release run (run r43), ``make full_gatesim4_b0`` (Icarus,
four-state, every flop, latch and SRAM word starting unknown; the tests resets and workload up
to their first 6,000 valid outputs) passed on this netlist with no unknown output, as
``make full_gatesim4`` did on run r40's. The four-state scan shift of ``scripts/scan_shift``
(Icarus, every flop starting unknown), run on this top's B0 netlist with the partitions' B0
netlists of runs r25 and r28 inside it, flushed all 22 chains (111 to 1,800 bits) with no unknown
bit once filled (``SCAN SHIFT PASS sbc_top``, 5,159 cycles, 86 minutes). It ran as ``python3
scripts/scan_shift sbc_top --simulator icarus --levels-from DIR``, where ``DIR`` holds for each
level a link to its ``b0/final.v`` and to A0's ``reports`` folder, whose chain report the ECO
leaves valid since it only adds and resizes cells. The figures of this run are those in ``runs/signoff.csv``; the
layout picture ``doc/figures/sbc_top_b0.png`` is this run's.

With this run every level and revision has SIGNOFF PASS from a recorded whole sign-off run on
databases that the committed flow rebuilds: the partitions' A0 (run r13) and B0 (runs r25 and
r28), the top's A0 (run r40) and B0 (this run).
