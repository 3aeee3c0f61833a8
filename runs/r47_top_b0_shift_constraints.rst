Top B0 under the corrected shift constraints, signed off (run r47)
==================================================================

Run r47 is ``make sbc_top.b0`` at 8 threads on run r46's A0 top and on the partitions' B0
databases and views of run r46, all built from commit ``12b9370``, whose shift constraints hold
the scan enable on the scan flops' ``SE`` pins and leave the clock gates' ``SE`` pins free.
Commit ``c33122a``, at which the stage ran, changes only records and documents after
``12b9370``. A whole B0 sign-off run of the top followed (``signoff run
signoff/sbc_top_b0.toml -j 11 --record``, from a clean worktree of ``c33122a`` whose
``build/`` links to the one build folder, as in run r46; its rows were copied into
``runs/signoff.csv``), with the project's B0 checks and the top's B0 hand-off.

The stage
---------

The B0 stage of the top reads the top's B0 shift SDC in its shift pass, its flat hold points
and its final report; the other passes read the functional SDC. The stage took 190 minutes
beside the other checks of the session (each detailed route of the functional pass and the
first slew round about 20 minutes).

.. list-table::
   :header-rows: 1

   * - pass
     - resized, repeaters
     - hold buffers
     - nets routed (neighbours)
     - router markers
     - setup at SS
     - hold at FF
     - pins over 100 ps
   * - functional
     - 179, 170
     - 102
     - 3,982 (3,126)
     - 0
     - +208.23 ps
     - -0.21 ps
     - 134
   * - slew round 1
     - 85, 96
     - 12
     - 364 (0)
     - 0
     - +206.88 ps
     - +4.90 ps
     - 14
   * - slew round 2
     - 14, 14
     - 2
     - 56 (0)
     - 0
     - +206.91 ps
     - +5.31 ps
     - 5
   * - slew round 3
     - 1, 6
     - 0
     - 14 (0)
     - 0
     - +206.77 ps
     - +5.31 ps
     - 0
   * - shift
     - 0, 0
     - 1
     - 2 (0)
     - 0
     - +3,945.2 ps
     - +5.31 ps
     - 0

The functional pass and the three slew rounds gave run r42's figures to the last digit. The
shift pass's hold repair found the reset synchronizer's two removal checks under its margin
(worst +1.35 ps) and put one buffer on their net. Its setup slack is 1.1 ns lower than run
r42's (+5,052.0 ps), since ``scan_en`` now carries the tester's 4 ns input delay and is timed
into the partitions' views; it is far from binding at the 100 MHz shift clock.

The flat hold stage read 29 points under its 2 ps target in each mode and added 28 BUFx2 in
the functional repair; it deferred no point to the repair with the shift constraints, which
therefore did not run. Two points stayed at +1.98 ps, under the stage's target and above zero
(``u_band_transport2.stage1_q[1]`` and ``u_phasor_transport0.stage1_cos[4]``). The flow's final
report: setup +206.77 ps at SS in mode ``func`` and +3,945.13 ps in mode ``shift``, hold
+5.22 ps at FF and +19.99 ps at SS in both modes, 6,772 top cells (1,094.0 um2), 493 hold
buffers (3.29% of the top's cell area), boundary spread 22.0 ps at SS and 21.6 ps at FF by the
stage's own estimate. These are run r42's figures, and the layout picture that the stage writes
is byte for byte ``doc/figures/sbc_top_b0.png`` of run r42.

Checks
------

``make flat_timing_b0`` on the B0 databases of all three levels: FLAT TIMING PASS. Setup
+16.34 ps at SS, hold +1.98 ps at FF and +9.49 ps at SS in both modes, no register unclocked and
none with an unconstrained data pin in either mode at either corner in any level. In mode
``shift`` the worst setup endpoints are clock gates' ``SE`` pins in the stitcher (+4,358.8 ps at
SS, +5,054.9 ps at FF). The boundary registers::

  pass  func SS boundary registers of clk_sample within 24.4 ps (window 25 ps)
  pass  func SS transport registers of clk_sample within 22.0 ps (window 25 ps)
  pass  func FF boundary registers of clk_sample within 19.5 ps (window 25 ps)
  pass  func FF transport registers of clk_sample within 18.8 ps (window 25 ps)

The boundary registers of ``clk_sample`` arrive 687.8 to 712.3 ps after the pin at SS and 418.9
to 438.4 ps at FF; every ``clk_fabric`` register 255.4 to 260.3 ps at SS and 164.0 to 168.8 ps
at FF. These are the B0 figures of the integration notes, section Clocks.

``make check_cells_b0`` passed at every level (top: 493 hold buffers, 3.29%, SLVT 0%; band
channel 1.43%, SLVT 0.50%; stitcher 0.80%, SLVT 1.07%), and ``check_cells_b0_bad`` failed at
9.00% as it must. ``check_macros_b0`` passed at every level (top: 5 macros in place), and each
bad twin failed on its moved macro. ``make full_gatesim_b0`` on the three
final B0 netlists gave FULL GATESIM PASS B0.

Earlier in the session, on run r46's A0 databases, the A0 checks that run r46 left out ran
and passed: ``sbc_top.check_floorplan_bad`` failed on its damaged floorplan as it must,
``flat_timing_bad`` on its slowed band channel clock, ``check_cells_bad`` at 35% SLVT;
``b0_preview`` completed with every register clocked and constrained in both modes at both
corners in every level; ``make sbc_top.scan_shift`` flushed all 22 chains of the A0 top
(``SCAN SHIFT PASS sbc_top``, 5,159 cycles, Verilator compile 458 s) and its bad twin failed on
the tied-off chain 21.

Sign-off
--------

``signoff run signoff/sbc_top_b0.toml -j 11 --record`` on this database took 70 minutes beside
the B0 checks, its checks side by side (DRC 70 minutes, LVS 37)::

  PASS  frozen       5 of 5 items passed, 137 s
  PASS  lvs          7 of 7 items passed, 2223 s
  PASS  drc          3 of 3 items passed, 4207 s
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS sbc_top_b0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Lock was not applicable because the run stood in a worktree with no locked limits beside it;
``signoff lock`` in the checkout afterwards gave LOCK PASS. The levels check read the
partitions' B0 runs of run r46. The figures equal run r42's:

.. list-table::
   :header-rows: 1

   * - figure
     - run r47
   * - setup at SS, hold at FF (both modes)
     - +206.77 ps, +5.22 ps
   * - setup in mode ``shift`` at SS
     - +3,947.3 ps, ``scan_en`` into the stitcher (run r42 did not time it)
   * - cells added, resized, removed, moved (frozen check; 188 moves allowed)
     - 431, 262, 0, 0
   * - worst pin transition (limit 100 ps)
     - 96.8 ps at SS (``_1566_/A``), 95.9 ps at FF
   * - worst register clock pin at TT (limit 60 ps)
     - 50.0 ps
   * - static drop, VDD
     - 0.768%
   * - power in the workload run
     - 154.3 mW
   * - wire length
     - 263,890 um
   * - timed endpoints
     - 4,086 (4,081 in run r42's record)

The equivalence and RTL proofs were complete, the bench, gate-level simulation, mutants and
coverage passed on this netlist, and the frozen check found no change to the clock tree, pins,
pin order, outline or logic. ``make handoff.sbc_top.b0`` then wrote the top's B0 views into
``build/handoff/sbc_top/b0``, its manifest noting that the sign-off run read the same GDS.

With this run every level and revision has SIGNOFF PASS from a recorded whole sign-off run under
the corrected shift constraints: the partitions' A0 and B0 and the top's A0 in run r46, the
top's B0 here.

Not done in this run
--------------------

- The four-state targets (``full_gatesim4_b0``, and the four-state scan shift of the B0 top)
  were not repeated on this netlist; they last ran on run r42's.
- No release run (``--release``) was made.
- The database was not compared byte for byte with run r42's, which was not at hand; the equal
  figures of every pass and the byte-equal layout picture are the evidence that the layout is
  run r42's.
