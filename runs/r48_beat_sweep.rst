Fine beat sweep of the loop model, and the lock condition's 4.5 dB clause (run r48)
===================================================================================

The lock condition of the plan said that the loop needs only 4.5 dB between the common signal
and the strongest free tone while no free tone beats against the common signal within about
1 MHz of a simple fraction of the 250 MHz frame rate, "such as a fifth, a quarter, a third or a
half", and the phase-matching loop design said that each bad region is narrow and that every
seed locked from 10 dB at every beat. Both rested on run r45's beat sweep, which stepped the
beat by 2.5 MHz on 8 seeds and looked closely only near 62.5, 83.3, 100, 125, 166.7 and
187.5 MHz. The bad regions are under 2 MHz wide, so that sweep passed over the sixths, sevenths
and ninths: at a sixth of the frame rate (41.7 MHz) crossover 2 ends more than 1 degree off on
14 of 16 seeds at 4.5 dB. Run r48 swept the beat in 0.1 MHz steps and at every p/q with q up to 16
with fine offsets, and restated the condition from it.

``runs/r48_beat_sweep.py`` holds the runs (``OMP_NUM_THREADS=1 python3 runs/r48_beat_sweep.py
SECTION --workers 15 --raw FILE`` from the project's root, sections ``low``, ``near``,
``fractions``, ``high``, ``uniform``, ``budget``, ``uniform12`` and ``edges``). It calls run
r45's ``beat_job``, so the loop model and the placement of the free tone are those of run r45:
the loop model of commit ``d3703fd`` and ``runs/r45_loop_figures.py`` of commit ``b1b3020``,
both unchanged since. The sweep is 71,816 runs of about 3 s of one core each. They ran in four
processes: ``near`` on 3 workers; ``low``, ``fractions``, ``high``, ``uniform``, ``budget`` and
``uniform12`` in one process on 15; ``edges`` in two on 15, the second for the budget's 0.1 MHz
steps, which were added to the section while the first ran. The outcome of a run depends only on
its beat, ratio, seed and timing. No RTL, test, constraint or layout changed, and the RTL's
closed-loop runs were not repeated here.

Setup
-----

``scenario_workload`` with common tones of 1,000 at the band at every crossover (offsets
-8.3, 1.1 and 9.7 MHz), 60 counts rms of independent noise per band, ``loop_en`` from the
start, random accumulators and converter phases, reset ``KP``, ``KI`` and ``COH``, 24,000
cycles. One free tone in band 3, at a beat b from crossover 2's common tone at 259.7 MHz (b
below 0 puts it below the common tone), set to the given ratio under the common signal in band
3's half of crossover 2's pair (``pair_level``). Locked means no hold in the last 1,000 frames
and a mean residual within 1 degree there. A free tone beyond the converter's full scale (4,095
at the band) was left out: from 216.9 MHz at 4.5 dB and from 227.8 MHz at 12 dB. No run held
or slipped.

======================  =====================================  ======  ======  ==========
section                 beats                                  ratio   seeds   timing
======================  =====================================  ======  ======  ==========
``low``                 0 to 5 MHz in 0.05 MHz steps           12 dB   1-16    as built
``low``                 0 to 5 MHz in 0.1 MHz steps            10 dB,  1-16    as built
                                                               4.5 dB
``low``, ``near``       -5 to -0.1 MHz in 0.1 MHz steps        12 dB,  1-16    as built
                                                               4.5 dB
``near``                5.1 to 19.9 MHz in 0.1 MHz steps       4.5 dB  1-8     as built
``fractions``           every p/q, q up to 16, at the          4.5 dB  1-16    as built
                        fraction and 0.1, 0.2, 0.3 and
                        0.5 MHz either side
``uniform``             20 MHz up in 0.1 MHz steps             4.5 dB  1-8     as built
``high``                every p/q, q up to 10, the same        12 dB   1-16    as built
                        offsets
``high``                every p/q, q up to 10, at the          10 dB   1-16    as built
                        fraction and 0.3 MHz either side
``uniform12``           5 MHz up in 0.25 MHz steps             12 dB   1-8     as built
``edges``               123 to 127 MHz in 0.1 MHz steps        4.5 dB  1-16    both
``budget``              0 to 5 MHz in 0.1 MHz steps, and       12 dB   1-8     budget
                        every p/q, q up to 10, 9 offsets
``budget``              20 MHz up in 0.5 MHz steps             4.5 dB  1-8     budget
``edges``               every p/q, q up to 10, 9 offsets       4.5 dB  1-16    budget
``edges``               20 MHz up in 0.1 MHz steps             4.5 dB  1-8     budget
======================  =====================================  ======  ======  ==========

As built, 4.5 dB
----------------

Seeds with crossover 2 more than 1 degree off at the fraction itself, of 16, the worst mean
there or nearby, and the span of failing beats over the fraction offsets, the 0.1 MHz steps and
the ``edges`` steps beside a half:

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
6/7       214.3       4      1.33 deg    214.3
========  ==========  =====  ==========  ========================

Every failing beat lies within 0.8 MHz of p/q with q up to 10; beside the half, 124.2 to
125.8 MHz failed on 3 to 16 of 16 seeds in 0.1 MHz steps, and 124.1 and 125.9 MHz locked on
all 16. No fraction with q from 11 to 16 failed. Every other beat from 20 MHz locked on every
seed, with at most 1.00 degree, and so did every beat from 5 to 20 MHz, with at most 0.70
degree.

As built, 10 and 12 dB
----------------------

At 10 dB a beat of 125 MHz left 1 of 16 seeds 1.16 degrees off (seeds 1 to 8 locked, as in run
r45); every other fraction with q up to 10 locked on every seed, with at most 0.87 degree. At
12 dB every seed locked at every fraction with q up to 10 (at most 0.47 degree) and at every
beat from 5 MHz in 0.25 MHz steps (at most 0.49 degree).

Near the common tone
--------------------

A free tone near the common tone adds to that band's part of it, and the loop follows the sum:
at a beat of 0 the phase moves by up to the arcsine of the amplitude ratio, 14.5 degrees at
12 dB, 18.4 at 10 dB and 36.6 at 4.5 dB. Over 16 seeds crossover 2 ended up to 14.5, 18.5 and
36.8 degrees off at a beat of 0. Failing beats: -1.9 to +1.45 MHz at 12 dB, 0 to 1.1 MHz at
10 dB (run above the common tone only) and -2.6 to +2.2 MHz at 4.5 dB. From 3 to 5 MHz either
side every seed locked, with at most 0.57 degree at 12 dB and 0.90 degree at 4.5 dB.

At the 24-cycle latency budget
------------------------------

Seeds with crossover 2 more than 1 degree off at 4.5 dB at the fraction itself, of 16
(``edges``), and the span of failing beats over the offsets and the 0.1 MHz steps:

========  ==========  =====  ==========  ========================
fraction  beat (MHz)  seeds  worst mean  failing beats (MHz)
========  ==========  =====  ==========  ========================
1/9       27.8        1      1.00 deg    27.8
1/6       41.7        14     3.08 deg    41.6 to 41.7
1/5       50.0        4      1.34 deg    50.0
2/9       55.6        2      1.24 deg    55.6
1/4       62.5        13     3.79 deg    62.4 to 62.6
3/10      75.0        1      1.14 deg    75.0
1/3       83.3        10     5.61 deg    83.1 to 83.5
2/5       100.0       1      1.01 deg    100.0
3/7       107.1       1      1.15 deg    107.1
1/2       125.0       10     10.23 deg   123.8 to 125.8
5/9       138.9       1      1.21 deg    138.9
4/7       142.9       1      1.16 deg    142.9
3/5       150.0       5      1.66 deg    150.0
2/3       166.7       13     5.82 deg    166.5 to 166.9
7/10      175.0       3      1.10 deg    175.0
5/7       178.6       1      1.01 deg    178.6
3/4       187.5       9      3.73 deg    187.3 to 187.5
4/5       200.0       3      1.79 deg    200.0
5/6       208.3       13     2.49 deg    208.0 to 208.4
6/7       214.3       1      1.13 deg    214.3
========  ==========  =====  ==========  ========================

Every region lies within 0.33 MHz of its fraction except the half's, which reaches 1.2 MHz
below it: 123.8 and 123.9 MHz failed on 1 of 16 seeds each (1.08 and 1.09 degrees), 124.0 MHz
on 1 of 16 (1.01 degrees). From 123.0 to 123.7 MHz and from 125.9 to 127.0 MHz every seed of 16
locked, as built and at the budget. Every other beat locked on every seed, with at most 1.00
degree. At 12 dB every fraction with q up to 10 and its offsets locked on seeds 1 to 8, with at
most 0.50 degree, and beats from 0 to 1.3 MHz above the common tone failed; beyond, to 5 MHz,
every seed locked, with at most 1.00 degree.

The condition
-------------

The plan's section *Lock condition* now reads: the loop is specified to lock when, in each
band's half of every crossover's stored pair, the common signal is at least 12 dB stronger than
the strongest free tone and no free tone lies within 3 MHz of that crossover's common tone; it
needs only 4.5 dB while, in addition, no free tone's beat against that common tone lies within
1.5 MHz of half the 250 MHz frame rate or within 1 MHz of any other p/q of it with q from 3 to
10. The 1.5 MHz covers the half's region at the budget with 0.3 MHz to spare, and the 1 MHz the
other regions with at least 0.6 MHz. The 12 dB keeps 2 dB above the 10 dB at which one seed of
16 failed at a half. The plan's exclusion of free tones within 3 MHz of the common tone covers
the failing beats near it at every level run. The phase-matching loop design (section *Free
tones*), review row S6 and the README say the same.

Not run
-------

- Beats below -5 MHz, free tones beside crossovers 0 and 1, free tones in bands 1 and 2 and
  several free tones at once were not swept.
- 10 dB was run only at the fractions with q up to 10 and above the common tone, as built. At
  the budget 12 dB was run only at the fractions with q up to 10 and from 0 to 5 MHz.
- A region's edge is the last beat at which one of 8 or 16 seeds failed; more seeds may widen
  it. The condition's margins (0.3 MHz beside a half, 0.4 MHz at the 3 MHz bound below the
  common tone at 4.5 dB) hold over those seeds only.
- None of these cases was run on the RTL or a netlist here.

Run r49 later ran the same free tone on 64 to 2,048 seeds a beat and found runs failing once in
a few hundred beside six sevenths, from 209.7 to 216.6 MHz, outside the regions above, and
3.0 MHz below the common tone at 4.5 dB; the plan's condition was restated from that sweep.
