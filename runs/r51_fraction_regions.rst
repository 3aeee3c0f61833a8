Beats at p/q of the frame rate with q from 11 up, on the reference model (run r51)
==================================================================================

The lock condition's 4.5 dB clause named the beats above 186.5 MHz, within 1.5 MHz of half the
frame rate and within 1 MHz of any other p/q of it with q from 3 to 10, and the plan said that
inside the condition fewer than one run in 10,000 ends more than 1 degree off. The phase-matching
loop design said that no fraction with q from 11 to 16 failed. Both rested on the loop model: run
r48 ran every p/q with q up to 16 at the fraction and 0.1 to 0.5 MHz beside it on 16 seeds, and
run r49 took the share of failing runs over windows of 1 MHz from beats 0.25 MHz apart. Neither
could see a region about 20 kHz wide, and at the elevenths the loop model in run r48's scene
spreads much less than the design. A whole-block RTL case at a beat of exactly a twelfth of the
frame rate, inside the condition, was seen to end crossover 2 1.20 degrees off with no hold; it
was not run again here.

Run r51 ran the same kind of scene on the reference model, which the bench matches bit for bit
on the RTL, beside every p/q with q from 11 to 20 below 186.5 MHz, then at fixed levels and
noise, and at 12 dB. The regions at q from 11 to 13 are about 15 kHz wide, but at fixed levels
and lower noise fractions with q up to 22 fail too, so the 4.5 dB clause could not be kept by
naming regions; the plan now specifies lock at 12 dB only, with the noise 22 dB or more below
the common tone. No RTL, test, constraint or layout changed, and no case was run on the RTL or
a netlist here.

Setup
-----

``runs/r51_fraction_regions.py`` holds the runs (``OMP_NUM_THREADS=1 python3
runs/r51_fraction_regions.py SECTION --workers 15 --raw FILE`` from the project's root). It
drives the reference model of commit ``f1c6c84`` (``model/sbc_model.py``, unchanged since) from
converter streams, with the loop model of commit ``d3703fd`` only to place the free tone and to
measure the residual:

- reset, then ``NCO_FREQ`` of every band at 250 MHz, ``PHASE`` 0 to 2 and ``BAND0_PHASE``
  written with random values, reset gains and ``COH``, and ``CTRL`` = 1 (``loop_en``) before the
  converter streams start; 24,000 cycles;
- a common tone at each crossover, offset -8.3, +1.1 and +9.7 MHz from it, at both converters
  of its pair with a random phase at each, its amplitude drawn from 1,600 to 2,400 at the
  converter for each crossover and run;
- one free tone at converter 3 only, at a beat b above crossover 2's common tone (259.7 MHz),
  4.5 dB under the common signal in band 3's half of crossover 2's pair (the loop model's
  ``pair_level``, which agrees with the reference model's integer path within 0.01 dB), with a
  random phase;
- 60 counts rms of independent noise at each converter.

Crossover 2 is locked when it holds in none of the last 1,000 frames and the mean phase between
the two bands' parts of its common signal there is within 1 degree. The two parts are crossover
2's tone alone passed through the reference model's band fronts and rotated with the phasors
that the closed run applied, and the phase is taken from them as the loop model's
``residual_degrees`` takes it. A free tone of 927 against common tones of 2,309 at the
converters, at a twelfth of the frame rate, is 5.10 dB under the common signal by this measure
(section ``level``). The outcome of a run depends only on its beat, ratio, seed and the
section's common levels and noise. No run held or slipped.

The script steps the loop in its own ``closed_loop_fast``, which forms the pairs in Python
integers and looks the phasors up a block at a time, 1.2 s a run against 8.5 s for the
reference model's ``closed_loop``. Section ``check`` runs both on six scenes (a twelfth on
seeds 1 to 3, seven elevenths, 60 MHz at 12 dB and a sixth) and compares every phasor,
integrator, phase, error, hold, accumulator and sticky flag: all six are equal. Every other
section of the reference model checks one run first in the same way. A copy of the script whose
pair takes one quarter turn too many failed the check on all six scenes.

==================  ==========================================  =====  ========  =======
section             beats                                       ratio  seeds     runs
==================  ==========================================  =====  ========  =======
``profile``         1/11, 6/11, 7/11, 1/12, 7/12, 1/13, 6/13:   4.5    1-128     17,024
                    0, 2, 5, 10, 15, 20, 25, 35, 50, 100 kHz
                    either side
``span``            every p/q, q from 11 to 13 (20): 0, 10,     4.5    201-264   11,520
                    20, 30, 50 kHz either side
``edge``            the same 20: 50 and 75 kHz either side      4.5    301-556   20,480
``control``         every p/q, q from 14 to 17 (28), at the     4.5    401-656   7,168
                    fraction
``fifteenths``      every p/q, q 14 and 15 (10): 20 and 30 kHz  4.5    701-764   2,560
                    either side
``fifteenths``      the same 10: 50 and 75 kHz either side      4.5    801-1056  10,240
``twentieths``      every p/q, q from 18 to 20 (25), at the     4.5    401-656   6,400
                    fraction
``wide``            the half at 1.5 MHz and every other p/q     4.5    601-728   5,888
                    with q up to 10 (22) at 1 MHz either side
``loopmodel``       the seven of ``profile``: 0, 10, 20, 50     4.5    1-64      6,272
                    kHz either side, both timings, loop model
``beats``           1/11, 7/11 and 1/12 at common tones of 500  4.5    1-128     384
                    and 22.3 counts rms of noise
``beats``           13/19, 14/19 and 11/18                      4.5    1001-     6,144
                                                                       3048
``beats``           8 fractions (1/11 to 14/19) at common       4.5    1-128     3,072
                    tones of 800, 1,200 and 3,200
``levels``          every p/q, q from 11 to 20 (73), at common  4.5    1-64      32,704
                    tones of 600 to 3,000 in steps of 400
``levelbase``       8 beats 100 kHz or more from every p/q      4.5    1-64      4,096
                    with q up to 30, 600 to 3,400
``beats``           8 fractions, q from 11 to 24, common tones  4.5    1-128     2,048
                    of 2,000 with 20 and 60 counts of noise
``widths``          8 fractions at their worst levels, 50 and   4.5    1-128     4,096
                    75 kHz either side
``beats``           1/11, 7/11, 1/14, 14/19 at 3,200            12     1-128     512
``twelve``          7 fractions and 97.7 MHz at 2,000, 2,200,   12     1-128     5,120
                    3,000 (noise 20) and 2,200 (noise 60);
                    4 beats at 600 and 1,000 (noise 60)
==================  ==========================================  =====  ========  =======

``profile`` ran first in a process of its own, and ``span``, ``edge``, ``control``, ``loopmodel``
and ``wide`` in a second, both on 15 workers. ``wide`` then lacked the half, whose two edges ran
afterwards through section ``beats`` with the same seeds; the section now includes it.
``fifteenths`` and ``twentieths`` were added after ``control`` had shown runs fail at q = 14, and
ran in a third process; the ``beats`` calls, ``levels``, ``levelbase``, ``widths`` and ``twelve``
followed one at a time, each on 15 workers, as the results asked for them. The first call of
``levels`` also had common tones of 3,400; one run there put a converter beyond full scale
(8,210), the scene's check stopped the section, and the level was left out. A call of ``widths``
with a second section, of fractions with q from 21 to 30, started beside ``twelve`` by mistake and
was stopped before that section printed; only ``widths`` is quoted, and that section of q from 21
to 30 was taken out of the script. All 139,456 runs of the reference model, about 1.2 s of one
core each, took about 3 h 20 min.

Beside the fractions with q from 11 to 13
-----------------------------------------

Runs off by more than 1 degree, pooled over the seven fractions of ``profile`` (128 seeds a
beat) and over the twenty of ``span`` and ``edge``, by the distance of the beat from the
fraction:

==========  ================  ================  ==========================================
distance    ``profile``       ``span``,         spread of the end phase over seeds
                              ``edge``
==========  ================  ================  ==========================================
0           26 of 896         62 of 1,280       0.35 to 0.52 degree
2 kHz       56 of 1,792                         0.33 to 0.52
5 kHz       40 of 1,792                         0.33 to 0.47
10 kHz      8 of 1,792        16 of 2,560       0.26 to 0.40
15 kHz      1 of 1,792                          0.17 to 0.25
20 kHz      0 of 1,792        0 of 2,560        0.12 to 0.16
25, 35 kHz  0 of 3,584                          0.12 to 0.18
30 kHz                        0 of 2,560        0.15 to 0.21
50 kHz      0 of 1,792        0 of 12,800       0.12 to 0.18 (``span``), 0.12 to 0.16
                                                (``edge``)
75 kHz                        0 of 10,240       0.12 to 0.15
100 kHz     0 of 1,792                          0.12 to 0.15
==========  ================  ================  ==========================================

The worst run ended 1.65 degrees off (2 kHz above six elevenths). The spread is widest at the
fraction and falls back to that of a beat far from any fraction (0.12 to 0.16 degree) within about
20 kHz; between 25 and 35 kHz it rises again to at most 0.21 degree. The share of runs more than 1
degree off that the mean and spread give passes one in 10,000 at every beat run within 10 kHz of
every fraction, at 15 kHz beside 1/11, 6/11 and 1/12 (up to 20 in 10,000, 15 kHz above six
elevenths, where one run failed), and nowhere from 20 kHz out. From 20 to 35 kHz it reaches 0.72
in 10,000 (30 kHz below six thirteenths, 64 seeds); at 50 and 75 kHz it stays at or under 0.01 in
10,000 on 256 seeds a beat (75 kHz below six elevenths) and 0.023 in 10,000 on 64 (50 kHz above
nine thirteenths), with the worst run 0.77 degree (50 kHz below nine thirteenths). The mean of the
end phase changes little across a region and lies between -0.1 and +0.3 degree, as it does far
from any fraction.

At exactly a twelfth 10 of 128 seeds failed in ``profile`` and 5 of 64 in ``span``; at
exactly seven elevenths 1 of 128 and 1 of 64, with a spread of 0.45 and 0.46 degree.

Fractions with q from 14 to 20
------------------------------

At the fraction itself, on 256 seeds (``control`` and ``twentieths``):

======  ===========  =========  ====================  =========================================
q       fractions    runs off   spread (degree)       largest share in 10,000
======  ===========  =========  ====================  =========================================
14      4            1          0.27 to 0.30          14 (9/14, 160.7 MHz; the run off 1.000
                                                      degree), 10 (1/14), 5.0 (5/14), 2.6 (3/14)
15      6            0          0.19 to 0.24          7.5 (11/15), 3.1 (7/15), 0.94 (8/15)
16      6            0          0.17 to 0.19          0.25 (11/16)
17      12           0          0.17 to 0.20          0.22 (8/17)
18-20   25           0          0.15 to 0.20          0.81 (14/19), 0.26 (13/19), 0.18 (11/18)
======  ===========  =========  ====================  =========================================

So the fourteenths and fifteenths fail more than one run in 10,000 at the fraction, as the
elevenths to thirteenths do, and from q = 16 the share stays under one in 10,000. On 2,048 seeds
(``beats``) 14/19, 13/19 and 11/18 failed no run and gave 0.34, 0.55 and 0.19 in 10,000. Beside
the fourteenths and fifteenths (``fifteenths``) the spread is back to 0.11 to 0.17 degree at 20
and 30 kHz on 64 seeds, and at 50 and 75 kHz on 256 seeds no run failed and the share stays at or
under 0.002 in 10,000 (75 kHz below seven fifteenths), the worst run 0.66 degree.

The regions of the half and of q up to 10
-----------------------------------------

``wide`` ran the edges of the regions that the condition already names on the reference model,
1.5 MHz either side of the half and 1 MHz either side of every other p/q with q up to 10 below
186.5 MHz, on 128 seeds a beat. No run failed; the largest share is 0.006 in 10,000 (1 MHz
above two thirds) and the worst run 0.69 degree.

The loop model
--------------

``loopmodel`` ran run r48's scene in the loop model (common tones of 1,000 at the band, 60
counts rms of noise per band, the free tone placed by run r45's ``beat_job``) at the seven
fractions of ``profile``, 0, 10, 20 and 50 kHz either side, on 64 seeds at both timings. No run
failed. At the twelfths it shows the same region as the reference model: a spread of 0.38 to
0.43 degree at the fraction as built (0.34 to 0.43 at the budget), 0.27 to 0.31 at 10 kHz and
0.16 to 0.19 at 20 kHz. At the thirteenths it spreads 0.23 to 0.27 at the fraction, and at the
elevenths 0.17 to 0.19, no more than at 50 kHz, where the reference model spreads 0.39 to 0.46.
At the budget the loop model gives the same picture.

Section ``beats`` ran the reference model with the loop model's levels: common tones of 500 at
the converters (1,000 at the band) and 22.3 counts rms of noise (60 at the band), at exactly
1/11, 7/11 and 1/12 on 128 seeds. It spread by 0.19, 0.20 and 0.37 degree, as the loop model
does: the two models agree at that level, and the elevenths' region in the other scene comes
from its level, not from the model.

Level and noise
---------------

At a fixed level the spread at a fraction changes with where the pair's product lies between
two powers of two, since the detector scales each product by its leading one and the beat's
q-frame pattern straddles that step differently. ``levels`` ran every p/q with q from 11 to 20
at common tones of 600 to 3,000 at the converters on 64 seeds. The share passed one in 10,000
at 70, 16, 11, 15, 22, 34 and 55 of the 73 fractions at 600, 1,000, 1,400, 1,800, 2,200, 2,600
and 3,000, at q up to 20; at 3,000 every eleventh spread by about 1.0 degree and 28 to 34 of its
64 runs failed, and at 2,200 a twelfth spread by 0.81 degree. ``beats`` at 800, 1,200 and
3,200 found the same (at 3,200 seven elevenths 52 of 128 off, 14/19 4 of 128). ``levelbase``
shows what is not the fractions: beats 100 kHz or more from every p/q with q up to 30 spread by
0.09 to 0.17 degree from 1,400 up and stay far under the limit, but at 600, where the noise is
17 dB below the common tone at the band, every beat spreads by about 0.3 degree and passes one
in 10,000 (1 run of 512 failed); at 1,000 (22 dB) they stay under 0.2 in 10,000.

Less noise makes the fractions worse. At 2,000 with 20 counts rms of noise instead of 60, a
twelfth left 72 of 128 runs off (8 with 60), 11/16 33 (0), seven elevenths 5 (0), 7/22 3 (0),
and 5/21 spread by 0.33 degree (0.14); 13/24 stayed at 0.12.

``widths`` ran 50 and 75 kHz beside eight fractions at the levels where they were worst. Beside
1/12, 5/12, 7/13, 8/13, 1/11, 7/11 and 1/18 no run failed and the share stayed under 0.1 in
10,000; beside 11/18 at 1,000 it is 2 to 8 in 10,000 and one run failed at 75 kHz below, where
the mean end phase there (about 0.27 degree) and the noise of that level do it, not the
fraction.

At 12 dB
--------

At 12 dB the free tone moves the product's magnitude by a quarter instead of by a factor of
about three, and the fractions held. On 128 seeds, at 1/11, 7/11, 1/12, 5/12, 11/16, 14/19 and
7/22 and at 97.7 MHz with common tones of 2,000, 2,200 and 3,000 and 20 counts rms of noise and
of 2,200 with 60, and at 1/11, 7/11, 1/14 and 14/19 at 3,200 with 60, no run failed. The
spread was 0.02 to 0.12 degree except at 2,200 with 20 counts of noise, where the elevenths
spread by 0.21 and the twelfths by 0.14 degree; the largest share is 0.3 in 10,000 (1/11 there).
At 600 with 60 counts of noise the four beats run (31.1 and 97.7 MHz, 1/12, 7/11) spread by
0.24 to 0.25 degree and gave 1.5 to 2.7 in 10,000; at 1,000 0.14 to 0.15 degree and under
0.001 in 10,000.

The condition
-------------

Naming regions round the fractions cannot keep the 4.5 dB clause: the fractions that fail
reach q = 22 at least, and which of them fail, and by how much, depends on the level and the
noise. The plan's section *Lock condition* now specifies lock only at 12 dB, with no free tone
within 3 MHz of the common tone as before, and while the independent noise in each band lies at
least 22 dB below the common tone; it describes what happens at 4.5 dB without specifying it.
The phase-matching loop design (section *Free tones*, *Source of the figures* and *Not
covered*), review row S6 and the README say the same.

Not run
-------

- The reference model has only the timing as built. At the 24-cycle latency budget only the loop
  model ran beside these fractions.
- At 12 dB only the beats and levels listed above ran on the reference model; a level between
  them can be worse, fractions with q above 22, noise below 20 counts rms at the converters and
  noise between 17 and 22 dB below the common tone were not run at 12 dB.
- At 4.5 dB fractions with q above 22 ran only at 5/21, 7/22 and 13/24 at one level; the widths
  of the regions were measured at the random levels of ``profile`` and at eight worst cases.
- Only one free tone at converter 3 beside crossover 2 was run, and beats between fractions were
  not swept on the reference model.
- The share is estimated from a normal spread on 64 to 2,048 seeds a beat; the normal spread
  itself was checked on 2,048 seeds in run r49, on the loop model.
- None of these cases ran on the RTL or a netlist here; the reference model matches the RTL bit
  for bit in the bench's loop runs, on other stimuli.
