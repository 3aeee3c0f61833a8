Top A0 with the clock spacing rule, signed off (run r40)
========================================================

Run r40 puts the clock spacing rule of run r38 and the slew floor of run r39 into the committed
flow (commits ``178703f`` and ``0421974``) and signs off the A0 top that run r39 built with them.
The stage folder of run r39 was copied into the project's build folder: since every stage is
redone when the content of its inputs changes, ``make sbc_top.final`` at commit ``0421974``
reported every stage of the partitions and the top up to date, so the databases are those that
the committed flow builds. Then, at 6 threads, a whole sign-off run of the top (recorded in
``runs/signoff.csv``) and the project's A0 checks that read the top.

Sign-off
--------

``signoff run signoff/sbc_top.toml --record``::

  SIGNOFF PASS sbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r35 (without the rule)
     - r40
   * - setup at SS / TT / FF
     - +192.9 / - / - ps
     - +181.2 / +295.2 / +338.8 ps
   * - hold at FF (SS)
     - +5.30 ps
     - +5.02 ps (+16.6 ps)
   * - worst register clock pin at TT (limit 60 ps)
     - 48.3 ps
     - 51.6 ps (``u_band_transport3.stage1_i[9]``), 0 of 717 over
   * - worst data transition at SS (limit 150 ps)
     - -
     - 142.5 ps (``wire11990/A``)
   * - static drop, VDD / VSS (limit 2%)
     - 0.76%
     - 0.765% / 0.727%, at band 3
   * - top cells placed, cell area
     - 6,280, 992.9 um2
     - 6,341, 1,006.6 um2
   * - wire length
     - 258,048 um
     - 261,434 um
   * - power at TT on the workload
     - 153.4 mW
     - 153.6 mW
   * - equivalence with the synthesized netlist and with the RTL
     - complete
     - complete: 68 outputs, 717 registers (next state, clock, reset), 575 macro inputs

The run's DRC check ran the deck's 258 rules with no violation, and its routing check found no
open, short or rule violation among 6,951 signal nets.

Project checks
--------------

All at commit ``0421974``:

- ``sbc_top.check_layout`` and ``sbc_top.check_floorplan_bad`` (the damaged floorplan fails).
- ``make flat_timing``: FLAT TIMING PASS. Setup +14.15 ps at SS and hold +4.53 ps (func) and
  +3.32 ps (shift) at FF, every register of every level clocked and constrained in both modes;
  the boundary registers arrive within 20.3 ps at SS and 20.2 ps at FF, the transport registers
  within 19.9 and 18.8 ps. ``flat_timing_bad`` and ``flat_timing_unclocked_bad`` fail as they
  must.
- ``make check_cells``: PASS on all three levels; the top's hold buffers are 348 cells, 2.52% of
  its cell area. ``check_cells_bad`` fails as it must.
- ``make b0_preview`` and its bad twin.
- ``make full_gatesim``: FULL GATESIM PASS on the three final netlists; its bad twin fails.
- ``make sbc_top.scan_shift``: SCAN SHIFT PASS, every chain; ``sbc_top.scan_shift_bad`` fails
  on its tied-off chain.

The partitions' checks were not run again here: their databases are those of run r13.
