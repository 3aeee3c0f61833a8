Phase-matching loop design
==========================

Each crossover k has its own proportional-integral loop. It compares band k+1 with band k at
the summing adder's inputs and turns the rotator of band k+1 until the two agree. The loop runs
in frames of four ``clk_sample`` cycles and updates each crossover once a frame from the pair
that its overlap buffer took in the previous frame. We chose the gains and the coherence
threshold on a cycle-stepped model of the signal path with the loop closed through the band
rotators. ``python3 model/loop_model.py --report`` prints the figures below, and the few that
it does not print are named where they appear. The bit-exact loop arithmetic is in the
reference model (``CrossoverLoop`` in ``model/sbc_model.py``), and the loop model takes the
stitcher's forward latency and the band transport from there (``STITCHER_FORWARD`` and
``TRANSPORT``). The model self-test simulates the stitcher RTL behind the band transport and
fails unless both models step the built 9 and 2 cycles.

Loop arithmetic
---------------

Each band's sample enters the pair as a frame sum. It is saturated to 16 bits, turned by a
quarter turn per output so that crossover k sits at zero frequency, and the floored quarter of
the last four outputs is stored. The sum has nulls 250 and 500 MHz from the crossover. It takes
44 dB or more off a tone within 1.4 MHz of the neighbouring crossover but only 27.6 dB off one
9.7 MHz from it, and it adds 1.5 cycles of group delay to the loop.

For the pair (a = band k+1, b = band k) the loop computes:

* Re = a_i b_i + a_q b_q and Im = a_q b_i - a_i b_q, exactly.
* L is the index of the highest set bit of \|Re\| OR \|Im\| (32-bit magnitudes), and
  E = floor(\|Im\| * 2^(11 - L)), so 0 <= E <= 4095. The error is e = -E for Im < 0 and E
  otherwise, and e = 0 when both parts are 0. This truncates toward zero.
* kp_term = floor(e * KP / 2^6) and ki_term = floor(e * KI / 2^12).
* Unless the crossover holds, integ = sat24(integ + ki_term) and
  phase = (phase - (integ_old + kp_term)) mod 2^24. Band k+1 takes the table phasor of
  phase[23:14].

With e > 0 band k+1 leads band k, so its phase has to fall. We ran the sign variants from a
start 178.5 degrees off. Only the rule above settles (0.12 degree left, 0.17 degree rms).
Subtracting ki_term leaves 102 degrees rms, and adding the sum to the phase leaves 154.

Chosen values
-------------

These are the reset values of the registers, and ``tb/vectors/loop.cfg`` writes them again
before it sets ``CTRL.loop_en``.

=========  ================  ===================================================
register   value             note
=========  ================  ===================================================
KP         896 (0x380)       14 per unit of e, damping 0.70 at the nominal Kd
KI         448 (0x1C0)       0.109 per unit of e
COH        0x00000A30        COH_THRESH 48, average shift 10
=========  ================  ===================================================

The detector gain Kd (error per radian at small angles) is 2048 to 4095, depending on where
the larger part of p falls between two powers of two. We design at the geometric mean, 2896.
Per frame the proportional gain is gp = 2 pi Kd KP / (2^6 2^24) and the integral gain is
gi = 2 pi Kd KI / (2^12 2^24). The damping gp / (2 sqrt(gi)) is 0.70 at Kd = 2896 and 0.59 to
0.83 over the whole range.

Loop delay
----------

The model steps in the time base of the adder inputs and uses the stitcher's measured figures:

============================================================  ======
step                                                          cycles
============================================================  ======
pair at the adder inputs to the integrator                    12
pair at the adder inputs to phase k                           13
pair at the adder inputs to phasor k+1 at the stitcher pins   16
top transport, each way                                       2
phasor at the band pins to the band sample that uses it       5 or 6
band_i at the band pins to the adder inputs                   2 + 9
============================================================  ======

The buffer is written in slot k+1 and read in slot k of the next frame, and the read data is
registered two cycles after the read slot. From the registered read data to the corrected band
sample this gives 19, 18 and 19 cycles for crossovers 0, 1 and 2. The band channel takes its
phasor pins in even cycles only. As built, the phasors of crossovers 0 and 2 arrive in odd
cycles and wait one cycle longer than that of crossover 1. For the budget case we added 5
cycles to the stitcher path, the most that keeps every crossover within 24 (23, 24 and 23
cycles), and the odd count turns the parity round.

The loop delay runs from a pair at the adder inputs to the first output that the corrected
phasor reaches, plus the group delays of the crossover filter (18 cycles), the interpolator
(3 cycles) and the frame sum (1.5 cycles):

=========  ===========  ===========  ===========
timing     crossover 0  crossover 1  crossover 2
=========  ===========  ===========  ===========
as built   57.5         56.5         57.5
budget     61.5         62.5         61.5
=========  ===========  ===========  ===========

The worst crossover therefore has 57.5 cycles as built and 62.5 at the budget.

Margins
-------

The linear loop with the worst crossover's delay gives:

======  ====  =======  ====================  ========  =======  ===========  =========
timing  Kd    damping  unity gain (rad/fr.)  PM (deg)  GM (dB)  1 deg after  overshoot
======  ====  =======  ====================  ========  =======  ===========  =========
real    2048  0.59     0.0126                47.4      19.4     1632         32.4%
real    2896  0.70     0.0167                50.6      16.4     1288         28.5%
real    4095  0.83     0.0226                51.6      13.4     984          25.6%
budget  2048  0.59     0.0126                46.5      18.7     1624         33.0%
budget  2896  0.70     0.0167                49.4      15.7     1280         29.2%
budget  4095  0.83     0.0226                50.0      12.7     976          26.6%
======  ====  =======  ====================  ========  =======  ===========  =========

Settling is in ``clk_sample`` cycles after a 10 degree step. A loop with a zero overshoots by
close to 30% at a damping of 0.7. The budget costs 0.9 to 1.6 degrees of phase margin and
0.7 dB of gain margin.

The linear report (``--report linear``) prints this table, frame sum included.

Measured settling
-----------------

The cycle-stepped model carries the integer loop arithmetic, the frame sum, the phasor table,
the rotator, the crossover filter, the interpolator and the fixed rotations. The band signals
come from one wideband signal split through the decimating halfband, each converter path adds
its own phase and a little independent noise, and the residual is the phase between the two
bands' parts of the common signal at the adder. With a common tone at one crossover we
measured:

* From random start phases, with the loop enabled from reset and a tone of 6,000 at the band
  (``scenario_single``, 96 seeds at each crossover), the residual is within 1 degree after 44 to
  3,432 cycles as built (44 to 3,572 at the budget), with medians of 1,668 to 1,754 cycles. The
  slowest runs start 90 to 115 degrees off. The three runs of the acquisition report end at 0.07
  to 0.15 degree, with at most 0.15 degree rms from the dither of the 10-bit table.
* With a tone at the crossover (6000 at the band), the loop enabled after 1000 cycles and nine
  random starts up to 168 degrees, the residual is within 1 degree after at most 2,692 cycles
  as built and 2,684 at the budget. Every accumulator then moves less than 0.5 degree between
  reads 256 cycles apart, three reads in a row, after at most 3,584 cycles, and by at most
  0.21 degree per read once locked.
* A 10 degree step on band 2 settles within 1 degree after 1,028 cycles as built and 1,000 at
  the budget.
* A ramp on band 1 from 0 to 200 kHz over 28 us leaves at most 0.82 degree (0.83 at the
  budget), and the integrator ends at 13,132 of its 8,388,607 limit.

The bench's loop run locks one crossover at a time with a tone at the crossover and checks that
the accumulator, read every 256 cycles, stays within 1 degree of its reading 6,000 cycles after
``loop_en`` rises. That is more than twice the worst measured 2,692 cycles.

Interaction between crossovers
------------------------------

The pair holds the whole band, so band k+1 also carries crossover k+1 and band k carries
crossover k-1. These products lie 250 MHz from the wanted one, near a null of the frame sum.
With tones at all three crossovers at the offsets below and random start phases the residual
stays within a few tenths of a degree:

======  ====================  ============  ============  =============
timing  tone offsets (MHz)    mean (deg)    rms (deg)     flatness (dB)
======  ====================  ============  ============  =============
real    -8.3, 1.1, 9.7        0.07 to 0.14  0.15 to 0.25  0.0000 worst
real    3.3, -5.1, 7.7        0.05 to 0.13  0.11 to 0.23  0.0000 worst
budget  -8.3, 1.1, 9.7        0.08 to 0.13  0.15 to 0.23  0.0000 worst
budget  3.3, -5.1, 7.7        0.05 to 0.12  0.11 to 0.23  0.0000 worst
======  ====================  ============  ============  =============

The loss is below 0.0001 dB, because x degrees cost only 1 - cos(x/2) of amplitude. The
integrators stay below 32,000.

Common tones at neighbouring crossovers with offsets close to each other are the exception.
The frame sum passes the neighbour's tone 27.6 dB down at 9.7 MHz from its null, and at the
250 MHz frame rate it lands on the wanted product, offset from it by the difference of the two
offsets. In the pair of crossover 2 that tone is a free tone 20.6 dB below the common
signal, well inside the lock condition, yet with offsets of -8.3, 9.7 and 9.7 MHz
(``scenario_tones``, 16 seeds) crossover 2 settles 4.4 degrees off and crossover 1 0.9 degree,
with no hold, at both timings. Offsets 0.5 to 2.5 MHz apart leave the mean within 0.2 degree
but let the residual wander at the difference frequency by 1.1 to 5.7 degrees rms; from 3 MHz
apart the wander is below 1 degree rms and from 5 MHz below 0.3 degree (8 seeds each).

With common noise at every crossover, Gaussian, 40 MHz wide and 4,000 rms at each crossover in
the wideband signal, with 60 counts rms of independent noise in each band (``scenario_noise``,
seeds 1 to 32), the residual over 256 frames is 1.4 to 4.8 degrees rms, over 3.0 degrees at
crossover 2 on 23 seeds and at crossover 1 on 9, with means up to 1.6 degrees.

We also ran tones at all three crossovers, 25 MHz below, at and 25 MHz above them (5000 at the
band), with the loop enabled after 1000 cycles, a 10 degree step on band 2 and a ramp on band 3
to 500 kHz over 4000 cycles (``--report bench``). One band of each pair then sees the wanted
tone 18 dB down while the neighbouring crossover's tone passes at half level. Every accumulator
moves less than 0.5 degree between reads 4,864 cycles after ``loop_en`` rises and by at most
0.15 degree per read once locked, at both timings. The locked residual is 0.09 to 0.60 degree
with up to 0.45 degree rms. During the ramp the residual of crossover 2 peaks at 9.9 degrees,
and its accumulator rate reads within 0.1% of the drift. The residual of crossover 2 is slow
in this stimulus, though, and comes within 1 degree of its final value only after 12,736
cycles as built (4,220 at the budget), against about 1,540 and 2,230 cycles for crossovers 0
and 1.

Free tones
----------

A free tone is one that only one band of a pair carries, such as a tone that only one
converter picks up. It does not correlate with the other band, but it adds a beat term to every
product. The beat lies far outside the loop bandwidth, yet it reaches the loop in two ways. It
raises avg_mag against mag(avg_p), so the coherence ratio falls roughly as 256 times the
amplitude ratio of common signal to free tone. The detector also scales each product by its
leading one, so a strong beat modulates the detector gain, and the products of that modulation
leave a slow error that a linear detector would not have. The second effect decides lock long
before the coherence reaches COH_THRESH.

Both effects depend on the two levels in the band's half of the stored pair, after the
crossover filter, the interpolator and the frame sum (``pair_level`` in the loop model). At the
crossover each band keeps about half of the common signal, and the frame sum passes it at full
level. A free tone near the middle of its band passes the crossover filter whole, and the frame
sum takes 0.8, 6.8 and 12.0 dB off it 60, 162 and 200 MHz from the crossover. The ratio is
therefore measured at the pair, not at the converters.

We swept that ratio in the loop model (``--report free``). Common tones of 1,000 sat at every
crossover, offset by -8.3, 1.1 and 9.7 MHz, and free tones sat in bands 0 and 3 at the same
distance beyond crossovers 0 and 2, with 60 counts rms of independent noise on every band. Each
run starts from random converter phases and accumulators with ``loop_en`` set, lasts 24,000
cycles, and counts as locked when the crossover holds in none of the last 1,000 frames and the
mean residual over them is within 1 degree. The free tones were set so that the worse of
crossovers 0 and 2 sits at the given ratio. The table gives the seeds out of 8 that failed at
crossovers 0 and 2, as built:

=============  ==========  ==========  ==========
ratio (dB)     60 MHz      162 MHz     200 MHz
=============  ==========  ==========  ==========
6.0 to 1.5     0, 0        0, 0        0, 0
0              0, 1        0, 0        0, 1
-1.5           0, 0        1, 0        0, 0
-3.0           8, 4        4, 5        5, 6
-4.5           5, 3        1, 0        1, 4
-6.0           1, 0        0, 1        0, 0
-7.5           5, 1        3, 1        0, 5
-9.0           8, 7        8, 7        8, 8
-10.5          5, 7        5, 8        3, 8
-12.0          2, 7        6, 5        3, 5
=============  ==========  ==========  ==========

Crossover 1, whose bands carry no free tone, locked in every run above -9 dB. Down to -6 dB a
failing crossover settled 1.0 to 5.1 degrees off, with no hold and no slip, which costs less
than 0.01 dB at the crossover. From -7.5 dB crossovers held, slipped or settled up to 131
degrees off. Over 64 seeds of the 162 MHz set the first hold or slip came at -6.5 dB (crossover
2 on 1 seed), then 3 at -7.0 dB, 5 at -7.5 dB and 15 at -8.0 dB, so holds and slips occur from
about 6.5 dB below the common signal. The failures do not grow steadily as the ratio falls,
because the slow error comes from products of the beat and depends on the levels and
frequencies. At the budget every seed locked at 4.5, 3.0 and 1.5 dB.

Every seed locked at 1.5 dB and above. The sweep sets the worse crossover to the ratio, so
crossover 2 was at 1.84 to 1.91 dB there. With the free tones of the 162 MHz set at 1,175, which
puts crossover 2 at 1.50 dB, seed 7 failed at crossover 2 by 1.02 degrees as built and 1.09 at the
budget. For these tones 1.5 dB is the edge, and 3 dB above it is 4.5 dB. The plan specifies no
lock below 12 dB, since at 4.5 dB beats near p/q of the frame rate fail (below). The bench's
workload run (common tones of 2,000, free tones of 1,500 at 162 MHz) sits at 5.0 and 5.4 dB at
crossovers 0 and 2, and on 20 seeds every crossover locked at both timings with at most 0.41
degree. At 4.5 dB the 60 and 162 MHz sets ran on 512 seeds at both timings in run r49: no run
failed, and the largest mean, 0.26 degree at crossover 2 of the 162 MHz set as built, puts the
share of runs more than 1 degree off at 0.03 in 10,000.

The three sets put each free tone's beat against the common tone at 51.4, 152.4 and 190.2 MHz
from crossover 2's. A beat at p/q of the 250 MHz frame rate repeats every q frames, and the
leading-one scaling of the detector then leaves an error that does not average out. Run r48
swept the beat of one free tone in band 3 against crossover 2's common tone at 259.7 MHz
(``scenario_workload`` with common tones of 1,000 at every crossover and the one free tone, run
r45's placement): at 4.5 dB every beat from 20 MHz in 0.1 MHz steps on seeds 1 to 8, and every
p/q with q up to 16, at the fraction and 0.1, 0.2, 0.3 and 0.5 MHz either side, on seeds 1 to
16; at 12 dB every beat from 5 MHz in 0.25 MHz steps on seeds 1 to 8, and every p/q with q up
to 10 with the same offsets on seeds 1 to 16; at 10 dB every p/q with q up to 10, at the
fraction and 0.3 MHz either side, on seeds 1 to 16. Towards 217 MHz the free tone nears the
frame sum's null 500 MHz from the crossover, and the ratio asks for more than the converter's
full scale (4,095 at the band) from 216.9 MHz at 4.5 dB and from 227.8 MHz at 12 dB; those
beats were left out. The workload's beats of 51.4 and 152.4 MHz lie outside every region below
(51.4 MHz is 1.4 MHz from a fifth); 190.2 MHz lies above 186.5 MHz.
The beats at which crossover 2 ended more than 1 degree off at 4.5 dB, as built, with the seeds
of 16 that failed at the fraction itself, the worst mean over the region, and the failing beats
on 8 or 16 seeds (beside six sevenths on 64 seeds, run r49):

========  ==========  =====  ==========  ========================
fraction  beat (MHz)  seeds  worst mean  failing beats (MHz)
========  ==========  =====  ==========  ========================
1/9       27.8        2      1.08 deg    27.8
1/6       41.7        14     3.08 deg    41.6 to 41.7
1/5       50.0        4      1.23 deg    50.0
2/9       55.6        1      1.03 deg    55.6
1/4       62.5        10     3.95 deg    62.4 to 62.6
3/10      75.0        1      1.01 deg    75.0
1/3       83.3        10     5.43 deg    83.0 to 83.5
2/5       100.0       1      1.16 deg    100.0
1/2       125.0       12     10.34 deg   124.2 to 125.8
5/9       138.9       1      1.07 deg    138.9
3/5       150.0       3      1.72 deg    150.0
2/3       166.7       13     5.45 deg    166.4 to 166.8
3/4       187.5       9      3.93 deg    187.2 to 187.5
4/5       200.0       2      1.12 deg    200.0
5/6       208.3       13     2.39 deg    208.1 to 208.3
6/7       214.3       4      1.33 deg    213.3 to 214.5, 216.1
========  ==========  =====  ==========  ========================

No run held or slipped. On 8 or 16 seeds every failing beat lies within 0.8 MHz of p/q with q
up to 10, the widest region being the half's (124.2 to 125.8 MHz, 3 to 16 of 16 seeds in 0.1 MHz
steps), and no fraction with q from 11 to 16 failed on those seeds in the loop model. The
reference model fails at p/q with q from 11 to 22 within about 15 kHz of the fraction, at the
levels and noise of run r51 below. At 10 dB a beat of 125 MHz left 1 of 16
seeds 1.16 degrees off, and every other fraction locked, with at most 0.87 degree.

So few seeds only show a beat at which a run fails about once in a few tens. Run r49
(``runs/r49_tail_sweep.py``) measured how often runs fail. Over random starts the end phase of
crossover 2 spreads normally about a mean that depends on the beat: on 2,048 seeds, 3 runs
failed at 213.0 MHz as built where a normal spread with the measured mean and deviation gives
3.2, and 43 at 216.0 MHz at the budget where it gives 45.3. Away from the fractions and the
common tone the deviation is 0.13 to 0.19 degree. The plan counts a beat as locking when none
of its runs failed and the mean and deviation put fewer than one run in 10,000 more than
1 degree off, which with that deviation asks for a mean within about 0.35 to 0.4 degree. The
share was taken on 512 seeds at the beats that bound the regions and, elsewhere, over a window
of 1 MHz (48 to 80 runs) from every beat from 5 MHz in 0.25 MHz steps on 16 seeds:

* Below 186.5 MHz every window outside the regions round p/q with q up to 10 (1.5 MHz round a
  half, 1 MHz round the rest) stays under 0.4 in 10,000 at both timings, in the loop model.
  Windows of 1 MHz over beats 0.25 MHz apart cannot show a region a few tens of kHz wide; run r51
  found such regions round p/q with q from 11 to 22 on the reference model. On 512 seeds the
  largest share is 0.26 in 10,000, at 186.0 MHz as built and at 176.25 MHz at the budget, and the
  largest mean 0.33 degree.
* From 186.5 MHz up the mean leans by 0.3 to 0.7 degree over most of the range. On 512 seeds the
  share is 2.9 in 10,000 at 188.75 MHz as built, 1.9 in 10,000 at 192.5 MHz at the budget and 11
  in 10,000 at 205.0 MHz as built. Beside six sevenths, on 64 seeds in 0.1 MHz steps, runs
  failed as built from 213.3 to 214.5 MHz and at 216.1 MHz (17 of 4,800), and at the budget at
  209.7 and 214.3 MHz and from 215.2 to 216.6 MHz (22 of 4,800); the share passes one in 10,000
  from 212.1 to 215.6 MHz as built and from 214.2 MHz to the converter's full scale at the
  budget, where at 216.0 MHz 2.1% of runs fail.

Beside six sevenths the share passes one in 10,000 from 4.9 MHz below the fraction (209.4 MHz,
at the budget) to the converter's full scale above it, and the bias beside three quarters,
seven ninths and five sixths is of the same kind.

At 12 dB run r49 ran every beat from 3 MHz in 1 MHz steps and from -5 to -3 MHz on 16 seeds,
and the sixth, the quarter, the third, the half, two thirds, three quarters and five sixths on
512 seeds, at both timings. No run failed. The deviation is about 0.07 degree away from the
fractions and up to 0.16 degree at the half, the largest mean over 512 seeds 0.18 degree and the
worst run 0.58 degree (the half, at the budget), which leaves the share under one in a million
at every beat run.

At the 24-cycle latency budget the same 4.5 dB sweeps (every beat from 20 MHz in 0.1 MHz steps
on seeds 1 to 8, every p/q with q up to 10 and its offsets on seeds 1 to 16) failed at the same
fractions, and also at 3/7, 4/7, 5/7 and 7/10 (107.1, 142.9, 178.6 and 175 MHz, 1 to 3 seeds of
16, at most 1.16 degrees). On those seeds each region lies within 0.33 MHz of its fraction
except the half's, which reaches from 123.8 to 125.8 MHz (1 of 16 seeds at 123.8 and 123.9 MHz,
at most 1.09 degrees); from 123.0 to 123.7 and from 125.9 to 127.0 MHz every seed of 16 locked
at both timings. At 12 dB every p/q with q up to 10 and its offsets locked on seeds 1 to 8, with
at most 0.50 degree. The plan therefore asks 12 dB for a free tone at any beat, 2 dB above the
10 dB at which one seed failed, and specifies no lock below it: at 4.5 dB the beats near p/q of
the frame rate fail, with q up to 10 in the loop model and, in run r51 below, with q from 11 to
22 on the reference model.

A free tone near the common tone adds to that band's part of it, and the loop follows the sum.
At a beat of 0 the phase moves by up to the arcsine of their amplitude ratio, 14.5 degrees at 12
dB, 18.4 at 10 dB and 36.6 at 4.5 dB; on 16 seeds crossover 2 ended up to 14.5, 18.5 and 36.8
degrees off. Crossover 2 ended more than 1 degree off at beats from -1.9 to +1.45 MHz at 12 dB
(0.05 MHz steps above the common tone, 0.1 MHz below), from 0 to 1.1 MHz at 10 dB (run above
only) and from -2.6 to +2.2 MHz at 4.5 dB, and at the budget up to 1.3 MHz at 12 dB (run above
only, seeds 1 to 8). From 3 to 5 MHz either side every seed of 16 locked, with at most
0.90 degree, and from 5 to 20 MHz at 4.5 dB (0.1 MHz steps, 8 seeds) with at most 0.70 degree.
At 4.5 dB the free tone still pulls the phase there, and run r49 found the share of failing runs
above one in 10,000 close to 3 MHz below the common tone: on 512 seeds the end phase spreads by
about 0.23 degree and leans by 0.39 degree at -3.0 MHz (2 and 4 runs failed, as built and at
the budget), 0.25 degree at -3.3 MHz (4.6 and 4.0 in 10,000) and 0.13 degree at -3.6 MHz (0.3
and 0.2 in 10,000); at -4.0 and +4.2 MHz the share is under 0.1 in 10,000. At 12 dB the
deviation from 3 to 5 MHz either side is 0.09 to 0.11 degree and the mean at most 0.36 degree,
at -3.0 MHz. The plan therefore leaves free tones within 3 MHz of the common tone out of the
condition.

Run r51 (``runs/r51_fraction_regions.py``) ran beats near p/q with q from 11 to 22 on the
reference model, which the RTL matches bit for bit, from converter streams: common tones at the
converters of crossovers 0 to 2 with the offsets above, one free tone at converter 3 under the
common signal in band 3's half of crossover 2's pair, independent noise at every converter,
random ``PHASE`` and ``BAND0_PHASE`` and ``loop_en`` before the streams, as built, locked as
above. With common tones drawn from 1,600 to 2,400 at the converters (3,200 to 4,800 at the
band) and 60 counts rms of noise (161 at the band), every p/q with q from 11 to 13 below
186.5 MHz failed at 4.5 dB: at the fraction the end phase spreads by 0.35 to 0.52 degree over
random starts and 88 of 2,176 runs ended more than 1 degree off, 209 of 11,904 within 15 kHz
of it (worst 1.65 degrees). The spread falls back to that of other beats within about 20 kHz,
and at 50 and 75 kHz no run of 20,480 failed. The fourteenths and fifteenths fail at the
fraction too (up to 14 in 10,000 at 9/14, on 256 seeds), and with q from 16 to 20 the share
stayed under 0.6 in 10,000 (13/19 on 2,048 seeds).

At fixed levels the picture changes. The detector scales each product by its leading one, and
where the product's magnitude lies between two powers of two decides how much of the beat's
q-frame pattern the scaling rectifies. With common tones of 1,000 to 3,000 at the converters in
steps of 400, on 64 seeds at every p/q with q from 11 to 20 at 4.5 dB, the share passed one in
10,000 at 11 to 55 of the 73 fractions at each level, at q up to 20, and at 3,000 every
eleventh left about half of its runs more than 1 degree off (a spread of 1.0 degree). With
20 counts rms of noise instead of 60, at 2,000, a twelfth left 72 of 128 runs off, seven
elevenths 5, 11/16 33 and 7/22 3. Beats 100 kHz or more from every p/q with q up to 30 spread
by 0.09 to 0.17 degree at every level from 1,400 to 3,400. At 600 (the noise 17 dB below the common
tone at the band) every beat spreads by about 0.3 degree and passes one in 10,000, near a
fraction or not; at 1,000 (22 dB) the other beats stay under 0.2 in 10,000. In run r48's scene
the loop model spreads by 0.17 to 0.19 degree at the elevenths and 0.38 to 0.43 at the
twelfths, and the reference model at that scene's levels (common tones of 500 at the
converters, 1,000 at the band, and 22.3 counts rms of noise, 60 at the band) spreads by 0.19
and 0.37: the two models agree, and the level decides.

At 12 dB the same fractions held: at 1/11, 7/11, 1/12, 5/12, 11/16, 14/19 and 7/22 and at
97.7 MHz, on 128 seeds with common tones of 2,000, 2,200 and 3,000 at the converters and 20
counts rms of noise, 2,200 with 60, and 3,200 with 60 at 1/11, 7/11, 1/14 and 14/19, no run
failed and the share stayed under 0.4 in 10,000, the largest at the elevenths at 2,200 with
20 counts of noise (a spread of 0.21 degree). The noise matters at
12 dB too: at 31.1 and 97.7 MHz, 1/12 and 7/11, with common tones of 600 at the converters (the
noise 17 dB below the common tone at the band) the end phase spreads by 0.24 to 0.25 degree and
the share is 1.5 to 2.7 in 10,000, at 1,000 (22 dB) 0.14 to 0.15 degree and under 0.001 in
10,000. The plan therefore asks the noise to lie 22 dB or more below the common tone.

The case of review row S6 (common 1,000, free 3,000 at 162 MHz) is -7.1 and -6.6 dB at
crossovers 0 and 2, well outside the condition. Over seeds 1 to 128 as built, crossover 2 held
or slipped on 4 seeds (25, 35, 62 and 83) and ended more than 1 degree off on 25, crossover 0
ended more than 1 degree off on 31 without a hold, and crossover 1 locked on every seed. The
8 seeds of the report's table include none of the four.

Coherence hold
--------------

The hold compares mag(avg_p) * 256 with COH_THRESH * avg_m, using the averages as they stood
before the current pair. Each average is the floored output of a leaky accumulator that keeps
the bits the floor drops, so a small input cannot leave it stuck. The accumulators then take
the pair, and they also run while ``loop_en`` is 0. Equality holds, so a crossover whose bands
are both silent holds. The test had common tones at crossovers 0 and 2 and only independent
40 MHz noise at crossover 1:

==========  =====  ===============  =================  =================
COH_THRESH  shift  held frames      coherence (/256)   phase wander of
                   (xover 0/1/2)    (xover 0/1/2)      crossover 1 (deg)
==========  =====  ===============  =================  =================
48          10     0, 100, 0 %      253, 17, 252       0
32          6      0, 21.7, 0 %     254, 83, 255       3744
0           10     0, 0, 0 %        253, 16, 244       2750
==========  =====  ===============  =================  =================

Common noise at a crossover gave a ratio of 186 to 199, so a threshold of 48 tracks it. Without
the hold an idle crossover also drags the band above it. With a tone at crossover 2 alone and
COH_THRESH at 0, its residual wandered by up to 12.8 degrees (3.7 degrees rms) on three seeds,
against at most 0.28 degree with the threshold at 48. The average shift of 10 is slow, with a time
constant of 1024 frames. When crossover 1's two tones were pulled 24 MHz apart in the three-tone
run above, the hold took 10,288 cycles as built and 11,088 at the budget to engage, and the loop
kept updating until then. When the common signal goes altogether, the averages decay by a factor e
every 2^shift frames, so the hold engages once mag(avg_p) * 256 has fallen to COH_THRESH *
avg_mag, about 50,000 cycles after a tone of 6,000 at the band over 40 counts of noise (47,020 to
48,768 cycles in the loop model, one tone at each crossover in turn, 8 seeds each), and the loop
updates until then.

Source of the figures
---------------------

Every figure above except run r51's comes from the current loop model, with the 9-cycle forward
latency and the frame-summed pairs (``--report`` with every section, of which ``free`` takes about
three minutes on four workers). The figures over many seeds, the equal offsets, the level from
which crossovers hold and the hold after the common signal goes come from the model's scenario
functions as ``runs/r45_loop_figures.py`` calls them (run r45), the beat sweep from
``runs/r48_beat_sweep.py`` (run r48) and the tail sweep from ``runs/r49_tail_sweep.py`` (run r49),
which place the free tone as run r45 did. The model steps its signal path in blocks of 16 band
samples, which gives the same registers, errors and phasors as stepping cycle by cycle. Run r51's
figures come from the reference model (``model/sbc_model.py``) as ``runs/r51_fraction_regions.py``
drives it from converter streams; the script steps the closed loop in a faster form of the model's
own and compares the two, every register and phasor of whole runs, before each section.

Not covered
-----------

* The loop model is not compared with the RTL except for the forward latency and the band
  transport, which the model self-test measures on the RTL. Its other delays are the figures
  above. At the elevenths and twelfths at 4.5 dB it spreads as the reference model does at the
  same levels (run r51). The RTL loop is checked against the reference model instead. The bench's
  loop run closes the loops on the vector set tracking, compares the wideband output with the
  model bit for bit and checks 875 ``INTEG`` and ``PHASE`` reads taken while the loops run. On the
  vector set retune it writes each ``PHASE`` k four times while the loops run and compares the
  output bit for bit too.
* Converter noise shaping, gain mismatch between bands and the deskew and equalizer delays
  (equal for every band) are not modelled.
* The lock condition rests on free tones in the outer bands, 60 to 200 MHz from the crossover,
  on one free tone in band 3 whose beat against crossover 2's common tone was swept from -5 MHz
  to the converter's full scale (227.8 MHz at 12 dB), and on common tones a few MHz from the
  crossover. Beats below -5 MHz, free tones beside crossovers 0 and 1 in that sweep, free tones
  in bands 1 and 2, several free tones in one band, free noise and common signals other than
  tones were not run. The loop model's sweeps were not run on the RTL or a netlist; run r51 ran
  the reference model, which the RTL matches bit for bit, from converter streams, but only near
  p/q with q from 11 to 22, at the edges of the regions with q up to 10 and at eight other
  beats, with one free tone at converter 3, and only as built.
* At 12 dB the share rests on the loop model at common tones of 1,000 at the band with 60 counts
  rms of noise (512 seeds at the seven largest fractions, 16 elsewhere), and on the reference
  model at 128 seeds a beat: seven fractions with q from 11 to 22 and one other beat at common
  tones of 2,000, 2,200 and 3,000 at the converters with 20 counts rms of noise and 2,200 with
  60, four beats at 600 and 1,000 with 60, and four fractions at 3,200 with 60. The share at a
  fraction depends on where the pair's product lies between two powers of two, so a level
  between those run can be worse; the largest share found at 12 dB inside the condition is 0.3
  in 10,000 (the elevenths, common tones of 2,200 and 20 counts of noise). Fractions with q
  above 22, noise below 20 counts rms at the converters and noise between 17 and 22 dB below
  the common tone were not run at 12 dB.
* The share is estimated from a normal spread of the end phase, which was checked on 2,048
  seeds at two beats only, in the loop model.
* Below 12 dB lock is not specified. At 4.5 dB the loop model's windows of 1 MHz on beats
  0.25 MHz apart (run r49) stay under 0.4 in 10,000 outside the regions round p/q with q up to
  10, above 186.5 MHz and within 4 MHz of the common tone, but they cannot show the narrow
  regions round p/q with q from 11 up that run r51 found on the reference model, whose number
  and width depend on the level and the noise. Ratios between 4.5 and 12 dB ran on 8 or 16
  seeds only (10 dB at the fractions with q up to 10, and the level sweeps above).
