B0 ECO of the top (run r24)
===========================

Run r24 is the top's B0 stage (``make sbc_top.b0``, ``flow/b0_top_eco.tcl``) on A0's final top of
run r23, timed against the B0 views of the band channel (run r19, stage as committed) and of
the stitcher (run r19, its third repair round finished outside the stage). The stage ran its
functional and shift passes and its flat hold step's first pair of flat sessions under make.
The repair step of the flat hold then stopped: a ``make stitcher.b0`` started beside it had
removed the stitcher's B0 Liberty views, which the step loads. The views were written again
from the unchanged stitcher database with ``flow/views.tcl``, one corner a session, and the
flat hold, its second flat sessions, the finish and the reports were run by hand with the
stage's own commands (rules of ``flow/eco.mk``). The B0 database therefore has no stage stamp,
and the next ``make sbc_top.b0`` runs the whole stage again.

The first repair attempt also showed a fault in ``flow/top_flat_points.tcl``: for a path inside
one partition, the walk back from the endpoint ran through the startpoint into the launch
clock's tree and offered the partition's clock pin (``u_band3/clk_sample``), where the resizer
refused a buffer (RSZ-3017). The walk now stops at the startpoint, and such a path is listed as
internal. Run r23's A0 points held no such path, but its flat hold stage will run again on the
next ``make sbc_top.final`` because the script changed.

Passes
------

.. list-table::
   :header-rows: 1

   * - pass
     - nets routed again
     - router markers
     - setup at SS (views)
     - hold at FF (views)
     - input pins over 100 ps
   * - functional
     - 736
     - 0
     - +23.77 ps
     - -2.42 ps
     - 124
   * - shift
     - 60
     - 0
     -
     - +5.16 ps
     - 124

The flat sessions on the shift pass's result found five pins under 2 ps, all on the phasor bus
into band 0 (worst -0.65 ps at ``u_band0/phasor_sin[6]``), and one path inside band 3 at
+1.91 ps, which the top cannot mend and which is above the 0 ps limit. Five BUFx2 were added and
routed with no marker.

The finish then left the partitions' cells empty in the B0 top's GDS: it matched each
partition's GDS by the name of its folder, and the B0 files lie in ``b0`` folders. The first
whole sign-off run stopped at LVS on that (``band_channel is not drawn as in its library``), and
was stopped. The finish now matches the partition's name anywhere in the path, and it and the
reports were run again by hand.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (r23) under B0 constraints
     - B0 (r24)
   * - setup at SS (views)
     - +23.3 ps
     - +23.7 ps
   * - hold at FF (views)
     - not measured on r23 (B0 preview on r18: +0.27 ps)
     - +5.16 ps
   * - flat hold at FF, both modes
     -
     - +1.91 ps (inside band 3)
   * - flat setup at SS
     -
     - +3.08 ps (inside the stitcher)
   * - top cells
     - 9,284
     - 9,415
   * - hold buffers
     - 377, 2.05% of cell area
     - 508, 2.71%
   * - pins over 100 ps at SS
     - 219 (worst 148 ps), one of them a clock pin at 115 ps
     - 131 (worst 315 ps)
   * - boundary window, flat, SS / FF
     - 54.3 / 33.5 ps
     - 58.0 / 33.1 ps

``make check_cells_b0`` passes at all three levels (top 2.71% against 8%), and
``make sbc_top.check_macros_b0`` finds the five partitions at A0's origins and orientations; its
bad twin fails on a partition moved by one site, as it must. ``make flat_timing_b0`` passes
setup and hold in both modes at SS and FF with every register timed, and fails on the window.

The A0 column's hold and transition figures are from a session of A0's final database with the
B0 functional constraints. The worst transition rose from 148 ps to 315 ps: the repair left the
pins of the longest hops and made some worse. This was not analysed in this run, and the top's
B0 is not signed off on it (pending row ``sbc_top_b0:electrical``).

The whole sign-off run of the B0 top with the fixed GDS gave::

  SIGNOFF OPEN sbc_top_b0 (not signed off): 28 passed; open: electrical, levels

with 131 cells added, 274 resized and 221 moved (of the 278 that 3% of A0's cells allows), no
change to the frozen clock tree, pins, pin order, outline or logic, LVS traced to the cells'
pins, no DRC violation and 1.09% static drop. ``levels`` is open because the stitcher's B0 run
is open on its own electrical row.

