===============================
Hamster-SBC integration notes
===============================

Hamster-SBC is delivered as one hard block, ``sbc_top``, in ASAP7, with the four band channels
and the stitcher placed inside it. The die is 504.414 x 165.78 um and the core 503.982 x 165.24
um (run r18). It takes four converter streams at
1.0 GS/s on its south edge, gives one complex 16-bit stream on its north edge and is programmed
over AHB-Lite on its west edge. The ports and registers are specified in the Hamster-SBC
interface document, and the floorplan, pin plans and clocking in the Hamster-SBC plan.

Hand-off views
==============

Every level is delivered for A0 and for B0. The Makefile builds the views from a clean
checkout.

.. list-table::
   :header-rows: 1

   * - level
     - views
     - use
   * - ``sbc_top``
     - GDS, LEF abstract, Liberty timing model, Verilog netlist, SPEF, SDC for ``func`` and
       ``shift``
     - chip integration
   * - ``band_channel``
     - the same
     - reuse of the partition, flat timing
   * - ``stitcher``
     - the same
     - reuse of the partition, flat timing

The register map is the interface document, and the measured loop latency stands in the run
records. The SRAM macros have typical timing views only, so every timing figure that rests on
them is an estimate.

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
starts its stream on its first valid sample after the sample reset. The port budgets in the
interface document are taken against the block's own clock pins. The block balances its
boundary registers internally and needs nothing from the chip tree beyond a clean clock at each
pin.

PLL keep-out
============

The south-east corner of the block is a 40 x 40 um keep-out for the sample-clock PLL, from
(464.414, 0) to (504.414, 40) um in block coordinates (run r18). The block has no cells, rails or routing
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
