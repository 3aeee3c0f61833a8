Top with its tree buffers moved to their loads, slew-sized hops and a grid over the port rows
============================================================================================

The top was rebuilt on the frozen partitions of r12 with five changes to its flow, each from a
report of r12 or r13:

- **Power grid.** The M6 strap pairs are now set by the stitcher's position so that one pair
  runs over the wideband port rows between the stitcher's halo and the core's north edge
  (offset 2.621 um, was 0.513 um). In r12 the nearest pairs lay over the stitcher, and those
  rows were fed along their rails from the channel west of it (14.0% and 14.4% drop).
- **Tree buffers.** The tree builder placed the branch buffers of ``clk_sample`` at their
  subtrees' centres, which often lay over band 3; legalized into the nearest channel, a buffer
  could stand across band 3 from all its loads (``clkbuf_2_3__f`` at x = 243 um driving eleven
  leaf buffers at x = 328 um), and the leaf buffers' inputs came out at 220 to 234 ps. Each
  branch buffer now moves, children first, to the median of its driver and loads, stepped out
  of a partition to the side with the least wire, with the builder's dummy loads beside it.
  The tree's half-perimeter fell from 2,013 to 1,740 um, and no clock pin was over the slew
  limit after routing.
- **Hop drivers.** The hops over the band channels take no repeater. At global route the
  drivers of pins estimated over 100 ps are resized four steps up a buffer or inverter ladder
  (114 cells), since extraction read those hops 35 to 45% slower than the global-route
  estimate.
- **Hold before detailed routing.** Hold is repaired once on the global routes in the
  detailed-route session (121 buffers), so the passes on the extracted wires add few (46 and 0).
- **Locked legalization after routing.** The passes on the extracted wires legalize only new
  and resized cells. In r12 their placement moved neighbours, a thousand nets went back to the
  router, and the incremental global route sent some 88 um hops round 150 to 190 um detours
  (the first detailed route had them at their half-perimeter). The post-route slew repair now
  resizes drivers instead of adding buffers. Nets routed again: 134 and 4, against 1,005 and
  391 in r12.

A first build with the first four changes (r14a, not kept) reached +7.6 ps setup and 39 pins
over the slew limit, all on hops rerouted after legalization; the fifth change followed from it.

Flow figures at each stage (SS setup, FF hold, boundary spread at SS):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - spread (ps)
   * - tree
     - +15.5
     - +5.1
     - 25.7
   * - global route
     - -8.3
     - -9.1
     - 31.8
   * - final
     - +4.3
     - +5.1
     - 67.9

The first whole sign-off run, on the database before the routed ECO stage (below), gave
SIGNOFF FAIL with four items:

- ``slack``: setup passes at every corner; hold misses by 0.08 ps at FF on one input port
  path, ``adc0_data[6]`` to ``u_band0/adc_data[6]``. The flow's own report read +5.1 ps there.
- ``electrical``: one pin over 150 ps, ``wire14919/A`` at 181 ps, at the end of a 142 um
  routed hop (half-perimeter 93 um) that its BUFx16f driver cannot carry.
- ``routing``: one M2 spacing marker between ``net10526`` and the stitcher's edge
  (334.073, 78.525 um), which the router left in both hold passes.
- ``ir``: VSS now passes; VDD still drops 13.9% at ``output212`` in the lowest wideband port
  row. The VDD M5 stubs over the rows begin at 165.12 um and miss the row's VDD rail at
  164.70 um, while the VSS stubs reach down to 164.95 um.

Clocks and DRC passed (no clock pin over 60 ps at TT). The ``record`` item failed only because
that run was made without ``--record`` against r12's figures.

A routed ECO stage (``sbc_top.eco``) was then added between routing and the finish: it resizes
the drivers of pins still over the limit, routes those nets and the router's marked nets again
alone, and puts a temporary obstruction along a partition's edge beside a marker. On this
database it resized ``wire14922`` to BUFx24 and routed three nets again: no pin is over 150 ps
after it, and the marker beside the stitcher stayed (now at 334.073, 76.059 um). The second
whole sign-off run, on the finished database of commit ``8dbb6c8`` with ``--record``, gave
SIGNOFF OPEN, with 26 checks passing (DRC and LVS among them): electrical now passes, and slack
(the same 0.08 ps hold miss), routing (the marker) and IR drop (VDD 13.9%) stand as pending
items.

Project checks on the database before the ECO stage (which changed three nets):

- ``make flat_timing``: FAIL. Setup +2.2 ps at SS; hold -2.8 ps at FF on 15 endpoints in
  functional mode and -4.3 ps on 33 in shift mode (the phasor transport's first stage and the
  band channels' converter inputs); flat skew 94.7 ps at SS and 58.5 ps at FF for
  ``clk_sample`` (limit 100 ps); boundary registers within 65.2 ps at SS and 41.3 ps at FF
  against the 25 ps window.
- ``make check_cells``: pass (the top's hold buffers 1.54%, SLVT 0%).
- ``make sbc_top.check_layout``: pass.
- ``make b0_preview`` for the top: 33 failing hold endpoints at FF (worst -5.08 ps) and 130
  data nets over 100 ps at SS.

Next: the hold miss needs the reason why the flow's timing reads the converter-input path at
+5.1 ps or more while sign-off and ``make b0_preview`` read -0.08 ps (not found yet); the flat
hold misses need repair with the partitions' netlists in view; the VDD
rail of the lowest port row needs a strap or a row halo that lets the M5 stubs reach it; the
marker needs the net kept off the stitcher's edge before detailed routing; the boundary window
needs a balance on the routed wires.
