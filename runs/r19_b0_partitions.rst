B0 ECO of the partitions (run r19)
==================================

B0 raises the hold uncertainty from 5 to 10 ps at both corners and cuts the maximum data
transition from 150 to 100 ps. Run r19 made the change as an ECO on A0's routed band channel and
stitcher (``make band_channel.b0`` and ``make stitcher.b0``) and ran a whole sign-off of each on
its B0 configuration. The band channel signed off with every check passed except ``record``.
The stitcher still misses the transition limit at its overlap SRAMs' write pins. The top's B0
stage is written but was not run, because A0's top was being rebuilt at the time.

Constraints
-----------

Each level has a functional and a shift SDC for B0 that differ from A0's in two lines. The hold
uncertainty is 10 ps, and ``set_max_transition 100`` is set on the design. The clock tree was
meant to keep A0's 150 ps, but OpenSTA cannot hold it to a separate figure: it applies a
``-clock_path`` limit to pins of an ideal clock only, and checks a propagated tree against the
design or ``-data_path`` figure. We checked this on A0's band channel, where a
``-clock_path`` limit of 20 ps put no clock pin over and a ``-data_path`` limit of 20 ps put
3,731 clock pins over. The tree is therefore held to 100 ps as well. Neither partition has a
clock pin over 100 ps.
The top had two clock nets over at SS in the B0 preview of run r18, so its sign-off will list
them unless the tree changes.

The partitions' timing views do not depend on the hold uncertainty. A fast-corner model of A0's
band channel came out identical with 5 and 10 ps, so ``flow/views.tcl`` writes the B0 views
unchanged from A0's functional constraints.

Flow
----

The B0 stage (``flow/b0_eco.tcl``, ``flow/b0_finish.tcl``, rules in ``flow/eco.mk``) opens
A0's ``final.odb`` with its SPEF and writes everything into the level's ``b0`` folder,
including the stamp and logs. A repair round runs as follows:

- The clock nets and the buffers and inverters on them are marked don't-touch. Registers and
  clock gates are don't-use, so no clock pin moves.
- ``repair_design`` runs to a 90 ps transition target (10% margin). Setup is repaired only if
  the extra buffers cost it. Hold is repaired to a 3 ps margin, first in functional mode with
  the scan enable free and then with the shift constraints. Pin swaps, cloning and buffer
  removal are off.
- Cells that kept their master through the round are LOCKED for ``detailed_placement`` and
  PLACED again afterwards.
- The nets of every cell that the round added, resized or moved are routed again, except clock
  nets (``global_route -end_incremental``, then ``detailed_route``). The result is then extracted
  and measured in both modes.

Another round follows only if setup, hold or transition still misses on the extracted wires.
The finish stage places fill and writes ``final.odb``, ``final.v``, ``final.def``, the merged
``final.gds`` and ``final.spef`` as A0's finish does. Three sessions of ``flow/views.tcl``, one
for each corner, then write the views.

Several problems came up on the way and are handled in the scripts:

- Without a parasitics source, the resizer timed the nets it changed with the wire-load model.
  Hold that the repair left at +3 ps on those nets read -5.4 ps once they were extracted. The
  round now calls ``estimate_parasitics -placement`` after ``global_route -start_incremental``
  and reads the SPEF again, so that changed nets are estimated and all other nets keep their
  extraction. Called before the incremental route starts, or after ``replace_cell``, the
  estimate stops with EST-0104.
- The stitcher's incremental global route of 1,235 new cells had not finished its overflow
  iterations after 40 minutes. A full global route of the block takes one minute. The
  iterations are now cut at 10 with ``-allow_congestion`` (GRT-0115).
- A first version read A0's cell list back without Tcl list quoting. Every name with an escaped
  bracket then counted as a new cell, so those cells were not locked and 8,485 nets, clock nets
  among them, were routed again. That trial was discarded.
- Rounds 2 and 3 at first routed again every net that any round had changed (2,288 nets in
  the stitcher's round 2), which recreated the congestion at the SRAM pins in every round. A
  round now locks and routes against the cells as it found them.

Band channel
------------

One round was enough. ``repair_design`` found 277 pins over 90 ps, resized 29 cells and put
505 buffers on 255 nets. Hold repair added 112 buffers. Legalization moved the 10 resized
cells that no longer fitted, and no other cell. 1,011 nets were routed again with no router
marker. The flow read +42.8 ps of setup and +1.6 ps of hold on the extracted wires, with no pin
over the limit. The stage ran again after each later change to the scripts, and the last run
(at 2154029) wrote a ``final.v`` and ``final.def`` identical to those of the run that was signed
off.

Stitcher
--------

Round 1 found 722 pins over 90 ps, resized 127 cells and put 1,130 buffers on 657 nets, and hold
repair added 105 buffers. Its global route ended with congestion at the 10-iteration cut, and
2,147 nets were routed again. On the extracted wires setup was -11.1 ps at SS and 71 pins were
over 100 ps. Round 2 added 84 buffers, two threshold-voltage swaps for setup and 7 hold
buffers, but it also routed again all 2,288 nets that the rounds had changed. It ended at
-3.2 ps of setup with 57 pins over the limit. A sign-off run of that state failed slack (two endpoints, -3.2 ps at
``pairs[46]``) and electrical.

Round 3 was run by hand from round 2's database (``ROUND=3``), after the round was changed to
lock and route against the cells as it found them. It took one more threshold-voltage swap for
setup and routed 21 nets again, for +3.1 ps of setup. The 57 pins over the limit stayed. The
stitcher's B0 database is this state, finished by hand with ``flow/b0_finish.tcl`` and
``flow/views.tcl`` exactly as in the stage.

Of the 57 pins still over the limit, 22 are write pins of the two overlap SRAMs
(``u_overlap1.u_macro`` and ``u_overlap2.u_macro``, at x = 106.9 um and 129.6 um, 16.7 um wide).
Another 33 are inputs of ``wire*`` buffers (``wire11478`` to ``wire11523``), the same range as
the buffers that drive those pins. The last two are 1.3 ps over.

The SRAMs' write pins face west, and the drivers (``place*`` buffers from A0) stand about 40 um
east of them. ``repair_design`` put its ``wire*`` buffers at Steiner points in the 6 um channel
between the two SRAMs. From there each net must go round the macro to a pin on its far side,
so the last piece is long and weakly driven. For example, ``wire11483`` at x = 126.4 um drives
``u_overlap1.u_macro/wd_in[20]``, 20 um away as the crow flies, through 36 fF of wire, which
gives 376 ps. A fourth round by hand marked those 56 nets for a new global route and routed them
again (the code was not kept), which left 54 pins over. The detours are geometric, not
congestion. A repeater where the routed path turns down to the pin, placed with
``insert_buffer -location`` as the top's routed ECO does for its long hops
(``route_channel_points`` in ``flow/top_slew.tcl``), should mend them. This is not done yet.

Results
-------

Before is A0's database timed with the B0 constraints, one corner per session, from the B0
preview of run r18. After is the B0 sign-off run. Setup is the worst slack at SS and hold the
worst at FF. In shift mode the preview also times the scan enable into the clock gates, which
sign-off holds constant.

.. list-table::
   :header-rows: 1

   * - figure
     - band channel before
     - band channel after
     - stitcher before
     - stitcher after
   * - setup, func (ps)
     - +42.6
     - +42.8
     - +14.2
     - +3.1
   * - setup, shift (ps)
     - +4,212.7
     - +4,761.9
     - +4,430.5
     - +4,554.6
   * - hold, func (ps)
     - +0.03
     - +1.56
     - -1.05 (3 endpoints)
     - +3.05
   * - hold, shift (ps)
     - +0.03
     - +1.56
     - -1.01 (2 endpoints)
     - +3.05
   * - pins over 100 ps at SS
     - 383 (60 nets), worst 122.6 ps
     - 0, worst 98.5 ps
     - 1,459 (272 nets), worst 143.4 ps
     - 57, worst 376 ps
   * - cells added
     -
     - 617
     -
     - 1,337
   * - of which hold buffers
     -
     - 112
     -
     - 113
   * - cells resized
     -
     - 29
     -
     - 130
   * - start cells moved
     -
     - 10 (0.03%, limit 1,095)
     -
     - 55 (0.10%, limit 1,683)
   * - cells removed
     -
     - 0
     -
     - 0
   * - hold buffers in all
     - 820, 1.27% of cell area
     - 932, 1.42%
     - 713, 0.69%
     - 826, 0.79%

The moved-cell limits are 3% of A0's standard cells in its final database, without taps, fill,
decaps and macros: 36,504 in the band channel and 56,100 in the stitcher.

Sign-off
--------

``signoff run signoff/band_channel_b0.toml -j 4 --out build/signoff/band_channel_b0`` (after the
stage's second run):

::

    PASS  frozen       5 of 5 items passed, 120 s
    PASS  electrical   13 of 13 items passed, 229 s
    PASS  slack        36 of 36 items passed, 229 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for band_channel_b0: run once with --record, and commit it
    SIGNOFF FAIL band_channel_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Equivalence with A0's synthesized netlist, the RTL comparison, LVS, DRC, IR drop (0.58%) and
the bench passed too. The frozen check found no change to the clock tree, pins, pin order,
outline or logic. Its figures are 617 cells added, 29 resized, 10 moved, 0 removed and 1,049
nets rerouted.

``signoff run signoff/stitcher_b0.toml -j 4 --out build/signoff/stitcher_b0`` on round 3:

::

    PASS  frozen       5 of 5 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 243 s
    FAIL  electrical   7 of 13 items passed, 319 s
    PASS  slack        36 of 36 items passed, 319 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL stitcher_b0 (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

``electrical`` lists 57 pins over 100 ps at SS, 42 at TT and 38 at FF in both modes. The worst
is ``u_overlap1.u_macro/wd_in[20]`` at 376 ps. The frozen check found no change, and its
figures are 1,337 cells added, 130 resized, 55 moved, 0 removed and 2,393 nets rerouted. The
rest passed, including IR drop (0.27%).

The runs were made without ``--record``, so ``record`` fails for want of a row in
``runs/signoff.csv``. The figures were left out of that file.

Checks
------

- ``make band_channel.check_macros_b0`` and ``make stitcher.check_macros_b0``: pass (2 and 3
  SRAMs at A0's origin and orientation). ``make band_channel.check_macros_b0_bad`` moved
  ``u_deskew.u_sram.u_macro`` one site east in a scratch copy, and the check failed on it.
- ``check_cells`` with the 8% bound: band channel 1.42%, stitcher 0.79%, both pass. A band
  channel copy with other cells renamed as hold buffers up to 9% of the area fails on the bound
  (``check_cells_b0_bad``). ``make check_cells_b0`` fails for ``sbc_top``, since the top has no
  B0 database yet.
- The B0 preview (``scripts/b0_preview``, one corner per session) on the band channel's B0
  database read the same setup and hold as sign-off and no pin over 100 ps.

What failed or is open
----------------------

- Stitcher transition: 57 pins over 100 ps at SS, worst 376 ps, nearly all on the overlap
  SRAMs' write data (see above). The stitcher is not signed off for B0.
- The stitcher's database is not what ``make stitcher.b0`` now produces. Rounds 1 and 2 ran in
  the stage as committed in ceef314, and round 3 and the finish were run by hand with the
  current scripts. The current stage would run round 2 against its own changes and may end
  elsewhere. Its stamp is missing, so the next ``make stitcher.b0`` runs all three rounds.
- ``record`` fails in both runs (no ``--record``).
- Hold margins are small. The band channel is at +1.6 ps at FF, because the 3 ps repair margin
  loses about 1.5 ps in extraction and fill.
- The clock tree is held to 100 ps rather than 150 ps (see Constraints).

Top stage
---------

``make sbc_top.b0`` (``flow/b0_top_eco.tcl`` and the rules in ``flow/eco.mk``) starts from
``build/sbc_top/final.odb`` and ``final.spef`` and times the partitions by their B0 views. It
runs a functional pass and a shift pass, each of which lays the partition edge strips, resizes
slew drivers up A0's ladder to 90 ps (functional pass only), repairs setup if needed and hold to
5 ps, legalizes with unchanged cells locked, routes and extracts. The stage then runs A0's flat
hold step, with the B0 partitions' netlists and parasitics, and A0's finish and report
sessions, all on ``build/sbc_top/b0``. It needs both partitions' B0 stages to have finished.
Then run:

::

    make sbc_top.b0
    make sbc_top.check_macros_b0 sbc_top.check_macros_b0_bad check_cells_b0
    signoff run signoff/sbc_top_b0.toml -j 4 --out build/signoff/sbc_top_b0

``signoff/sbc_top_b0.toml`` first took 310 as its moved-cell limit (3% of the 10,349 top cells
in run r18's final database). It now takes 278, which is 3% of the 9,284 cells of the rebuilt
top of run r23. That count was confirmed on ``build/sbc_top/final.odb``.

The stage was not run. Only its functional pass was tried, in a scratch folder, on copies of
r18's final database and with the A0 views. It resized 247 slew drivers and added 107 hold
buffers, and the router then stopped on DRT-1231 at ``req_wdata[26]$_DFFE_PP_/SE``. The route
started again with that net's wires removed (``flow/b0_route.tcl``), but ended with 298 markers
(164 of them cut spacing on V6) and ``adc3_data[9]`` unrouted, so the pass failed. The removed
net feeds a scan-enable pin. If it is the top's scan-enable tree, it spans the die, and routing
it again may be the cause, but this was not checked. Before the stage is used, the DRT-1231
restart at the top should only remove wires near the named pin, or work from the markers' nets
as ``flow/top_route_eco.tcl`` does.
