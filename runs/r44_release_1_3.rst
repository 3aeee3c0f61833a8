Release 1.3 from an empty build folder (run r44)
================================================

Run r44 rebuilt every level and revision from a fresh clone of the repository at commit
``4cc23d2``, with an empty ``build/`` folder, ran the project's checks for A0 and B0 and a release
sign-off run (``signoff run --release``: nothing may be open, nothing is recorded) of all six
configurations. The design and the flow are those of release 1.2 (run r43), whose stages had been
copied into its clone rather than rebuilt. The parts of ``make signoff`` ran as separate make
calls so that they could overlap on the machine's 15 cores, each at the flow's pinned thread
counts:

- ``make -j3 band_channel.views stitcher.views sbc_top.synth``, then ``make sbc_top.final`` once
  the partitions' views existed (the top's make reads them when it starts), as in
  ``signoff_build``.
- ``make band_channel.b0`` and ``make stitcher.b0`` beside the top's A0, and ``make sbc_top.b0``
  after it.
- The project's checks (``OWN_CHECKS`` and ``B0_CHECKS`` of the Makefile) under ``nice``, in
  make calls of their own with ``-k -j1``, each once the stages that it reads were built.
- ``make -k signoff_run.CONFIG SIGNOFF_RECORD=--release SIGNOFF_THREADS=3`` for each partition
  and revision as soon as its stages were built, and each top (A0 at 4 threads, B0 at 6) with
  its partitions' runs marked done (``make -o``), so that its ``levels`` check read the
  partitions' release runs of its revision.

Rebuilt databases
-----------------

The stages ran from 05:26 to 09:55 on the clock of the machine, beside other runs:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - band channel A0, synthesis to views
     - 36
   * - stitcher A0, synthesis to views (beside the band channel)
     - 68
   * - top A0, floorplan to final (detailed route 88)
     - 107
   * - band channel B0
     - 18
   * - stitcher B0 (beside the top's A0 and the partitions' sign-off runs)
     - 78
   * - top B0
     - 93

Compared by SHA-256 with the databases of the signed-off runs in the project folder (r13 for
the partitions' A0, r25 and r28 for their B0, r40 for the top's A0 and r42 for its B0):

- Identical at every level and revision: ``final.odb``, ``final.v`` and ``final.def``; for the
  partitions, the LEF and the Liberty views at SS, TT and FF of A0 and B0, which the top's
  stages read; for the top's A0, also the routed database ``route.odb``.
- ``final.gds`` differs in its bytes at every level and revision, and ``scripts/gds_compare.py``,
  which reads two GDS files record by record and leaves out the dates of the library and
  structure headers, found every pair the same apart from the dates (5,204,663 to 20,318,524
  records).

So the committed flow at ``4cc23d2`` rebuilds, from the sources alone, the layouts that release
1.2 signed off.

Checks
------

Every target of the A0 list and the B0 list ran, in six make calls under ``nice`` (the
partitions' A0 checks once their views were built, the top's scan shifts and its timing, cell
and simulation checks once its A0 was built, the B0 checks once each level's B0 was built).
Every call exited 0, and each of the 14 damaged-input twins failed as it must.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``model_test``
     - 26 tests passed
   * - ``loop_latency``, ``loop_latency_bad``
     - PASS, 19 cycles (limit 24); the bad input fails, as it must
   * - ``reset_sim``, ``reset_sim_bad``
     - PASS; the bad input fails, as it must
   * - ``band_channel.check_floorplan``, ``stitcher.check_floorplan``, ``sbc_top.check_layout``,
       ``sbc_top.check_floorplan_bad``
     - all pass; the damaged floorplan fails, as it must
   * - ``band_channel.scan_shift``, ``stitcher.scan_shift``, ``sbc_top.scan_shift``,
       ``sbc_top.scan_shift_bad``
     - SCAN SHIFT PASS at each level; the tied-off chain fails, as it must
   * - ``flat_timing``, ``flat_timing_bad``, ``flat_timing_unclocked_bad``
     - FLAT TIMING PASS: setup +14.15 ps at SS, hold +3.32 ps at FF (shift), every register
       clocked and constrained in both modes, boundary registers within 20.3 ps at SS and
       20.2 ps at FF; both bad inputs fail, as they must
   * - ``check_cells``, ``check_cells_bad``
     - PASS at every level; the band channel with SLVT swapped in fails at 35.00%, as it must
   * - ``b0_preview``, ``b0_preview_unclocked_bad``
     - complete; the bad input fails, as it must
   * - ``mutant_proofs``, ``mutant_proofs_bad``
     - MUTANT PROOFS PASS (decimator 342 s, overlap pointer 4 s, phasor band 15 s); a
       counterexample to every bad variant, as it must
   * - ``full_gatesim``, ``full_gatesim_bad``
     - FULL GATESIM PASS A0; the swapped band output bits fail, as they must
   * - ``LEVEL.check_macros_b0``, ``LEVEL.check_macros_b0_bad``
     - PASS at every level; each moved macro fails, as it must
   * - ``flat_timing_b0``
     - FLAT TIMING PASS under the B0 constraints: setup +16.34 ps at SS, hold +1.98 ps at FF,
       every register timed, boundary registers within 24.4 ps at SS and 19.5 ps at FF
   * - ``check_cells_b0``, ``check_cells_b0_bad``
     - PASS at every level; hold buffers at 9.00% of the band channel's cell area fail the B0
       bound of 8%, as they must
   * - ``full_gatesim_b0``
     - FULL GATESIM PASS B0

Release sign-off runs
---------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with ``--release``
     - setup at SS
     - hold
   * - ``signoff/band_channel.toml``
     - SIGNOFF PASS, 28 checks passed
     - +42.6 ps
     - +5.03 ps
   * - ``signoff/stitcher.toml``
     - SIGNOFF PASS, 28 checks passed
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
     - +181.2 ps
     - +5.02 ps
   * - ``signoff/sbc_top_b0.toml``
     - SIGNOFF PASS, 30 checks passed
     - +206.8 ps
     - +5.22 ps

The sign-off command was version 1.6d, whose notes on writing a partition's timing views (one
corner a session, constraints without ``set_driving_cell``) ``flow/views.tcl`` and
``scripts/handoff_top_views.tcl`` already follow. Each run's ``record`` check compared its figures with ``runs/signoff.csv`` of commit ``4cc23d2``
and passed. ``lock`` had nothing to compare in the clone, which lies outside the project's
folder; ``signoff lock`` in the project folder gave LOCK PASS (0 of 3 locked files missing or changed).

Four-state runs beside it
-------------------------

Beside the rebuild, on the databases in the project folder (the same as the rebuilt ones, as
above), three four-state runs that ``make signoff`` does not hold ran in Icarus, every flop, latch
and SRAM word starting unknown, without delays:

- ``scripts/full_gatesim --simulator icarus --rev A0 --tests registers,events,loop,sweep,
  datapath,gaps,saturation,taps,taps2,calibration --no-random --outputs 6000 --jobs 2``, the ten
  bench tests that ``make full_gatesim4`` leaves out, on run r40's top with run r13's partitions:
  FULL GATESIM FOUR-STATE PASS A0. Each test ran its reset and its first 6,000 valid outputs
  (5,810 to 8,096 cycles, 8 to 64 minutes each); taps and taps2 end at 4,422 valid outputs and
  so ran whole, each ending with the bench's own BENCH PASS. No output that the bench reads was
  unknown (2,313 to 3,216 fabric cycles and 9 to 266 register reads checked a test). A test cut
  at 6,000 outputs is checked only for unknown outputs; the bench's own comparisons come at
  its end.
- The same script with ``--rev B0`` on run r42's top with the partitions of runs r25 and r28, for
  the five shorter tests (registers, events, sweep, taps, taps2; the five others take about an
  hour each in Icarus and were left for time): FULL GATESIM FOUR-STATE PASS B0, no unknown
  output, taps and taps2 again whole with BENCH PASS.
- ``scripts/scan_shift sbc_top --simulator icarus`` on the B0 top of run r42 with the B0
  partitions inside it: all 22 chains flushed with no unknown bit once filled, SCAN SHIFT PASS
  (86 minutes); see run r42's record.

The later resets of the workload test, its determinism runs and the rest of each longer test
have still not run four-state.

Verdict
-------

Release 1.3 is the commit tagged ``release-1.3``, which adds this record to the documents and
changes no flow, constraint, RTL or configuration file after ``4cc23d2``. Every level and
revision is signed off, A0 and B0 of the band channel, the stitcher and the top, and the
committed flow rebuilds their databases from an empty ``build/`` folder byte for byte (each
GDS apart from its dates). The
partitions' release runs took 24 to 32 minutes each at 3 threads and the A0 top's 68 minutes at
4, beside the stages; the B0 top's took 55 minutes at 6 threads, most of it in DRC.

Not done in this run: ``make signoff`` was not called as one command, so its order was not the
one it runs in; the same targets ran in separate calls that overlapped. ``make handoff`` was
not run in the clone; its views in the project folder were written from these same databases.
The four-state targets are not part of ``make signoff``.
