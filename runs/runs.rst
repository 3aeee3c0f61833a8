Runs
====

Every run that decided something, in order. Setup is the worst slack at SS and hold the worst at FF, both with 5% OCV and the specification's uncertainty; placement figures use ideal clocks. Area is standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - band channel, stitcher, top
     - trial synthesis
     -
     -
     -
     -
     -
     - 3,440 (3 taps)
     - :doc:`r01_trial_synthesis`
   * - r02
     - band channel
     - place
     - +46.3
     - 0
     - -10.1
     - 0
     -
     - 4,557
     - :doc:`r02_first_placement`
   * - r02
     - stitcher
     - place
     - -37.9
     - -1,004
     - -0.4
     - 0
     -
     - 6,535
     - :doc:`r02_first_placement`
   * - r02
     - top (stand-in views)
     - place
     - -104.8
     - -4,683
     - +9.8
     -
     -
     - 817
     - :doc:`r02_first_placement`
   * - r03
     - band channel
     - GDS, sign-off timing, layout and decks
     - +51.2
     - 0
     - +4.6
     - 0
     - 0
     - 4,680
     - :doc:`r03_band_first_route`
   * - r04
     - stitcher (side build)
     - GDS
     - +36.4
     - 0
     - +3.2
     - 0
     - 0
     - 6,696
     - :doc:`r04_stitcher_side_route`
   * - r05
     - top bench, loop model
     - test=workload
     -
     -
     -
     -
     -
     -
     - :doc:`r05_workload_loop`
   * - r06
     - band channel
     - place, CI gate
     - +46.3
     - 0
     - -10.1
     - 0
     -
     - 4,557
     - :doc:`r06_ci_gate`
   * - r07
     - band channel
     - GDS, views, whole sign-off run
     - +67.4
     - 0
     - +5.1
     - 0
     - 0
     - 4,667
     - :doc:`r07_partitions_rebuilt`
   * - r07
     - stitcher
     - GDS, views
     - +25.7
     - 0
     - +4.1
     - 0
     - 0
     - 7,526
     - :doc:`r07_partitions_rebuilt`
   * - r08
     - band channel
     - GDS, views, SIGNOFF PASS
     - +57.8
     - 0
     - +5.1
     - 0
     - 0
     - 4,688
     - :doc:`r08_band_signoff_pass`
   * - r08
     - stitcher
     - GDS, views, SIGNOFF OPEN (mutants)
     - +8.9
     - 0
     - +5.1
     - 0
     - 0
     - 7,493
     - :doc:`r08_band_signoff_pass`
   * - r09
     - top
     - clock tree (real partition views)
     - -179.6
     - -609
     - +5.0
     - 0 (earlier global route)
     -
     - 1,128
     - :doc:`r09_top_clock_tree`
   * - r10
     - top
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - -2.6
     - -7.6
     - +5.0
     - 0
     - 4
     - 1,416
     - :doc:`r10_top_route`
   * - r11
     - band channel
     - GDS, views, SIGNOFF PASS (frozen RTL)
     - +50.3
     - 0
     - +4.5
     - 0
     - 0
     - 4,701
     - :doc:`r11_rtl_freeze`
   * - r12
     - band channel, stitcher
     - GDS, views, SIGNOFF PASS
     - +42.6, +14.1
     - 0
     - +5.0, +4.0
     - 0
     - 0
     - 4,701, 7,485
     - :doc:`r12_top_on_frozen_partitions`
   * - r12
     - top
     - GDS, whole sign-off run
     - -71.1
     - -491
     - +4.6
     - 0
     - 0
     - 1,435
     - :doc:`r12_top_on_frozen_partitions`
   * - r13
     - band channel, stitcher
     - clean checkout, make signoff, SIGNOFF PASS
     - +42.6, +14.1
     - 0
     - +5.0, +4.0
     - 0
     - 0
     - 4,701, 7,485
     - :doc:`r13_clean_make_signoff`
   * - r13
     - top
     - clean checkout, make signoff, SIGNOFF FAIL
     - -97.2
     - -602
     - +5.1
     - 0
     - 0
     - 1,429
     - :doc:`r13_clean_make_signoff`
   * - r14
     - top
     - GDS, routed ECO, whole sign-off run (SIGNOFF OPEN)
     - +4.3
     - 0
     - -0.08
     - 0
     - 1
     - 1,436
     - :doc:`r14_top_tree_and_slew`
   * - r15
     - top
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - +17.6
     - 0
     - +5.1
     - 0
     - 0
     - 1,450
     - :doc:`r15_top_port_reference_and_edges`
   * - r16
     - top
     - GDS, boundary balance, whole sign-off run (SIGNOFF FAIL)
     - +0.5
     - 0
     - +5.3
     - 0
     - 0
     - 1,450
     - :doc:`r16_top_boundary_balance`
   * - r17
     - top
     - GDS, boundary balance with the pads ahead of the group drivers (no sign-off run)
     - -3.9
     - -3.9
     - +5.0
     - 0
     - 0
     - 1,448
     - :doc:`r16_top_boundary_balance`
   * - r18
     - top
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +2.9
     - 0
     - +5.3
     - 0
     - 0
     - 1,446
     - :doc:`r16_top_boundary_balance`
   * - r21
     - loop model, stitcher RTL
     - forward latency on the RTL, free-tone sweep, lock condition
     -
     -
     -
     -
     -
     -
     - :doc:`r21_loop_lock_free_tones`
   * - r20
     - flat (top and every partition)
     - flat timing and B0 preview with every register clocked in shift mode
     - +2.9
     - 0
     - -3.5
     -
     -
     -
     - :doc:`r20_shift_timing`
   * - r22
     - band channel, stitcher, top
     - hand-off views (``make handoff``) of A0 at every level and of the partitions' B0
     -
     -
     -
     -
     -
     -
     - :doc:`../doc/integration`
   * - r23
     - top
     - rebuilt from the floorplan with the flat hold stage, to GDS, whole sign-off run (SIGNOFF PASS)
     - +23.3
     - 0
     - +5.1
     - 0
     - 0
     - 1,338.8
     - :doc:`r23_top_rebuild_flat_hold`
   * - r19
     - band channel
     - B0 ECO on A0's routed database, whole B0 sign-off (all but record pass)
     - +42.8
     - 0
     - +1.6
     -
     - 0
     - 4,769
     - :doc:`r19_b0_partitions`
   * - r19
     - stitcher
     - B0 ECO on A0's routed database, whole B0 sign-off (57 pins over 100 ps)
     - +3.1
     - 0
     - +3.1
     -
     - 0
     - 7,616
     - :doc:`r19_b0_partitions`
   * - r24
     - top
     - B0 ECO on r23, flat hold and finish run by hand; whole sign-off run started at the session's end
     - +23.7
     - 0
     - +5.2
     - 0
     - 
     - 1,367.8
     - :doc:`r24_top_b0`
   * - r25
     - band channel
     - B0 ECO again with SLVT moves in place, SRAM channel blockages and old-route guides, whole B0 sign-off (SIGNOFF PASS)
     - +42.7
     - 0
     - +1.6
     -
     - 0
     - 4,742
     - :doc:`r25_b0_partitions_rerun`
   * - r25
     - stitcher
     - the same, three rounds under make, whole B0 sign-off (SIGNOFF OPEN, 2 pins over 100 ps)
     - +16.3
     - 0
     - +3.0
     -
     - 0
     - 7,557
     - :doc:`r25_b0_partitions_rerun`
   * - r26
     - top
     - B0 ECO again with slew rounds, under make to GDS, whole B0 sign-off (SIGNOFF OPEN, 7 pins over 100 ps)
     - +31.2
     - 0
     - +5.1
     - 0
     - 0
     - 1,362.0
     - :doc:`r26_top_b0_slew_rounds`
   * - r27
     - band channel, stitcher, top
     - ``signoff run --release`` on A0 of every level and B0 of the band channel (SIGNOFF PASS each)
     -
     -
     -
     -
     -
     -
     - :doc:`r27_release_bars`
   * - r28
     - stitcher
     - B0 ECO again with SRAM repeaters from round 2, three rounds under make, whole B0 sign-off (SIGNOFF PASS)
     - +16.3
     - 0
     - +2.5
     -
     - 0
     - 7,558
     - :doc:`r28_b0_sram_repeaters_and_hops`
   * - r28
     - top
     - B0 ECO again with hops on M6 and M7, under make to GDS, whole B0 sign-off (SIGNOFF OPEN on one frozen clock pin, a tool item)
     - +32.1
     - 0
     - +5.1
     - 0
     - 0
     - 1,361.3
     - :doc:`r28_b0_sram_repeaters_and_hops`
   * - r29
     - band channel, stitcher, top
     - release run from a fresh clone: A0 and B0 rebuilt identical, project checks, ``signoff run --release`` of all six configurations (five SIGNOFF PASS, the top's B0 held by its tool item)
     -
     -
     -
     -
     -
     -
     - :doc:`r29_release_run`
   * - r30
     - band channel, stitcher, top
     - release 1.0: ``make signoff`` in run r29's clone (every stage up to date), project checks with the full-netlist simulation, ``signoff run --release`` of all six configurations (five SIGNOFF PASS, the top's B0 held by its tool item); sby's jobserver stall found and mended
     -
     -
     -
     -
     -
     -
     - :doc:`r30_release_1_0`
   * - r31
     - top
     - fourth attempt at the boundary window: repeater runs thinned at placement, balance planned over every group at both corners in three rounds, under make to GDS, whole sign-off run (SIGNOFF PASS); flat timing passes with the window at 20.7 ps SS and 20.9 ps FF
     - +155.9
     - 0
     - +5.0
     - 0
     - 0
     - 1,001.8
     - :doc:`r31_top_repeater_runs_and_planned_balance`
   * - r32
     - top
     - B0 ECO on r31 under make to GDS, whole B0 sign-off (SIGNOFF FAIL: 201 cells moved of 190, five data pins 0.0 to 0.6 ps over 100 ps); flat timing under B0 passes with the window at 18.4 ps SS and 22.0 ps FF
     - +172.0
     - 0
     - +5.1
     -
     - 0
     - 1,039.2
     - :doc:`r32_top_b0_on_r31`
   * - r33
     - top
     - B0 ECO on r31 with resizing in place under make to GDS, whole B0 sign-off (SIGNOFF OPEN on the tool item alone: 0 cells moved of 190, no data pin over 100 ps, worst 97.0 ps); flat timing under B0 passes with the window at 19.9 ps SS and 23.2 ps FF
     - +162.9
     - 0
     - +4.9
     -
     - 0
     - 1,073.6
     - :doc:`r33_top_b0_in_place`
   * - r34
     - all levels, A0 and B0
     - release 1.1 from a fresh clone with every stage up to date: the project's checks for A0 and B0 pass, and release sign-off runs give SIGNOFF PASS on A0 of every level and on B0 of the band channel and the stitcher; B0 of the top fails on the tool item alone
     - +155.9 (top A0), +162.9 (top B0)
     - 0
     - +5.0, +4.9
     -
     - 0
     -
     - :doc:`r34_release_1_1`
   * - r35
     - top
     - rebuilt from the grid with a buffer on every clock leg over 70 ps and the band channels' grid halo at 0.5 um on their north edge, under make to GDS, whole sign-off (SIGNOFF PASS); worst clock pin under the B0 constraints 85.2 ps; flat timing passes with the window at 20.3 ps SS and 19.5 ps FF. The first build without the halo change failed sign-off's IR check at 2.9%
     - +192.9
     - 0
     - +5.3
     -
     - 0
     - 992.9
     - :doc:`r35_top_clock_legs`
   * - r36
     - top
     - B0 ECO on r35 under make, three attempts: the flow of r33 stopped in its functional pass with DRT-1231 and then DRT-0206; with the neighbours of changed cells routed again in every pass the slew rounds left 39 pins over 100 ps; with them in the functional pass only, every pass routed clean and left no pin over 100 ps (clock pins at most 76.4 ps), and the flat hold stage then stopped on the reset synchronizer's removal points of mode shift. No B0 sign-off run
     - +172.9
     - 0
     - +5.1
     -
     - 0
     -
     - :doc:`r36_top_b0_on_r35`
   * - r37
     - top
     - B0 ECO on r35 under make to GDS (the flat hold stage defers the reset synchronizer's removal points to a repair with the shift constraints), whole B0 sign-off: SIGNOFF PASS, 30 checks, 0 cells moved of 188, clock pins at most 76.4 ps and data pins at most 97.3 ps; flat timing under B0 passes setup and hold but misses the boundary window at 49.8 ps SS and 32.1 ps FF, from coupling of re-routed signal wires to the top's clock branches
     - +172.8
     - 0
     - +5.15
     -
     - 0
     - 1,105.1
     - :doc:`r37_top_b0_signed_off`
   * - r38
     - top
     - trial: the top's clock nets routed with twice the minimum spacing on M4 to M7, from the global route: A0 flat timing passes with the window at 20.8 ps SS and 20.1 ps FF, but A0 sign-off fails its clock slew check (5 pins at 66.6 ps against 60 ps at TT behind a BUFx3 padding buffer); B0 on it brings the window to 25.8 ps SS and 19.8 ps FF and leaves one data pin at 104 ps; a B0 that leaves the neighbours beside clock branches in place stopped on DRT-1231. Taken back out of the flow
     - +176.1
     - 0
     - +5.6
     - 0
     - 0
     - 1,006.0
     - :doc:`r38_top_clock_spacing_trial`
   * - r39
     - top
     - trial on the branch clock-spacing: the spacing rule of r38 and a slew floor on the padding buffers (75 ps at SS on the pins they drive), from the tree stage: flat timing passes with the window at 20.3 ps SS and 20.2 ps FF, sign-off's clocks check passes (worst clock pin 51.6 ps at TT); no whole sign-off run, no B0 stage
     - +181.2
     - 0
     - +5.0
     - 0
     -
     - 1,006.6
     - :doc:`r39_top_clock_slew_floor_trial`
   * - r40
     - top
     - the spacing rule and slew floor of r39 in the committed flow; r39's databases are up to date under make; whole A0 sign-off: SIGNOFF PASS, 29 checks (worst clock pin 51.6 ps at TT, static drop 0.765%); flat timing passes with the window at 20.3 ps SS and 20.2 ps FF; the A0 checks that read the top pass, the top's scan shift among them
     - +181.2
     - 0
     - +5.02
     - 0
     - 0
     - 1,006.6
     - :doc:`r40_top_clock_spacing_signed_off`
   * - r41
     - top
     - B0 ECO on r40 under make, twice: the first left three data pins at 102 to 109 ps behind two band channel outputs (flat timing under B0 passed, window 24.2 ps SS, 19.5 ps FF); with a channel repeater beside a partition output, the second left no pin over 100 ps, passes flat timing under B0 with the window at 23.6 ps SS and 19.9 ps FF and the B0 checks, but its whole B0 sign-off fails on one M5 spacing marker between a top net and the stitcher's abstract (SIGNOFF FAIL, 29 checks passed); a trial mending stage did not remove it
     - +203.3
     - 0
     - +5.37
     - 0
     - 1
     - 1,093.0
     - :doc:`r41_top_b0_clock_spacing`
   * - r42
     - top
     - B0 ECO on r40 under make with the partition-output repeaters of r41 kept to the slew rounds: the functional pass is r41's first attempt to the figure (no router marker), round 3 leaves no pin over 100 ps; flat timing under B0 passes with the window at 24.4 ps SS and 19.5 ps FF; the B0 checks pass; whole B0 sign-off: SIGNOFF PASS, 30 checks (431 cells added, 0 moved, worst transition 96.8 ps)
     - +206.8
     - 0
     - +5.22
     - 0
     - 0
     - 1,094.0
     - :doc:`r42_top_b0_signed_off`
   * - r43
     - all levels, A0 and B0
     - release 1.2 from a fresh clone at commit 7709291 with every stage up to date (the stage folders of r13, r25, r28, r40 and r42): the project's checks for A0 and B0 pass, and release sign-off runs give SIGNOFF PASS on all six configurations
     - +181.2 (top A0), +206.8 (top B0)
     - 0
     - +5.02, +5.22
     -
     - 0
     -
     - :doc:`r43_release_1_2`
   * - r44
     - all levels, A0 and B0
     - release 1.3 from a fresh clone at commit 4cc23d2 with an empty build folder: the committed flow rebuilds every level and revision byte for byte to the databases of r13, r25, r28, r40 and r42 (GDS apart from its dates); the project's checks for A0 and B0 pass, and release sign-off runs give SIGNOFF PASS on all six configurations
     - +181.2 (top A0), +206.8 (top B0)
     - 0
     - +5.02, +5.22
     -
     - 0
     -
     - :doc:`r44_release_1_3`
   * - r45
     - stitcher loop, loop model
     - the loop figures of the plan, the loop design and review row S6 over many seeds: common tones at neighbouring crossovers with equal offsets leave crossover 2 4.4 degrees off; a free tone whose beat is a simple fraction of the frame rate leaves it up to 9.3 degrees off at 5 dB, and every beat locks from 10 dB, so the lock condition asks 12 dB (4.5 dB away from those beats); lock from reset within 3,432 cycles as built and 3,572 at the budget; holds and slips from about 6.5 dB below the common signal; common noise 1.4 to 4.8 degrees rms; coherence hold about 48,000 cycles after the common signal goes
     -
     -
     -
     -
     -
     -
     - :doc:`r45_loop_figures`
   * - r46
     - all levels, A0 and B0 of the partitions, A0 of the top
     - shift constraints corrected at commit 12b9370 (scan_en's constant on the scan flops' SE pins, the clock gates' SE pins free), rebuilt from an empty build folder: the partitions' A0 and B0 and the top's A0 come out with the figures of r13, r25, r28 and r40; flat timing passes with every register clocked and constrained in both modes; whole sign-off runs give SIGNOFF PASS on band_channel, band_channel_b0, stitcher, stitcher_b0 and sbc_top; the top's B0 was not rebuilt
     - +181.2 (top A0)
     - 0
     - +5.02 (top A0)
     -
     - 0
     -
     - :doc:`r46_shift_constraints_signed_off`
   * - r47
     - top, B0
     - B0 ECO under make on r46's A0 top and partitions' B0, under the corrected shift constraints (commit c33122a, flow of 12b9370): every pass gives r42's figures and the layout picture is r42's byte for byte; flat timing under B0 passes with every register clocked and constrained in both modes (window 24.4 ps SS, 19.5 ps FF); the B0 checks pass; whole B0 sign-off: SIGNOFF PASS, 29 checks (lock checked in the checkout), with r42's figures (431 cells added, 0 moved, worst transition 96.8 ps)
     - +206.8
     - 0
     - +5.22
     - 0
     - 0
     - 1,094.0
     - :doc:`r47_top_b0_shift_constraints`
   * - r48
     - stitcher loop, loop model
     - fine beat sweep of one free tone in band 3 against crossover 2's common tone, 71,816 runs: at 4.5 dB crossover 2 fails only within 0.8 MHz of p/q of the frame rate with q up to 10 as built (1.2 MHz below a half at the budget), up to 10.3 degrees off at a half and on 14 of 16 seeds at a sixth; at 10 dB a half leaves 1 of 16 seeds 1.16 degrees off; at 12 dB every seed locks from 3 MHz beside the common tone; a free tone within 3 MHz of the common tone moves the phase by up to the arcsine of the ratio; the lock condition restated from it (1.5 MHz of a half, 1 MHz of any other p/q with q up to 10, no free tone within 3 MHz of the common tone)
     -
     -
     -
     -
     -
     -
     - :doc:`r48_beat_sweep`
   * - r49
     - stitcher loop, loop model
     - tail sweep of one free tone in band 3 against crossover 2's common tone, 81,152 runs on up to 2,048 seeds a beat: the end phase spreads normally over random starts (3 and 43 runs off of 2,048 where a normal spread gives 3.2 and 45.3); from 186.5 MHz up it leans by 0.3 to 0.7 degree and at 4.5 dB runs fail beside six sevenths outside the regions that 16 seeds showed (up to 2.1% at 216.0 MHz at the budget), and 3.0 MHz below the common tone; the lock condition restated so that fewer than one run in 10,000 fails inside it (4.5 dB only below 186.5 MHz and 4 MHz or more from the common tone)
     -
     -
     -
     -
     -
     -
     - :doc:`r49_tail_sweep`
   * - r50
     - bench, reference model
     - vector set retune in ``test=loop``: ``PHASE`` k written four times a crossover while the loops run, with four ``DESKEW`` writes to band 0, against the model's streams over latencies 0 to 17; the RTL matches at latency 6 in all 4,000 samples, a copy with the stitcher's register block taking a held ``reg_valid`` again in every cycle fails (2,916 samples differ), and moving the writes by one or two cycles in the model changes 2,756 to 3,512 samples; run on the RTL only
     -
     -
     -
     -
     -
     -
     - :doc:`r50_phase_writes_in_traffic`
   * - r51
     - stitcher loop, reference model
     - beats of one free tone at converter 3 near p/q of the frame rate with q from 11 to 22, on the reference model from converter streams, 139,456 runs and 6,272 of the loop model: at 4.5 dB beats within about 15 kHz of every p/q with q from 11 to 13 fail with common tones drawn from 1,600 to 2,400 at the converters (88 of 2,176 runs at the fraction), and at fixed levels and lower noise fractions with q up to 22 fail, up to a third of the runs at the elevenths; the loop model agrees at its own levels; at 12 dB no run failed and the share stays under 0.4 in 10,000 down to noise 22 dB below the common tone; the lock condition restated: lock specified at 12 dB only, with noise 22 dB or more below the common tone
     -
     -
     -
     -
     -
     -
     - :doc:`r51_fraction_regions`
