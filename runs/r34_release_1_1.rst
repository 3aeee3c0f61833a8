Release 1.1 (run r34)
=====================

Run r34 is the release run of release 1.1, the first on the rebuilt top. It ran in a fresh clone
of the repository at commit ``9e1cd67`` (the top's B0 stage of run r33 and the pending list),
whose ``build/`` folder held copies of the stage folders of the band channel, the stitcher and
the top from the project folder: the partitions' A0 of run r13 and B0 of runs r25 and r28, the
top's A0 of run r31 and B0 of run r33. The parts of ``make signoff`` ran as separate make calls,
under ``nice``, beside other work:

- ``make signoff_build``: every stage of A0 and B0 at every level reported itself up to date,
  since their inputs' contents were those of the runs above.
- ``make -k -j1 signoff_checks``: the project's checks for A0 and B0 (``OWN_CHECKS`` and
  ``B0_CHECKS``).
- ``make -k signoff_run.CONFIG SIGNOFF_RECORD=--release SIGNOFF_THREADS=4`` for each of the six
  configurations (``signoff run --release``, nothing may be open, nothing recorded), the
  partitions first. ``signoff_run.sbc_top`` names the partitions' runs as its prerequisites, so
  the first call for the tops ran the A0 partitions' release runs a second time; the tops were
  then started with those prerequisites marked done (``make -o``), and each top's ``levels``
  check read the partitions' release runs of its revision.
- The first release run of ``sbc_top_b0`` failed on ``record`` besides the tool item, since the
  clone's ``runs/signoff.csv`` still held run r32's figures (cell area 1,039.2 um2 against
  1,073.6). The clone was moved to commit ``d48a637``, which holds run r33's records and changes
  no flow, constraint or configuration file, and the run was made again.

``lock`` had nothing to compare in the clone, which lies outside the project's folder;
``signoff lock`` in the project folder gave LOCK PASS.

Release sign-off runs
---------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with ``--release``
     - setup at SS
     - hold
   * - ``signoff/band_channel.toml``
     - SIGNOFF PASS, 28 checks passed (run twice, as above, with the same verdict)
     - +42.6 ps
     - +5.03 ps
   * - ``signoff/stitcher.toml``
     - SIGNOFF PASS, 28 checks passed (run twice, as above, with the same verdict)
     - +14.1 ps
     - +3.95 ps
   * - ``signoff/band_channel_b0.toml``
     - SIGNOFF PASS, 29 checks passed
     - +42.7 ps
     - +1.55 ps
   * - ``signoff/stitcher_b0.toml``
     - SIGNOFF PASS, 29 checks passed
     - +16.3 ps
     - +2.53 ps
   * - ``signoff/sbc_top.toml``
     - SIGNOFF PASS, 29 checks passed
     - +155.9 ps
     - +5.01 ps
   * - ``signoff/sbc_top_b0.toml``
     - SIGNOFF FAIL, 29 checks passed, failed on ``electrical`` alone (second run)
     - +162.9 ps
     - +4.86 ps

The one item of B0 of the top is the clock pin of the frozen A0 tree under the pending row whose
reason starts with ``tool:``::

  FAIL  electrical   7 of 13 items passed, 516 s
          fail slew/func/SS: 1 pins over; worst clkpad_017091/A 0.12 ns (at most 0.1) [open: tool: ...]

A release run accepts nothing open, so the row fails it; the same pin fails at TT and FF and in
mode ``shift``, and no data pin is over 100 ps. ``make sbc_top.check_clock_slew_b0`` stands in
for the item and passed among the checks below. The release verdicts are those of release 1.0
(run r30), now on the rebuilt top: A0 of every level and B0 of both partitions are signed off,
and B0 of the top is not.

The tops' release runs took about 70 minutes each beside other work, most of it in DRC
(about an hour).

Checks
------

Every target of the A0 and B0 lists passed, and every damaged-input twin among them failed as
it must (15 of them): loop latency 19 cycles (limit 24), the four-state reset simulation, the
floorplan and layout checks, scan shift at every level, flat timing for A0 and B0 with every
register clocked (boundary window 20.7 and 20.9 ps for A0, 19.9 and 23.2 ps for B0), cell mix
at every level and revision, the formal mutant proofs, the macros' places against A0 and the
B0 top's clock and data transition (clock pins at most 120.0 ps against 150 ps, data pins at
most 97.0 ps against 100 ps), and full-netlist simulation of A0 and B0.
