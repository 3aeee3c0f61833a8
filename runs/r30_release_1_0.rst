Release 1.0 (run r30)
=====================

Run r30 is the release run of release 1.0. It ran ``make signoff`` in the clone of run r29,
whose ``build/`` folder holds the databases that run r29 rebuilt from an empty folder, with the
clone's checkout moved to commit ``146e782``. No flow, constraint or configuration file changed
between ``63917a3`` (run r29's build) and ``146e782``; the commits in between hold the
mutant-proof script's stop after a logged verdict, and records. The parts of ``make signoff``
ran as separate make calls, under ``nice``:

- ``make signoff_build``: every stage of A0 and B0 at every level reported itself up to date (34
  stages, two seconds), since their inputs' contents were those of run r29.
- ``make -k -j1 signoff_checks`` (the project's checks for A0 and B0) and, beside it, ``make -k
  -j4 signoff_runs SIGNOFF_RECORD=--release SIGNOFF_THREADS=4`` (a release sign-off run of each
  of the six configurations, nothing recorded).
- ``make full_gatesim full_gatesim_b0 full_gatesim_bad`` at commit ``291c0ef``, which added that
  check to the release lists, on the same databases while the other checks ran.
- ``make -k -j1 mutant_proofs mutant_proofs_bad`` at commit ``a889a3b``, after the fix described
  below.

The commit tagged ``release-1.0`` holds the flow, checks and configurations that this run used,
and its records.

Release sign-off runs
---------------------

The partitions' runs took about 20 minutes each, four side by side, and the tops' about 64
minutes, two side by side, most of it in DRC. ``lock`` had nothing to compare
in the clone, which lies outside the project's folder; ``signoff lock`` in the project folder
gave LOCK PASS.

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
   * - ``signoff/sbc_top.toml``
     - SIGNOFF PASS, 29 checks passed
     - +23.3 ps
     - +5.07 ps
   * - ``signoff/band_channel_b0.toml``
     - SIGNOFF PASS, 29 checks passed
     - +42.7 ps
     - +1.55 ps
   * - ``signoff/stitcher_b0.toml``
     - SIGNOFF PASS, 29 checks passed
     - +16.3 ps
     - +2.53 ps
   * - ``signoff/sbc_top_b0.toml``
     - SIGNOFF FAIL, 29 checks passed, failed on ``electrical`` alone
     - +32.1 ps
     - +5.13 ps

The one item of B0 of the top is the clock pin of the frozen A0 tree under the pending row whose
reason starts with ``tool:``::

  FAIL  electrical   7 of 13 items passed, 194 s
          fail slew/func/SS: 1 pins over; worst clkpad_017091/A 0.1152 ns (at most 0.1) [open: tool: ...]

A release run accepts nothing open, so the row fails it. The same item was run again on its own
(``--only electrical``) in the project folder with signoff 1.6d and gave the same figures at SS,
TT and FF in both modes. The cause lies in OpenSTA's slew check: it takes the clock limits'
``-clock_path`` figure only for a pin of an ideal clock, so every pin of a propagated tree is held
to the ``-data_path`` figure, and B0's 100 ps on data cannot be set apart from A0's 150 ps on the
frozen tree. ``make sbc_top.check_clock_slew_b0`` stands in for the item.

Checks
------

The A0 list and the B0 list (``OWN_CHECKS`` and ``B0_CHECKS`` at ``146e782``) ran in one make
call at ``-j1``, the full-netlist simulations in a make call of their own at ``291c0ef``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``model_test``
     - 26 tests passed
   * - ``loop_latency``, ``loop_latency_bad``
     - PASS, 19 cycles (limit 24); six extra transport stages fail, as they must
   * - ``reset_sim``, ``reset_sim_bad``
     - PASS; the clock gate without its reset override fails, as it must
   * - ``band_channel.check_floorplan``, ``stitcher.check_floorplan``, ``sbc_top.check_layout``,
       ``sbc_top.check_floorplan_bad``
     - all pass; the damaged floorplan fails, as it must
   * - ``band_channel.scan_shift``, ``stitcher.scan_shift``, ``sbc_top.scan_shift``,
       ``sbc_top.scan_shift_bad``
     - SCAN SHIFT PASS at each level; the tied-off chain fails, as it must (about an hour each
       for the top in Icarus)
   * - ``flat_timing``
     - FAIL on the boundary window alone (54.3 ps at SS, 33.5 ps at FF), the pending item of
       review row R9; setup +14.15 ps and hold +1.91 ps at SS and FF in both modes, every
       register timed
   * - ``flat_timing_bad``, ``flat_timing_unclocked_bad``
     - both bad inputs fail, as they must
   * - ``check_cells``, ``check_cells_bad``
     - PASS at every level; SLVT swapped into the band channel fails, as it must
   * - ``b0_preview``, ``b0_preview_unclocked_bad``
     - complete; the held scan enable fails, as it must
   * - ``mutant_proofs``
     - MUTANT PROOFS PASS (decimator 190 s, overlap pointer 65 s, phasor band 70 s); sby had
       not exited a minute after its verdict on the last two and was stopped, as the script
       allows
   * - ``mutant_proofs_bad``
     - stopped after 20 minutes, a miss of this run: on the decimator's bad variant sby ran abc
       pdr alone and never started smtbmc, which refutes it in seconds. The cause is below
   * - ``full_gatesim``, ``full_gatesim_b0``
     - FULL GATESIM PASS for A0 and B0: the twelve bench tests and a workload from a random
       state on the three final netlists together (compile 369 s and 345 s, the loop test
       132,890 cycles in 46 s)
   * - ``full_gatesim_bad``
     - two swapped bits of band 1's output fail the datapath test, as they must
   * - ``flat_timing_b0``
     - FAIL on the boundary window alone (56.4 ps at SS, 34.4 ps at FF), as above; setup
       +16.34 ps and hold +1.90 ps pass
   * - ``check_cells_b0``, ``check_cells_b0_bad``
     - PASS at every level; hold buffers over the B0 bound fail, as they must
   * - ``sbc_top.check_clock_slew_b0``, ``sbc_top.check_clock_slew_b0_bad``
     - PASS (1,083 clock pins, worst 115.2 ps at ``clkpad_017091/A``; 12,114 data pins, worst
       99.9 ps at ``wire12623/A``); the weak tree fails, as it must
   * - ``LEVEL.check_macros_b0``, ``LEVEL.check_macros_b0_bad``
     - PASS at every level; each moved macro fails, as it must

The mutant proofs and sby
-------------------------

The hangs of run r29 and the stalled bad variant here have one cause. sby joins the jobserver of
the make that calls it (``MAKEFLAGS``), and ``make signoff`` runs the checks at ``-j1``, so sby
ran the two engines of each proof one after the other. On the decimator's bad variant abc pdr
held the only slot for 20 minutes without a result, while smtbmc, which never started, refutes
the variant at step 53 in seconds; on passing proofs sby did not exit after its verdict. In the
project folder, where the proofs had been run without ``-j``, neither showed.

``scripts/mutant_proofs`` now removes make's variables from sby's environment and gives it a job
slot for each engine (commit ``a889a3b``). Under ``make -k -j1`` in the project folder the bad
variants then failed in 11 seconds and the proofs passed in 3 minutes, none of them stopped
after its verdict.

In the clone at ``a889a3b``, ``make -k -j1 mutant_proofs mutant_proofs_bad`` then gave MUTANT
PROOFS PASS (decimator 177 s, overlap pointer 3 s, phasor band 10 s) and a counterexample to
every bad variant, as it must, in 3 minutes 20 seconds.

Outcome
-------

Release 1.0 is made. A0 of every level and B0 of the band channel and the stitcher are signed
off with ``--release``. B0 of the top is not signed off: its one failing item is the tool item
above, with ``make sbc_top.check_clock_slew_b0`` passing in its place. Every project check at
the release commit passed or failed on its bad input as it must, except ``flat_timing`` and
``flat_timing_b0``, which fail on the boundary window alone (pending, review row R9). The
tagged commit holds the configuration, flow and check scripts of this run; of those, only
``scripts/mutant_proofs`` changed during the run, and both of its targets were run again at
the change.

After the release
-----------------

``scripts/scan_shift`` now builds its bench in Verilator with the cell models of
``scripts/full_gatesim``, from the cells' Liberty functions. In the project folder the top's
scan shift took 3 minutes 33 seconds against 66 minutes in Icarus, with a merged trace equal to
the Icarus one at every level, and the tied-off chain failed as it must (commit ``db3f399``).
