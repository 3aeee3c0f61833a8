===============================
Hamster-SBC integration notes
===============================

Hamster-SBC is delivered as one hard block, ``sbc_top``, in ASAP7, with the four band channels
and the stitcher placed inside it. The die is 504.414 x 165.78 um and the core 503.982 x 165.24
um (run r40). It takes four converter streams at 1.0 GS/s on its south edge, gives one complex
16-bit stream on its north edge and is programmed over AHB-Lite on its west edge. The ports and registers are specified in the Hamster-SBC
interface document, and the floorplan, pin plans and clocking in the Hamster-SBC plan.

Hand-off views
==============

The top's views below are those of run r46 (A0, run r40's layout rebuilt) and run r47 (B0, run
r42's layout rebuilt), both signed off under the delivered shift constraints. Flat timing passes
on both with the boundary registers inside the plan's 25 ps window.

Every level is handed off for A0 and for B0. ``make handoff`` puts the views of each level into
``build/handoff/LEVEL/REV`` (``a0``, ``b0``), and ``make handoff.LEVEL.REV`` does one of them.
The rules read finished files only and never start a flow stage. A missing input, a partition
view older than its database or a top database older than the partition views it was built on
stops the hand-off with the file's name and the make target that writes it, and
``make handoff_bad`` shows that an empty build folder is refused.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - source
   * - layout
     - ``LEVEL.gds``
     - the level's final GDS, with the partitions' GDS merged into the top's
   * - abstract
     - ``LEVEL.lef``
     - the partition's views stage, or for the top its final database (see below)
   * - timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - one session a corner on the routed database with its parasitics, mode ``func``
   * - netlist
     - ``LEVEL.v``
     - the final netlist, without taps and fill
   * - parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - the final extraction, copied once for each corner
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the level's mode constraints, those of B0 for B0

Each folder also holds ``manifest.txt``, which lists every file with its SHA-256 digest and its
source and says whether the level's last sign-off run read the same GDS. A new sign-off report
rewrites it.

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - layout, netlist, parasitics
     - abstract and timing views
     - hand-off (``make handoff``; run r46 for the partitions and the top's A0, run r47 for
       the top's B0)
   * - ``band_channel``
     - A0
     - run r13, rebuilt in run r46
     - views stage of run r46
     - done, and the sign-off run read the same GDS
   * - ``stitcher``
     - A0
     - run r13, rebuilt in run r46
     - views stage of run r46
     - done, and the sign-off run read the same GDS
   * - ``sbc_top``
     - A0
     - run r40, the top with a buffer on every long clock leg and twice the minimum spacing
       on its clock nets, rebuilt in run r46
     - ``make handoff`` on that database
     - done, and the sign-off run read the same GDS (SIGNOFF PASS)
   * - ``band_channel``
     - B0
     - B0 ECO, run r25, rebuilt in run r46
     - B0 stage of run r46
     - done, and the B0 sign-off run read the same GDS (SIGNOFF PASS)
   * - ``stitcher``
     - B0
     - B0 ECO, run r28, rebuilt in run r46
     - B0 stage of run r46
     - done, and the B0 sign-off run read the same GDS (SIGNOFF PASS)
   * - ``sbc_top``
     - B0
     - B0 ECO, run r42 on run r40's top, on the partitions' B0 views of runs r25 and r28,
       rebuilt in run r47 on run r46's databases
     - ``make handoff`` on that database
     - done, and the B0 sign-off run read the same GDS (SIGNOFF PASS)

Notes on the views:

- The flow extracts every level with one rules file for all corners, so the three SPEF files of
  a level are the same extraction under three names. Corner differences come from the cell
  views only.
- The top's abstract and timing model are written from its final database with the partitions'
  views of the same corner, so timing inside a partition is that of its own model. The model
  is written from the functional constraints without the port driver, with ``scan_en`` left
  free. Mode ``shift`` has no model, and because setup on the scan ports is not checked in mode
  ``func`` (Hamster-SBC plan, section Timing closure), ``scan_in`` carries hold arcs only.
- The top's abstract is a rectangle of the full die, with M7 supply pins. Its obstructions leave
  the PLL keep-out free on M1 to M5 and on the implant layers, and cover it on M6 and M7, where
  the block's straps cross. The ASAP7 technology LEF has no overlap layer, so the chip floorplan
  must let the PLL overlap the block's outline in that corner.
- The SDC files are the project's own. Their port delays refer to the clock arrival at a
  register that ``at_mean_arrival`` picks, a procedure of the sign-off command's SDC library,
  which a tool must source to read them. A resolved SDC is not written.
- The shift SDCs set ``scan_en`` to 1 on the ``SE`` pins of the scan flops, which they find by
  their cells (``ref_name =~ SDF*``), and leave the port and the clock gates' ``SE`` pins free,
  so every register behind a clock gate keeps its clock in mode ``shift``. Read flat, the top's
  shift SDC reaches the partitions' scan flops the same way. ``scan_en`` itself is timed like
  the scan inputs.

Figures
=======

The die and core sizes are measured on the final databases. Every timing, power and drop
figure below rests in part on the SRAMs, whose timing views are typical only and whose power
is the plan's figure, so each is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - ``band_channel``
     - ``stitcher``
     - ``sbc_top``
   * - die
     - 71.28 x 142.56 um
     - 170.1 x 113.4 um
     - 504.414 x 165.78 um
   * - core
     - 69.12 x 140.40 um
     - 167.94 x 111.24 um
     - 503.982 x 165.24 um
   * - setup slack at SS (estimate)
     - +42.6 ps
     - +14.1 ps
     - +181.2 ps
   * - hold slack at FF (estimate)
     - +5.0 ps
     - +4.0 ps
     - +5.0 ps
   * - power in the workload run (estimate)
     - 23.5 mW
     - 55.3 mW
     - 153.6 mW
   * - static drop, worst rail (estimate)
     - 0.58%
     - 0.26%
     - 0.76% (VDD)
   * - run
     - r13
     - r13
     - r40

Clocks
======

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - source
     - notes
   * - ``clk_sample``
     - 1.0 GHz
     - converter clock through the sample-clock PLL
     - south edge, just west of the PLL keep-out
   * - ``clk_fabric``
     - 400 MHz
     - fabric clock, asynchronous to ``clk_sample``
     - west edge
   * - ``clk_sample``, ``clk_fabric`` in mode ``shift``
     - 100 MHz
     - tester
     - ``scan_en`` = 1, ``test_mode`` = 1

The converters must launch their data on the same clock that feeds ``clk_sample``, and all four
must raise ``adcK_valid`` for their first sample in the same cycle, because each band channel
starts its stream on its first valid sample after the sample reset.

The port budgets in the interface document count from the mean clock arrival at the block's
boundary registers, not from its clock pins: the SDCs set every port delay through
``at_mean_arrival``, and sign-off times them the same way. The block balances its boundary
registers internally (within 25 ps), and on the signed-off A0 layout (``make flat_timing``,
run r46) they clock this long after the pins:

.. list-table::
   :header-rows: 1

   * - clock, registers
     - SS
     - FF
   * - ``clk_sample``, boundary registers
     - 692.9 to 713.1 ps
     - 421.7 to 441.9 ps
   * - ``clk_fabric``, every register (all at the boundary)
     - 258.8 to 263.9 ps
     - 166.6 to 171.5 ps

B0 keeps A0's clock tree and registers frozen, so its arrivals move only with the ECO's wiring
and resizing near the tree. On the signed-off B0 layout (``make flat_timing_b0``, run r47):

.. list-table::
   :header-rows: 1

   * - clock, registers
     - SS
     - FF
   * - ``clk_sample``, boundary registers
     - 687.8 to 712.3 ps
     - 418.9 to 438.4 ps
   * - ``clk_fabric``, every register (all at the boundary)
     - 255.4 to 260.3 ps
     - 164.0 to 168.8 ps

The chip's clock tree must take each clock pin as a sink with that insertion delay, so that
the converters, the AHB master and the wideband receiver clock their registers at the block's
boundary-register arrival within the budgets, not at the pin. Counted from the pin, the
converter inputs' minimum delay of 0 would lose that latency from their hold margin, and the
``wb_*`` outputs' 500 ps budget would lose it from setup.

PLL keep-out
============

The south-east corner of the block is a 40 x 40 um keep-out for the sample-clock PLL, from
(464.414, 0) to (504.414, 40) um in block coordinates (run r40). The block has no cells, rails or routing
below M6 there, and its M6 and M7 straps may cross it. The PLL is placed into this corner at chip
level, and its output reaches ``clk_sample`` over a few microns.

Pins and supplies
=================

- Converter ports are on the south edge in band order, west to east, each group under its own
  band channel. ``clk_sample`` and ``rst_sample_n`` sit at the east end of the south edge.
- The wideband output is on the north edge, over the stitcher, with a port buffer for each
  port in the rows above the stitcher.
- The scan and test pins are at the north end of the west edge. AHB-Lite, ``irq``,
  ``clk_fabric`` and ``rst_fabric_n`` are packed into its south end, below the stitcher's south
  edge.
- Pin layers and order are given in the Hamster-SBC plan, section Pin plans.
- ``VDD`` and ``VSS`` are M7 straps over the whole block. The partitions' supply pins are
  their M5 straps, which the top joins from M6.
- The block takes 3% static drop per rail from its M7 pins inward, 2% in the top grid and 1% in
  each partition. Any drop in the chip grid above M7 comes on top of it.

Resets
======

- At power-up hold both ``rst_sample_n`` and ``rst_fabric_n`` low until both clocks run
  cleanly, and then for at least 20 ns more.
- Release ``rst_fabric_n`` on a ``clk_fabric`` edge, as HRESETn. ``rst_sample_n`` may be
  released at any time, in either order with the fabric reset.
- When ``clk_sample`` stops or the PLL relocks, assert ``rst_sample_n`` until the clock runs
  cleanly again and then for at least 20 ns. Fabric registers keep their values through this.
- After either reset, wait until ``RESET_STATUS[0]`` reads 1 before programming the partitions.
  Accesses to them end with ERROR until then.
- In mode ``shift`` ``test_mode`` bypasses the reset synchronizer. Both test pins must be 0 in
  function.

Register map and loop latency
=============================

The register map is in the Hamster-SBC interface document, with the address ranges in section
AHB-Lite slave and every register in section Registers.

The phase-matching loop closes in at most 19 ``clk_sample`` cycles against its budget of 24,
counted from the overlap buffer's registered read data to the corrected band sample at
``band_i``, ``band_q``. Crossovers 0, 1 and 2 take 19, 18 and 19 cycles. ``make loop_latency``
(``scripts/loop_latency``) measured it in an Icarus Verilog simulation of the frozen RTL of all
three levels (commit ``4eb1bb5``), over 2,644 pairs at each of two converter start cycles. It
has not been run on a netlist. The sign-off runs carry the count to the final netlists in two
ways:

- Each level's final netlist is proved equal to its RTL and to its synthesized netlist, every
  output and every register's next state, clock and reset, with ``scan_en`` and ``test_mode``
  at 0 (in the sign-off runs of every level and revision, runs r46 and r47). A
  register-for-register proof keeps every
  cycle count.
- The bench, its closed-loop run compared bit for bit with the reference model among them,
  passes on each level's synthesized and final netlist from three random starts and from all
  ones, without cell delays. Each run puts one level's netlist among the RTL of the others.
  ``make full_gatesim`` (and ``full_gatesim_b0``) runs the same bench, the closed-loop run
  among its twelve tests, on the final netlists of the top and both partitions together, also
  without cell delays and in two-state logic; it passes for A0 and B0 (runs r46 and r47). The
  loop run's vector set retune, with ``PHASE`` writes while the loops run, joined the bench
  after those runs and has run on the RTL only (run r50).

Start-up programming
====================

1. Read ``ID`` (0x5342_4300). Wait for ``RESET_STATUS[0]`` = 1 and write 0x2 to
   ``RESET_STATUS`` to clear the reset record.
2. Read ``INFO`` of each band channel for ``EQ_TAPS`` (3).
3. The tap store is not cleared by reset, so write every profile that will be used. For each
   one write ``TAP_ADDR`` = ``profile * 8`` and then ``EQ_TAPS`` words to ``TAP_DATA``, which
   increments the address itself.
4. In each band channel write ``GAIN``, ``OFFSET``, ``NCO_FREQ``, ``NCO_PHASE``, ``DESKEW`` and
   last ``PROFILE``, which loads the working taps.
5. In the stitcher write ``BAND0_PHASE`` and the start phases ``PHASE 0`` to ``PHASE 2``.
   ``KP``, ``KI`` and ``COH`` reset to the values chosen in the loop model and need writing
   only to change them.
6. Write 0xFF to ``STATUS`` of every partition and then 0x1F to ``IRQ_ENABLE``.
7. Write 1 to the stitcher's ``CTRL`` to run the phase-matching loop.

Configuration written before the converters start is in force from their first sample.
Once they run, ``wb_valid`` is high from the first wideband sample, so the output runs during
programming. Samples before step 7 carry unmatched band phases.

Calibration
===========

Each band channel is calibrated on its own, with the others running.

1. Drive the band's converter with the calibration signal. It must carry the same PRBS-15
   QPSK sequence as the block's reference (x^15 + x^14 + 1, seed 0x7FFF, two bits a symbol, I
   first), one symbol per band sample.
2. Select the profile to train with ``PROFILE``, and write ``TRAIN`` (reference delay and
   amplitude) and ``LMS`` (step size). ``TRAIN`` is written only while ``cal_en`` is clear.
3. Write 1 to ``CTRL``. The reference starts from its seed, and the equalizer adapts.
4. Wait for the taps to settle, watching ``WTAP`` and ``STATUS[5]`` (LMS tap saturated).
5. Write 0 to ``CTRL``, then 1 to ``TAP_SAVE`` to store the working taps in the active profile.
6. Write 0x3F to the band's ``STATUS`` to clear what the training set.

Clearing ``cal_en`` before ``TAP_SAVE`` keeps the stored set from one update. Writes to other
registers during calibration are allowed, and LMS adapts to them.
