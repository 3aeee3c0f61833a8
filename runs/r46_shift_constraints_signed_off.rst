Shift constraints that clock every register, signed off again (run r46)
=======================================================================

Run r46 rebuilt the levels from an empty ``build/`` folder at commit ``12b9370``, which
corrected the shift constraints, and ran whole sign-off runs on them (``signoff run
signoff/CONFIG.toml -j 3 --record``, each from a clean worktree of that commit whose ``build/``
links to the one build folder, so that runs side by side each renewed only their own rows of
``runs/signoff.csv``; the rows were then copied into the checkout). The stages ran as separate
make calls side by side on the machine's 15 cores, at the flow's pinned thread counts.

The fault
---------

The shift SDCs of every level held the scan enable with ``set_case_analysis 1 [get_ports
scan_en]``. ``scan_en`` also drives the ``SE`` pin of every ``sbc_clock_gate``, and OpenSTA
passes no clock through an integrated clock gate whose ``SE`` pin is constant, so in mode
``shift`` the registers behind a gate had no clock and their scan inputs no constraint. Run r20
had counted 1,500 of the band channel's 3,544 registers and 70 of the stitcher's (6,070 in the
flat design). Only the project's flat timing script, the B0 flow and the B0 preview moved the
constant to the scan flops' ``SE`` pins themselves; the placement gate left the
unclocked-register and unconstrained-endpoint checks out of mode ``shift``.

The change
----------

- The shift SDCs of both partitions, A0 and B0, set the constant on the ``SE`` pins of the
  cells whose reference name matches ``SDF*``, found by ``get_cells -hierarchical -filter`` and
  ``get_pins -of_objects ... -filter "lib_pin_name == SE"``, and leave the port free; it keeps
  its input budget. The top's shift SDCs do the same, which reaches the partitions' scan flops
  when the top is read flat, and give ``scan_en`` the tester's 4 ns like the scan inputs (a
  ``[[timing.port]]`` entry for mode ``shift`` names it in ``signoff/sbc_top.toml`` and
  ``sbc_top_b0.toml``). The top's synthesized netlist has no scan flops yet, so the case
  analysis there stands inside a test for an empty collection.
- ``flow/gate.tcl`` checks ``-unconstrained_endpoints`` and ``-no_clock`` in mode ``shift``
  again, and ``make LEVEL.gate_bad`` reads ``tests/cases/scan_enable_port_held.sdc`` after the
  shift SDC and must fail. CI runs the band channel's bad twin.
- The B0 flow (``flow/b0_common.tcl``), ``scripts/flat_timing.tcl`` and
  ``scripts/b0_preview.tcl`` no longer move the constant themselves; the top's flat hold
  scripts free the ``SE`` pins as they free the port, so their sessions time the same paths as
  before.
- CI runs sign-off's coverage check with the function checks, the three levels side by side,
  and the stitcher's early constraint check reads its floorplan, since the shift SDC needs its
  scan flops.

The gate before and after
-------------------------

On the band channel's placed database of this run, ``flow/gate.tcl`` with the restored checks
and the shift SDC of commit ``b3496cb`` fails::

   GATE FAIL shift: Warning: There are 1608 unconstrained endpoints.
   GATE FAIL 1 problems in band_channel placement

The 1,608 are 1,500 scan inputs of gated registers, 60 data inputs and 48 SRAM pins. With the
corrected SDC the same database gives ``sdc shift: read, check_setup clean`` and ``GATE PASS
band_channel placement``, and ``make band_channel.gate_bad`` fails with the same 1,608 as it
must. The early constraint checks (``signoff run --early``) pass on the band channel's
placement, the stitcher's floorplan and the top's synthesized netlist; on the stitcher's
synthesized netlist the exceptions check fails, because the case analysis there matches no
path, which is why CI now reads the floorplan.

Partitions
----------

The partitions' stages read no shift SDC but B0's, and B0's flow already held the same pins,
so their layouts came out with the figures of runs r13, r25 and r28: the recorded setup, hold,
wire length and cell counts are unchanged, and only ``timed_endpoints`` moved (the clock gates'
``SE`` pins and the pins behind them are timed now in mode ``shift``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS
     - hold at FF, func / shift
     - timed endpoints (before)
     - cells
   * - ``band_channel``
     - SIGNOFF PASS, 27 checks
     - +42.6 ps
     - +5.03 / +5.03 ps
     - 14,582 (14,564)
     - 36,504
   * - ``band_channel_b0``
     - SIGNOFF PASS, 28 checks
     - +42.7 ps
     - +1.55 / +1.55 ps
     - 14,582 (14,564)
     - 36,908 (404 added, 143 resized, 1 moved)
   * - ``stitcher``
     - SIGNOFF PASS, 27 checks
     - +14.1 ps
     - +3.95 / +3.95 ps
     - 29,649 (29,644)
     - 56,100
   * - ``stitcher_b0``
     - SIGNOFF PASS, 28 checks
     - +16.3 ps
     - +2.53 / +2.53 ps
     - 29,649 (29,644)
     - 56,864 (764 added, 431 resized, 48 moved)

In each run the checks lock, antenna, rebuilt, levels, faults and record were not applicable
(A0 also frozen): lock because a worktree has no locked limits beside it to compare (``signoff
lock`` in the checkout compares them, see below), record because the run recorded. The B0 stages
took three repair rounds in the stitcher and one in the band channel, as in runs r25 and r28.
Build times beside the other work of the session: band channel A0 55 minutes, stitcher A0 103,
band channel B0 27, stitcher B0 136.

Top
---

``make sbc_top.final`` read the corrected shift SDC in its clock-tree, route and flat-hold
stages. With ``scan_en`` now timed into the partitions' views in mode ``shift``, the shift-mode
hold repair after the clock tree still found only the two removal checks of the reset
synchronizer (3 buffers), and the route and flat-hold stages ended where run r40 ended: setup
+181.24 ps at SS, hold +5.02 ps at FF, 6,341 cells, 348 hold buffers (2.52% of the top's cell
area), boundary window 21.7 ps at SS and FF by the stage's own estimate. The layout picture that
the final stage writes is byte for byte ``doc/figures/sbc_top.png`` of run r40. The stage took
206 minutes beside the other work (DRT 40, each of the three balance rounds about 30).

``make flat_timing`` on the final databases of all three levels: FLAT TIMING PASS. Setup
+14.15 ps at SS, hold +4.53 ps at FF in both modes (+15.16 ps at SS), no register unclocked and
none with an unconstrained data pin in either mode at either corner, in every level (717 top
registers, 3,544 in each band channel, 7,201 in the stitcher). The boundary registers of
``clk_sample`` arrive 692.9 to 713.1 ps after the pin at SS (20.3 ps) and 421.7 to 441.9 ps at
FF (20.2 ps), and every ``clk_fabric`` register 258.8 to 263.9 ps and 166.6 to 171.5 ps. In mode
``shift`` the worst setup endpoint is now a clock gate's ``SE`` pin (+4,359 ps at SS), which the
earlier files never timed.

The whole sign-off run of the top (at 10 threads, 75 minutes beside CI, most of it in DRC and
LVS) gave SIGNOFF PASS with 28 checks passing (lock, frozen, antenna, rebuilt, faults and record
not applicable): setup +181.2 ps at SS, hold +5.02 ps at FF in both modes, static drop 0.765%,
worst register clock pin 51.6 ps at TT, worst data transition 142.5 ps at SS; its levels check
read the partitions' runs above. Only ``timed_endpoints`` moved in the record (4,086, from
4,081).

Other checks on this run's databases: ``make sbc_top.check_layout`` and ``make check_cells``
(the top's hold buffers 2.52%, SLVT 0%) pass; ``flat_timing_unclocked_bad`` still fails with
1,500 unclocked registers in each band channel and 70 in the stitcher, ``b0_preview_unclocked_bad``
with 1,500 in the band channel, and ``band_channel.gate_bad`` with 1,608 unconstrained
endpoints, as each must; ``band_channel.gate`` and ``stitcher.gate`` pass. The partition checks
``model_test``, ``loop_latency`` (19 cycles), ``reset_sim``, both partitions' floorplan checks
and scan shifts and ``mutant_proofs`` with their bad twins passed as well. ``make full_gatesim`` on the three final A0 netlists gave FULL GATESIM PASS A0.

Not done in this run
--------------------

- The top's B0 was not rebuilt under the corrected shift constraints, so it has no sign-off
  run at commit ``12b9370``, and ``flat_timing_b0``, ``check_cells_b0``, ``full_gatesim_b0``,
  the ``check_macros_b0`` targets and the top's B0 hand-off did not run. The session's time
  ran out after the A0 top, whose stage took 206 minutes; run r42's B0, signed off on run
  r40's A0 under the earlier constraints, is the latest B0 top.
- The top's scan shifts (``sbc_top.scan_shift`` and its bad twin, about an hour each), the
  top's floorplan check's bad twin, ``flat_timing_bad``, ``check_cells_bad`` and
  ``b0_preview`` did not run in this run; the four-state targets were not repeated.
- No release run (``--release``) was made, and ``make signoff`` was not called as one command;
  the same targets ran in separate calls that overlapped.
- The partitions' and the top's databases were not compared byte for byte with earlier runs:
  no earlier database was at hand. The equal figures, and for the top and the stitcher the
  byte-equal layout pictures, are the evidence that the layouts are those of runs r13, r25,
  r28 and r40.
