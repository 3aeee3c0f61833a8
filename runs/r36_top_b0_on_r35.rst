Top B0 on run r35 (run r36)
===========================

Run r36 is ``make sbc_top.b0`` on the A0 top of run r35, at 8 threads, on the partitions' B0
views of runs r25 and r28, followed by a whole B0 sign-off run and the project's B0 checks. Run
r35 gave the frozen A0 tree a buffer on every long clock leg, so that every clock pin reads under
B0's 100 ps, and the B0 stage of run r33 was to carry the rest. Its functional pass did not
finish on the new database, and the run took three attempts.

Attempt 1: the flow of run r33
------------------------------

The functional pass resized 182 drivers, added 190 repeaters and 93 hold buffers, and its
incremental detailed route stopped in its third iteration::

  [ERROR DRT-1231] Pin u_band_transport1.stage1_i\[7\]$_DFF_P_/D does not have access point

The pin belongs to a register in the north channel whose nets the pass had not touched. The
incremental route computes pin access only for the nets that it routes (1,353 pins here), yet
it rips up other nets to mend markers beside them. The stage's routine destroyed that net's
wires and ran the route again in the same session. The second route began with 284 markers at
10% of its first iteration, where the first had none, stayed at 285 markers for 60 iterations
and ended with::

  Error: checkConnectivity break, net adc3_data[9]
  [ERROR DRT-0206] checkConnectivity error.

``adc3_data[9]`` runs from its port to its input buffer among the hold buffers that the pass had
added on nine of its neighbours, in the rows right at the converter ports. Its route came back
in two pieces, and it was one of the nets that the pass had not touched.

Attempt 2: neighbours in every pass
-----------------------------------

Every net with a pin within 1 um of a new, resized or moved cell is now routed again with the
nets that the pass touches, clock nets aside (``neighbour_nets`` in ``flow/b0_top_eco.tcl``), so
that the router has pin access for what it rips up. The functional pass then routed 4,053 nets
(3,183 of them neighbours) to no marker in 14 iterations, without a restart. But routing so many
nets again moved their parasitics: the pass ended with hold at -15.1 ps at FF and 135 pins over
100 ps, and each slew round, routing its own neighbours, left pins over the limit again (48 and
39 after the first two rounds, where run r33 had 7 and 2). The attempt was stopped there.

Attempt 3: neighbours in the functional pass only
-------------------------------------------------

The slew rounds and the shift pass change far fewer cells (95, 17 and fewer in the rounds) and
route only their own nets, as in run r33, and a fourth slew round was added for the 135 pins
that the functional pass leaves.

The passes, as each reported after its route and extraction:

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
     - 182, 190
     - 4,053 (3,183)
     - 0
     - +168.1 ps
     - -15.1 ps
     - 135
   * - slew round 1
     - 92, 88
     - 732 (0)
     - 0
     - +181.2 ps
     - +2.4 ps
     - 16
   * - slew round 2
     - 14, 17
     - 75 (0)
     - 0
     - +173.2 ps
     - +5.0 ps
     - 1
   * - slew round 3
     - 3, 1
     - 10 (0)
     - 0
     - +172.9 ps
     - +5.1 ps
     - 0
   * - shift
     - 0, 0
     - 2 (0)
     - 0
     -
     - +5.1 ps
     - 0

No A0 cell moved in any pass, and no route needed a restart. The fourth slew round was not
needed. On the database after the shift pass, timed with the B0 constraints on its extracted
parasitics, the worst clock pin reads 76.4 ps (``clkpad_017099/A``) and the worst data pin
97.3 ps (``u_band3/reg_wdata[13]``), so the frozen tree of run r35 meets B0's 100 ps.

Where it stopped
----------------

The flat hold stage then stopped in its repair step::

  Error: top_flat_hold.tcl, 126 domain error: argument not in valid range

Flat timing under the B0 constraints at FF listed 115 points in mode ``func`` (worst -2.98 ps,
the phasor transport registers of band 1) and 117 in mode ``shift``, among them the removal
checks of the top's reset synchronizer (``u_reset_sync.stage2$_DFF_PN0_/RESETN`` at -4.54 ps,
``stage1`` at -4.40 ps). The repair step times every point in one session with the functional
constraints, where ``rst_sample_n`` has a false path for hold, so those pins read an infinite
hold slack, and the rise of slack that the step measures for each buffer became ``Inf - Inf``.
The A0 top had no such point. The step needs to time the shift points with the shift
constraints, from flat points taken after the functional repair, so that a pin listed in both
modes is not padded twice. The flow now does so for the points that the functional run cannot time (commit ``524646c``):
they are written to a deferred list and repaired in a second run with the shift constraints.
The A0 top defers nothing, and its flat hold stage rebuilt to the same database with the
change. A trial of the repair step by hand, on the database
after the shift pass with the shift constraints and the two removal points alone, added one
BUFx2 on each (9.4 and 9.6 ps, for needs of 6.5 and 6.4 ps) and routed them to no marker.

Not done
--------

- The B0 top of run r36 has no final database, GDS or views, and no B0 sign-off run was made
  on it. A fourth attempt with the flat hold change repeated the functional pass and the first
  two slew rounds to the same figures and was stopped in its third slew round, before its
  flat hold stage, so that stage has not yet run with the change; ``build/sbc_top/b0`` holds
  that attempt's partial state.
- The B0 checks (``flat_timing_b0``, ``check_cells_b0``, ``sbc_top.check_macros_b0``,
  ``full_gatesim_b0``, ``sbc_top.check_clock_slew_b0``) and ``make handoff`` were not run on
  run r35 and r36.
