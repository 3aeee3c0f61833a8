make signoff from a clean checkout
==================================

``make -j3 signoff`` ran once end to end on a fresh clone of commit ``5e337f3``, with an empty
build folder: both partitions and the top from their sources to GDS, the project's own checks,
then a whole ``signoff run`` of each level with ``--record``. It took 192 minutes (user time
794 minutes): about 40 minutes for the two partitions side by side, 33 for the top, an hour for
the own checks (the top's scan shift in Icarus is most of it) and an hour for the three sign-off
runs, the top's DRC taking 30 minutes of its own.

Sign-off verdicts:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold
     - open or failing
   * - band channel
     - SIGNOFF PASS
     - +42.6 ps
     - +5.0 ps
     -
   * - stitcher
     - SIGNOFF PASS
     - +14.1 ps
     - +4.0 ps
     -
   * - top
     - SIGNOFF FAIL
     - -97.2 ps
     - +5.1 ps
     - slack, electrical and IR drop open; clocks failed on its own pending row

The partitions came out with the same figures as in r11 and r12, so their flow repeats from
sources. In the lock check the tool reported the item as not applicable in the clone.

The top's clock check failed only because its pending row had nothing left to excuse: without
the post-route padding, no clock pin was over 60 ps at TT. Its setup miss is worse than the
-0.1 ps of the clean build of ``06c146e`` in r12: the worst path is the band-bus hop into the
stitcher again (42 endpoints, ``stitch0_q[1]``), and 66 pins were over 150 ps at SS, the worst
at 395 ps on a repeater input over band 3. The IR drop (14.0% and 14.4%) is the one of r12, at
the wideband port buffers above the stitcher.

Own checks: every check passed or failed on its damaged input as it must, except three.

- ``stitcher.check_floorplan`` failed on the three overlap SRAMs, which the floorplan puts on
  the M4 track pitch 24 nm above the south core edge while the check wanted them exactly on it.
  The check now accepts a gap under one 48 nm step (commit ``fcde3d1``).
- ``sbc_top.check_layout`` failed chains 20 and 21: on the finished layout it could not trace
  their flops' clock pins to a port through the tree's buffers. It now follows buffers as well
  as inverters and clock gates, and passes on the top of r14.
- ``flat_timing`` failed with the top's setup (-97.2 ps), a flat hold miss of -3.8 ps at FF on
  67 endpoints (the worst at the first phasor transport stage of band 3), the boundary registers within 61.5 ps at SS
  and 32.8 ps at FF against the 25 ps window; flat skew 90.9 ps at SS and 49.0 ps at FF
  (limit 100 ps) passed.

The top's flow was changed after this run (r14); the end-to-end run has not been repeated on
those changes.
