B0 ECO of the partitions, second version (run r25)
===================================================

Run r19 left the stitcher's B0 open on transition: 57 pins over 100 ps at SS, on the write nets
of the overlap SRAMs, and its third repair round had been run by hand. Run r25 changed the
partitions' B0 stage (``flow/b0_eco.tcl``, ``flow/b0_sram.tcl``, ``flow/b0_route.tcl``) and ran
``make band_channel.b0`` and ``make stitcher.b0`` to the end under make, with their stamps, then
a whole sign-off run of each B0 configuration (``runs/signoff.csv``).

Cause
-----

The write pins of ``u_overlap1.u_macro`` and ``u_overlap2.u_macro`` are on each SRAM's west edge,
in the 6 um channels between the three overlap SRAMs, and their drivers (A0's ``place*``
buffers) stand 40 to 60 um east of the macros. A0 routes these nets up past the macros' north
ends, west above them and down the channel, 109 to 122 um on M4 and M5 (about 2.7 kohm). The
resizer estimates them by their straight line through the macros. In run r19 ``repair_design``
put its buffers at Steiner points in the channel beyond the pin's own SRAM, and each new net
went round a macro again (``wire11483`` at x = 126.4 um drove ``wd_in[20]`` through 8.4 kohm of
wire at 376 ps).

Trials that failed
------------------

Both trials were stopped in their second round, and their code was replaced.

- A repeater for each SRAM input over 80 ps whose driver lay across a macro, placed half a
  channel west of the pin and 1 um beyond the SRAM's north end (104 repeaters), with hard
  placement blockages over the channels during legalization, and the nets the round changed
  routed again (2,034). The mouths filled with the repeaters' pins, and the legs down the
  channels came back on detours round the next macro (``mouth_net11155``, 18 um from repeater to
  pin, routed at 186 um and 5.4 kohm). The feeds to the mouths kept A0's parasitics in the
  resizer, which therefore left them alone. After the round: setup -27.3 ps, 113 pins over
  100 ps.
- The same, with every signal net of the block routed again in round 1 (57,203 nets, as in A0's
  route stage). Setup -14.8 ps, hold -0.28 ps on 3 endpoints, and 106 pins over 100 ps: 71
  mouth inputs at 127 to 157 ps behind BUFx5 drivers 70 to 90 um away, and the channel legs
  still at up to 185 um.

Change
------

- ASAP7's three flavours of a cell share one layout but for their implant layers (the LEF
  macros differ only in the ``RVT``, ``LVT`` and ``SLVT`` obstruction layers). Before the
  resizer runs, the driver of every pin over 90 ps moves to SLVT in place, on the round's
  extracted wires, which stay valid. Such a cell is locked through legalization and its nets
  keep their wires. Registers, clock gates and the frozen tree keep their masters.
- An SRAM input still over 90 ps whose driver lies across a macro has its buffer or inverter
  driver stepped up its own flavour's ladder until the pin reads 80 ps or the ladder ends, so
  that the resizer has no reason to buffer the net and the net keeps its topology.
- Hard placement blockages over every gap of at most 12 um between two SRAMs keep the round's
  new cells out of the channels while it legalizes; they are removed before the check.
- Before a changed net loses its wires, the boxes of its old segments on each layer, and of both
  layers at each via, grown by 1 um, are kept and added to the net's new guides after the
  incremental global route, so the detailed router may take the old path where its tracks are
  free (30,013 guides in the stitcher's round 1).

Band channel
------------

One round. 140 drivers moved to SLVT, ``repair_design`` resized 5 cells and put 291 buffers on
136 nets, and hold repair added 113 buffers over both modes. 638 nets were routed again, none
with a router marker. Final: 404 cells added (113 of them hold buffers), 143 resized, 1 moved of
A0's 36,504, setup +42.7 ps, hold +1.55 ps, no pin over 100 ps. The whole sign-off run of
``signoff/band_channel_b0.toml`` gave SIGNOFF PASS, 29 checks passed. Both proofs were complete: ``equiv`` proved all 67
outputs, all 3,542 registers' next states, clocks and resets and all 111 macro inputs equal to
the synthesized netlist, and ``rtl`` the same against the RTL (3,624 registers), each compared
with ``scan_en`` at 0 and without the four ``scan_out`` outputs, as the run's notes say.

Stitcher
--------

.. list-table::
   :header-rows: 1

   * - round
     - SLVT moves
     - SRAM drivers resized
     - buffers from repair_design
     - hold buffers
     - nets routed again
     - setup at SS (ps)
     - hold at FF (ps)
     - pins over 100 ps
   * - A0 under B0
     -
     -
     -
     -
     -
     - +14.15
     - -1.23 (shift, 4 endpoints)
     - 1,459
   * - 1
     - 397
     - 35
     - 615 on 341 nets, 31 resized
     - 107
     - 1,259
     - +16.64
     - +1.91
     - 5
   * - 2
     - 16
     - 4
     - 27 on 54 nets, 1 resized
     - 9
     - 72
     - +16.26
     - +2.82
     - 2
   * - 3
     - 0
     - 1
     - 1
     - 1
     - 6
     - +16.26
     - +3.03
     - 2

Final: 760 cells added (117 of them hold buffers), 430 resized, 48 moved of A0's 56,100 (0.09%,
goal at most 1,683). The two pins left are ``u_overlap1.u_macro/wd_in[18]`` at 102.4 ps and
``wd_in[16]`` at 101.4 ps, each behind a BUFx24 in SLVT 78 to 84 um east of its pin, the end of
the ladder: their slew is the wire's. A repeater on such a net would have to stand north of the
macros on the routed path, and the stage has none yet. The stitcher's B0 therefore stays open
on these two pins (``signoff/pending``).
