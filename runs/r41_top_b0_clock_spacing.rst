Top B0 on the spaced clock tree (run r41)
=========================================

Run r41 is ``make sbc_top.b0`` on the A0 top of run r40, at 8 threads, on the partitions' B0
views of runs r25 and r28, made twice: first at commit ``0421974`` and then, after the first
left three data pins over 100 ps, at commit ``0c88b8e`` with a channel repeater beside a
partition output. The second was followed by a whole B0 sign-off run of the top (recorded in
``runs/signoff.csv``) and the project's B0 checks.

First attempt
-------------

The functional pass and four slew rounds ended with two pins over 100 ps in the stage's own
count, and the finish stage's report read three::

  wire15842/A                           100.00  109.24   -9.24 (VIOLATED)
  u_band1/reg_rdata[21]                 100.00  104.33   -4.33 (VIOLATED)
  wire15383/A                           100.00  101.96   -1.96 (VIOLATED)

Both nets are driven by a band channel output on the partition's north edge: band 1's
``reg_rdata[21]`` at (121.7, 153.8) um drives a BUFx6f at (161.3, 139.7) um, and band 2's
``scan_out[0]`` at (206.5, 153.8) um drives one at (242.0, 137.0) um, 36 to 40 um along the
north channel and then down the channel beside the next partition. The partition's driver is
frozen, and the slew rounds left such nets alone: the ladder resizes only top cells, and the
channel repeaters took no net whose driver is a partition. Run r38's B0 had left the first of
them at 104 ps.

``make flat_timing_b0`` on this first database passed: setup +16.34 ps, hold +1.93 ps at FF,
boundary registers within 24.2 ps at SS and 19.5 ps at FF, transport registers within 21.7 and
18.7 ps.

The fix
-------

A pin still over the target behind a partition output now gets a channel repeater beside the
partition's pin, as a pin behind a top driver without room to grow does (commit ``0c88b8e``).
The repeater stands at the pin and is legalized into the channel beside it, so the partition
drives a short stub and the repeater the long wire; a later round may size it up or put a
second repeater halfway along.

Second attempt
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - resized, repeaters
     - nets routed (neighbours)
     - router markers
     - setup at SS
     - hold at FF
     - pins over 100 ps
     - boundary spread, SS / FF (stage's estimate)
   * - functional
     - 179, 173
     - 4,024 (3,162)
     - 1
     - +206.4 ps
     - -0.10 ps
     - 138
     - 25.8 / 21.6 ps
   * - slew round 1
     - 70, 91
     - 324 (0)
     - 1
     - +203.7 ps
     - +5.35 ps
     - 17
     - 22.0 / 22.3 ps
   * - slew round 2
     - 17, 18
     - 63 (0)
     - 1
     - +203.3 ps
     - +5.36 ps
     - 3
     -
   * - slew round 3
     - 1, 3
     - 8 (0)
     - 1
     - +203.3 ps
     - +5.36 ps
     - 1
     -
   * - slew round 4
     - 0, 1
     - 2 (0)
     - 1
     - +203.3 ps
     - +5.36 ps
     - 0
     -
   * - shift
     - 0, 0
     - 2 (0)
     - 1
     - +5,052.5 ps
     - +5.36 ps
     - 0
     -

The last pin over the limit after round 3, ``wire14938/A`` at 102.0 ps, was behind the BUFx24
repeater that the fix had put beside band 1's ``reg_rdata[21]``; its load had moved to
(165.1, 106.8) um, 95 um of channel path away, and round 4 put a second repeater halfway. The
router kept one marker in every pass, a metal spacing marker on M5 at (338.8, 50.2) um between
the top's ``net10447`` and the stitcher's abstract.

The flat hold stage then read 17 points under its 2 ps target in each mode (worst -0.11 ps at
FF, ``u_band_transport3.stage1_i[3]``), added 17 BUFx2 and deferred the reset synchronizer's two
removal points to the repair with the shift constraints, which added one BUFx2 on each as in run
r37. No point stayed under the target afterwards. The flow's final report: setup +203.3 ps at
SS, hold +5.37 ps at FF and +19.75 ps at SS, 6,759 top cells (1,093.0 um2), hold buffers 480
(3.20% of the top's cell area), no pin over 100 ps in either mode.

Checks
------

``make flat_timing_b0`` passed: setup +16.34 ps at SS, hold +2.00 ps at FF in both modes, every
register clocked and constrained, and::

  pass  func SS boundary registers of clk_sample within 23.6 ps (window 25 ps)
  pass  func SS transport registers of clk_sample within 21.4 ps (window 25 ps)
  pass  func FF boundary registers of clk_sample within 19.9 ps (window 25 ps)
  pass  func FF transport registers of clk_sample within 19.5 ps (window 25 ps)

Run r37, on the top without the spacing rule, read 49.8 ps at SS and 32.1 ps at FF. The rule
keeps signal wires off the tracks beside the clock branches, so the 3,162 neighbour nets that
the functional pass routes again no longer move the branches' coupling.

Sign-off
--------

``signoff run signoff/sbc_top_b0.toml --record`` on the second attempt's database::

  FAIL  routing      5 of 6 items passed, 492 s
        fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: inst:u_stitcher and net10447 at 336.924 50.225 um
  PASS  drc          3 of 3 items passed, 2584 s
  SIGNOFF FAIL sbc_top_b0 (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, faults, record

The B0 top of the committed flow is therefore not signed off. Every other check passed:

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (run r40)
     - B0 (run r41)
   * - top cells, cell area
     - 6,341, 1,006.6 um2
     - 6,759 (418 added, 0 moved of 188 allowed), 1,093.0 um2
   * - hold buffers (``check_cells``, ``check_cells_b0``, flat timing's count)
     - 348, 2.52%
     - 480, 3.20% (bound 8%)
   * - setup at SS, hold at FF (sign-off)
     - +181.2 ps, +5.02 ps
     - +203.3 ps, +5.37 ps
   * - worst pin transition at SS (limit 150 ps A0, 100 ps B0)
     - 142.5 ps
     - 98.4 ps (``stitch2_q[11]/D``)
   * - worst register clock pin at TT (limit 60 ps)
     - 51.6 ps
     - 50.4 ps
   * - static drop, VDD
     - 0.765%
     - 0.768%
   * - power in the workload run
     - 153.6 mW
     - 154.3 mW
   * - wire length
     - 261,434 um
     - 263,946 um

The frozen check found no change to the clock tree, pins, pin order, outline or logic, and
``cells_moved`` is 0 against its goal of 188. Both proofs were complete: ``equiv`` and ``rtl``
proved all 68 outputs, 717 registers' next states, clocks and resets and 575 macro inputs equal
to the synthesized netlist and to the RTL. ``check_cells_b0`` passed at every level and its bad
twin failed at 9.00%; ``check_macros_b0`` passed at every level and each bad twin failed on its
moved macro; ``full_gatesim_b0`` passed. The figures of this run are those in
``runs/signoff.csv``.

The routing marker
------------------

The router's report held the marker from the functional pass on, in every later pass, between
``net10447`` and the stitcher's abstract on M5: the net's M5 wire ends at y = 50.195 um, 61 nm
below the stitcher's south edge at 50.256 um, where the abstract obstructs M1 to M5 up to the
edge. The net joins ``place10447`` (a BUFx5 of A0 at (340.7, 47.9) um, under the stitcher's
south edge) to ``place10446`` beside it and to ``wire12503`` in the channel west of the
stitcher. The first attempt's passes reported no marker, so the extra repeaters of the second
changed that corner's routes. The floorplan's edge strips keep M1 to M3 off the partitions'
edges, not M4 and M5, where the partitions have pins.

A trial of a mending stage (branch ``b0-marker-mend``, not in the flow) routed the marker's
nets again on a copy of the database, first as they were and then with a temporary obstruction
on the marker's layer outside the stitcher's edge: three rounds each left the marker where it
was, the second moving it from ``net10447`` to its neighbour ``net10487``. It is not mended.

Not done
--------

- The B0 top is not signed off; the routing marker above is its only failing check.
- No release run was made on runs r40 and r41. In a fresh clone at commit ``0c88b8e`` (every
  stage up to date from copies of the stage folders), the project's A0 checks and B0 checks
  all passed and release sign-off runs (``--release``) gave SIGNOFF PASS on A0 of all three
  levels and on B0 of the band channel and the stitcher; the B0 top's release run was not made.

Run r42 (:doc:`r42_top_b0_signed_off`) keeps the repeater beside a partition output to the slew
rounds; its functional pass is this run's first attempt to the figure, and its sign-off passes.
