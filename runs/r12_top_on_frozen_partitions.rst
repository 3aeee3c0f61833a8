Top on the frozen partitions, and a build from a clean checkout
===============================================================

Both partitions were rebuilt on the frozen RTL with their north and south pins kept clear of
the M5 straps, and both give SIGNOFF PASS: the band channel at +42.6 ps setup and +5.0 ps hold,
the stitcher at +14.1 ps and +5.0 ps. The top was then rebuilt on their views with the
wideband port buffers in six rows above the stitcher, the clock pads' supplies joined, and a
post-route pass that padded the early boundary groups on the extracted wires before its slew,
setup and hold repairs.

The pins' M5 spacing markers are gone (0 router violations, against 4 in r10), but the
padding did not work: after it the boundary registers still spread over 65 ps at SS, and the
band-bus hop from band 0 to the stitcher (about 330 um in one cycle) missed setup::

   u_band_transport0.stage1_i[15]  ->  stitch0_i[15]   slack -71.05 ps (SS)

At that moment a build of commit ``06c146e`` from a clean checkout (``make signoff_build``,
116 minutes for all three levels on 4 to 6 threads, without the padding, with the earlier pin
placement) had reached the top at -0.12 ps setup, +5.14 ps hold and the same 68 ps spread,
with the 4 M5 markers. The padding was therefore dropped from the flow; the top has not been
rebuilt since, so the figures below are those of the padded database.

.. list-table::
   :header-rows: 1

   * - top
     - r10
     - clean checkout (06c146e)
     - this run
   * - setup at SS
     - -2.6 ps
     - -0.1 ps
     - -71.1 ps
   * - hold at FF
     - +5.0 ps
     - +5.1 ps
     - +4.6 ps
   * - boundary spread SS / FF
     - 51.4 / 33.3 ps
     - 68.1 / 39.8 ps
     - 65.3 / 40.6 ps
   * - hold buffers
     - 1.80%
     - 1.88%
     - 2.39%
   * - router violations
     - 4
     - 4
     - 0

The spread comes from the global-route estimate of the clock wires, which was up to 40 ps slow
for the top's register groups and close for the long branch to band 0; the balancing at global
route meets 18 to 25 ps and detailed routing undoes it. It needs either a clock estimate that
matches extraction or a post-route balance that routes and re-extracts between rounds.

The scan shift through all 22 chains of the top's final netlist (r10's top with the first
rebuilt partitions) passed, with chain lengths 885 and 886 in the band channels, 1,799 and
1,800 in the stitcher, 111 in chain 20 and 604 in chain 21; Icarus took 66 minutes.

The top's whole sign-off run on this database gave SIGNOFF FAIL: structure, crossings, grid,
routing, LVS, bench, mutants and the rest pass, and slack (-71.1 ps), electrical (87 pins over
150 ps at SS), clocks (clock-pin slew 70.4 ps at TT) and IR drop fail. The drop, 14% on each
rail, sits at the wideband port buffers in the new rows above the stitcher, which the top grid
does not reach. Each stands in ``signoff/pending``.

Project checks on the same databases:

- ``make flat_timing``: FAIL, setup -71.1 ps at SS, hold -1.6 ps at FF on 6 endpoints, flat
  skew 49.7 ps at FF for ``clk_sample`` (limit 100 ps), boundary registers within 65.3 ps at SS
  and 49.1 ps at FF against the 25 ps window.
- ``make check_cells``: pass at every level (hold buffers 1.27%, 0.69% and 2.39%; SLVT 0.09%,
  0.34% and 0%).
- ``make b0_preview`` (hold uncertainty 10 ps, maximum data transition 100 ps), counts of
  failing hold endpoints and of nets over the limit:

.. list-table::
   :header-rows: 1

   * - level
     - hold at FF, B0
     - nets over 100 ps at SS
     - nets over 100 ps at FF
   * - band channel
     - 0 (worst +0.03 ps)
     - 383
     - 0
   * - stitcher
     - 3 (worst -1.05 ps)
     - 1,459
     - 13
   * - top
     - 3 (worst -0.37 ps)
     - 427
     - 151
