Tail sweep of the loop model, and the lock condition at the top of the beat range (run r49)
===========================================================================================

Run r48 set the lock condition's 4.5 dB clause from beats at which one of 8 or 16 seeds ended
more than 1 degree off, and named the regions within 1 MHz of p/q of the frame rate with q from
3 to 10 (1.5 MHz of a half). Eight or sixteen seeds only show a beat at which a run fails once
in a few tens. Beside six sevenths (214.3 MHz) the loop model's end phase carries a bias of up
to 0.7 degree over several MHz, with a spread of about 0.17 degree over random starts, so that
a run there ends more than 1 degree off once in a few hundred; the seeds of run r48 showed none
of these outside 214.3 MHz itself. Two such runs from outside the named regions were run again
here first: a beat of 213.125 MHz on seed 50 and one of 213.086 MHz on seed 77 each ended
crossover 2 1.056 degrees off as built, with no hold. Run r49 measured the mean and spread of
the end phase over many random starts beside six sevenths, over the whole beat range and beside
the common tone, and restated the condition from them.

``runs/r49_tail_sweep.py`` holds the runs (``OMP_NUM_THREADS=1 python3 runs/r49_tail_sweep.py
SECTION --workers 15 --raw FILE`` from the project's root, sections ``sevenths``, ``normal``,
``screen``, ``near``, ``screen12``, ``sets`` and ``deep``). It calls run r45's ``beat_job`` as
run r48 did, so the loop model and the placement of the free tone are those of runs r45 and r48:
the loop model of commit ``d3703fd`` and ``runs/r45_loop_figures.py`` of commit ``b1b3020``,
both unchanged since. The setup is run r48's (*Setup* there): common tones of 1,000 at the band
at every crossover, one free tone in band 3 at a beat from crossover 2's common tone at 259.7
MHz, set to the given ratio under the common signal in band 3's half of crossover 2's pair, 60
counts rms of independent noise per band, ``loop_en`` from the start, random accumulators and
converter phases, reset gains, 24,000 cycles, and locked when crossover 2 holds in none of the
last 1,000 frames and its mean residual there is within 1 degree. Free tones beyond the
converter's full scale were left out (from 216.9 MHz at 4.5 dB). No run held or slipped. No RTL,
test, constraint or layout changed, and no case was run on the RTL or a netlist here.

The sections ``sevenths``, ``normal``, ``screen`` and ``near`` ran in one process on 15
workers, which was stopped at the start of ``screen12`` so that the ``deep`` runs could go
first; ``screen12`` then ran again on its own. The first call of ``deep`` with beats below the
common tone failed on its arguments (a list that starts with a minus sign must be given as
``--beats=-3.6,...``) and ran again in that form. ``sets`` was added to the script after the
other sections had run. In all 81,152 runs (53,504 in the first five sections, 25,600 in
``deep`` and 2,048 in ``sets``), each about 2.3 s of one core, took about 3 h 15 min on 15
workers. Before them a first look of 1,088 runs from a script that was not kept (209 to 217 MHz
in 0.5 MHz steps on 32 seeds, both timings) set the span of ``sevenths``; its figures are not
quoted. The outcome of a run depends only on its beat, ratio, seed and timing.

======================  ======================================  =======  ==========  ==========
section                 beats                                   ratio    seeds       timing
======================  ======================================  =======  ==========  ==========
``sevenths``            209.4 to 216.9 MHz in 0.1 MHz steps     4.5 dB   1-64        both
``normal``              213.0 MHz                               4.5 dB   1-2048      as built
``normal``              216.0 MHz                               4.5 dB   1-2048      budget
``screen``              5 MHz up in 0.25 MHz steps              4.5 dB   1001-1016   both
``near``                -5 to -3 and 3 to 5 MHz in 0.1 MHz      4.5 dB,  1001-1032   both
                        steps                                   12 dB
``screen12``            -5 to -3 MHz and 3 MHz up in 1 MHz      12 dB    1001-1016   both
                        steps
``sets``                the 60 and 162 MHz free-tone sets of    4.5 dB   1-512       both
                        the loop model's workload
``deep``                the beats of the tables below           4.5 dB,  1-512       as given
                                                                12 dB
======================  ======================================  =======  ==========  ==========

How often a run fails
---------------------

Over random starts the end phase of crossover 2 spreads about a mean that depends on the beat,
and a run fails when it lands more than 1 degree from zero. Each line of the script gives the
mean and the standard deviation over the seeds of a beat, and the share of runs beyond 1 degree
that a normal spread with that mean and deviation would give. The ``normal`` section checks that
estimate on 2,048 seeds at two beats:

===========  ========  =======  =========  ======  ==========  ===========  ===============
beat         timing    mean     deviation  skew    excess      runs off     normal spread
                                                   kurtosis                 gives
===========  ========  =======  =========  ======  ==========  ===========  ===============
213.0 MHz    as built  -0.515   0.164      0.02    0.03        3            3.2
216.0 MHz    budget    -0.659   0.169      0.08    0.09        43           45.3
===========  ========  =======  =========  ======  ==========  ===========  ===============

Beyond 3 deviations from the mean lay 4 and 6 runs, against 5.5 for a normal spread, and beyond
3.5 deviations 1 and 1, against 1.0. The spread is normal to that depth, so the estimate reaches
shares that a few hundred seeds cannot show by count. Away from the fractions and the common
tone the deviation is 0.13 to 0.19 degree (0.146 pooled over the ``screen`` beats outside the
named regions); within 5 MHz of the common tone it is about 0.2 degree.

The condition below counts a beat as locking at 4.5 dB when none of its runs failed and the
estimated share of runs more than 1 degree off is under one in 10,000. With a deviation of 0.15
to 0.17 degree that asks for a mean within about 0.35 to 0.4 degree. One in 10,000 keeps a
factor of 10 or more below the one run in several hundred to a thousand that the loop model
shows beside six sevenths, as a margin for what the model leaves out (*Phase-matching loop
design*, section *Not covered*); the model and the RTL were not compared on these cases here.

Beside six sevenths
-------------------

Mean end phase of crossover 2 over seeds 1 to 64, in degrees, and the beats at which runs
failed (``sevenths``):

==========  ========  ========  ==========  ========  ========
beat (MHz)  as built  budget    beat (MHz)  as built  budget
==========  ========  ========  ==========  ========  ========
209.4       +0.27     +0.57     214.0       -0.62     -0.30
210.0       +0.12     +0.50     214.5       -0.60     -0.46
211.0       -0.15     +0.37     215.0       -0.50     -0.53
212.0       -0.34     +0.25     215.5       -0.38     -0.59
213.0       -0.55     -0.03     216.0       -0.32     -0.69
213.5       -0.58     -0.17     216.8       -0.10     -0.64
==========  ========  ========  ==========  ========  ========

As built, 17 of 4,800 runs failed: at 213.3 to 214.5 MHz (1 to 2 seeds of 64 a beat, 6 at 214.3
MHz itself) and 1 at 216.1 MHz (1.001 degrees). The estimated share passes one in 10,000 at
every beat from 212.1 to 215.6 MHz, 2.2 MHz below six sevenths to 1.3 MHz above it. At the
budget, 22 of 4,800 failed: 1 at 209.7 MHz, 3 at 214.3 MHz and 1 to 4 a beat from 215.2 to 216.6
MHz; the share passes one in 10,000 from 209.4 to 210.8 MHz (except 210.6 MHz, 0.7 in 10,000)
and at every beat from 214.2 MHz to the converter's full scale. Over 2,048 seeds a beat of 216.0
MHz fails 2.1% of runs at the budget, and one of 213.0 MHz 0.15% as built. The bias is broad and
smooth, not a narrow region round the fraction, and at the budget only 210.9 to 214.1 MHz (and
210.6 MHz) stays under one in 10,000.

Over the whole range, 4.5 dB
----------------------------

The ``screen`` section ran every beat from 5 MHz in 0.25 MHz steps on 16 seeds. Its estimate
was taken over a window of 1 MHz round each beat (48 to 80 runs), outside the named regions,
since the mean moves by under 0.1 degree a MHz away from the fractions. From 5 to 186.5 MHz
every window stays under 0.4 in 10,000 at both timings; the largest mean is 0.33 degree (170.25
MHz as built, 128.5 MHz at the budget). From 186.5 MHz up the mean lies at 0.3 to 0.7 degree
over most of the range, and the windows pass one in 10,000 beside three quarters, beside seven
ninths, below five sixths and beside six sevenths. Beats that the windows or a single beat
flagged, and their neighbours, ran on 512 seeds (``deep``):

==========  ========  =======  =========  ==========  ===================
beat (MHz)  timing    mean     deviation  runs off    estimated share
==========  ========  =======  =========  ==========  ===================
26.5        as built  +0.207   0.157      0           0.002 in 10,000
26.5        budget    +0.182   0.154      0           0.001 in 10,000
127.25      budget    +0.291   0.158      0           0.035 in 10,000
128.5       budget    +0.323   0.154      0           0.055 in 10,000
168.0       as built  +0.318   0.157      0           0.075 in 10,000
170.5       as built  +0.334   0.164      0           0.23 in 10,000
173.75      budget    +0.313   0.167      0           0.19 in 10,000
176.25      budget    +0.329   0.166      0           0.26 in 10,000
185.5       as built  +0.306   0.166      0           0.14 in 10,000
185.5       budget    -0.060   0.169      0           0.0001 in 10,000
186.0       as built  +0.330   0.166      0           0.26 in 10,000
186.0       budget    -0.000   0.166      0           0.00002 in 10,000
188.75      as built  +0.407   0.172      0           2.9 in 10,000
188.75      budget    +0.332   0.165      0           0.27 in 10,000
190.0       as built  +0.345   0.156      0           0.13 in 10,000
190.5       budget    +0.376   0.165      0           0.76 in 10,000
192.5       budget    +0.405   0.167      0           1.9 in 10,000
193.0       budget    +0.388   0.160      0           0.68 in 10,000
195.75      as built  -0.288   0.162      0           0.05 in 10,000
201.5       as built  +0.325   0.162      0           0.15 in 10,000
201.5       budget    -0.193   0.163      0           0.004 in 10,000
202.5       as built  +0.407   0.158      0           0.86 in 10,000
203.5       budget    +0.152   0.160      0           0.001 in 10,000
205.0       as built  +0.507   0.161      0           11 in 10,000
==========  ========  =======  =========  ==========  ===================

So from 186.5 MHz up the share passes one in 10,000 at 188.75 MHz as built (1.25 MHz above three
quarters), at 192.5 MHz at the budget (1.9 MHz below seven ninths), from about 203 MHz to five
sixths as built and through six sevenths at both timings, and lies between 0.1 and 0.9 in 10,000
at most beats between. Below 186.5 MHz the largest share on 512 seeds is 0.26 in 10,000 (186.0
MHz as built, 176.25 MHz at the budget); the 1 MHz round each fraction with q from 3 to 10 and
the 1.5 MHz round the half keep every window outside them under 0.4 in 10,000.

Near the common tone
--------------------

``near`` ran the beats from 3 to 5 MHz either side of the common tone in 0.1 MHz steps on 32
seeds at 4.5 and 12 dB, and ``deep`` the edges on 512 seeds at 4.5 dB. At 4.5 dB the end phase
spreads by 0.18 to 0.24 degree there, more than elsewhere, and below the common tone it leans
towards one side:

==========  ==============================  ==============================
beat (MHz)  as built: mean, deviation,      budget: mean, deviation,
            runs off of 512, share          runs off of 512, share
==========  ==============================  ==============================
-4.0        +0.049, 0.193, 0, 0.005         +0.033, 0.182, 0, 0.0007
-3.6        +0.127, 0.217, 0, 0.30          +0.099, 0.219, 0, 0.20
-3.3        +0.251, 0.226, 0, 4.6           +0.232, 0.229, 0, 4.0
-3.0        +0.391, 0.226, 2, 35            +0.397, 0.227, 4, 40
+3.4        +0.089, 0.236, 0, 0.57          +0.102, 0.237, 0, 0.76
+4.2        +0.216, 0.182, 0, 0.085         +0.212, 0.181, 0, 0.068
==========  ==============================  ==============================

(shares in 10,000). So at 4.5 dB a free tone 3.0 to 3.3 MHz below the common tone fails more
than one run in 10,000, where run r48's 16 seeds a beat had all locked. From 3 to 5 MHz above it
every window of 1 MHz on 32 seeds a beat stays under 0.3 in 10,000. At 12 dB over the same beats
the deviation is 0.09 to 0.11 degree and the mean at most 0.36 degree (at -3.0 MHz), so the
share stays under one in 10^10 and the 3 MHz bound stands.

The workload's free-tone sets
-----------------------------

``sets`` ran the loop model's 60 and 162 MHz sets (free tones in bands 0 and 3, beats of 51.4
and 152.4 MHz against crossover 2's common tone), set so that the worse of crossovers 0 and 2
sits at 4.5 dB (4.51 dB at crossover 0, 4.86 and 4.91 dB at crossover 2), on 512 seeds at both
timings. No run failed at any crossover. The largest mean was 0.26 degree (crossover 2, 162 MHz
set, as built, deviation 0.163), which puts the share at 0.03 in 10,000; every other crossover
and timing lies under one in a million.

12 dB
-----

``screen12`` ran every beat from 3 MHz in 1 MHz steps and from -5 to -3 MHz on 16 seeds, and
``deep`` the sixth, the quarter, the third, the half, two thirds, three quarters and five sixths
(41.667, 62.5, 83.333, 125.0, 166.667, 187.5 and 208.333 MHz) on 512 seeds, at both timings. No
run failed. Away from the fractions the deviation is 0.066 degree pooled, at the fractions on
512 seeds 0.10 to 0.16 degree (the half the widest), the largest mean on 512 seeds is 0.18
degree and the worst run 0.58 degree (the half, at the budget). The share stays under one in a
million at every beat run, the half's largest at 7 in 10^8. The 12 dB clause stands as it was;
the spread at a half is the one place where a normal spread is the less certain guide, since at
4.5 dB the half's runs split into two groups (deviation 5.7 degrees on 16 seeds).

The condition
-------------

The plan's section *Lock condition* now reads: the loop is specified to lock when, in each
band's half of every crossover's stored pair, the common signal is at least 12 dB stronger than
the strongest free tone and no free tone lies within 3 MHz of that crossover's common tone; it
needs only 4.5 dB while, in addition, no free tone lies within 4 MHz of that common tone and no
free tone's beat against it lies above 186.5 MHz (1 MHz below three quarters of the frame
rate), within 1.5 MHz of half the 250 MHz frame rate or within 1 MHz of any other p/q of it with
q from 3 to 10. It also says that inside the condition the loop model leaves fewer than one run
in 10,000 more than 1 degree off.

From 186.5 MHz up the share passes one in 10,000 beside three quarters (188.75 MHz as built),
seven ninths (192.5 MHz at the budget), five sixths (from about 203 MHz as built) and six
sevenths (from 209.4 MHz at the budget to the converter's full scale), and lies at 0.1 to 0.9
in 10,000 between them. A bound at 186.5 MHz is simpler than naming each of those regions and
leaves no gap that rests on a thin margin. It moves the workload's 200 MHz set (beat 190.2 MHz)
from the 4.5 dB clause to the 12 dB one. The 4 MHz beside the common tone covers the beats 3.0
to 3.3 MHz below it.

Margins at the edges, on 512 seeds: 0.26 in 10,000 at 186.0 MHz as built and under 0.001 at the
budget, 0.14 in 10,000 at 185.5 MHz as built, 0.005 and 0.0007 in 10,000 at 4.0 MHz below the
common tone and 0.085 and 0.068 at 4.2 MHz above it. Beside the regions named below 186.5 MHz
every window of 1 MHz stays under 0.4 in 10,000, and on 512 seeds the largest share found is
0.26 in 10,000 (176.25 MHz at the budget, 1.25 MHz above seven tenths). The phase-matching loop
design (section *Free tones*, its table row for six sevenths, *Source of the figures* and *Not
covered*), review row S6 and the README say the same.

Not run
-------

- Beats below -5 MHz, free tones beside crossovers 0 and 1, free tones in bands 1 and 2 and
  several free tones at once were not swept, as in run r48.
- The ``screen`` section stepped the beat by 0.25 MHz on 16 seeds; a bias narrower than 0.25 MHz
  between its steps would not show. Run r48's 0.1 MHz steps and fraction offsets on 8 or 16
  seeds are the finer look, at fewer seeds.
- The share is estimated from a normal spread, checked at two beats on 2,048 seeds. At the
  edges of the condition it rests on 512 seeds a beat, and elsewhere on windows of 48 to 80
  runs.
- No ratio other than 4.5 and 12 dB was run; the failures do not grow steadily as the ratio
  falls (*Phase-matching loop design*, section *Free tones*), so ratios between them are not
  covered by these figures.
- None of these cases was run on the RTL or a netlist here.

