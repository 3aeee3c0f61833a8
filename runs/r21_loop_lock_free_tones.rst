Loop lock with strong free tones at the built forward latency
=============================================================

Review row S6 left one case open: with common tones of 1,000 and free tones of 3,000 (each in one
band only), crossover 2 had failed to lock on 4 of 8 seeds. Those runs used a stitcher forward
latency of 7 cycles, and the built stitcher has 9. The reference model already carried 9
(``STITCHER_FORWARD``), and the loop model takes its forward path from there, but nothing tied
the figure to the RTL, and the workload stimulus of those runs was never committed.

The model self-test now simulates the stitcher RTL behind the band transport with an impulse on
band 1 and reads the first cycle of each event:

::

   FORWARD valid_source 10 valid_pin 12 sum_valid 21 impulse_source 50 impulse_pin 52 adder 61 unknown 0

Band sample 20 reaches the adder as output 40, 9 cycles after the stitcher's pins and 11 after
the band channel's output, and the stream start gives the same 9 through ``sum_valid``. With
``STITCHER_FORWARD`` set to 7 the test fails::

   AssertionError: ['stream start, band pins to adder: built 9 cycles, model 7', 'impulse, band pins to adder: built 9 cycles, model 7']

The test also checks that the 7 cycles are refused on every run. To make a sweep affordable, the
loop model's signal path now steps in blocks of 16 band samples. On five scenarios of 6,000
cycles (three tones at both timings, flipped signs with a step, the coherence case without the
frame sum, common noise) the registers, errors, holds and phasors matched the cycle-by-cycle
version exactly, and a run took 0.3 to 0.4 s instead of 3.7 to 6.7 s. Every figure of the
earlier report sections came out unchanged.

Strong free tones at 9 cycles
-----------------------------

The workload scenario has common tones of 1,000 at every crossover (offsets -8.3, 1.1 and
9.7 MHz), free tones in band 0 at -411.3 MHz and in band 3 at 412.1 MHz as in the bench's
workload run, 60 counts rms of noise on each band, random phases and accumulators, and
``loop_en`` set from reset. A crossover counts as locked when it holds in none of the last 1,000
frames of 24,000 cycles and its mean residual there is within 1 degree. At free tones of 3,000
the ratio at the pair is -7.1 dB at crossover 0 and -6.6 dB at crossover 2.

.. list-table::
   :header-rows: 1

   * - forward latency
     - crossover 0
     - crossover 1
     - crossover 2
   * - 7 cycles (r05, stimulus not kept)
     - not reported
     - not reported
     - 4 of 8 failed
   * - 7 cycles, this scenario (side run)
     - 8 of 8 locked, worst 0.89 deg
     - 8 of 8 locked
     - 8 of 8 locked, worst 0.89 deg
   * - 9 cycles, as built
     - 2 of 8 failed, 1.22 and 1.24 deg
     - 8 of 8 locked
     - 8 of 8 locked, worst 0.89 deg, up to 4.59 deg rms
   * - 9 cycles, 24-cycle budget
     - 6 of 8 failed, 1.09 to 1.51 deg
     - 8 of 8 locked
     - 8 of 8 locked, worst 0.76 deg

No crossover held or slipped, and the coherence stayed at 94 to 104 against the threshold of 48.
The failures are settled offsets that cost less than 0.001 dB at the crossover. This scenario does
not reproduce the 4 of 8 failures of crossover 2, at 7 cycles or at 9, and with the r05
stimulus gone we cannot tell which of its settings made the difference. The 7-cycle side run
patched the loop model's forward path and ran in blocks of 8 samples, which the shorter
lookback needs. It is not part of the committed report.

Sweep of the ratio
------------------

``python3 model/loop_model.py --report free`` (about 3 minutes on four workers) sets the free tones
of each set so that the worse of crossovers 0 and 2 sits at the given ratio, common signal over
free tone in the same half of the pair after the frame sum. Seeds 1 to 8, as built, failed
seeds at crossovers 0 and 2, and the worst mean residual of the row:

.. list-table::
   :header-rows: 1

   * - ratio (dB)
     - 60 MHz
     - 162 MHz
     - 200 MHz
     - worst (deg)
   * - 6.0, 4.5, 3.0, 1.5
     - 0, 0
     - 0, 0
     - 0, 0
     - 0.89
   * - 0
     - 0, 1
     - 0, 0
     - 0, 1
     - 1.26
   * - -1.5
     - 0, 0
     - 1, 0
     - 0, 0
     - 1.01
   * - -3.0
     - 8, 4
     - 4, 5
     - 5, 6
     - 5.14
   * - -4.5
     - 5, 3
     - 1, 0
     - 1, 4
     - 2.09
   * - -6.0
     - 1, 0
     - 0, 1
     - 0, 0
     - 1.41
   * - -7.5
     - 5, 1
     - 3, 1
     - 0, 5
     - 34.83
   * - -9.0
     - 8, 7
     - 8, 7
     - 8, 8
     - 131.21
   * - -10.5
     - 5, 7
     - 5, 8
     - 3, 8
     - 116.64
   * - -12.0
     - 2, 7
     - 6, 5
     - 3, 5
     - 94.92

Some lines of the report::

   real         162     -8.59     -9.00    3756  8/8 6/8  18.82  9.49  82.5  ...  7/8 4/8  52.70 34.64  44.5
   EDGE, FREE 1175 IN THE 162 MHZ SET, ratio at the pair crossover 0  1.09 dB, crossover 2  1.50 dB
           seed 7 crossover 2: mean  1.02 deg, rms 1.44 deg, held 0.00
   BENCH WORKLOAD LEVELS, COMMON 2000 AND FREE 1500, 20 SEEDS, ratio at the pair crossover 0  4.99 dB, crossover 2  5.40 dB
   real    0/20 0/20   0.33  0.51 217.3     0/20 0/20   0.14  0.59 251.8     0/20 0/20   0.41  0.74 218.2

At the budget every seed locked at 4.5, 3.0 and 1.5 dB at all three distances. Down to -6 dB
no crossover held or settled more than 10 degrees off. Crossover 1 carries no free tone and
failed once, at -9 dB. The first sweep set the free tones by crossover 2's ratio alone, and at
1.5 dB there seed 7 of the 162 MHz set failed by 1.02 degrees at crossover 2. The report keeps
that case as its edge line, and at the budget the same seed failed by 1.09 degrees.

We put the edge at 1.5 dB and added 3 dB, so the plan now specifies lock when the common signal
exceeds the strongest free tone by at least 4.5 dB in each half of every pair. Side runs of
48,000 cycles with crossover 2 at 6 and 3 dB locked on every seed at all three distances. The
model self-test runs the 162 MHz set at 4.5 dB on 8 seeds at both timings and requires lock,
and prints the edge case, where 7 of 8 lock at crossover 2. ``make model_test`` went from 6.3 s
to 14.4 s (32 s of CPU time on four workers).

What is open
------------

- Outside the condition lock is not specified. The S6 case (-7.1 and -6.6 dB) stays as a listed
  limit, with crossover 0 off by more than 1 degree on 2 of 8 seeds as built and 6 of 8 at the
  budget, and the sweep shows holds and slips from -7.5 dB.
- The condition rests on free tones in the outer bands, 60 to 200 MHz from the crossover, and
  on common tones. Free tones in bands 1 and 2, closer than 60 MHz or several in one band, free
  noise and other common signals were not run.
- The bench's ``test=workload`` was not run here. Its levels sit 0.5 dB inside the condition at
  crossover 0.
- No RTL change is needed for the condition, and none was made.
