B0 ECO of the top with slew rounds (run r26)
============================================

Run r24 left 131 pins of the top over the 100 ps B0 transition limit at SS, worst 315 ps, where
A0's database timed under the B0 constraints has 182, worst 148 ps. Run r26 found the cause,
tried six changes on scratch copies of the top's functional pass, changed ``flow/b0_top_eco.tcl``
and ``flow/eco.mk``, and ran ``make sbc_top.b0`` twice to the end under make, against the B0
views of the partitions from run r25, followed by a whole sign-off run of
``signoff/sbc_top_b0.toml``.

Cause
-----

The functional pass of run r24 stepped the driver of every pin over 90 ps three sizes up its
ladder. Each resized cell sends the nets on its pins back to the router, 736 in all, and the hops
over the band channels among them came back longer and on thinner layers than in A0:
``net12035``, from ``wire12035`` east of band 3 to ``wire12034`` west of it, was 112.7 um in A0
(76.2 um on M6, 36.4 um on M7, 1.6 kohm) and 239.7 um after the ECO (75.9 um on M3 in the
channels, 5.3 kohm), and ``wire12034/A`` went from 107 ps to 315 ps. Of A0's 182 pins over
100 ps, 69 are on hops whose straight line crosses a partition and 113 on nets in the channels.

Trials
------

Each trial ran the functional pass alone on run r23's database, timed against the partitions'
A0 views, and counted the pins over 100 ps at SS on its extracted result.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - nets routed again
     - pins over 100 ps
   * - r24
     - every driver of a pin over 90 ps three steps up its ladder
     - 736
     - 124 (82 on hops, 42 in the channels)
   * - A
     - only drivers of pins over 100 ps, one step at a time on the extracted wires until the
       net's loads read 92 ps (117 cells)
     - 403
     - 79 (37, 42)
   * - B
     - A, with the incremental global route cut to two congestion iterations
     - 403
     - 79, identical to A
   * - C
     - A, with every signal net routed again (9,628), as in A0's route stage
     - 9,628
     - 101 (39, 62)
   * - D
     - A, with a repeater halfway along channel nets behind a BUFx24 (8), then two slew rounds
     - 416, 129, 4
     - 63, 45, 43
   * - E
     - D, with guides from each rerouted net's old route added to its new ones
     - 416, 103
     - 67, 48
   * - F
     - E, with the global router's own guides away from the net's pins removed
     - 416
     - 67

Trial C shows that the router's negotiation does not bring the hops back to A0's quality when
all nets are routed again, and trials E and F that the old routes' guides bring the paths back
(``net12035`` at 111.9 um) but not the layers: the vertical legs come back on M3 in the channels
where A0 had M7. The stage keeps A, D and E, since the guides cost nothing and shortened every
rerouted hop that was examined.

Change
------

- ``upsize_to_target`` resizes only the drivers of pins over 100 ps, one ladder step at a time,
  each step timed on the extracted wires, until all loads of the net read 92 ps or the ladder
  ends.
- ``channel_repeaters`` gives a net that can reach its loads through the channels one repeater
  for its loads still over 100 ps: halfway along the channel path behind the largest driver of
  a ladder, and at the driver behind a register or a logic gate, which keep their masters. The
  first stage run judged the channel path by the straight line; the second takes either
  L-shaped path that crosses no partition.
- After the functional pass, up to two slew rounds (``B0_MODE=slew``) repeat both on the
  extracted result and route what changed again, before the shift pass.
- Rerouted nets get guides from their old routes (``old_route_boxes`` in ``flow/b0_route.tcl``),
  as in the partitions' stage.
- The top's B0 stage runs at 8 threads (``TOP_B0_THREADS``).

Results
-------

The first stage run (at commit a0b882b) ended with 25 pins over 100 ps: 21 scan-enable pins of
band 1's transport stage on one net, ``output137/A``, two hops and the clock pin. The scan-enable
net runs from the channel beside band 1 to the north channel above it, and its straight line cut
the partition's corner, so it got no repeater; ``output137/A``'s straight line along the south
channel touched band 0 in the same way. With the L-shaped test the second stage run (commit
b8fadae) gave these passes, read on the extracted wires with the partitions' B0 views:

.. list-table::
   :header-rows: 1

   * - pass
     - drivers resized
     - channel repeaters
     - nets routed again
     - setup at SS (ps)
     - hold at FF (ps)
     - pins over 100 ps
   * - functional
     - 117
     - 17
     - 434
     - +29.12
     - -2.40
     - 51
   * - slew round 1
     - 23
     - 2
     - 106
     - +31.19
     - +5.05
     - 9
   * - slew round 2
     - 2
     - 0
     - 4
     - +31.18
     - +5.05
     - 7
   * - shift
     - 0
     - 0
     - 0
     -
     - +5.05
     - 7

The flat hold step then found one pin under its 2 ps target (``u_band0/phasor_sin[6]``,
1.72 ps) and added one BUFx2, and a path inside band 3 at +1.90 ps, which is the partition's
own.

The whole sign-off run of ``signoff/sbc_top_b0.toml`` gave SIGNOFF OPEN, 28 checks passed,
open on electrical and on ``levels`` (the stitcher's B0 is open). Setup +31.2 ps at SS, hold
+5.05 ps at FF, static drop 1.19%, DRC and LVS clean, the frozen clock tree, pins, pin order,
outline and logic unchanged, 134 cells added, 137 resized, 103 moved of A0's 9,284 (goal at most
278), 566 nets routed again. Both proofs were complete: ``equiv`` and ``rtl`` proved all 68
outputs, all 717 registers' next states, clocks and resets and all 575 macro inputs, compared with
``scan_en`` and ``test_mode`` at 0 and without the scan outputs, as the run's notes say.
``make check_cells_b0`` counts 492 hold buffers, 2.63% of the top's cell area (bound 8%), and
``make sbc_top.check_macros_b0`` finds the five partitions in place. ``make flat_timing_b0``
passes setup (+16.26 ps) and hold (+1.90 ps) at SS and FF in both modes with every register
timed, and fails only the boundary window (57.1 ps at SS, 34.5 ps at FF).

Seven pins stay over 100 ps at every corner:

.. list-table::
   :header-rows: 1

   * - pin
     - B0 at SS (ps)
     - A0 under B0 (ps)
     - driver in B0
     - wire in A0, in B0
   * - ``wire12630/A``
     - 153.4
     - 109.1
     - BUFx24 (A0 BUFx6f)
     - 1.8 kohm, 2.8 kohm
   * - ``wire17013/A``
     - 116.4
     - 106.5
     - BUFx24 (A0 BUFx6f)
     - 2.0 kohm, 2.6 kohm
   * - ``wire12425/A``
     - 115.2
     - 101.7
     - BUFx24 (A0 BUFx12f)
     - 2.3 kohm, 2.9 kohm
   * - ``wire17023/A``
     - 112.4
     - 121.4
     - BUFx24 (A0 BUFx10)
     - 1.9 kohm, 2.1 kohm
   * - ``wire12585/A``
     - 111.5
     - 120.0
     - BUFx24 (A0 BUFx6f)
     - 2.1 kohm, 2.7 kohm
   * - ``wire15844/A``
     - 105.4
     - 147.9
     - BUFx24 (A0 BUFx5)
     - 3.5 kohm, 3.4 kohm
   * - ``clkpad_017091/A`` (clock)
     - 115.2
     - 115.2
     - frozen tree
     -

The six data pins are the far ends of hops over a band channel, each already over the limit in
A0 behind its smaller driver. Behind a BUFx24, the end of the ladder, their slew is the wire's,
and no repeater can stand over the partition. A0's route gives these hops 1.8 to 3.5 kohm, where
a hop of their length (100 to 130 um) on M6 and M7 alone would have 1.2 to 1.6 kohm, and the reroute that the
resizing forces added up to 1 kohm more. Mending them needs the hops on M6 and M7 in A0's route
stage, which rebuilds A0.

The clock pin is in A0's frozen tree. B0's limit is on data, but OpenSTA holds the pins of a
propagated tree to the data figure: on run r23's database, with ``set_max_transition -clock_path
150`` and ``-data_path 100`` on the clocks, ``clkpad_017091/A`` was still checked against 100 ps.
The B0 constraints therefore set 100 ps on the design, and the pin stays listed; A0's passing
sign-off holds it under A0's 150 ps.

``make handoff`` then wrote the top's B0 views from this database.
