Release 1.2 (run r43)
=====================

Run r43 is the release run of release 1.2, the first release in which every level and revision
is signed off. It ran in a fresh clone of the repository at commit ``7709291`` (run r42's
records), whose ``build/`` folder held copies of the stage folders from the project folder: the
partitions' A0 of run r13 and B0 of runs r25 and r28, the top's A0 of run r40 and B0 of run
r42. The parts of ``make signoff`` ran as separate make calls, beside each other:

- ``make sbc_top.b0`` and the A0 and B0 stages of the partitions and the top reported
  themselves up to date, since their inputs' contents were those of the runs above (the clone
  had been made at commit ``0c88b8e`` and moved forward; the top's B0 folder was copied again
  after run r42).
- ``make -k -j1 signoff_checks`` (under ``nice``): the project's checks for A0 and B0
  (``OWN_CHECKS`` and ``B0_CHECKS``).
- ``make -k -j2 signoff_run.band_channel signoff_run.stitcher SIGNOFF_RECORD=--release
  SIGNOFF_THREADS=3`` and the same for the B0 partitions, side by side; then each top with its
  partitions' runs marked done (``make -o``) at 6 threads, so that each top's ``levels``
  check read the partitions' release runs of its revision.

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

Each run's ``record`` check compared its figures with ``runs/signoff.csv`` and passed, and each
top's ``levels`` check passed on its partitions' release runs. The figures are those of the
recorded runs r13, r25, r28, r40 and r42. The tops' release runs took about an hour each, side
by side, 57 minutes of it in DRC.

Checks
------

``make -k -j1 signoff_checks`` exited 0: every target of the A0 and B0 lists passed, and each of
the 14 damaged-input twins among them failed as it must. Among them: loop latency 19 cycles
(limit 24), the four-state reset simulation, the floorplan and layout checks, scan shift at every
level, flat timing with every register clocked (boundary window 20.3 ps at SS and 20.2 ps at FF
for A0, 24.4 and 19.5 ps for B0), cell mix at every level and revision, the B0 preview, the
formal mutant proofs, the macros' places against A0, and full-netlist simulation of A0 and B0.

Verdict
-------

Release 1.2 is the commit tagged ``release-1.2``, which adds this record to commit ``7709291``
and changes no flow, constraint or configuration file. Every level and revision is signed off:
A0 and B0 of the band channel, the stitcher and the top.

Not done in this run: the stages were not rebuilt from an empty ``build/`` folder; they were
copied from the project folder and judged up to date by the content of their inputs, as in the
earlier releases. The four-state targets (``full_gatesim4``, ``full_gatesim4_b0``,
``LEVEL.scan_shift4``) are not part of ``make signoff`` and were not run on runs r40 and r42.
