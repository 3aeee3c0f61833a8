B0 ECO of the rebuilt top (run r32)
===================================

Run r32 is ``make sbc_top.b0`` on run r31's A0 top, against the partitions' B0 views of runs r25
and r28, with the B0 stage of run r28 unchanged (``flow/b0_top_eco.tcl``, two slew rounds), then
a whole sign-off run of ``sbc_top_b0`` and the project's B0 checks. The moved-cell goal of the
B0 configuration is now 3% of the rebuilt top's 6,336 cells, 190 (278 of run r23's 9,284
before).

Passes
------

.. list-table::
   :header-rows: 1

   * - pass
     - drivers resized
     - channel repeaters
     - nets routed again
     - hops on M6 and M7
     - setup at SS
     - hold at FF
     - input pins over 100 ps
   * - func
     - 245
     - 13
     - 694
     - 71
     - +169.0 ps
     - +4.0 ps
     - 68
   * - slew 1
     - 55
     - 8
     - 127
     - 32
     - +169.1 ps
     - +4.6 ps
     - 16
   * - slew 2
     - 16
     - 0
     - 33
     - 12
     - +172.0 ps
     - +3.0 ps
     - 6
   * - shift
     - 0
     - 0
     - 24
     - 0
     -
     - +5.0 ps
     - 6

The flat hold stage added 20 buffers. The router left no marker in any pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r28 (B0 on r23)
     - r32 (B0 on r31)
   * - top cells
     - 9,419
     - 6,497
   * - setup at SS, final (views)
     - +32.1 ps
     - +172.0 ps
   * - hold at FF, final (views)
     - +5.1 ps
     - +5.1 ps
   * - hold buffers (``make check_cells_b0``)
     - 2.64%, under 8%
     - 3.72%, under 8%
   * - cells added / resized / moved (moved allowed)
     - 135 / 134 / 100 (278)
     - 161 / 294 / 201 (190)
   * - data pins over 100 ps (``make sbc_top.check_clock_slew_b0``)
     - none (worst 99.9 ps)
     - 5, at 100.0 to 100.6 ps (``wire12874/A`` the worst)
   * - clock pins, worst (150 ps limit of the tree)
     - 115.2 ps at ``clkpad_017091/A``
     - 119.9 ps at ``clkpad_017091/A``
   * - flat setup and hold (``make flat_timing_b0``)
     - +16.34 / +1.90 ps
     - +16.34 / +1.90 ps
   * - boundary window, flat, SS / FF
     - 56.4 / 34.4 ps
     - 18.4 / 22.0 ps

``make sbc_top.check_macros_b0`` passes (the five macros in place), and ``make full_gatesim_b0``
passes. The damaged-input twins that read the top's databases were run again on runs r31 and
r32 and each failed as it must: ``sbc_top.check_floorplan_bad``, ``sbc_top.scan_shift_bad``,
``flat_timing_unclocked_bad``, ``check_cells_bad``, ``check_cells_b0_bad``,
``sbc_top.check_clock_slew_b0_bad``, ``sbc_top.check_macros_b0_bad``,
``b0_preview_unclocked_bad`` and ``full_gatesim_bad``; ``make b0_preview`` ran to its end. The whole sign-off run of ``sbc_top_b0`` (recorded in ``runs/signoff.csv``) ends in SIGNOFF
FAIL with 28 checks passing: setup +172.0 ps at SS, hold +5.05 ps at FF, static drop 1.22% on
VDD, DRC (the deck on 174 of the die's 867 windows), LVS traced to the cells' pins, the frozen
clock tree, pins, pin order, outline and logic (no change), ``levels``, and equivalence with
the synthesized netlist and the RTL, both proofs complete. ``goals`` failed on
``cells_moved``: 201 (at most 190). ``electrical`` is open: six pins over 100 ps at SS, the
five data pins above and the frozen tree's ``clkpad_017091/A`` at 119.9 ps (the tool item of
run r28). The run read ``signoff/pending`` before the rows for these two misses were written
as they now stand, so the moved cells counted as a failure. The B0 picture,
``doc/figures/sbc_top_b0.png``, comes from this run.

Cause of the misses
-------------------

The rebuilt top has 2,948 fewer cells, most of them repeaters that stood in runs in the
channels, so its remaining drivers each carry more wire: A0 holds them to 150 ps, and B0's
100 ps then needs 294 resizes where run r28 needed 134. Every moved cell is a resized one
(201, median displacement 0.54 um, at most 4.75 um), pushed aside by a wider master among
locked neighbours. The five data pins over 100 ps each came under the limit in the slew
round's estimate and over it once their nets were routed again.

The remedy lies in A0, where the margins for B0 are set (Hamster-SBC plan, section Timing
closure): drivers of the long hops sized toward B0's limit at global route, and room left beside
them for a wider master. Neither is in the flow yet.
