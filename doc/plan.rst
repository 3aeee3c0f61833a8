================
Hamster-SBC plan
================

Hamster-SBC is the subband combiner of a direct-RF receiver. Four 14-bit converters at
1.0 GS/s each digitize one subband behind its own analog filter. The subbands are 250 MHz
apart and cover about 850 MHz in all. The block mixes each band to baseband, decimates it by
two, trims, delays and equalizes it and turns its phase. It then interpolates every band back to
1.0 GS/s, shifts it to its place in the spectrum and sums the four into one complex 16-bit sample
per cycle. A phase-matching loop compares neighbouring bands at each crossover and steers the
band rotators so that the bands add in phase where they overlap.

We build it in ASAP7 as three levels. The band channel is hardened once and placed four times,
so it takes no instance parameter and every difference between bands is a register.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - cells after synthesis
     - cells, routed
     - outline
     - routing
   * - band channel
     - ``band_channel``
     - ``u_band0`` to ``u_band3``
     - 25,000
     - 35,104
     - 36,504
     - 71.28 x 142.56 um, height twice the width, 53.6% utilization
     - M1 to M5
   * - stitcher
     - ``stitcher``
     - ``u_stitcher``
     - 19,000
     - 53,158
     - 56,100
     - 170.1 x 113.4 um, width 1.5 times the height, 51.8% utilization
     - M1 to M5
   * - top
     - ``sbc_top``
     -
     - 9,000 of its own
     - 2,044 of its own
     - 6,280 of its own
     - 504.414 x 165.78 um, channels of at most 12 um
     - M1 to M7

Cell counts are standard cells without taps, fill, decap and macros. The partitions' figures are
measured on the final databases of run r13 and the top's on that of run r35. No logic was
padded or cut to move a count toward its estimate.

- The band channel's trial synthesis gave 27,436 cells (run r01). The flow maps for delay, which
  gave 34,804 at the first placement, and the RTL changes up to the freeze added 300 more.
- The stitcher's estimate left out most of its crossover filters and its correlator with the
  coherence averages, about 12,000 and 12,800 cells in the trial synthesis (run r01). Delay
  mapping, the pipelining for 1.0 GHz and the frame-summed pairs brought it to 53,158.
- The top synthesizes to far fewer cells than its estimate, 2,044 with 717 registers, because
  the registers live in the partitions. The routed top has
  6,280 cells (run r35). Of these 3,570 are buffers, mostly repeaters and drivers of the long
  nets over the partitions, 373 are clock-tree cells and 354 are hold buffers. Run r23's top had
  9,284, 6,579 of them buffers, before the runs of repeaters that legalization stacks in the
  channels were thinned at placement (run r31).
- Routing adds the clock trees, repair buffers and hold buffers to the partitions, 1,400 cells
  in the band channel (820 hold buffers) and 2,942 in the stitcher (719 hold buffers).

``band_channel`` has one parameter, ``EQ_TAPS``, the number of complex equalizer taps. It is 3
and is never overridden at the instance. We chose it by trial synthesis of the band channel,
taking the count nearest the 25,000-cell estimate.

.. list-table::
   :header-rows: 1

   * - ``EQ_TAPS``
     - 3
     - 4
     - 5
     - 6
   * - cells in the trial synthesis
     - 27,436
     - 31,673
     - 35,628
     - 39,695

The flow's own synthesis maps for delay and gave 34,804 cells at three taps at the first
placement. Ports, registers and their behaviour are specified in the Hamster-SBC interface
document.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - logic
   * - ``clk_sample``
     - 1.0 ns
     - converter clock through the PLL
     - all datapath logic, register bus, sample side of the crossing
   * - ``clk_fabric``
     - 2.5 ns
     - fabric, asynchronous to ``clk_sample``
     - AHB-Lite slave, fabric registers
   * - scan shift
     - 10 ns
     - tester, on both clock pins
     - mode ``shift`` only

- Mode ``func`` has ``scan_en`` = 0 and ``test_mode`` = 0. Mode ``shift`` has both at 1.
  Each level has one SDC per mode, in ps and fF. The shift SDCs hold ``scan_en`` at 1 on the
  scan flops' ``SE`` pins, not on the port, because a clock gate whose ``SE`` pin is constant
  passes no clock in the timer; so every register is clocked and constrained in both modes.
- There are no divided clocks. After decimation a complex sample arrives every other cycle.
  The multipliers of the equalizer and the rotator, and the phasor input registers, run on the
  ungated ``clk_sample`` with operands that alternate each cycle.
- Clock gates (``sbc_clock_gate`` over ``ICGx1_ASAP7_75t_L``, ``SE`` = ``scan_en``) are used
  only for registers that hold a half-rate sample for two cycles and for rarely written state
  (configuration registers, LMS taps outside calibration). The gate is forced open while its
  domain's reset is asserted, so every register behind it sees the synchronous reset.
- Every crossing goes through ``sbc_sync2`` or is held data qualified by a synchronized level.
  Each ``sbc_sync2`` bit carries one independent level, never a bit of a bus value.
- Scan is full, with four chains in each partition and one per clock in the top. The chain map
  is in the interface document.

Resets
======

Sample reset
------------

``rst_sample_n`` is asserted asynchronously. ``sbc_reset_sync`` passes it through two
asynchronous-assert stages and then two plain ``clk_sample`` stages, so the reset that reaches
the logic is asserted and released on clock edges. This keeps an SRAM's address, chip enable
and write enable from changing at different edges when the reset arrives. The output of the
first two stages (``rst_async_n``) drives only the not-ready flag toward the fabric. Each
partition registers the synchronized reset once at its pin, so partition registers see it one
cycle after the top's. In ``test_mode`` the pin bypasses the synchronizer. The first two stages
are the only asynchronous-reset flops in the design and are left out of scan.

Every other register uses a synchronous reset, because ASAP7 scan flops have no asynchronous
reset. Valid and control registers are reset. Wide datapath registers that the pipeline
overwrites may go without reset as long as the four-state simulation shows no unknown control
output.

Fabric reset
------------

``rst_fabric_n`` is the AHB-Lite HRESETn. It is released synchronously to ``clk_fabric`` and
used directly as the fabric domain's synchronous reset, without a synchronizer, so that a
transfer in the first cycle after release is accepted. The synchronizers that bring the sample
side's busy, acknowledge, ready and alarm levels into the fabric domain have no reset. They show
the true levels from the first cycle after a fabric reset.

Minimum lengths
---------------

Both resets must stay low for at least 20 ns, which is 20 ``clk_sample`` and 8 ``clk_fabric``
cycles. They may be low together. The derived needs are shorter, and 20 ns covers both with
margin.

- The sample reset needs about 7 ns at the pin. The longest clear in the sample domain is the
  stitcher's interpolator history, which has no reset and needs 10 reset cycles, and the
  synchronizer's release stages lengthen the reset inside the block. A request left
  high by the fabric never starts a stale transfer, because the fabric drops ``req`` within
  9.5 ns of the reset's start and the sample side's request synchronizer stays in reset for two
  cycles after the sample reset ends.
- The fabric reset needs about 3 ``clk_fabric`` cycles. ``req`` reaches the sample side within
  2 ns and busy comes back within 5 ns, so after the reset the fabric sees busy or acknowledge
  high until a started transfer has closed, and that transfer can never complete a new access.

Reset of one domain alone
-------------------------

- A sample reset alone returns every sample register to its reset value (working taps to
  identity, status bits clear, pipelines empty, ``wb_valid`` low) and the sample side of the
  crossing to idle, and every band channel waits again for its first valid sample. SRAM
  contents are kept. A register-bus transfer that the reset cuts ends with ERROR on the AHB, and
  a tap-store write of that transfer may already have landed, leaving each slot either old or
  new. The fabric answers every partition access with ERROR until ready returns. Fabric
  registers keep their values.
- A fabric reset alone clears the fabric registers, drops ``req`` and leaves the AHB outputs
  idle. A register-bus transfer that the sample side had already started completes on the
  register bus, so a write reaches its register, but no AHB response is given for it. The
  datapath, the partition registers and their alarm levels are untouched, so ``IRQ_STATUS``
  shows the partitions' true levels right after the reset.

Data flow
=========

- Each converter feeds its band channel one real 14-bit sample a cycle from the south.
- The band channel trims the sample, mixes it to baseband with its NCO, decimates by two and
  delays it in the deskew buffer. The equalizer and the rotator then give one complex 16-bit
  band sample every other cycle at its north edge.
- The top carries the four band buses east to the stitcher through two register stages each.
- The stitcher filters each band with its crossover filter, interpolates it by two, shifts it by
  a fixed rotation and sums the four bands into ``wb_i``, ``wb_q`` at 1 GS/s.
- The summing adder's input pairs at the three crossovers feed the phase-matching loop. Its
  phasors return to the band rotators through two top register stages each.
- The AHB-Lite slave on ``clk_fabric`` reaches the partitions through the clock crossing and
  the sample-domain register bus.

``wb_valid`` rises with ``wb[0]`` in cycle 48, cycle 0 being the one in which ``x[0]`` is at the
``adcK_data`` pins.

Band channel
============

Cycle ``n`` is the cycle in which converter sample ``x[n]`` is at the ``adc_data`` pin, and band
sample ``m`` counts decimator outputs from 0. The last column gives the cycle in which a unit's
result is in its output register. From the decimator on, I and Q take two consecutive cycles.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - rate
     - output in cycle
   * - input registers
     - ``adc_data``, ``adc_valid`` through two register stages, a missing sample enters as zero
       and is counted
     - 1 GS/s
     -
   * - trim
     - offset and gain, saturating to 16 bits
     - 1 GS/s
     - ``t[n]`` in n + 6
   * - NCO mixer
     - 32-bit phase accumulator, quarter-wave table, two real products
     - 1 GS/s
     - ``mi[n]``, ``mq[n]`` in n + 8
   * - halfband decimator
     - 23 taps, constant coefficients, I and Q
     - 1 GS/s in, 500 MS/s out
     - ``y[m]`` in 2m + 15 and 2m + 16
   * - deskew buffer
     - delay of 0 to 255 complex samples in the 128x64 SRAM
     - 500 MS/s
     - ``z[m]`` in 2m + 22 and 2m + 23
   * - equalizer
     - ``EQ_TAPS`` complex taps, sign-error LMS during calibration
     - 500 MS/s
     - ``e[m]`` in 2m + 29 and 2m + 30
   * - tap store
     - 64x28 SRAM, eight profiles of eight slots
     - on register access
     -
   * - rotator
     - complex product with the phasor from the stitcher
     - 500 MS/s
     - band sample ``m`` at ``band_i``, ``band_q`` in 2m + 35 and 2m + 36

A band sample therefore leaves the partition 34 cycles after ``x[2m + 1]``, its last input.
``band_valid`` is high in cycle 2m + 35 only.

Stream start
------------

The datapath waits for the first cycle in which ``adc_valid`` is 1 at the pin while the
partition's registered ``rst_n`` is high. That sample is ``x[0]``. The start flag takes
``adc_valid`` through one gate ahead of its pin register.

- Before the start no sample is counted as missing, the NCO accumulator holds 0 or the value
  written to ``NCO_PHASE``, and all datapath timing restarts from the start.
- The registers, the tap store and the register bus work before the start, so configuration
  written then is in force from sample 0.
- A sample reset returns the channel to waiting for its first valid sample.
- The four converters must start in the same cycle for the four band buses to coincide. The
  stitcher flags a mismatch in ``STATUS[7]``.

Arithmetic
----------

All arithmetic is two's complement and bit exact. ``floor`` is an arithmetic shift right,
``sat16`` clamps to [-32768, 32767] and ``sat24`` to [-2^23, 2^23 - 1].

1. Input. ``x[n] = adc_valid ? adc_data : 0`` (14-bit signed). From the start on, every cycle
   with ``adc_valid`` low counts as a missing sample.
2. Trim. ``s = x + OFFSET`` (15 bits) and ``t = sat16(floor(s * GAIN / 2^12))``, with ``GAIN``
   unsigned Q4.12.
3. NCO and mixer. ``ph[0]`` is 0, or the ``NCO_PHASE`` value written before the start, and
   ``ph[n+1] = ph[n] + NCO_FREQ mod 2^32``. The table angle is ``a = ph[n][31:22]``, with
   quadrant ``q = a[9:8]`` and index ``i = a[7:0]``. The quarter table is
   ``Q[i] = round(32767 * sin(pi/2 * (i + 0.5) / 256))`` for i = 0 to 255.

   .. list-table::
      :header-rows: 1

      * - ``q``
        - sin
        - cos
      * - 0
        - ``Q[i]``
        - ``Q[255-i]``
      * - 1
        - ``Q[255-i]``
        - ``-Q[i]``
      * - 2
        - ``-Q[i]``
        - ``-Q[255-i]``
      * - 3
        - ``-Q[255-i]``
        - ``Q[i]``

   The mixer forms ``mi[n] = floor(t * cos / 2^15)`` and ``mq[n] = floor(t * (-sin) / 2^15)``.
   Neither can leave 16 bits, so neither saturates. The RTL reads the table a quarter turn
   ahead (angle + 256), which gives the same values as ``cos`` and ``-sin`` without a negation.
4. Decimator. With ``h`` = [-6, 0, 79, 0, -345, 0, 1031, 0, -2720, 0, 10153, 16384, 10153, 0,
   -2720, 0, 1031, 0, -345, 0, 79, 0, -6] and ``v`` standing for ``mi`` or ``mq``::

      acc  = sum(k = 0..22) h[k] * v[2m + 1 - k]      (v[j] = 0 for j < 0, 32 bits)
      y[m] = sat16(floor(acc / 2^15))

5. Deskew. With ``D`` = ``DESKEW`` written before the start, ``z[m] = y[m - D]`` for m >= D
   and 0 for m < D. A write while the stream runs restarts the fill, as given under Writes in
   traffic.
6. Equalizer. ``N`` = ``EQ_TAPS`` = 3 complex taps ``w[k] = wi[k] + j wq[k]`` (14-bit signed,
   12 fraction bits) give::

      acc_i = sum(k < N) wi[k] * zi[m-k] - wq[k] * zq[m-k]      (z[j] = 0 for j < 0)
      acc_q = sum(k < N) wi[k] * zq[m-k] + wq[k] * zi[m-k]
      e[m]  = sat16(floor(acc / 2^12)) on I and Q

   Sample ``m`` is bypassed when ``eq_bypass`` is set in cycle 2m + 27, and then ``e[m] = z[m]``
   at the same latency.
7. LMS. Each tap has a 24-bit accumulator ``W[k]`` per component, and the tap is its bits
   [23:10]. A profile load of tap k sets ``W[k] = {tap, 10'b0}``, and an LMS update of that tap
   at the same edge is dropped. Band sample ``m`` is a calibration sample when ``cal_en`` is set
   in cycle 2m + 28, where its reference is formed, and a calibration sample updates the taps
   unless it is bypassed. Consecutive calibration samples form a run, and every rise of
   ``cal_en`` begins a new one. With ``j`` counting the samples of a run from 0, the reference
   is ``d = 0`` for ``j < TRAIN.delay`` and otherwise
   ``d = A * (1 - 2*bI, 1 - 2*bQ)`` with ``A`` = ``TRAIN.amplitude``, from PRBS symbol
   ``j - TRAIN.delay``. With ``err = d - e`` and ``sgn(v)`` = +1 for v >= 0 and -1 otherwise::

      dWi[k] = sgn(err_i) * zi[m-k] + sgn(err_q) * zq[m-k]
      dWq[k] = sgn(err_q) * zi[m-k] - sgn(err_i) * zq[m-k]
      W[k]   = sat24(W[k] + floor(dW[k] / 2^LMS.mu_shift)) on each component

   The update uses ``e`` and ``z`` of the same ``m`` and first affects ``e[m + 6]`` (update
   delay U = 6 band samples). ``TRAIN`` is written only while ``cal_en`` is clear.
8. PRBS. PRBS-15 (x^15 + x^14 + 1) with a 15-bit state, seeded with 0x7FFF at the first
   sample of every calibration run. A calibration that is stopped and started again therefore
   starts from the seed, not from the state the last run left. Each bit is
   ``b = s[14] ^ s[13]``, shifted in as the new ``s[0]``. Symbol ``j`` takes bits ``2j``
   (``bI``) and ``2j + 1`` (``bQ``) in the order they are generated.
9. Rotator. With ``(c, s)`` the phasor at the pins in cycle 2m + 30::

      band_i = sat16(floor((ei * c - eq * s) / 2^15))
      band_q = sat16(floor((ei * s + eq * c) / 2^15))

   The phasor pins are taken in even cycles only, so both halves of a sample see one value. A
   phasor reaches the band bus 5 cycles after it is taken, or 6 when it changes in an odd
   cycle.

Writes in traffic
-----------------

Cycle ``c`` is the cycle in which a write's ``reg_valid`` rises at the band channel's pin, and
the write lands at the end of c + 1. The reference model applies ``DESKEW``, ``CTRL`` and
``TRAIN`` writes made while the stream runs by the rules below, and ``PHASE`` k writes made
while the loops run by the rule in section Loop arithmetic. Other writes in traffic are outside
the model.

- ``DESKEW``. The buffer takes the new delay ``D`` in the frame of four cycles after the one in
  which the write lands, and the fill restarts at band sample::

     m0 = max(0, 2 * floor(c / 4) - 6)

  Band samples before ``m0`` keep the old delay. ``z[m]`` is 0 for m0 <= m < m0 + D, also
  when ``D`` is unchanged, and ``z[m] = y[m - D]`` from m0 + D on. From c = 12 on, sample
  ``m0`` is at ``band_i`` in cycle 2 m0 + 35, which is 20 to 23 cycles after c. A write in
  the first 12 cycles after the start acts like one made before the start. The reference model
  does not take such a write, and a simulation of the band channel alone with writes in
  cycles 0 to 19 matched this rule.
- ``CTRL.cal_en``. A write sets or clears ``cal_en`` from cycle c + 2. A write that sets it
  begins a run at the first ``m`` with 2m + 28 >= c + 2, and a write that clears it ends the
  run before that ``m``. The updates of the run's last six samples still land after it ends,
  and the next run continues from the taps as they stand. A write that leaves ``cal_en`` set
  does not begin a new run.
- ``CTRL.eq_bypass``. A write sets or clears ``eq_bypass`` from cycle c + 2. The first band
  sample that takes the new value is::

     m1 = max(0, floor(c / 2) - 12)

  This sample is the first both for the equalizer output and for the LMS update, so a bypassed
  sample never updates the taps. The updates of the samples before ``m1`` still land U samples
  later. The bypass neither ends nor restarts a calibration run, and the run's reference and
  PRBS go on through the bypassed samples. Sample ``m1`` is at ``band_i`` 10 cycles after an odd
  c and 11 cycles after an even one. A write in cycles 0 to 25 acts like one made before the
  start. A simulation of the band channel alone with both kinds of write in every phase of the
  sample matched this rule, and no rule one cycle earlier or later did.
- ``TRAIN``. A write applies from cycle c + 2. A run uses the value in force in cycle
  2m + 28 of its first sample.

Stitcher
========

The stitcher takes band sample ``m`` of all four bands in the cycle in which their
``band_valid`` are high. It starts on the first ``band_valid`` after reset and never aligns
again, so a band that starts late stays out of step and ``STATUS[7]`` records the mismatch.
Output index ``n`` counts interpolator outputs from 0, which is ``v[0]`` of band sample 0.
Counted as in the band channel, band sample ``m`` is at the stitcher's band pins in cycle
2m + 37, after the two transport stages. The stitcher's forward pipeline takes 9 cycles from
its band pins to the summing adder's inputs, so output ``n`` is at the adder's inputs in cycle
n + 46.

1. Crossover filter, a 19-tap halfband at 500 MS/s. Its transition is centred 125 MHz from the
   band centre, and neighbouring responses sum to one across each crossover. With ``hx`` =
   [17, 0, -206, 0, 837, 0, -2546, 0, 10090, 16384, 10090, 0, -2546, 0, 837, 0, -206, 0, 17]::

      u[m] = sat16(floor(sum(k = 0..18) hx[k] * b[m - k] / 2^15))     (b[j] = 0 for j < 0)

2. Interpolator by two, ``g`` = [-1, 0, 9, 16, 9, 0, -1] / 16, in its polyphase form::

      v[2m]     = sat16(floor((-u[m] + 9 u[m-1] + 9 u[m-2] - u[m-3]) / 16))
      v[2m + 1] = u[m-1]

3. Fixed rotation. Band k turns by ``r`` = (-3, -1, +1, +3) eighths of a turn per output
   sample, which is -375, -125, +125 and +375 MHz. At output ``n`` the angle index is
   ``a = (r[k] * n) mod 8`` in 0 to 7, and ``w = v * exp(j pi a / 4)`` with ``v = (x, y)``.
   Even angles are exact swaps and negations. Odd angles use
   ``f(p) = floor(p * 23170 / 2^15)`` of the bracketed integer ``p``.

   .. list-table::
      :header-rows: 1

      * - ``a``
        - ``w_i``
        - ``w_q``
      * - 0
        - ``x``
        - ``y``
      * - 1
        - ``f(x - y)``
        - ``f(x + y)``
      * - 2
        - ``-y``
        - ``x``
      * - 3
        - ``f(-(x + y))``
        - ``f(x - y)``
      * - 4
        - ``-x``
        - ``-y``
      * - 5
        - ``f(-(x - y))``
        - ``f(-(x + y))``
      * - 6
        - ``y``
        - ``-x``
      * - 7
        - ``f(x + y)``
        - ``f(-(x - y))``

   ``w`` is kept at 17 bits and is not saturated.
4. Sum. ``wb[n] = sat16(w0[n] + w1[n] + w2[n] + w3[n])`` on I and Q, from the unsaturated
   17-bit ``w``. ``wb_valid`` rises with ``wb[0]`` and stays high every cycle until reset.
5. Pairs. The pair of crossover k is formed from bands k and k+1 at the summing adder's inputs,
   so the loop zeroes the phase difference where the bands are summed and no pipeline delay
   enters the target phase. Each band's sample is saturated to 16 bits on I and Q and turned
   by a quarter turn per output, which moves crossover k to zero frequency. The turn is an
   exact swap and negation, and crossover 1 is not turned. The pair at output ``n`` is the
   floored quarter of a sum over four outputs, on each component of each band::

      c[t] = sat16(w[t]) * j^((1 - k) t mod 4)                     (c[t] = 0 for t < 0)
      P[n] = sat16(floor((c[n-3] + c[n-2] + c[n-1] + c[n]) / 4))

   The sum fits in 18 bits, and the saturation of ``P`` never acts. The sum has nulls 250 and
   500 MHz from the crossover and passes a tone f GHz from it by |sin(4 pi f) / (4 sin(pi f))|,
   so a tone within 1.4 MHz of the neighbouring crossover loses 44 dB or more in the pair and
   one 9.7 MHz from it 27.6 dB. The sum adds 1.5 cycles of group delay to the loop. The 64-bit buffer word is
   ``{P[k+1]_q, P[k+1]_i, P[k]_q, P[k]_i}``.

Phase-matching loop
===================

Frames and slots
----------------

The stitcher works in frames of four ``clk_sample`` cycles, slots 0 to 3. The slot counter is
aligned on the first band sample, so that output ``n`` is at the summing adder's inputs in slot
``n mod 4``. Counted as in the band channel, cycle ``T`` is then in slot (T + 2) mod 4. Before
the stream start the counter runs from the sample reset, and the first ``band_valid`` reloads
it.

- Overlap buffer k (crossover k, k = 0 to 2) is a circular buffer of 256 pairs. Frame ``f``
  covers outputs 4f to 4f + 3. A frame writes all three buffers, or none when ``freeze`` is 1
  in its slot-0 cycle.
- Frame ``f`` stores for crossover k the pair ``P`` of output ``n = 4f + k + 1``. The fourth add
  of the sum is registered, so buffer k is written in slot k + 2 and buffer 2 in slot 0 of the
  next frame. The write pointer advances at the end of slot 3, so buffers 0 and 1 are written
  at the pointer and buffer 2 at the pointer minus one.
- In slot k of the next frame, the shared correlator reads buffer k at the pointer minus one,
  which is the pair of the previous frame. Every update therefore works on a fresh pair, one
  per crossover per frame. A frame that follows a frame without writes makes no update.
- Slot 3 serves band 0, whose phasor comes from ``BAND0_PHASE``.
- Capture word ``w`` of a buffer reads the physical address ``(pointer + w) mod 256``, so word
  255 is the newest pair and word 0 the oldest.

The complex product, the phase detector, the loop arithmetic and the phasor table are shared
between the slots. Each band's phasor register is updated once a frame in its own slot and held
for the rest of the frame.

Loop arithmetic
---------------

For the pair read in slot k, ``a`` is band k+1's ``P`` and ``b`` is band k's ``P``.

1. Product. ``p = a * conj(b)``, so ``Re = ai*bi + aq*bq`` and ``Im = aq*bi - ai*bq``, exactly.
2. Phase error. ``M = |Re| OR |Im|``, a bitwise OR of the 32-bit magnitudes, and ``L`` is the
   index of the highest set bit of ``M``. With ``E = floor(|Im| * 2^(11 - L))`` in 0 to 4095,
   the error is ``e = -E`` for ``Im < 0`` and ``e = E`` otherwise, and ``e = 0`` when ``p = 0``.
   The error is therefore truncated toward zero.
3. Terms. ``kp_term = floor(e * KP / 2^6)`` and ``ki_term = floor(e * KI / 2^12)``, both
   rounded toward minus infinity.
4. Update. When the pair is valid, ``loop_en`` is 1 and the crossover does not hold, with
   ``integ`` and ``phase`` the values before the update::

      integ' = sat24(integ + ki_term)
      phase' = (phase - (integ + kp_term)) mod 2^24

   A positive ``e`` means band k+1 leads band k, and lowering band k+1's phase reduces the
   angle of ``p``. ``integ + kp_term`` is formed in the integrator's cycle, one stage ahead of
   the accumulator. A ``PHASE k`` write in the cycle of an accumulator step wins, and that
   step is dropped.
5. Phasor. Band k+1 takes ``(cos, sin)`` of ``phase_k[23:14]`` from the same quarter table as
   the NCO, and band 0 takes ``BAND0_PHASE[23:14]``. Each phasor is refreshed once a frame and
   held in between. Reset sets every phasor to the table value at angle 0, (32767, 101).

A ``PHASE`` k write reaches every partition's pin in the same cycle ``c``, counted as in the
band channel, and lands at the end of c + 1. Crossover k takes its step of frame ``f`` in cycle
4f + k + 59, 12 cycles after its pair is at the adder's inputs, and ``PHASE`` k shows it from
the next cycle. The first step taken in cycle c + 2 or later starts from the written value, and
its phasor with it; a step taken in c + 1 or before is overwritten, though its phasor still
reaches the band. The reference model applies ``PHASE`` writes made while the loops run by this
rule, and the vector set retune of the bench's loop run checks it: the RTL matches the model in
every output sample, while the model with the writes one or two cycles earlier or later differs
from that output in 2,756 to 3,512 of its 4,000 samples (run r50).

The loop is proportional-integral, so a start-up offset settles instead of ringing. ``KP`` and
``KI`` reset to 0x380 (896) and 0x1C0 (448), chosen in the loop model for a damping factor near
0.7. Over the detector's 2:1 gain range the damping is 0.59 to 0.83.

The integrator and the phase accumulator each close a 24-bit add in one cycle, saturating in
the integrator and wrapping in the accumulator. Where synthesis misses setup on them at SS, the
carry network follows the sparse carry-select prefix structure of Area Efficient Sparse Modulo
2^n - 3 Adder, section 4. Only its carry network is used, never its residue arithmetic.

Hold conditions
---------------

A crossover's integrator and phase accumulator hold in any of these cases:

- ``CTRL.loop_en`` is clear. The phasors then come from the accumulators, which software may
  load through ``PHASE k``.
- The frame makes no update, which is the case when the frame before it wrote no pairs, that is
  from the second frame with ``freeze`` set to the first frame after it clears.
- The crossover's coherence is low.

Coherence. Each crossover keeps leaky accumulators of its product ``p`` and of its magnitude,
with ``mag(z) = max(|zi|, |zq|) + floor(min(|zi|, |zq|) / 2)`` and ``s`` = ``COH[11:8]``. Every
pair updates them, whether or not the loop is enabled::

   acc_re  = acc_re  + Re p   - floor(acc_re / 2^s)     (48 bits signed)
   acc_im  = acc_im  + Im p   - floor(acc_im / 2^s)     (48 bits signed)
   acc_mag = acc_mag + mag(p) - floor(acc_mag / 2^s)    (47 bits unsigned)

Each average is ``floor(acc / 2^s)`` of its accumulator, taken with the shift as it stands at
the check, and ``avg_p`` is ``(avg_re, avg_im)``. The accumulators keep the bits that a floored
average would drop, so a small input cannot leave an average stuck. The crossover holds a step
when::

   mag(avg_p) * 256 <= COH_THRESH * avg_mag

using the averages as they stood before the pair. In the check ``|avg_re|``, ``|avg_im|`` and
``avg_mag`` are each limited to 2^32 - 1. The limit is reached only for a while after a
``COH`` write lowers the shift, because the accumulators are not rescaled and the averages grow
by the ratio of the shifts until they settle again.

The accumulators reset to 0. ``COH`` resets to 0xA30 (threshold 48, shift 10). Because equality
holds, an all-zero crossover holds too. Without the hold a crossover that carries no common
signal keeps adding its integrator to its phase and shifts every band above it in frequency.

Status. ``STATUS[4+k]`` is set by a loop step of crossover k that is held for coherence while
``loop_en`` is 1, and by nothing else. ``STATUS[1+k]`` is set by an update in which the
integrator clamps.

Lock condition
--------------

A free tone is content that only one band of a crossover's pair carries, such as a tone that
only one converter picks up. The loop is specified to lock when, in each band's half of every
crossover's stored pair, the common signal is at least 12 dB stronger than the strongest free
tone and no free tone lies within 3 MHz of that crossover's common tone. Below 12 dB lock is not
specified. At 4.5 dB the loop locks at most beats of a free tone against the common tone, but not
beside p/q of the 250 MHz frame rate, such as a sixth (41.7 MHz), a twelfth (20.83 MHz) or seven
elevenths (159.09 MHz). At those beats the beat repeats every q frames and the detector's
leading-one scaling no longer averages out. How far the loop errs there depends on where the
pair's product lies between two powers of two, and so on the common signal's level, and on the
noise that smooths the scaling's steps; runs found such beats at 4.5 dB with q up to 22,
within about 1 MHz of the fraction for q up to 10 and about 15 kHz for q from 11 up. Above
186.5 MHz the crossover's end phase leans by 0.3 to 0.7 degree over many MHz, beside three
quarters, seven ninths, five sixths and six sevenths, and at 4.5 dB as many as one random start
in 20 ends more than 1 degree off. A free tone within 3 MHz of the common tone adds to that
band's part of it, and the loop follows the sum, which at 12 dB can be 14.5 degrees off; at
4.5 dB its pull still reaches 3.3 MHz below it. Both levels are taken where the pair is formed,
after the crossover filter, the interpolator, the fixed rotation and the frame sum. At the
crossover each band keeps about half of the common signal. A free tone near the middle of its
band passes the crossover filter whole, and the frame sum takes 0.8, 6.8 and 12.0 dB off it 60,
162 and 200 MHz from the crossover.

Locked means that over the last 4,000 cycles of a 24,000-cycle run, with ``loop_en`` set from the
start and the accumulators at random values, the crossover holds in no frame and the mean phase
between the two bands' parts of the common signal is within 1 degree. The condition holds while
the independent noise in each band, in rms over the band, lies at least 22 dB below the common
tone's amplitude there; with more noise the end phase spreads further, and at 17 dB 1.5 to 2.7 runs
in 10,000 end more than 1 degree off even at 12 dB. In the loop model's sweeps at 12 dB and in the
reference model's runs at 12 dB at p/q with q from 11 to 22, the mean and spread of the end phase
over random starts leave fewer than one run in 10,000 more than 1 degree off at every beat run
inside the condition. The condition applies as built and at the 24-cycle latency budget, except
where common tones at neighbouring crossovers have offsets within about 3 MHz of each other. The
neighbour's tone then reaches the wanted product through the frame sum's null at almost the same
frequency: with equal offsets crossover 2 settles up to 4.4 degrees off, and with offsets 0.5 to
2.5 MHz apart its residual wanders by up to 5.7 degrees rms. Outside the condition, lock is not
specified. There a crossover can settle more than 1 degree off, and from about 6.5 dB below the
common signal it can hold or slip. The sweeps behind these figures and their margins are in
*Phase-matching loop design*, sections *Interaction between crossovers* and *Free tones*.

Loop latency
------------

The loop must close within 24 ``clk_sample`` cycles, counted from the overlap buffer's
registered read data to the corrected sample at ``band_i``, ``band_q`` of the band channel. The
loop-latency script (``scripts/loop_latency``) measures every pair in simulation, for all three
crossovers and both phases of the half-rate enable, and fails above 24.

.. list-table::
   :header-rows: 1

   * - step
     - level
     - cycles
   * - registered read data to phasor output register
     - stitcher
     - 11
   * - transport registers
     - top
     - 2
   * - phasor pins to band sample at ``band_i``, ``band_q``
     - band channel
     - 5 or 6
   * - total, measured
     -
     - 19, 18 and 19 for crossovers 0, 1 and 2

The transport has the same number of stages for every band, and so does the forward band bus.

The count starts at the buffer read, so it leaves out the forward path back to the adder and
the group delays of the crossover filter, the interpolator and the frame sum. The loop delay
runs from a pair at the summing adder's inputs to the first output that the corrected phasor
reaches. The band channel takes its phasor pins in even cycles only. As built, the phasors of
crossovers 0 and 2 reach the band pins in odd cycles and wait one cycle more than that of
crossover 1, and at the budget the parity is the other way round.

.. list-table::
   :header-rows: 1

   * - step
     - crossovers 0 and 2
     - crossover 1
   * - pair at the adder inputs to phasor k+1 at the stitcher pins
     - 16
     - 16
   * - transport to the band pins
     - 2
     - 2
   * - phasor at the band pins to the band sample at ``band_i``
     - 6
     - 5
   * - transport to the stitcher's band pins
     - 2
     - 2
   * - stitcher band pins to the adder inputs
     - 9
     - 9
   * - group delay of crossover filter, interpolator and frame sum
     - 18 + 3 + 1.5
     - 18 + 3 + 1.5
   * - loop delay as built
     - 57.5
     - 56.5
   * - loop delay at the 24-cycle budget (5 cycles added in the stitcher)
     - 61.5
     - 62.5

The worst crossover therefore has 57.5 cycles as built and 62.5 at the budget. The loop model
gives these margins and settling:

.. list-table::
   :header-rows: 1

   * - case
     - phase margin
     - gain margin
   * - as built, nominal detector gain
     - 50.6 degrees
     - 16.4 dB
   * - at the budget, worst over the detector's gain range
     - 46.5 degrees
     - 12.7 dB

- A 10 degree step on band 2 settles to within 1 degree after 1,028 cycles as built and 1,000
  at the budget.
- From a random start phase with a common tone at one crossover and ``loop_en`` set from
  reset, the residual is within 1 degree after at most 3,432 cycles as built and 3,572 at the
  budget, and after about 1,700 cycles in half of the runs (96 seeds at each crossover).
- With common tones at all three crossovers and random start phases, the locked residual has a
  mean of at most 0.14 degrees and at most 0.25 degrees rms.
- At the levels of the bench's workload run (common tones of 2,000 and free tones of 1,500,
  which give 5.0 and 5.4 dB at crossovers 0 and 2) every crossover locked on 20 random starts,
  as built and at the budget.

Every figure above comes from the loop model with the 9-cycle stitcher forward latency and the
frame sum's 1.5 cycles (``python3 model/loop_model.py --report timing linear step acquisition
free``). The model self-test measures the forward latency on the stitcher RTL and fails when the
models step another figure.

Top
===

- The AHB-Lite slave on ``clk_fabric`` holds the fabric registers and answers them with zero
  wait states.
- Every other register lives in its partition. The fabric side raises ``req`` with the
  partition, address, direction and write data held in fabric registers. The sample side runs
  one register-bus transfer and answers through ``busy`` and ``ack``, in a four-phase level
  handshake. ``req`` crosses into ``clk_sample``, and ``busy``, ``ack`` and ``sample_ready``
  cross into ``clk_fabric``, each through a two-flop synchronizer.
- The fabric-side synchronizers have no reset, so after a fabric reset they show the sample
  side's state at once. When ``ack`` and not-ready arrive in the same ``clk_fabric`` cycle, the
  access ends with OKAY, because its transfer has completed.
- Held buses across the crossing are constrained to a maximum delay of one period of the
  receiving clock, which is shorter than the synchronizer that qualifies them.
- Tap loading uses the same register bus into the band's tap store.
- Each partition's ``alarm`` is a level, the OR of its sticky status bits. The top synchronizes
  the five levels into ``clk_fabric``, and ``irq``, the OR of the enabled ones, is registered
  once more. No toggle crosses between the clocks.
- The band buses and the phasor buses each pass two transport register stages in the channels,
  and only ``band_valid`` among them is reset. The register bus may take further register
  stages, because its handshake does not depend on latency.

Memories
========

All macros are single port with a one-cycle read. Their timing views are typical only, so every
figure that rests on them is an estimate and they carry a 10% derate. Their pins are on the
west edge of the macro on M4 and need 50 ps of hold at every corner, and their supply stripes
are M4. The simulation models in
``rtl/models`` overwrite on write, register read data and keep it while ``ce_in`` is low.

.. list-table::
   :header-rows: 1

   * - use
     - wrapper
     - macro
     - size (um)
     - instance path in its partition
     - count
     - IR power
   * - deskew buffer
     - ``sbc_sram_128x64``
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - ``u_deskew/u_sram/u_macro``
     - 4
     - 3 mW
   * - tap store
     - ``sbc_sram_64x28``
     - ``fakeram7_64x28``
     - 14.63 x 6.00
     - ``u_taps/u_sram/u_macro``
     - 4
     - 1.5 mW
   * - overlap buffers
     - ``sbc_sram_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - ``u_overlap0/u_macro`` to ``u_overlap2/u_macro``
     - 3
     - 4 mW

- The deskew buffer packs two complex samples a word. At 500 MS/s it needs one word write and
  one word read every four cycles, so write and read cycles alternate on its single port.
- The tap store address is ``{profile[2:0], slot[2:0]}`` and a word is
  ``{tap_q[13:0], tap_i[13:0]}``. Slots 3 to 7 of every profile (``EQ_TAPS`` to 7) are free for
  software.
- An overlap buffer is written once a frame and read once a frame in another slot. Capture
  readback uses the port only while ``freeze`` has stopped both.

The flow finds macros by master name, never by instance path.

Floorplan
=========

Sizing
------

Utilization is measured on the routed A0 database, over the core, counting standard cells, taps
and macros and leaving out fill and decap. We size each core from the post-scan cell area
measured after synthesis, times the growth that tree, repair and hold cells added on the first
routes, plus the macros. The growth is 1.05 in the band channel and 1.06 in the stitcher. The
die keeps the exact aspect ratio on the ASAP7 site (0.054 um) and row (0.27 um) grid, and the
core stands 1.08 um (four rows) inside it on every side so that no rail reaches the die edge.

.. list-table::
   :header-rows: 1

   * - step
     - band channel
     - stitcher
   * - cells after scan
     - 35,104
     - 53,158
   * - post-scan cell area
     - 4,535.9 um2
     - 7,152.1 um2
   * - growth
     - x 1.05 = 4,762.7 um2
     - x 1.06 = 7,581.2 um2
   * - macros
     - 361.2 + 87.8 = 448.9 um2
     - 3 x 702.2 = 2,106.7 um2
   * - placed area
     - 5,211.6 um2
     - 9,687.9 um2
   * - utilization target
     - 54%
     - 52%
   * - core area needed
     - 9,651.1 um2
     - 18,630.6 um2
   * - die
     - 71.28 x 142.56 um (h = 2w, 1,320 sites, 528 rows)
     - 170.1 x 113.4 um (w = 1.5h, 3,150 sites, 420 rows)
   * - core
     - 69.12 x 140.40 um, 9,704.4 um2
     - 167.94 x 111.24 um, 18,681.6 um2
   * - utilization as sized
     - 53.7%
     - 51.9%
   * - standard-cell area, routed
     - 4,710.6 um2 (x 1.039)
     - 7,485.4 um2 (x 1.047)
   * - utilization routed
     - 53.6%
     - 51.8%

Every figure of the table comes from run r13 on the frozen RTL, and the stitcher's include the
frame-summed pairs. Tree, repair and hold cells grew the standard-cell area by less than the
growth that the cores were sized for.

Band channel
------------

Data runs from the converter pins on the south edge to the band bus on the north edge.

- The deskew SRAM is flush with the west edge of the core at mid-height,
  mirrored (``MY``) so that its pins face the core.
- The tap store is flush with the east edge of the core at 47% of its height,
  in ``R0`` so that its pins face west toward the equalizer's multiplier array. It gets a 3 um
  soft blockage along its pin face, because the multipliers beside it are the densest logic of
  the partition.
- Every macro has a 2 um halo.
- Trim, NCO and decimator fill the southern half, the equalizer surrounds the tap store, and the
  rotator sits under the north pins.

Stitcher
--------

- The three overlap buffers are flush with the south edge of the core, in ``R0`` with their pins
  facing west, buffer 0 westmost, centred at 68% of the core width.
- A 6 um channel runs west of each buffer for its pins. Each buffer has 139 signal pins, and
  6 um holds about 166 vertical M3 tracks and 125 M5 tracks, so half of them carry the pins with
  room left for the straps. The nets then turn west above the buffers.
- The correlator and loop sit between the buffers and the west edge. Crossover filters,
  interpolators, rotation and the summing adder fill the northern part, next to the ``wb_*``
  pins.

Top
---

The band channels stand in a row along the south edge, west to east, each above its converter
pins. The stitcher is in the north-east corner above the PLL keep-out. The top floorplan script
derives the die from the partition outlines by these rules:

- The band row starts 7 um from the west edge, with 10 um channels between band channels and a
  12 um channel between band 3 and the stitcher. Partition origins are snapped down to the
  0.048 um M5 track pitch, so no channel is wider than its nominal width.
- The east column (40 um keep-out, 12 um channel, stitcher and one row) is taller than the
  band column, so it sets the height. The stitcher then moves six rows (1.62 um) down from
  there, so that rows above it, beyond the 1 um row halo, hold the wideband port buffers. The
  band row keeps its 11.88 um north channel, and the extra height goes to the south gap.
- The die is rounded up to the site and row grid.

.. list-table::
   :header-rows: 1

   * - object
     - origin (x, y)
     - size
   * - ``u_band0`` to ``u_band3``
     - (6.96, 11.34), (88.272, 11.34), (169.536, 11.34), (250.8, 11.34)
     - 71.28 x 142.56
   * - ``u_stitcher``
     - (334.08, 50.256)
     - 170.1 x 113.4
   * - PLL keep-out
     - (464.414, 0)
     - 40 x 40
   * - die
     - (0, 0)
     - 504.414 x 165.78

The channels between band channels are 10.032, 9.984 and 9.984 um, and the channel beside
band 3 is 12.0 um, the widest. The stitcher is 10.256 um above the keep-out and 2.124 um below
the north edge. Every channel is at most 12 um, and partition rows line up with the top's.

The keep-out has a hard placement blockage and routing blockages on M1 to M5, and no rail or
strap below M6. The top's sample-domain logic (crossing, register-bus fan-out, reset
synchronizer) fills the region under the stitcher and west of the keep-out, about 130.3 x 50.3
um, next to the ``clk_sample`` pin. The fabric-domain logic shares that region, so the AHB-Lite
nets cross the die from the south end of the west edge, under the stitcher's south edge.
Transport registers and repeaters sit in the north channel and in the channel beside band 3.
The band buses and the phasor buses run east on M6 and M7 over the band channels to the
stitcher's west edge.

The top's own cells were planned at about 9,000 x 0.13 x 1.15 = 1,346 um2, against about
6,550 um2 under the stitcher (130.3 x 50.3 um) and 3,970 um2 in the north channel (334.1 x 11.88
um). The routed top of run r35 has 992.9 um2 of its own standard cells. The top is limited by
routing, not area.

Pin plans
=========

Partition pins are on M5 on the north and south edges and on M4 on the west and east edges.
Top pins are on M5 on the south and north edges and on M4 on the west edge.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins, in order
   * - ``band_channel``
     - north, west to east
     - register bus and ``alarm``, ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``,
       ``clk_sample``, phasor, band bus
   * - ``band_channel``
     - south
     - ``adc_data``, ``adc_valid``, centred
   * - ``stitcher``
     - west, south to north
     - band 0 to band 3, each band's bus beside its phasor
   * - ``stitcher``
     - north
     - ``wb_i``, ``wb_q``, ``wb_valid``
   * - ``stitcher``
     - south, west of the overlap buffers
     - register bus and ``alarm``, ``clk_sample``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - ``sbc_top``
     - south
     - ``adcK_data``, ``adcK_valid`` under band channel K, west to east, then ``clk_sample``
       and ``rst_sample_n`` just west of the keep-out
   * - ``sbc_top``
     - north
     - ``wb_i``, ``wb_q``, ``wb_valid`` over the stitcher
   * - ``sbc_top``
     - west, north to south
     - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``, AHB-Lite, ``irq``,
       ``clk_fabric``, ``rst_fabric_n``

Each converter port is placed on the track under its band channel's input pin, across the
11.88 um south gap, and each wideband port over the stitcher's own pin. The scan ports are at
the north end of the west edge because the band channels' scan pins are on their north edges.
The ``wb_*`` port buffers sit in the rows between the stitcher and the north edge, under their
ports. AHB-Lite, ``irq``, ``clk_fabric`` and
``rst_fabric_n`` are packed into the south end of the west edge, below the stitcher's south
edge, so that their nets run over the band channels straight into the logic region. Spread over
the whole edge they came down the channel beside band 3 together with the register bus, and
global routing overflowed at its mouth.

Clock tree
==========

The sample clock enters at the south edge beside the keep-out. Its route to band 0 runs nearly
the width of the die, and its route to the stitcher is short.

- Each partition builds its own tree on M4 and M5, balanced over all its sinks. Its insertion
  delay from clock pin to registers is read from its abstract.
- The top tree on M6 and M7 treats each partition clock pin as a sink. No buffer can stand
  over a partition, so each branch buffer of the tree stands at the median of its driver and
  loads, outside the partitions on the side with the least wire; a buffer legalized across a
  band channel from its loads leaves its loads' inputs over the slew limit. After the tree is
  built, the top's register groups and the partition pins are padded to one latency, each
  partition pin counted as its arrival plus the latency from its view (in the table below).
- Partition port registers, top transport registers, register-bus registers and the registers
  behind top ports must all arrive within a 25 ps window around one latency at SS and at FF.
  This keeps the port window and the hold buffers on the roughly 470 boundary bits small,
  because above about 35 ps of boundary skew their hold padding alone exceeds the top's 6%
  hold-buffer share.
- Elsewhere flat skew is within 100 ps.
- The converter inputs and the AHB inputs are timed with a minimum input delay of 0 against the
  mean clock arrival at the boundary registers, as every port budget is (``at_mean_arrival``),
  so the tree's latency does not enter their hold. The chip's clock tree has to allow for that
  latency after each clock pin instead (integration notes, section Clocks).

B0 holds every pin to 100 ps at SS, and OpenSTA checks the pins of a propagated tree against
that data limit, so the frozen A0 tree must meet it too. A branch buffer at the median of its
loads can leave one long M6 run to a far group: in run r31 band 0's padding buffers hung 161 um
from their BUFx12 and read 124.7 ps under the B0 constraints, which no larger driver mends. Once
the padding buffers are placed, every clock net whose far loads read over 70 ps at SS on the
placement estimate gets a BUFx12 halfway to them. The estimate reads these runs low, so the
target is set well under 100 ps. With eight such legs the worst clock pin reads 85.2 ps on the
final parasitics (run r35).

The top's clock nets carry a spacing rule of their own: twice the minimum spacing on M4 to M7,
where their branches run, with the minimum width. With the default rule a signal wire may take
the track beside a branch for tens of microns and carry up to 9 fF of its coupling, which
OpenSTA counts as load. The B0 ECO routes again every net beside its new cells, and on run r35's
top, routed without the rule, those routes took coupling off some branches and put it on others,
moving the boundary registers' arrivals by up to 17 ps and the window from 20 to 50 ps at SS
with no clock wire changed (run r37). The rule is set before the global route, and the padding
buffers of the balancing rounds take it from the nets that they split.

The rule moves the branches' delays, so the trim rounds of the global-route stage size the
padding buffers again, and one of them took a buffer of 21 transport registers down to BUFx3,
whose clock pins then read 66.6 ps at TT against sign-off's 60 ps (run r38). A padding buffer
therefore has a slew floor: after a trim round or a balance swap, a buffer whose slowest register
clock pin reads over 75 ps at SS on the session's parasitics steps back up its ladder until it
does not. On that net SS read 1.38 times TT, so 75 ps at SS is about 54 ps at TT. With the rule
and the floor the worst clock pin reads 51.6 ps at TT (run r40).

The views of run r13 give these latencies, each the mean of the minimum and maximum clock-tree
path of the view.

.. list-table::
   :header-rows: 1

   * - partition
     - view latency at SS
     - view latency at FF
   * - band channel
     - 208.7 ps
     - 128.2 ps
   * - stitcher
     - 217.9 ps
     - 137.7 ps

At the clock-tree stage the 611 balanced sinks fall within 26 ps at SS and 18 ps at FF, but
detailed routing spreads them over 55 to 66 ps at SS (runs r14 to r16). Some branches are
mostly wire and others mostly padding buffers, and a buffer is about 1.6 times slower at SS
than at FF while a wire is not, so the estimates of placement and global routing misjudge the
branches unevenly. The boundary is therefore balanced after detailed routing:

- The routed top is timed flat with the partitions' final netlists and parasitics, one corner a
  session, which gives the arrival at every boundary register.
- A greedy search pads one register group or partition pin at a time with one buffer in front
  of the buffer or pin that clocks it, whichever narrows the wider of the SS and FF windows most.
  The buffers' delays are measured on the tree's own padding buffers. A group takes no more
  padding at SS than the worst setup slack of the paths it launches, less 10 ps.
- The new buffers are legalized with every other cell locked, their nets are routed and the
  top is extracted again. Two rounds are run, and hold is repaired after them.

Padding alone cannot close the window. A buffer moves a group about 1.6 times as far at SS as at
FF, so groups whose arrivals differ in their mix of wire and cell delay cannot meet at both
corners. The early groups are also the band bus's first transport stage near band 0, which
launches the long hop to the stitcher's side with about 20 ps of setup slack. Without the setup
limit the balance took the window from 55.0 ps at SS and 30.5 ps at FF to 27.0 ps and 28.3 ps
(run r16) and cost that hop 25 ps, leaving setup at -3.9 ps (run r17). With the limit it finds
no move on the same route (run r18). Closing the window needs the capture stage at the
stitcher's side delayed with its launch stage, or the band bus's first stage moved closer to
the clock's latency in the tree itself.

The flat-timing script reports the arrival at every boundary register and the top's hold-buffer
area at SS and FF on the routed top with all partition netlists.

Power grid and IR
=================

- Partitions have M1 and M2 rails on every row boundary (0.54 um pitch per net) and M5 straps
  0.12 um wide with 0.072 um spacing at a 2.7 um pitch. At 5.4 um the band channel's tap store
  dropped 1.026% against its 1% share, and at 2.7 um it drops 0.58% (run r13). The same M5
  straps continue over each SRAM and drop to its M4 stripes through a macro grid. The supply
  pins are the M5 straps.
- The top uses the same rails and M5 straps in its own regions, adds M6 and M7 straps over the
  whole die, joins each partition at its M5 straps and takes its supply from M7. Over the
  keep-out only M6 and M7 are used. The M6 pairs (5.4 um pitch) are set so that one pair runs
  over the wideband port rows between the stitcher's halo and the core's north edge, the only
  way up for those rows' rails. The top's M5 straps keep 1 um from a partition's edge, except
  0.5 um above and below the stitcher and above the band channels: the row next to each of those
  edges ends with a VDD rail about 1 um from it, and at the full distance pdngen gave that rail
  no via, so it was fed only from the channels beside the partition (13.9% drop above the
  stitcher in run r14, 6.8% below it in r15, 2.9% above band 1 in the first build of run r35).
- Static drop is shared out because the drops of the levels add.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3% per rail
     - macro power in the analysis
   * - band channel
     - 1%
     - 3 mW + 1.5 mW
   * - stitcher
     - 1%
     - 3 x 4 mW
   * - top
     - 2%
     - all partitions through the M6 and M7 grid, 30 mW of macros in all

Standard-cell power comes from the activity of the sustained workload run.

Timing closure
==============

A0 is signed off on the base figures (30 ps setup and 5 ps hold uncertainty, 150 ps maximum data
transition, SS 0.63 V 100 C and FF, 5% OCV). LVT is the main flavour and SLVT may take at most
28% of cells. Hold buffers stay under 6% of cell area. A0 is repaired with margins that leave
room for B0:

- hold is repaired to a 5 ps margin at both corners,
- data transition is repaired to a 120 ps target,
- placement density stays low near SRAM pins and along the long top-level nets, so that cells
  added later find room without moving neighbours.

Without these margins B0 would need 600 to 1,000 edits in a band channel, where an x1 driver
reaches 100 ps at about 8 fF and multiplier operand bits carry 9 to 11 fF. The 3% moved-cell
limit of B0 is taken from each level's standard cells in its final A0 database, without taps,
fill, decap and macros:

.. list-table::
   :header-rows: 1

   * - level
     - standard cells, final A0
     - run
     - moved cells allowed in B0
   * - band channel
     - 36,504
     - r13
     - 1,095
   * - stitcher
     - 56,100
     - r13
     - 1,683
   * - top
     - 6,280
     - r35
     - 188

The scan ports carry data only in mode ``shift``, at the 10 ns clock. In mode ``func`` the top
keeps their half-period delays for hold and for the port budgets but does not check their setup,
because each partition's own scan arcs already take half a period and the route across the die
cannot fit beside them. The top's floorplan check shows that every scan input reaches nothing but
scan inputs of flops and partitions, through buffers, so the exception covers no functional
path. The top's two asynchronous reset stages meet a removal check from ``rst_sample_n`` only in
mode ``shift``, where the pin is an ordinary tester input, so the flow repairs hold once more
with the shift constraints after the clock tree.

B0 late change
--------------

B0 raises hold uncertainty to 10 ps at both corners and cuts maximum data transition to 100 ps.
It is an ECO at every level on A0's routed databases:

- clock trees and SRAM placement stay frozen,
- cells are added or resized, with at most 3% of standard cells moved,
- setup stays met at SS and hold buffers stay under 8% of cell area,
- the RTL is unchanged and equivalence is proved against it.

The B0 SDC is timed on A0's first routed databases to count the failing endpoints and nets, so
that the size of the ECO is known before A0 closes.

At the top, where the long hops' drivers stand among locked neighbours in the channels, a cell of
A0 is resized only to a master that fits where it stands, and a driver without room for its next
size gets a repeater beside it. Run r32, which let the legalizer set wider masters aside, moved
201 cells of the 190 allowed; run r33 moved none, for 382 added cells (162 hold buffers and 220
repeaters) and 208 resized. On run r35's top, whose tree meets 100 ps, run r37 moved none of the
188 allowed, for 723 added cells (427 hold buffers and 296 repeaters) and 266 resized, and signed
off; the re-routed neighbours of its new cells moved the boundary window from 20 to 50 ps at SS
through their coupling to the clock branches. With the clock spacing rule (run r42 on run r40's
top) the window stays at 24.4 ps at SS, and a pin behind a partition output that stays over the
limit after the functional pass gets a repeater beside the partition's pin in the slew rounds,
since the partition's driver is frozen. In the functional pass such repeaters changed the
routes under the stitcher's south edge and left a spacing marker there (run r41).
