Release bars on the signed-off configurations (run r27)
=======================================================

Run r27 ran ``signoff run CONFIG --release`` on the four configurations that pass, each on the
databases of the runs named below, with its own output folder and without ``--record``:

.. list-table::
   :header-rows: 1

   * - configuration
     - databases
     - verdict
   * - ``signoff/band_channel.toml``
     - run r13
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff/stitcher.toml``
     - run r13
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff/sbc_top.toml``
     - run r23 (stage rerun under make at commit 9fc3557, same netlist and DEF)
     - SIGNOFF PASS, 30 checks passed
   * - ``signoff/band_channel_b0.toml``
     - run r25
     - SIGNOFF PASS, 30 checks passed

With ``--release`` the ``record`` check compares the main figures with ``runs/signoff.csv``
instead of writing them, and it passed in every run (16 of 16 figures for the band channel).
The project lists no fault of its own, so ``faults`` had nothing to judge.
``signoff/stitcher_b0.toml`` and ``signoff/sbc_top_b0.toml`` were not run with ``--release``:
their pending rows (run r25 and run r26) would fail it, since nothing may be open. Release 1.0
therefore stays unmade, and ``make signoff`` from a clean checkout was not repeated in this run.
