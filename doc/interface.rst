=====================
Hamster-SBC interface
=====================

This document gives everything that can be seen at the ports and registers of Hamster-SBC. The
arithmetic of the streams and the loop is in the Hamster-SBC plan, sections Band channel,
Stitcher and Phase-matching loop.

Buses are little-endian and two's complement where signed. Registers are 32 bits wide. Bits that
no field names read 0 and ignore writes. A W1C field is cleared by writing 1 to it, and an event
in the same cycle as the clear wins, so the bit stays set.

Ports
=====

Top level
---------

Every top port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. Budgets are the
external delay against the mean clock arrival at the block's boundary registers, after its
clock tree, with a minimum of 0; the constraints and sign-off count them so. That arrival
follows the port's clock pin by the latency given in the Hamster-SBC integration notes, section
Clocks, which the chip's clock tree must allow for.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``adc0_data`` to ``adc3_data``
     - in
     - 14
     - ``clk_sample``
     - 450 ps
     - converter sample, signed
   * - ``adc0_valid`` to ``adc3_valid``
     - in
     - 1
     - ``clk_sample``
     - 450 ps
     - converter sample present
   * - ``wb_i``, ``wb_q``
     - out
     - 16
     - ``clk_sample``
     - 500 ps
     - wideband sample, signed
   * - ``wb_valid``
     - out
     - 1
     - ``clk_sample``
     - 500 ps
     - wideband sample present
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - ``clk_fabric``
     - 1.1 ns
     - AHB-Lite
   * - ``ahb_haddr``
     - in
     - 12
     - ``clk_fabric``
     - 1.1 ns
     - AHB-Lite byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_fabric``
     - 1.1 ns
     - AHB-Lite
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_fabric``
     - 1.1 ns
     - AHB-Lite, must be 3'b010
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fabric``
     - 1.1 ns
     - AHB-Lite write data
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fabric``
     - 1.1 ns
     - AHB-Lite read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - ``clk_fabric``
     - 1.1 ns
     - AHB-Lite
   * - ``irq``
     - out
     - 1
     - ``clk_fabric``
     - 1.1 ns
     - interrupt, active high level
   * - ``clk_sample``, ``clk_fabric``
     - in
     - 1
     -
     -
     - clocks
   * - ``rst_sample_n``
     - in
     - 1
     - asynchronous
     -
     - sample-domain reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - ``clk_fabric``
     - 1.1 ns
     - HRESETn, active low, released synchronously
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     -
     - 1 in mode ``shift``, 0 in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22
     - shift clock
     -
     - scan chains

.. list-table::
   :header-rows: 1

   * - scan bits
     - chains of
   * - [3:0], [7:4], [11:8], [15:12]
     - ``u_band0``, ``u_band1``, ``u_band2``, ``u_band3``
   * - [19:16]
     - ``u_stitcher``
   * - [20]
     - top ``clk_fabric`` flops
   * - [21]
     - top ``clk_sample`` flops

The scan ports are used only in mode ``shift``. In mode ``func`` the tester holds ``scan_in`` and
does not observe ``scan_out``, which shows the last flop of its chain.

Partitions
----------

Every partition port is registered next to its pin, and ``rst_n`` is registered once there.
The one exception is ``adc_valid``, which also drives the band channel's stream-start flag
through one gate. Partition ports are budgeted at half the period (500 ps) on both sides, with a
minimum of 0. All partition ports are on ``clk_sample``. The RTL ties ``scan_out`` to 0 and
leaves ``scan_in`` unread, because the flow stitches the chains.

.. list-table:: ``band_channel``
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_sample``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronized sample reset (active low), scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``adc_data``, ``adc_valid``
     - in
     - 14, 1
     - converter sample
   * - ``band_i``, ``band_q``, ``band_valid``
     - out
     - 16, 16, 1
     - band sample
   * - ``phasor_cos``, ``phasor_sin``
     - in
     - 16, 16
     - rotator phasor, signed, 32767 = 1
   * - ``reg_valid``, ``reg_write``
     - in
     - 1
     - register bus request
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     - register bus byte address and write data
   * - ``reg_ready``, ``reg_rdata``
     - out
     - 1, 32
     - register bus answer
   * - ``alarm``
     - out
     - 1
     - OR of the ``STATUS`` bits

.. list-table:: ``stitcher``
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``band0_i`` to ``band3_i``, ``band0_q`` to ``band3_q``
     - in
     - 16
     - band samples
   * - ``band0_valid`` to ``band3_valid``
     - in
     - 1
     - band sample present
   * - ``phasor0_cos`` to ``phasor3_cos``, ``phasor0_sin`` to ``phasor3_sin``
     - out
     - 16
     - phasor of band K
   * - ``wb_i``, ``wb_q``, ``wb_valid``
     - out
     - 16, 16, 1
     - wideband sample
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - register bus request
   * - ``reg_ready``, ``reg_rdata``, ``alarm``
     - out
     - 1, 32, 1
     - register bus answer, OR of the ``STATUS`` bits
   * - ``clk_sample``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     -
     - 1, 1, 1, 4, 4
     - as at the band channel

Streams
-------

Cycle ``n`` is the cycle in which converter sample ``x[n]`` is at the band channel's
``adc_data`` pin, and band sample ``m`` counts band channel outputs from 0.

- The stream starts on the first cycle with ``adc_valid`` = 1 after the sample reset, which is
  sample 0. From then on the converter ports take one sample every ``clk_sample`` cycle, and a
  cycle with ``adc_valid`` low enters as zero and is counted as missing. Before the start
  nothing is counted.
- The four converters must start in the same cycle. Otherwise the band buses do not coincide
  and the stitcher sets ``STATUS[7]``.
- Configuration written before the start is in force from sample 0. A sample reset returns
  every band channel to waiting for its first valid sample.
- ``wb_valid`` is low in reset and until the first wideband sample, then stays high every cycle
  until the next sample reset. ``wb_i``, ``wb_q`` carry no meaning while it is low. ``wb_valid``
  rises with ``wb[0]`` in cycle 48, cycle 0 being the one in which ``x[0]`` is at the
  ``adcK_data`` pins.

Band channel pins, with cycles counted as above:

.. list-table::
   :header-rows: 1

   * - signal
     - cycle
   * - band sample ``m`` at ``band_i``, ``band_q``
     - 2m + 35 and 2m + 36, 34 cycles after ``x[2m + 1]``
   * - ``band_valid``
     - high in 2m + 35 only
   * - ``phasor_cos``, ``phasor_sin`` used for band sample ``m``
     - taken at the pins in 2m + 30, so a change reaches the band bus after 5 cycles, or 6 when
       it comes in an odd cycle

The stitcher drives every ``phasorK_cos``, ``phasorK_sin`` to (32767, 101), the table value at
angle 0, in reset. Each phasor changes at most once a frame of four cycles.

AHB-Lite slave
==============

Transfers
---------

- An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_hreadyout`` are 1 and
  ``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY get a zero-wait OKAY.
- Bursts are carried out beat by beat as single transfers, and SEQ is treated as NONSEQ.
- Only word transfers exist. ``ahb_hsize`` other than 3'b010, or ``ahb_haddr[1:0]`` other than
  0, gets an ERROR response. This ERROR, and that of an unmapped address, begins in the first
  data-phase cycle, without wait states.
- Fabric registers answer with zero wait states. Write data is taken in the data phase.
- A partition access holds ``ahb_hreadyout`` low while it crosses into ``clk_sample``, runs on
  the register bus and crosses back, and then ends with OKAY. The number of wait states depends
  on the phase between the two clocks and on the partition, so the testbench must accept any
  count. With no other access closing, a register that answers in 2 ``clk_sample`` cycles
  takes 5 or 6 wait states (15 to 17.5 ns for the access), and one that answers in 60 cycles
  takes about 32 ``clk_fabric`` cycles.
- ``ahb_hrdata`` is defined only in the cycle in which a read ends with OKAY.
- ERROR takes two cycles. In the first ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1, and in the
  second both are 1.
- A partition access ends with ERROR when the sample domain is not ready as it starts or
  becomes not ready while it waits. A write that ended with ERROR may or may not have reached
  its register. When ``ack`` and not-ready reach the fabric in the same cycle, the access ends
  with OKAY.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - ``ahb_haddr``
     - target
     - ``reg_addr``
   * - 0x000 to 0x0FF
     - fabric registers
     -
   * - 0x100 to 0x1FF
     - ``u_band0``
     - ``ahb_haddr[7:0]``
   * - 0x200 to 0x2FF
     - ``u_band1``
     - ``ahb_haddr[7:0]``
   * - 0x300 to 0x3FF
     - ``u_band2``
     - ``ahb_haddr[7:0]``
   * - 0x400 to 0x4FF
     - ``u_band3``
     - ``ahb_haddr[7:0]``
   * - 0x500 to 0x5FF
     - ``u_stitcher``
     - ``ahb_haddr[7:0]``
   * - 0x600 to 0xFFF
     - unmapped, ERROR
     -

An unmapped offset inside a fabric or partition range reads 0, ignores writes and ends with
OKAY.

Clock crossing
==============

A partition access uses a four-phase handshake on levels. ``req`` and the held fields are
fabric registers, and ``busy``, ``ack`` and the read data are sample registers.
``sample_ready`` is the sample reset synchronizer's asynchronous output. Each level crosses
through two flops.

1. The fabric side waits until the synchronized ``busy`` and ``ack`` both read 0 and the sample
   domain is ready. It then raises ``req`` with the partition, address, direction and write data
   held stable.
2. The sample side sees ``req`` high while idle, raises ``busy`` and runs one register-bus
   transfer.
3. When the partition answers, the sample side captures the read data and raises ``ack``. The
   read data stays stable while ``ack`` is high.
4. The fabric side sees ``ack`` high, ends the AHB transfer with OKAY and the captured data, and
   drops ``req``.
5. The sample side sees ``req`` low, clears ``ack`` and ``busy`` together and is idle again.

A fabric reset drops ``req`` at its first edge. A raised ``req`` stays high for at least one
``clk_fabric`` cycle, so it always reaches the sample side. A transfer that has started on the
register bus completes there, and a write reaches its register, but the AHB gets no response
for it. The synchronizers into ``clk_fabric`` are not reset, so after a fabric reset the first
access waits for the old handshake to close and can never take its answer.

A sample reset returns the sample side to idle at once and can cut a register-bus transfer. The
waiting access then ends with ERROR, and a tap-store write of that transfer may already have
landed.

Register bus
============

The register bus runs on ``clk_sample`` from the top to each partition. The top has one
``reg_valid`` per partition and shares ``reg_write``, ``reg_addr`` and ``reg_wdata``.

- One transfer runs at a time. The top raises ``reg_valid`` with ``reg_write``, ``reg_addr``
  (byte address, ``reg_addr[1:0]`` = 0) and ``reg_wdata`` and holds them until the partition
  answers.
- The partition answers with ``reg_ready`` high for exactly one cycle. ``reg_rdata`` is valid in
  that cycle and is 0 for a write.
- The top drops ``reg_valid`` in the cycle after ``reg_ready`` and keeps it low for at least one
  cycle before the next transfer. A partition takes a new transfer only after it has seen
  ``reg_valid`` low, so it never answers one transfer twice.
- A partition answers only when the access has finished, so a tap-store job never meets
  another access.
- ``reg_valid`` is low while the sample domain is in reset.
- A partition takes a transfer once its registered ``rst_n`` is high, from the second cycle with
  ``rst_n`` high at its pin. One whose ``reg_valid`` rises in the first such cycle is answered,
  and lands, one cycle later than the table gives.

With ``reg_valid`` rising at the partition pin in cycle ``c``, the partitions answer as below.
A register write lands at the end of cycle c + 1, and every unit uses the new value from cycle
c + 2 on. Odd and even cycles count from the band channel's sample 0, and ``N`` is
``EQ_TAPS``, which is 3.

.. list-table::
   :header-rows: 1

   * - access
     - ``reg_ready`` in cycle
   * - any register read or write not listed below
     - c + 2
   * - ``TAP_DATA`` write
     - c + 5
   * - ``TAP_DATA`` read
     - c + 6
   * - ``TAP_SAVE`` write with [0] set
     - c + 5 + N = c + 8
   * - ``TAP_SAVE`` write with [0] clear
     - c + 2
   * - ``PROFILE`` write after the stream start
     - e0 + 2N + 3 = e0 + 9, with e0 the first odd cycle at or after c + 3
   * - ``PROFILE`` write before the stream start
     - c + N + 7 = c + 10
   * - ``CAP_LO``, ``CAP_HI`` read with ``freeze`` set and buffer ``b`` = ``CAP_ADDR[9:8]``
       of 0 to 2, stream running
     - c + 5 + ((b - c) mod 4), which is c + 5 to c + 8
   * - ``CAP_LO``, ``CAP_HI`` read otherwise (reads 0)
     - c + 2

A frozen capture read fetches its word in the first cycle at or after c + 2 that is in slot
``b`` of a frame that follows a frame without overlap-buffer writes, and ``reg_ready`` comes 3
cycles after that fetch. While the stream runs, cycle ``T`` is in slot (T + 2) mod 4
(Hamster-SBC plan, section Frames and slots), which gives the rule in the table once ``freeze``
has been set by a ``CTRL`` write whose ``reg_valid`` rose in c - 6 or earlier. The exceptions
are:

- A read whose ``reg_valid`` rises 4 or 5 cycles after that of the freezing ``CTRL`` write
  waits for the first frame without writes and answers by c + 10.
- A read that is waiting when the stitcher takes its first ``band_valid`` answers by c + 11,
  because the first band sample reloads the slot counter.
- Before the stream start the slots count from the sample reset. The answer still comes in
  c + 5 to c + 8, but its place in that range does not follow from c.

Registers
=========

Fabric registers
----------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5342_4300
     - ASCII "SBC" and revision 0
   * - 0x004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] enable for the alarm of band 0 to band 3 and the stitcher
   * - 0x008
     - ``IRQ_STATUS``
     - RO
     - follows the alarms
     - [4:0] synchronized alarm levels, same bit order
   * - 0x00C
     - ``RESET_STATUS``
     - RO, W1C
     - [1] = 0
     - [0] sample domain ready (RO, synchronized), [1] sample reset seen (W1C)
   * - 0x010 to 0x0FF
     -
     - RO
     - 0
     -

``RESET_STATUS[1]`` reads 1 from the ``clk_fabric`` cycle after the synchronized ready falls
from 1 to 0. A sample reset that begins while the fabric domain is itself in reset is therefore
not recorded.

Band channel registers
----------------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] ``cal_en``, [1] ``eq_bypass``
   * - 0x04
     - ``STATUS``
     - W1C
     - 0
     - [0] missing sample, [1] trim saturated, [2] decimator saturated, [3] equalizer
       saturated, [4] rotator saturated, [5] LMS tap saturated
   * - 0x08
     - ``GAIN``
     - RW
     - 0x4000
     - [15:0] unsigned Q4.12
   * - 0x0C
     - ``OFFSET``
     - RW
     - 0
     - [13:0] signed
   * - 0x10
     - ``NCO_FREQ``
     - RW
     - 0
     - [31:0] phase increment per cycle
   * - 0x14
     - ``NCO_PHASE``
     - RW
     - 0
     - [31:0] write loads the phase accumulator, read returns it
   * - 0x18
     - ``DESKEW``
     - RW
     - 0
     - [7:0] delay in complex samples
   * - 0x1C
     - ``PROFILE``
     - RW
     - 0
     - [2:0] active profile
   * - 0x20
     - ``TAP_ADDR``
     - RW
     - 0
     - [5:0] tap store address ``{profile[2:0], slot[2:0]}``
   * - 0x24
     - ``TAP_DATA``
     - RW
     - store content
     - [27:0] ``{tap_q[13:0], tap_i[13:0]}`` at ``TAP_ADDR``
   * - 0x28
     - ``TAP_SAVE``
     - WO
     - reads 0
     - [0] write 1 to store the working taps
   * - 0x2C
     - ``LMS``
     - RW
     - 0x8
     - [3:0] ``mu_shift``
   * - 0x30
     - ``TRAIN``
     - RW
     - 0x2000_0000
     - [7:0] ``delay`` in band samples, [31:16] ``amplitude``, unsigned
   * - 0x34
     - ``MISS_COUNT``
     - RO, write clears
     - 0
     - [15:0] missing samples, saturating at 0xFFFF
   * - 0x38
     - ``INFO``
     - RO
     - 0x3
     - [3:0] ``EQ_TAPS``
   * - 0x40 + 4k
     - ``WTAP`` k
     - RO
     - k = 0 0x1000, else 0
     - [27:0] working tap k, ``{tap_q, tap_i}``, for k < ``EQ_TAPS``

- ``CTRL.cal_en`` runs the LMS updates and the PRBS reference while set. The PRBS restarts from
  its seed 0x7FFF at the first calibration sample after every rise of ``cal_en``, also when
  ``cal_en`` has been cleared and set again while the stream runs. A write that leaves it set
  does not restart it. A sample that the equalizer bypasses makes no LMS update. The
  first calibration sample, the reference delay and the update delay of 6 band samples are
  given in the Hamster-SBC plan, section Band channel.
- ``TRAIN`` is written only while ``cal_en`` is clear.
- ``eq_bypass`` makes the equalizer output equal its input at the same latency. A calibration
  run goes on while it is set, and its reference and PRBS continue through the bypassed samples.
- A ``STATUS`` bit is set in every cycle in which its clamp acts or a sample is missing. For the
  I and Q paths one bit serves both.
- A ``DESKEW`` write restarts the fill, even when the value is unchanged.
- A ``PROFILE`` write loads slots 0 to ``EQ_TAPS`` - 1 of that profile from the tap store into
  the working taps. Reset sets the working taps to identity (tap 0 = 4096 + j0) and loads
  nothing.
- ``TAP_ADDR`` increments by one, wrapping from 63 to 0, after every ``TAP_DATA`` read or write.
- ``TAP_SAVE`` writes the working taps back to slots 0 to ``EQ_TAPS`` - 1 of the active
  profile. A write with [0] clear does nothing.
- The tap store is not cleared by any reset. Its content is unknown after power-up.

Stitcher registers
------------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] ``loop_en``, [1] ``freeze``
   * - 0x04
     - ``STATUS``
     - W1C
     - 0
     - [0] sum saturated, [3:1] integrator at its limit for crossover 0 to 2, [6:4]
       coherence hold for crossover 0 to 2, [7] ``band_valid`` mismatch
   * - 0x08
     - ``KP``
     - RW
     - 0x380
     - [11:0] unsigned
   * - 0x0C
     - ``KI``
     - RW
     - 0x1C0
     - [11:0] unsigned
   * - 0x10
     - ``BAND0_PHASE``
     - RW
     - 0
     - [23:0] band 0 phase, 2^24 = one turn
   * - 0x14
     - ``COH``
     - RW
     - 0xA30
     - [7:0] ``COH_THRESH``, [11:8] ``shift`` of the leaky averages
   * - 0x18
     - ``CAP_ADDR``
     - RW
     - 0
     - [9:0] ``{buffer[1:0], word[7:0]}``, word w at buffer address (write pointer + w) mod 256,
       so word 0 is the oldest and 255 the newest pair
   * - 0x1C
     - ``CAP_LO``
     - RO
     - 0
     - band k frame sum ``{q[15:0], i[15:0]}`` of the addressed word
   * - 0x20
     - ``CAP_HI``
     - RO
     - 0
     - band k+1 frame sum ``{q[15:0], i[15:0]}`` of the addressed word
   * - 0x30 + 4k
     - ``PHASE`` k
     - RW
     - 0
     - [23:0] phase accumulator of crossover k (band k+1), write loads it
   * - 0x40 + 4k
     - ``INTEG`` k
     - RO
     - 0
     - [31:0] integrator of crossover k, 24 bits signed, read sign-extended
   * - 0x50
     - ``INFO``
     - RO
     - 0x0000_0BC6
     - [3:0] ``KP`` shift (6), [7:4] ``KI`` shift (12), [15:8] loop cycles inside the stitcher
       (11)

- With ``loop_en`` clear the phase accumulators hold and the phasors follow them.
- ``freeze`` stops the overlap buffer writes from the next frame, and the loops hold one frame
  later. The buffers then keep the last 256 pairs of each crossover for readback.
- ``CAP_LO`` and ``CAP_HI`` each read the addressed buffer word, and they read 0 while
  ``freeze`` is clear or ``CAP_ADDR[9:8]`` is 3. ``CAP_ADDR`` does not increment.
- A buffer word holds the pair as the loop uses it. Each half is a band's sum over four outputs
  after the quarter turns of its crossover, divided by four, not a single output sample. The
  rule is in the Hamster-SBC plan, section Stitcher.
- The loop updates that set ``STATUS[3:1]`` and ``STATUS[6:4]`` are given in the Hamster-SBC
  plan, section Hold conditions.
- ``STATUS[7]`` is set in every cycle in which the four ``band_valid`` inputs differ. The
  stitcher follows ``band0_valid``.

Interrupts
==========

- ``alarm`` of each partition is the OR of its ``STATUS`` bits, a level, registered one cycle
  after ``STATUS``. It falls only when software clears the bits over the register bus or the
  sample domain is reset.
- ``IRQ_STATUS`` is the five alarm levels after two ``clk_fabric`` flops, in the order band 0
  to band 3, stitcher. It has no reset of its own.
- ``irq`` is registered and follows ``|(IRQ_STATUS & IRQ_ENABLE)`` one ``clk_fabric`` cycle
  later.
- Bursts of events, however close, keep their status bit set, so an interrupt is never lost.
  ``IRQ_STATUS`` shows each alarm level within three ``clk_fabric`` cycles of its change, and
  ``irq`` one cycle later, so after a clear ``IRQ_STATUS`` may still read 1 for up to three
  cycles.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - asserted
     - released
   * - ``rst_sample_n``
     - 20 ns (20 ``clk_sample`` and 8 ``clk_fabric`` cycles)
     - asynchronously
     - asynchronously, re-timed inside
   * - ``rst_fabric_n``
     - 20 ns (8 ``clk_fabric`` cycles)
     - at any time, taken at the next ``clk_fabric`` edge
     - at a ``clk_fabric`` edge

Both clocks must run during the last 20 ns of either reset, and both resets may be low together.
At power-up both are asserted. ``clk_sample`` may stop while ``rst_sample_n`` is low; the
alarms, ``IRQ_STATUS`` and an enabled ``irq`` then keep their levels until the clock runs again.

While ``rst_fabric_n`` is low the slave takes no address phase and drives ``ahb_hreadyout`` = 1
and ``ahb_hresp`` = 0. While the sample domain is in reset no register-bus transfer runs, the
converter ports are ignored, ``band_valid`` and ``wb_valid`` are low and every partition access
ends with ERROR. ``band_valid`` and ``alarm`` are low from the third cycle after the first cycle
with ``rst_n`` low at a partition pin, and ``wb_valid`` from the fourth or fifth ``clk_sample``
edge after ``rst_sample_n`` falls. The samples flagged valid before that continue the stream.

Sample reset alone
------------------

- Every sample register takes its reset value. ``STATUS`` bits, ``MISS_COUNT`` and the alarms
  clear, the working taps return to identity, the loops and averages clear, and every band
  channel waits for its first valid sample, which becomes sample 0.
- SRAM contents are kept. A ``TAP_SAVE`` or ``TAP_DATA`` write that the reset cuts short leaves
  every tap-store word either old or new, and no other word changes.
- ``RESET_STATUS[0]`` reads 0 and ``RESET_STATUS[1]`` is set. A waiting partition access ends
  with ERROR. Fabric registers keep their values, and ``IRQ_STATUS`` falls once the cleared
  alarms have crossed.

Fabric reset alone
------------------

- ``IRQ_ENABLE`` and ``RESET_STATUS[1]`` clear, so ``irq`` is low.
- A partition transfer that had started on the register bus completes there, so its write
  takes effect, and no AHB response is given for it.
- The datapath, the partition registers and the alarms are untouched. ``IRQ_STATUS`` shows the
  true alarm levels from the first cycle after the reset.

First access after a reset
--------------------------

- After ``rst_fabric_n`` rises, the address phase in the next cycle is taken. A fabric register
  access completes at once. A partition access completes with OKAY when the sample domain is
  ready, after the old handshake, if any, has closed.
- After ``rst_sample_n`` rises, partition accesses end with ERROR until ``RESET_STATUS[0]``
  reads 1. An access that starts after that completes normally, because the partitions leave
  reset before its transfer reaches them.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - tap store, a ``PROFILE`` load or ``TAP_SAVE`` write-back against ``TAP_DATA`` accesses and
       further ``PROFILE`` or ``TAP_SAVE`` writes
     - Every tap-store access, including the ``PROFILE`` and ``TAP_SAVE`` writes, answers with
       ``reg_ready`` only when its job has ended. Because the register bus carries one transfer
       at a time, jobs never overlap and run in the order the bus issued them.
   * - ``PROFILE`` load against LMS updates of a working tap
     - The load sets the tap's accumulator to ``{tap, 10'b0}``, and an LMS update of that tap
       at the same edge is dropped. LMS continues from the loaded taps.
   * - ``WTAP`` reads during a load
     - Each tap reads as it stands, old or new.
   * - ``TAP_SAVE`` during calibration
     - Each slot takes its working tap as it stands in the cycle that slot is written, so the
       set may span several updates. Software clears ``cal_en`` first when it needs one update.
   * - ``TAP_DATA`` write to a slot of the active profile
     - Only the store changes. The working taps change at the next ``PROFILE`` write.
   * - overlap buffer, frame write against correlator read
     - They use different slots of the frame and never meet.
   * - overlap buffer, capture read against frame write and correlator read
     - Capture reads use the port only while ``freeze`` is set, when neither writes nor
       correlator reads run. A buffer word is written in one cycle, so no word is ever half new.
   * - ``PHASE`` k write against a loop update
     - The write wins. The loop continues from the written value, and ``INTEG`` k is unchanged.
   * - ``STATUS`` clear against an event in the same cycle
     - The event wins and the bit stays set.
   * - ``MISS_COUNT`` clear against a missing sample in the same cycle
     - The clear wins and that sample is not counted. ``STATUS[0]`` is still set.
   * - AHB access while the sample domain is in reset
     - Fabric registers answer normally. Partition accesses end with ERROR.
   * - AHB access while the previous handshake is still closing
     - The access waits with ``ahb_hreadyout`` low until ``busy`` and ``ack`` read 0.
   * - ``DESKEW`` write in traffic
     - Band samples before the restart sample keep the old delay. From the restart sample the
       deskew output is 0 for ``D`` samples, and then the stream resumes at the new delay. The
       restart sample and the cycle in which it reaches ``band_i`` are given in the
       Hamster-SBC plan, section Band channel.
   * - ``CTRL.cal_en`` cleared and set again in traffic
     - Every rise begins a new calibration run. Its reference counts ``TRAIN.delay`` again and
       its PRBS starts from 0x7FFF, with ``TRAIN`` as written while ``cal_en`` was clear. The
       taps continue from where the last run left them, and the last run's final updates still
       land. The cycles are in the Hamster-SBC plan, section Band channel.
   * - ``CTRL.eq_bypass`` set or cleared in traffic
     - The equalizer output and the LMS updates change over at the same band sample, so no
       update comes from a bypassed sample. Updates of the samples before it still land. That
       sample is given in the Hamster-SBC plan, section Band channel.
   * - ``NCO_PHASE`` write in traffic
     - The accumulator takes the value in the cycle after the write and increments from there.
       A read whose ``reg_valid`` rises in cycle c returns the accumulator as it stands in
       cycle c + 1.
   * - ``GAIN``, ``OFFSET``, ``NCO_FREQ``, ``KP``, ``KI``, ``COH``, ``BAND0_PHASE`` writes in
       traffic
     - The new value applies from one sample or update on, never to part of one. The coherence
       accumulators are not cleared or rescaled, so a new ``COH`` shift scales the averages by
       the ratio of the shifts until they settle again.
   * - register writes during calibration
     - Datapath writes apply as in traffic and LMS adapts to them. ``mu_shift`` applies from the
       next update. A ``PROFILE`` write loads the taps and LMS continues from them. ``TRAIN``
       is not written during calibration.
