Every register clocked in shift mode in flat timing and the B0 preview (run r20)
================================================================================

The shift constraints of every level hold scan_en at 1 on its port. The constant reaches the
test enable (SE) of each clock gate as well as the scan flops, and OpenSTA then passes no clock
edge through the gate. There are 18 gates in each band channel and 5 in the stitcher, and the top
has none. Timed that way, shift mode leaves 1,500 registers of each band channel and 70 of the
stitcher without a clock, 6,070 in the flat design. Their scan inputs drop out of the timing as
unconstrained endpoints, and nothing in the slack figures shows it.

Before this run
---------------

Both scripts already moved the constant from the port to the SE pins of every cell named
``SDF*``, so the figure of 6,070 did not hold for them as committed. It is the count with the
constant left on the port, which the new bad inputs reproduce exactly. The move had two
weaknesses, though:

- It relied on the scan cell's name, and on the first such cell reading 1. If either had failed,
  the constant would have stayed on the port.
- ``scripts/b0_preview`` had no count of unclocked registers, so nothing would have caught it,
  and ``scripts/flat_timing`` had a single count for the whole design.

We timed the flat design in shift mode at SS (r18's top, the partitions' final netlists and
parasitics) with each way of handling scan_en. The worst slack was the same in every case
(setup +5043.69 ps, hold +7.74 ps), because the worst paths are on the top's own registers.

.. list-table::
   :header-rows: 1

   * - scan_en in the shift session
     - unclocked registers
     - registers with an unconstrained data pin
     - other unconstrained endpoints
   * - held at 1 on the port
     - 6,070
     - 6,094
     - 0
   * - moved to the SE pins of ``SDF*`` cells (scripts before r20)
     - 0
     - 0
     - 77 (gate SE pins)
   * - left free
     - 0
     - 22,081 (SE pins)
     - 77 (gate SE pins)
   * - moved to the register pins it reaches (r20)
     - 0
     - 0
     - 77 (gate SE pins)

Leaving scan_en free, as the flow's hold repair does, clocks every register as well. In the top's
shift constraints, however, scan_en has no input delay, so all 22,081 SE pins become unconstrained
endpoints. The functional data inputs are also timed at the shift clock, although shift mode never
captures them. We therefore kept the move and made it exact.

Change
------

- **Exact move.** Both sessions note the constant on every register data pin, release the port,
  and put the constant back on exactly the pins that lost it. In the flat design these are the
  22,081 SE pins of the scan flops, all ``SDFHx1_ASAP7_75t_L``. The gates' test enables stay
  free, and extra constraints (``--extra-sdc``, now in both scripts) are read after the move.
- **Counts per level.** Every session counts, per level, the register clock pins with no clock
  arrival and the registers with a data pin that ``check_setup -unconstrained_endpoints`` lists,
  and fails on any. The levels are the top's own registers and each partition instance in flat
  timing, and the level itself in the B0 preview. In the preview the top's five partition models
  are counted apart, so the top's figure (717) is the same as in flat timing. Other unconstrained
  endpoints are reported but do not fail the check.
- **B0 flat timing.** ``make flat_timing_b0`` times ``build/<level>/b0/final.v`` and
  ``final.spef`` of the three levels with ``constraints/sbc_top.b0.*.sdc``, through the new
  ``--sdc-prefix`` option of ``scripts/flat_timing``.

Results
-------

``make flat_timing`` and ``make b0_preview`` ran on r18's top (the saved ``final.v``,
``final.spef`` and ``final.odb``, because the top was being rebuilt) and the partitions' final
databases, at two threads.

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - unclocked (every mode and corner)
     - unconstrained (every mode and corner)
   * - top's own registers
     - 717
     - 0
     - 0
   * - band channel (each of four)
     - 3,544
     - 0
     - 0
   * - stitcher
     - 7,201
     - 0
     - 0

Every slack, skew and transition figure is the same as in r18's run of both checks. Flat timing
still fails on the hold and window items listed after r18:

::

   FAIL  func FF worst hold slack -3.52 ps, 4 failing endpoints
   FAIL  shift FF worst hold slack -3.52 ps, 15 failing endpoints
   FAIL  func SS boundary registers of clk_sample within 55.4 ps (window 25 ps)
   FLAT TIMING FAIL 6 problem(s)

The B0 preview is complete. In the shift sessions the 77 gate SE pins are unconstrained in flat
timing, where scan_en has no input delay, and constrained in the partitions' own sessions.

Bad inputs
----------

``tests/cases/scan_enable_port_held.sdc`` puts the constant back on the port after the move.

- ``make flat_timing_unclocked_bad`` (shift, SS) failed as it must:

  ::

     FAIL  shift SS register clock pins without a clock arrival: u_band0 1500 of 3544, u_band1 1500 of 3544, u_band2 1500 of 3544, u_band3 1500 of 3544, u_stitcher 70 of 7201
     FAIL  shift SS registers with an unconstrained data pin: u_band0 1504 of 3544, u_band1 1504 of 3544, u_band2 1504 of 3544, u_band3 1504 of 3544, u_stitcher 78 of 7201

- ``make b0_preview_unclocked_bad`` (band channel, shift, FF) failed as it must, with 1,500 of
  3,544 registers unclocked and 1,504 with an unconstrained data pin. The worst A0 hold moved
  from ``nco_frequency[7]`` at +5.03 ps to ``decimated[13]`` at +5.57 ps, which shows how the
  lost registers hide paths.
- ``make flat_timing_bad`` and ``make b0_preview_bad`` still fail as they must (flat skew 208.6 ps
  on the derated band channel, and parasitics on one net).

Open items
----------

- ``make flat_timing_b0`` fails because its six B0 netlists and parasitics are missing. It has
  not yet timed a database.
- The two new bad targets are not in the list of the project's own sign-off checks.
- Any session that reads the shift constraints as they are, with the constant on the port, still
  leaves 1,500 registers of a band channel and 70 of the stitcher without a clock. We did not
  check how the sign-off run's shift mode treats them.
- The route stage of the top lists ``scripts/flat_timing`` and ``scripts/flat_timing.tcl`` among
  its inputs, so this change makes it due again. The functional arrivals that the balance reads
  are unchanged.
- sta reads a script as the session runs, so a script replaced in place during a session can
  break that session. We installed the new scripts by renaming them into place while no session
  was running.
