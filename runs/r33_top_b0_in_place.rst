B0 ECO of the rebuilt top with resizing in place (run r33)
=========================================================

Run r33 is ``make sbc_top.b0`` at commit ``d31b89e`` on run r31's A0 top, against the
partitions' B0 views of runs r25 and r28, then a whole sign-off run of ``sbc_top_b0`` (recorded
in ``runs/signoff.csv``) and the project's B0 checks. Only the top's B0 stage changed against
run r32 (``flow/b0_top_eco.tcl`` and the number of slew rounds in ``flow/eco.mk``); A0 at every
level and B0 of the partitions are the databases of runs r31, r25 and r28.

Cause of run r32's misses
-------------------------

Run r32 resized 294 drivers toward B0's 100 ps and moved 201 cells of A0 against the goal of
190. Every moved cell was a resized one. Read from the two databases (A0 of run r31 against B0
of run r32), 103 of the 294 resized cells had the room for their new master on their row, to
the right of their origin, clear of their A0 neighbours; 191 had not, and the legalizer, with
their neighbours locked, set them aside (median 0.54 um). Eighteen that had the room moved
too, since new cells of the same pass took it first. The five data pins over 100 ps (100.0 to
100.6 ps) were each under the limit in the last slew round's estimate, which times a net that
the round changes on the placement, and over it once the net was routed and extracted.

Fix
---

- An A0 cell is stepped up its ladder only to a master that fits where it stands: inside its
  row, clear of every other placed cell on the row (cells added by earlier passes among them)
  and of the partitions and hard placement blockages. It is then locked with the unchanged
  cells around legalization, so nothing can take its room. A cell added in B0 is resized freely,
  since it may move.
- A driver that has no room for its next size stops on its ladder, and the loads still over the
  target get a BUFx12 repeater beside the driver (``channel_repeaters``), hop or not; a later
  round may size that repeater up.
- Pins are taken from 97 ps rather than 100 ps, for the estimate's error seen in run r32, and a
  third slew round is allowed (``TOP_B0_SLEW_ROUNDS = 3``).
- Each pass reports the drivers that had no room and the A0 cells that stand elsewhere.

Passes
------

The count of input pins over 100 ps includes the frozen clock pin ``clkpad_017091/A`` (the tool
item below) in every pass.

.. list-table::
   :header-rows: 1

   * - pass
     - drivers resized
     - repeaters
     - drivers without room
     - A0 cells moved
     - nets routed again
     - hops on M6 and M7
     - setup at SS
     - hold at FF
     - input pins over 100 ps
   * - func
     - 179
     - 180
     - 189
     - 0
     - 876
     - 92
     - +160.6 ps
     - +4.5 ps
     - 44
   * - slew 1
     - 40
     - 33
     - 33
     - 0
     - 143
     - 30
     - +162.7 ps
     - +0.2 ps
     - 7
   * - slew 2
     - 6
     - 5
     - 5
     - 0
     - 59
     - 3
     - +162.9 ps
     - +4.7 ps
     - 2
   * - slew 3
     - 1
     - 2
     - 2
     - 0
     - 10
     - 0
     - +162.9 ps
     - +5.1 ps
     - 1
   * - shift
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0
     - +5,050 ps
     - +5.1 ps
     - 1

The flat hold stage then added 29 buffers and routed 58 nets again. The router left no marker in
any pass. After the third round the data pins over 95 ps, read on the extracted routes, were
fourteen single-load nets at 95.1 to 97.0 ps, most of them hops over a band channel
partition.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r32 (B0 on r31)
     - r33 (B0 on r31, resizing in place)
   * - sign-off verdict
     - SIGNOFF FAIL (goals failed, electrical open)
     - SIGNOFF OPEN, 29 checks passing, electrical open on the tool item alone
   * - top cells
     - 6,497
     - 6,718
   * - setup at SS, sign-off
     - +172.0 ps
     - +162.9 ps
   * - hold at FF, sign-off
     - +5.05 ps
     - +4.86 ps
   * - cells added / resized / moved (moved allowed)
     - 161 / 294 / 201 (190)
     - 382 / 208 / 0 (190)
   * - cells added, by kind
     -
     - 162 hold buffers, 220 repeaters
   * - hold buffers (``make check_cells_b0``)
     - 3.72%, under 8%
     - 3.75%, under 8%
   * - data pins, worst (``make sbc_top.check_clock_slew_b0``, 100 ps)
     - 100.6 ps, five pins over
     - 97.0 ps at ``wire16374/A``, none over
   * - clock pins, worst (150 ps limit of the tree)
     - 119.9 ps at ``clkpad_017091/A``
     - 120.0 ps at ``clkpad_017091/A``
   * - static drop on VDD, sign-off
     - 1.22%
     - 0.91%
   * - power at TT, sign-off
     - 154.3 mW
     - 154.4 mW
   * - flat setup and hold (``make flat_timing_b0``)
     - +16.34 / +1.90 ps
     - +16.34 / +1.82 ps
   * - boundary window, flat, SS / FF
     - 18.4 / 22.0 ps
     - 19.9 / 23.2 ps

The sign-off run passed 29 checks, among them DRC (about an hour, beside other runs), LVS traced
to the cells' pins, the frozen clock tree, pins, pin order, outline and logic, ``levels``,
``goals`` (``cells_moved`` 0, at most 190) and equivalence with the synthesized netlist and the
RTL, both proofs complete. ``electrical`` is open on one pin in each mode and corner, the frozen
tree's ``clkpad_017091/A`` (0.120 ns at SS, 0.111 at TT, 0.107 at FF, at most 0.1), which is the
tool item of ``signoff/pending``; no data pin is over. ``make sbc_top.check_clock_slew_b0``,
which stands in for that item, passes: 1,136 clock pins at most 120.0 ps against 150 ps and 9,360
data pins at most 97.0 ps against 100 ps. ``make flat_timing_b0``, ``make check_cells_b0``,
``make sbc_top.check_macros_b0`` (the five macros in place) and ``make full_gatesim_b0`` pass,
and the damaged-input twins among them (``check_cells_b0_bad``,
``sbc_top.check_clock_slew_b0_bad``, ``sbc_top.check_macros_b0_bad``) fail as they must.

The repeaters beside drivers without room cost setup 9 ps against run r32, and the window at FF
under the B0 constraints widened from 22.0 to 23.2 ps, still inside 25 ps. The B0 picture,
``doc/figures/sbc_top_b0.png``, comes from this run.
