Release run from a fresh clone (run r29)
========================================

Run r29 built every level from a fresh clone of the repository, with an empty ``build/`` folder,
and ran the project's checks and a release sign-off run (``signoff run --release``, nothing may
be open, nothing recorded) of all six configurations. It ran the three parts of ``make
signoff`` as separate make calls so that they could overlap, and ``nice`` kept them behind the
session's other work:

- ``make -j2 band_channel.views stitcher.views`` and ``make sbc_top.final`` at commit
  ``355d4bd`` (A0), then ``make -j2 signoff_build`` at commit ``63917a3`` (A0 up to date, the B0
  stages). The flow files are the same at both commits for A0; ``63917a3`` holds the B0 stage
  of run r28.
- The project's own checks: the A0 list (``OWN_CHECKS`` in the Makefile) with ``make -k -j1``
  while the B0 stages ran, then the B0 list (``B0_CHECKS``).
- ``make -k signoff_run.CONFIG SIGNOFF_RECORD=--release SIGNOFF_THREADS=4`` for each
  configuration, the A0 ones while the B0 stages ran, the top after its partitions.

The records in the clone (``runs/signoff.csv``, ``signoff/pending``) were those of commit
``c5b01b9``, pulled before the first sign-off run started; no flow file changed between
``63917a3`` and ``c5b01b9``.

Rebuilt databases
-----------------

The A0 build took 59 minutes for the two partitions side by side and 71 minutes for the top,
and ``signoff_build`` then 97 minutes for the B0 stages, all under ``nice`` beside other runs.
Against the databases of runs r13 (partitions), r23 (top), r25 (band channel B0) and r28
(stitcher and top B0), compared by SHA-256:

- Identical at every level and revision: ``final.odb``, ``final.v`` and ``final.def``, and the
  partitions' LEF and Liberty views at each corner where they were compared (the band channel's
  slow view and the stitcher's fast view and LEF for A0, the slow, fast and LEF views of both
  partitions' B0).
- ``final.spef`` differs only in its ``*DATE`` line (compared for A0 of the band channel and the
  top).
- ``final.gds`` differs at every level and revision. ``scripts/gds_compare.py``, which reads
  two GDS files record by record and leaves out the dates of the library and structure headers,
  found all six pairs equal (5,204,663 to 20,222,294 records). On the band channel's A0 and B0
  GDS it reports them different at record 21,470 and exits 1, as it must.

Checks
------

The A0 list ran in two make calls side by side once the top's gate-level scan shift had
started (each of the top's two scan-shift simulations takes about an hour in Icarus): one for
the model test to the scan shifts, one for flat timing to the mutant proofs. The B0 list took
8 minutes.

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
   * - ``band_channel.scan_shift``, ``stitcher.scan_shift``, ``sbc_top.scan_shift``
     - SCAN SHIFT PASS at each level
   * - ``sbc_top.scan_shift_bad``
     - the tied-off chain fails, as it must (the simulation took about an hour, from 14:20)
   * - ``flat_timing``
     - FAIL on the boundary window alone (54.3 ps at SS, 33.5 ps at FF), the pending item of
       review row R9; setup +14.15 ps and hold +1.91 ps pass at SS and FF in both modes, every
       register timed
   * - ``flat_timing_bad``, ``flat_timing_unclocked_bad``
     - both bad inputs fail, as they must
   * - ``check_cells``, ``check_cells_bad``
     - PASS at every level; the bad input fails, as it must
   * - ``b0_preview``, ``b0_preview_unclocked_bad``
     - complete; the bad input fails, as it must
   * - ``mutant_proofs``, ``mutant_proofs_bad``
     - FAIL on ``decimator_check``: sby logged ``DONE (PASS, rc=0)`` after about 2.5 minutes
       (engine abc pdr) but did not exit, waiting in ``select`` with no child left, and the
       script's one-hour time-out stopped it and counted no result, as it must. The other two
       proofs and ``mutant_proofs_bad`` had not finished when this record was written; the
       second proof, ``overlap_pointer``, hung the same way after its verdict. This is a miss of
       this run. The hang did not recur when that proof's sby file was run by hand five times, with
       and without ``nice``
   * - ``flat_timing_b0``
     - FAIL on the boundary window alone (56.4 ps at SS, 34.4 ps at FF), as above; setup
       +16.34 ps and hold +1.90 ps pass
   * - ``check_cells_b0``, ``check_cells_b0_bad``
     - PASS at every level; the bad input fails, as it must
   * - ``sbc_top.check_clock_slew_b0``, ``sbc_top.check_clock_slew_b0_bad``
     - PASS (clock worst 115.2 ps, data worst 99.9 ps); the weak tree fails, as it must
   * - ``LEVEL.check_macros_b0``, ``LEVEL.check_macros_b0_bad``
     - PASS at every level; each moved macro fails, as it must

Release sign-off runs
---------------------

Each run used four threads, two at a time, with its own output folder in the clone. The
``lock`` check had nothing to compare, since the clone lies outside the project's folder and the
locked limits are not beside it; ``signoff lock`` in the project's folder at the same commit
gave LOCK PASS (0 of 3 locked files missing or changed).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with ``--release``
   * - ``signoff/band_channel.toml``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff/stitcher.toml``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff/sbc_top.toml``
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff/band_channel_b0.toml``
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff/stitcher_b0.toml``
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff/sbc_top_b0.toml``
     - SIGNOFF FAIL, 29 checks passed, failed on ``electrical`` alone: the clock pin
       ``clkpad_017091/A`` under the pending row whose reason starts with ``tool:``, which a
       release run does not accept, since nothing may be open

With ``--release`` the ``record`` check compares the main figures with ``runs/signoff.csv``,
and it passed in all six runs.

After the run
-------------

``scripts/mutant_proofs`` now gives sby 60 seconds to exit once its log holds the verdict and
then stops its process group, reading the verdict from the log as before; a log without one
still fails, and the one-hour limit stays. In the project folder, ``make mutant_proofs`` then
proved all three (decimator 191 s, overlap pointer 2 s, phasor band 8 s) and ``make
mutant_proofs_bad`` found a counterexample to every bad variant, as it must. sby exited on its
own in both, so the new stop was not exercised. The release clone ran the script as it was
before this change.

Outcome
-------

Release 1.0 is not made. The committed flow rebuilds every level and revision from a fresh
clone to the same databases, and five of the six configurations pass their release runs; the
sixth, B0 of the top, is held by the tool item alone. Of the project's checks, the two flat
timing checks fail on the boundary window (pending, review row R9), the decimator's mutant
proof ended on its time-out after sby hung past its verdict, and the last mutant proofs were
still running at the time of writing; their logs are in the clone's build folder. The first
make call of the A0 checks, which had gone on from the scan shifts to flat timing, was stopped
there, since the second had already run that part.

The mutant proofs that this run left unfinished ran in the same clone in run r30, where the
cause of the hangs was found in sby's use of make's jobserver.
