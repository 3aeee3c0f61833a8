Top rebuilt from its floorplan with flat hold repair and without stacked repeaters (run r23)
==========================================================================================

Run r18 signed the top off on a database whose balance, hold, ECO and finish steps had run on
an older detailed route, and flat timing of it missed hold at FF by 3.52 ps on 4 functional
and 15 shift endpoints. Run r23 is ``make sbc_top.final`` of commit ``9f13b2c`` from the top's
floorplan, on the partitions of run r13 (whose stages the committed flow reports as up to date),
at 4 threads and 8 for detailed routing.

Three changes went into the flow on the way.

- **Flat hold stage.** The top's hold repair reads the partitions through their timing views,
  which read the boundary paths 3 to 6 ps better than flat timing with the partitions' final
  netlists and parasitics. A new stage after the routed ECO times the top flat at FF in each
  mode (``flow/top_flat_points.tcl``, the scan enable left free) and lists every endpoint under
  2 ps with the pin where the top can add delay: the endpoint itself for a top register, else
  the partition pin where the path enters. ``flow/top_flat_hold.tcl`` then adds a BUFx2 at a
  pin until that pin's own hold slack in the view-based session has risen by its shortfall,
  and adds none at a pin whose setup slack at SS is under 35 ps. The buffers are named ``hold<N>``,
  legalized with every other cell locked and routed. On r18's ECO database 37 buffers took flat
  hold from -3.52 to +1.92 ps in both modes.
- **Stacked repeaters.** The placement's repair buffers the long buses every 100 um along their
  Steiner trees, many of them over a partition, and legalization pulls those into the nearest
  channel, where they stand in runs a few microns apart. The two worst hops at SS in r19 (the
  first attempt at this rebuild) each passed five BUFx3 or BUFx5 within 10 um::

    place11136  BUFx3  0.80 fF  26.8 ps
    place11135  BUFx3  0.88 fF  20.1 ps
    place11134  BUFx3  0.98 fF  20.1 ps
    place11133  BUFx3  0.80 fF  20.0 ps
    place11132  BUFx3  1.14 fF  20.4 ps

  The global-route stage now removes every repair buffer that a buffer within 5 um drives
  alone, before any wire exists (1,091 of them), and its ``repair_design`` buffers again where
  needed. Removing them on the routed database instead stopped the incremental global router
  with GRT-0703.
- **Port reference.** ``refer_ports_to_fast_mean`` looked for a register within 0.5 ps of the
  mean clock arrival at FF, and with the new tree there was none (the route stage stopped). It
  now takes the register nearest that mean, as sign-off does, and among those within 0.1 ps of
  it the one nearest the mean at SS.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r23
   * - top cells
     - 10,349
     - 9,284
   * - setup at SS after global route (views)
     - -20.2 ps
     - +7.7 ps
   * - setup at SS, final (views)
     - +2.9 ps
     - +23.3 ps
   * - hold at FF, final (views)
     - +5.1 ps
     - +5.1 ps
   * - hold buffers
     - 388, 1.96% of the top's cell area
     - 377, 2.05%
   * - flat hold at FF, func / shift
     - -3.52 / -3.52 ps (4 / 15 failing)
     - +1.91 / +1.91 ps
   * - flat setup at SS
     - +2.91 ps (top), +14.15 ps (stitcher)
     - +14.15 ps (inside the stitcher)
   * - boundary window, flat, SS / FF
     - 55.4 / 30.6 ps
     - 54.3 / 33.5 ps

The flat hold stage found 11 pins in func and 17 in shift under 2 ps, the worst at -0.33 ps
(``u_phasor_transport0.stage1_cos[7]``), and added 17 buffers, each good for 8.5 to 9.3 ps::

  u_phasor_transport0.stage1_cos[7]$_DFF_P_/D   need 2.33  added 8.71  setup 744.71  1
  u_band0/adc_data[6]                           need 1.29  added 9.17  setup 233.27  1
  buffers added 17
  router violations 0

The second pair of flat sessions on its result read +1.91 ps at worst. ``make flat_timing`` on
the final database passes setup and hold in both modes at SS and FF, with every register of
every level clocked and constrained (717 in the top, 3,544 in each band channel, 7,201 in the
stitcher). It fails only on the boundary window.

The worst paths at SS after the finish are band 0's transport to the stitcher (+23.3 ps) and
band 0's ready flag to the sample read register and the busy synchronizer (+37.4 and +37.8 ps).
The B0 preview puts B0's extra hold cells on the phasor transport and the converter inputs,
whose setup slack is over 230 ps, so none of them lands on these hops.

Boundary window
---------------

The window's early end is the top's first transport stage of bands 0 and 1 and the phasor
registers beside them, about 40 ps ahead of the rest at SS and 15 ps at FF. The tree gives
them that lead so that the hops to the stitcher meet setup. The balance after detailed routing
padded five of those groups with a BUFx4 each (61.4 / 37.5 ps to 54.3 / 33.4 ps) and then found
no step within the launched setup slack less 10 ps. Removing the stacked repeaters gave those
hops 20 ps of setup but did not make room for more padding, because the padding limit is read
on the worst launched path of each group. The window stays in the pending list with this
figure. The attempts so far:

- padding on the extracted wires in the hold pass (r14): 65 ps, with the hop from band 0 at
  -71 ps,
- balance after detailed routing without a setup limit (r16): 27.0 / 28.3 ps, with the hop at
  -3.9 ps (r17),
- the same with the setup limit (r18, r23): 55.4 / 30.6 ps and 54.3 / 33.5 ps.

What is left is the tree itself: the early groups and the partitions reach the clock through
branches with different mixes of buffer and wire delay, so their arrivals do not track from SS
to FF, and a lead that the hops need at SS is more than the window allows.

Sign-off
--------

The whole sign-off run of the final database gave SIGNOFF PASS with 29 checks passing::

  SIGNOFF PASS sbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +23.3 ps at SS, hold +5.07 ps at FF, static drop 8.3 mV (1.19%), clock skew
53 ps, die 504.414 x 165.78 um (83,622 um2, under the 84,000 um2 outline goal), 9,284 placed
cells, no DRC violation and no router marker. They are in ``runs/signoff.csv``.
