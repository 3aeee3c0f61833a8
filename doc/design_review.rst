=========================
Hamster-SBC design review
=========================

The review was made on the plan and the requirements before design work began. It took three
readings, one for ordinary operation, one for limits, errors and mode changes and one for the
budgets, and then a second reading that worked further cases through the plan. Every finding
comes with a failing case worked by hand. Nothing was simulated at review time, so each row
names the test or run that covers it. Bench runs are named by their plusarg, and vector sets by
their name. The plan and the interface carry every fix below. Row S6 came later, from the loop
model and the workload run, and row S7 from the bench's calibration restart run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With one update per block and two integrators, ``I[n] = I[n-1] - K D[n-1]`` and
       ``D[n] = D[n-1] + I[n]`` put both roots on the unit circle for 0 < K < 4. A 20 degree
       start-up offset swings by 20 degrees for ever, and one block of extra lag makes
       ``|z|`` = 1.0078, so the swing grows until the integrator saturates.
     - high
     - Proportional-integral loop. The accumulator adds the integrator plus ``KP`` times the
       error, formed one stage ahead. ``KP`` and ``KI`` are registers, chosen in the reference
       model for damping near 0.7.
     - ``test=loop`` with random start phases on bands 1 to 3, a 10 degree step and a slow
       frequency ramp on one band. The error settles and the integrator never reaches its
       limit. Its tracking set first runs the loops closed from random start phases through a
       frequency ramp and compares ``wb_i``, ``wb_q`` and every ``INTEG`` and ``PHASE`` read with
       the model bit for bit.
   * - R2
     - Pairs captured at the band rate before the interpolator. The fixed rotations of
       neighbouring bands differ by a quarter turn a sample, so a common delay D from capture
       to sum leaves them 90 x (D mod 4) degrees apart after lock. The halfband's delay is odd,
       so the bands meet 90 degrees apart (a 3 dB dip), and with D = 2 mod 4 in a null.
     - high
     - Pairs are taken at the summing adder's inputs at 1 GS/s, after the fixed rotation, so
       the target phase is zero whatever the pipeline.
     - ``test=sweep`` with a tone at each crossover into both neighbouring converters, random
       start phases, swept across the crossover. After lock the output amplitude matches the
       model's flatness. The tracking set of ``test=loop`` checks the pairs where they are taken,
       through the bit-exact output and accumulators with the loops closed.
   * - R3
     - With an end-of-block sum, pair 0 of a capture reaches the rotator 255 + 19 = 274 cycles
       later. A rotator behind the alternating clock gate takes two cycles a stage, 22 to 25
       cycles for its five stages.
     - high
     - The loop updates on every fresh pair, the phasor register and the rotator run on the
       ungated clock, and the budget counts ``clk_sample`` cycles (18 to 19 measured, limit 24).
     - ``make loop_latency`` measures every pair, for all three crossovers and both phases of
       the half-rate enable, and fails above 24. The tracking set of ``test=loop`` fixes the
       whole loop timing to the cycle. In the model a phasor taken one or two cycles early or
       late changes over 23,800 of the set's 24,000 outputs.
   * - R4
     - The toggle handshake under a reset of one domain. After an odd number of transfers,
       request, acknowledge and received copy stand at 1. A sample reset alone clears the
       received copy, so the still-high request replays the last transfer, and a replayed
       write-back overwrites a profile. A fabric reset alone toggles the request from registers
       being cleared. A sample reset between acknowledge and its synchronization returns
       cleared data with OKAY.
     - high
     - The toggles are replaced by the four-phase level handshake of S2. A sample reset returns
       the sample side to idle, a pending access ends with ERROR, and the held read data has
       no reset. Not-ready comes from the asynchronous output of the reset synchronizer. Both
       resets last at least 20 ns.
     - ``test=resets`` with a register-bus monitor on every partition, each reset alone at its
       minimum length in every ``clk_fabric`` cycle of a read and of a write, after one and
       after two transfers. Every bus transfer belongs to exactly one AHB transfer, which ended
       with OKAY or was cut by a reset, none runs in reset, read data is exact and ``irq`` stays
       low.
   * - R5
     - A complex tap needs four real products a sample. Two multipliers a tap behind a gate that
       opens every other cycle give two, so ``w = j`` and ``x = 1 + j`` does not give
       ``-1 + j``. Four multipliers a tap would cost about 7,000 cells.
     - medium
     - The multiplier stage runs on the ungated clock with operands alternating each cycle.
       Only holding registers are gated.
     - ``test=datapath`` with single-tap cases against the model, ``w = j`` and ``x = 1 + j``
       among them. The first synthesis cell count is set against the estimate in the runs
       table.
   * - R6
     - Event toggles from 1 GHz into 400 MHz. Two events one cycle apart hold the toggle high
       for 1 ns, which the 2.5 ns fabric clock misses about 60% of the time, so the status bit
       and ``irq`` stay low.
     - medium
     - Replaced by the fix of S1. Each partition sends one alarm level, the OR of its sticky
       status bits, and no toggle crosses.
     - ``test=events`` with bursts of 1 to 4 events one cycle apart at random phase against
       ``clk_fabric``, at least 50 per burst length. Every burst sets its status bit and
       ``irq``.
   * - R7
     - AHB-Lite releases HRESETn on a clock edge and a master may start in the next cycle.
       Behind a release synchronizer the slave is still in reset at the first address phase,
       and the transfer ends OKAY with a dropped write or a zero read.
     - medium
     - ``rst_fabric_n`` is the fabric domain's synchronous reset without a synchronizer, with
       an input budget.
     - ``test=resets`` releases on a ``clk_fabric`` edge, writes in the first address phase
       and reads back. The same to a band register gives ERROR until the sample domain is
       ready.
   * - R8
     - Registers behind a gate that is closed during reset (half-rate path, LMS update) get no
       edge, so deskew pointers, ``band_valid`` and the LMS state keep their power-up values
       and the four-state simulation shows X.
     - medium
     - The clock-gate wrapper forces its enable on while its domain's reset is asserted, the
       half-rate enable is reset, and the minimum reset length covers the reset pipeline with
       margin.
     - ``make reset_sim``, four-state Icarus from an all-X state and unknown SRAM outputs at the
       minimum reset length. ``band_valid``, ``wb_valid``, ``ahb_hreadyout``, ``ahb_hresp`` and
       ``irq`` are known, and the deskew pointer distance equals its register.
   * - R9
     - The clock pin is about 440 um of route from band 0 and 110 um from the stitcher.
       Arrivals of 100, 70, 40, 20 and 0 ps meet the 100 ps skew limit, yet band 0 sits 63 ps
       from the mean of the port registers, and at FF each boundary hop needs about s - 15 ps
       of hold padding. Above about 35 ps of boundary skew the roughly 470 boundary bits exceed
       the top's 6% hold-buffer share.
     - medium
     - Partition port registers, transport registers and top port registers arrive within a
       25 ps window around one latency at SS and FF. The top tree is balanced against the
       partitions' insertion delays.
     - ``make flat_timing`` at RTL freeze reports the arrival at every boundary register and
       the top's hold-buffer area at SS and FF, beside the port skew of the sign-off. The
       window is met in run r31 (20.7 ps at SS and 20.9 ps at FF), in run r35, whose tree
       has a buffer on each long clock leg (20.3 ps at SS and 19.5 ps at FF), and in run r40,
       whose clock nets also carry twice the minimum spacing on M4 to M7 (20.3 ps at SS and
       20.2 ps at FF), with flat setup and hold passing in both modes. Under the B0
       constraints it was 19.9 ps at SS and 23.2 ps at FF on run r31's top (run r33) and
       49.8 ps at SS and 32.1 ps at FF on run r35's (run r37, a miss): the B0 stage routed
       again the nets beside its new cells, and their coupling to the top's clock branches,
       then routed with the default rule, moved without any clock wire changing. With the
       spacing rule it is 24.4 ps at SS and 19.5 ps at FF on run r40's top (run r42, rebuilt
       with the same figures under the corrected shift constraints in run r47, the B0 top
       that is signed off), with flat setup and hold passing. Runs r14, r16 to r18 and r23 left it at 54 to 56 ps at SS: the balance
       after detailed routing could not pad the early groups at band 0
       without taking the long hops to the stitcher below their setup, and those hops spent
       most of their period in runs of repeaters that legalization had stacked in the
       channels (834 ps of the hop from band 0 in 25 repeaters, r23). Run r31 thins those runs
       at placement, which leaves the hops over 300 ps of setup slack at global route, and
       plans the balance over every group at SS and FF at once (``scripts/balance_plan.py``),
       with buffer swaps of 3 to 9 ps besides new padding buffers, in three rounds. The top's
       hold buffers are 2.52% of its cell area in run r40 (3.29% in B0, runs r42 and r47).
   * - R10
     - 3,250 um2 of cells plus 449 um2 of SRAM in a 59 x 118 um core is already 53.1%. Tree,
       repair and hold cells (8 to 24% growth) end the band channel at 57 to 64% and the
       stitcher at 54 to 58%.
     - medium
     - Utilization is measured on the routed A0 database, and each core is sized from the
       measured post-scan area times 1.15 plus its macros. The post-scan counts came out well
       above the estimates, giving 73.98 x 147.96 um, 168.48 x 112.32 um and a die of about
       513.6 x 164.7 um. The growth factor is corrected at RTL freeze.
     - ``make check_floorplan`` on the first band channel and stitcher, beside the sign-off's
       utilization.
   * - R11
     - An x1 driver reaches 100 ps at about 8 fF, and multiplier operand bits carry 9 to 11 fF
       (110 to 135 ps) on up to about 390 nets a band channel. Every hold endpoint left at 0 to
       5 ps fails at 10 ps. That is 600 to 1,000 edits against 750 cells, 3% of 25,000.
     - medium
     - A0 is repaired to a 5 ps hold margin at both corners and a 120 ps transition target and
       signed off on the base limits. The B0 SDC is timed on A0's first routed databases to
       size the ECO before A0 closes.
     - ``make b0_preview`` at first route counts the failing endpoints and nets. The frozen
       check of the B0 sign-off counts moved cells: 1 of 1,095 allowed in the band channel and
       48 of 1,683 in the stitcher (runs r25 and r28), and at the top 100 of 278 on run
       r23's database (run r28), 201 of 190 on the rebuilt top of run r31 (run r32), whose
       drivers carry more wire each: B0's 100 ps took 294 resizes there, and every moved cell
       was a resized driver set aside by its wider master. Run r33 resizes an A0 cell only
       where the wider master fits where it stands, and puts a repeater beside a driver that
       has no room: 0 cells moved, 208 resized and 382 added (162 of them hold buffers), with
       no data pin over 100 ps. The top's A0 still leaves no room beside its hop drivers, so
       B0 meets this row by added cells rather than by the A0 margins that the row asks for.
       On the rebuilt top of run r35 (188 moves allowed) the B0 stage moved no cell either,
       added 723 (427 hold buffers) and resized 266, left no pin over 100 ps and signed off
       (run r37). On run r40's top, with the spacing rule on its clock nets, it moved none
       again, added 431 cells and left no pin over 100 ps (run r42, rebuilt in run r47 under
       the corrected shift constraints, SIGNOFF PASS).
   * - S1
     - The fix of R6 as planned, a sticky pending bit sent by toggle. A fabric reset clears the
       fabric status bit while the pending bit stays set, so the source never toggles again
       and its interrupt is dead until software clears the partition's status without cause.
     - medium
     - Each alarm crosses as a synchronized level. ``IRQ_STATUS`` is that level, its
       synchronizer has no reset, and it falls only when software clears the partition's
       status over the register bus.
     - ``test=events`` with an alarm pending across a fabric reset. ``IRQ_STATUS`` must show it
       after the reset, and ``irq`` must follow when the alarm is enabled again.
   * - S2
     - A tap read keeps the sample side busy for 16 cycles. A fabric reset of 10.5 ns in
       between lets the next access start and complete on the old access's acknowledge, with
       the old data and OKAY.
     - high
     - Four-phase level handshake with a busy level. A new access starts only when the
       synchronized busy and acknowledge read 0. Those synchronizers have no reset, and the
       20 ns minimum fabric reset outlasts the crossing of a started transfer's busy level.
     - ``test=resets`` with a fabric reset at its minimum length in every ``clk_fabric`` cycle
       of a tap read, and an access in the first cycle after release that must return its own
       data.
   * - S3
     - A 256-cycle capture and a 768-cycle read give the loop 256 updates from one old capture.
       It overshoots, or with gains small enough not to, tracks converter drift too slowly.
     - high
     - The overlap buffers run continuously as short circular buffers in 4-cycle frames. Each
       update uses one fresh pair per crossover, written in the frame before.
     - ``test=loop`` lock, step and ramp cases, its tracking set, which checks the ``INTEG``
       and ``PHASE`` steps of every frame against the model, and ``scripts/loop_latency``.
   * - S4
     - With no common signal at a crossover the phase error averages to zero, but the
       integrator keeps its last value and the accumulator adds it at every update. The whole
       upper band drifts in frequency.
     - high
     - Coherence hold. Leaky averages of the product and of its magnitude hold the
       crossover's integrator and accumulator while ``mag(avg_p) * 256 <= COH_THRESH * avg_m``,
       and a held step while ``loop_en`` is 1 sets a sticky status bit. Because equality holds,
       a crossover whose band is exactly zero holds as well.
     - ``test=loop`` with an idle crossover, whose two tones are pulled 24 MHz apart. Its phase
       and integrator stay still and its ``STATUS`` coherence bit is set. In the tracking set
       band 3's tone is off for 5,000 converter samples, and crossover 2 holds for about 900
       frames and crossover 1 for most of the run. Every ``INTEG`` and ``PHASE`` read and the
       coherence bits must match the model. The exactly-zero case follows from the rule and is
       not run on the bench.
   * - S5
     - ``rst_sample_n`` asserted asynchronously into logic with synchronous resets. The tap
       store's address bits clear one edge before its write enable, so a write in flight lands
       on an unrelated slot.
     - high
     - Two further ``clk_sample`` stages assert the reset synchronously too, so every register
       sees it at the same edge. The asynchronous output drives only the not-ready flag.
     - ``scripts/reset_sim``, four-state from an all-X state, and ``test=resets`` with a sample
       reset in every cycle of a ``TAP_DATA`` write and of a ``TAP_SAVE``, the whole tap store
       read back and compared.
   * - S6
     - Each crossover's pair was one output sample a frame, taken at 250 MHz, which equals the
       band spacing. Content at a neighbouring crossover therefore aliased to near zero
       frequency in the detector. In the workload the tone of the neighbouring crossover in the
       shared band dominated crossover 2's detector, and its loop slewed and held at a wrong
       phase, 10.2 dB down at the crossover in ``test=workload``.
     - medium
     - Each pair is the sum of four outputs after a quarter turn per output that puts the
       crossover at zero frequency. The sum has nulls 250 and 500 MHz from the crossover, 44 dB
       or more on a tone within 1.4 MHz of the neighbouring crossover and 27.6 dB on one 9.7 MHz
       from it, and adds 1.5 cycles of group delay. The coherence averages keep full precision
       in 48-bit and 47-bit accumulators. The loop model now steps the built forward latency of
       9 cycles, and at the bench's workload levels every crossover locked on 20 of 20 random
       starts. The plan specifies lock only when, in each half of every pair, the common signal
       exceeds the strongest free tone (content in one band only) by at least 12 dB after the frame
       sum, no free tone lies within 3 MHz of the crossover's common tone and the independent noise
       in each band lies at least 22 dB below the common tone, and not where common tones at
       neighbouring crossovers have offsets within about 3 MHz of each other (up to 4.4 degrees off
       with equal offsets). Inside the condition the loop model at 12 dB and the reference model at
       12 dB at p/q of the frame rate with q from 11 to 22 (run r51) leave fewer than one random
       start in 10,000 more than 1 degree off, by the mean and spread of the end phase. A sweep at
       60, 162 and 200 MHz from the crossover locked every seed from 1.5 dB up. A sweep of the beat
       in 0.1 MHz steps (run r48) left crossover 2 more than 1 degree off at 4.5 dB within 1 MHz of
       p/q with q up to 10 and within 3 MHz of the common tone (up to 10.3 degrees at a half, 14 of
       16 seeds at a sixth, 41.7 MHz) and 1 of 16 seeds 1.16 degrees off at 10 dB at a half. On 64
       to 2,048 seeds a beat (run r49) the end phase leans by 0.3 to 0.7 degree from 186.5 MHz up,
       and at 4.5 dB runs failed from 209.7 to 216.6 MHz (2.1% of 2,048 runs at 216.0 MHz at the
       budget) and 3.0 MHz below the common tone; at 12 dB no run failed, on 512 seeds at the seven
       largest fractions and on 16 at every beat from 3 MHz in 1 MHz steps, with at most 0.58
       degree. On the reference model (run r51) beats within about 15 kHz of p/q with q from 11 to
       22 fail at 4.5 dB, by an amount that depends on the common signal's level and the noise: about
       half of the runs at the elevenths with common tones of 3,000 at the converters, and 72
       of 128 at a twelfth with 20 counts rms of noise. Lock below 12 dB is therefore not
       specified.
       Open limit: outside the condition lock is not specified. The case with common tones at
       1,000 and free tones at 3,000 (-7.1 and -6.6 dB at crossovers 0 and 2), run on 128 seeds
       at the built 9 cycles: crossover 2 held or slipped on 4 and ended more than 1 degree off
       on 25, and crossover 0 ended more than 1 degree off on 31. Holds and slips occur from
       about 6.5 dB below the common signal.
     - ``test=workload``, the capture check of ``test=registers``, the loop report of the
       loop model, the model self-test, which measures the forward latency on the RTL and
       requires lock on 8 seeds at 4.5 dB at both timings, the loop model's sweeps of run r45,
       its beat sweep of run r48 and its tail sweep of run r49, and the reference model's runs beside
       fractions of the frame rate in run r51.
   * - S7
     - A calibration cleared and started again while the stream runs, with ``TRAIN.delay``
       above 0. ``band_lms`` loaded the 0x7FFF seed only into the next-state term of the start
       cycle, and with a reference delay that cycle is a waiting cycle, so the PRBS kept the
       state of the previous run. The new run trained against the wrong symbols and did not
       converge. In the calibration restart run the output left the model at sample 1,657 and
       differed in 2,038 samples. A calibration after a reset hid the fault, because the reset
       loads the seed.
     - high
     - The waiting cycles of a calibration start load the seed as well, so every rise of
       ``cal_en`` reseeds the PRBS. The plan states the reseed for every calibration run and
       gives the cycles of a restart.
     - ``test=calibration`` with the training set. Every band calibrates from sample 0, then
       clears ``cal_en``, writes a longer ``TRAIN.delay`` and sets ``cal_en`` again while the
       stream runs. Every band also sets and clears ``eq_bypass`` while it trains. The output,
       the status and the settled taps must match the model bit for bit, and the restarted
       calibration converges only when the reseed is right.
