Loop figures over many seeds, and the lock condition restated
=============================================================

Six figures of the plan, the phase-matching loop design and review row S6 rested on one to
eight seeds of the loop model, and closed-loop runs of the whole block's RTL disagreed with
them. Each case was run again on the loop model, calling its scenario functions over many
seeds. ``runs/r45_loop_figures.py`` holds the runs (``python3 runs/r45_loop_figures.py
SECTION --workers 4`` from the project's root, sections ``neighbours``, ``beats``, ``margin``,
``budget``, ``reset``, ``free``, ``noise`` and ``hold``). No RTL, constraint or layout changed;
the documents were brought to these figures. The RTL's own closed-loop runs were not repeated
here.

Common tones at neighbouring crossovers
---------------------------------------

The frame sum passes a tone f GHz from the crossover by |sin(4 pi f) / (4 sin(pi f))|. Near the
neighbouring crossover, 250 MHz away::

   0.5 MHz from it:  -53.1 dB
   1.0 MHz from it:  -47.1 dB
   1.4 MHz from it:  -44.2 dB
   3.0 MHz from it:  -37.6 dB
   9.7 MHz from it:  -27.6 dB

The 44 dB that the documents gave holds only within 1.4 MHz of the null. ``scenario_tones``
with tones of 6,000 at the band at the three crossovers, offsets (-8.3, 9.7 - d, 9.7) MHz,
last 1,000 frames of 24,000 cycles, worst over the seeds (16 at d = 0, 8 otherwise), as built
(the budget timing gave the same to 0.1 degree):

=======  ======================  ======================
d (MHz)  crossover 1 |mean|/rms  crossover 2 |mean|/rms
=======  ======================  ======================
0        0.90 / 0.11 deg         4.38 / 0.16 deg
0.5      0.03 / 1.14             0.10 / 5.65
1.0      0.03 / 0.80             0.11 / 3.78
1.5      0.04 / 0.57             0.05 / 2.30
2.0      0.03 / 0.47             0.11 / 1.53
2.5      0.04 / 0.37             0.15 / 1.10
3.0      0.05 / 0.33             0.16 / 0.81
5.0      0.06 / 0.19             0.17 / 0.28
8.0      0.08 / 0.21             0.17 / 0.17
=======  ======================  ======================

No frame held. With equal offsets crossover 1's tone in band 2, 20.6 dB below crossover 2's
common signal in band 2's half of the pair (``pair_level``), aliases onto crossover 2's product
and biases it; with the offsets apart it beats at the difference and the residual wanders
instead. Crossover 0 stayed within 0.15 degree throughout.

Free tones whose beat is a simple fraction of the frame rate
------------------------------------------------------------

One free tone in band 3, beyond crossover 2, at a beat b from crossover 2's common tone (at
259.7 MHz), set to the given ratio under the common signal in band 3's half of the pair;
``scenario_workload`` with common tones of 1,000 at every crossover, 60 counts of noise per band,
seeds 1 to 8, as built. Seeds with crossover 2 held or more than 1 degree off; beats not listed
locked on every seed:

- 5 dB, beats 20 to 240 MHz in 2.5 MHz steps: 50 (1, 1.15 deg), 62.5 (7, 3.84), 75 (1, 1.01),
  125 (5, 9.28), 150 (1, 1.05), 187.5 (5, 3.77), 222.5 (1, 1.08) and 230 to 240 MHz (7 to 8,
  up to 124 degrees with holds). Near the frame sum's null 500 MHz from the crossover the ratio
  asks for a free tone beyond the converter's full scale (4,095 at the band, 8,191 at the
  converter): from 218 MHz at 5 dB (222.5 MHz needs 5,637, 230 MHz 11,697), 223 MHz at 8 dB,
  226 MHz at 10 dB and 228 MHz at 12 dB. Those beats are left out of the condition.
- 5 dB, within 4 MHz of 62.5, 83.3, 100, 125, 166.7 and 187.5 MHz in steps of 0.5 to 2 MHz:
  62.5 (7, 3.84), 83.3 (4, 4.46), 124.5 (3, 1.16), 125 (5, 9.28), 125.5 (5, 1.33), 166.7 (3,
  2.04), 187.5 (5, 3.77). 100 MHz locked (worst 0.73 degree).
- 8 dB: 50 (1, 1.11), 62.5 (7, 2.21), 83.3 (2, 1.14), 125 (3, 3.82), 166.7 (1, 1.44),
  187.5 (6, 2.21).
- 10 dB, beats 20 to 225 MHz and the fine steps: none; worst 1.00 degree at 125 MHz.
- 12 dB, the same beats: none; worst 0.46 degree.

At the 24-cycle latency budget the coarse and fine beats at 10 and 12 dB (section ``budget``)
locked on every seed, with at most 1.00 degree (125 MHz) and 0.46 degree.

The lock condition of the plan now asks 12 dB for a free tone at any beat, 2 dB above the
10 dB from which every seed locked, and 4.5 dB only while no free tone beats within about
1 MHz of a simple fraction of the frame rate. The three sets behind the 4.5 dB (60, 162 and
200 MHz, beats of 51.4, 152.4 and 190.2 MHz) stay at 4.5 dB.

Run r48 later swept the beat in 0.1 MHz steps and found failing regions that the steps above
passed over (a sixth, 41.7 MHz, failed on 14 of 16 seeds at 4.5 dB), and one seed of 16 off at
10 dB at 125 MHz; the plan's condition was restated from that sweep.

Lock from reset
---------------

``scenario_single``, a tone of 6,000 at the band at one crossover, ``loop_en`` from reset,
random converter phases, seeds 1 to 96 at each crossover; cycles until the residual stays
within 1 degree:

======  =========  ==============  ======  ==================================
timing  crossover  range (cycles)  median  start of the slowest run (degrees)
======  =========  ==============  ======  ==================================
real    0          44 to 3,432     1,682   92
real    1          388 to 3,156    1,754   90
real    2          560 to 2,720    1,694   109
budget  0          44 to 3,436     1,668   92
budget  1          744 to 3,572    1,686   90
budget  2          760 to 2,688    1,676   115
======  =========  ==============  ======  ==================================

The earlier range of 1,488 to 1,756 cycles came from three seeds; over 96 seeds about a third
of the runs need more than 1,756 cycles.

Free tones at the review's level
--------------------------------

The 162 MHz set with common tones of 1,000 and free tones of 3,000 (-7.05 dB at crossover 0,
-6.64 dB at crossover 2), seeds 1 to 128, as built: crossover 2 held or ended more than
10 degrees off on seeds 25, 35, 62 and 83 and ended more than 1 degree off or held on 25
seeds; crossover 0 ended more than 1 degree off on 31 seeds without a hold; crossover 1 locked
on every seed. A level sweep over seeds 1 to 64 (the worse of crossovers 0 and 2 at the ratio)
gave the first hold or slip at -6.5 dB (crossover 2, 1 seed), then 3 at -7.0 dB, 5 at -7.5 dB
and 15 (crossover 2 12, crossover 0 3) at -8.0 dB; from -3.0 to -6.0 dB crossovers ended more
than 1 degree off on 6 to 46 of 64 seeds but never held or slipped.

Common noise
------------

``scenario_noise``: Gaussian noise 40 MHz wide, 4,000 rms at each crossover in the wideband
signal, 60 counts rms of independent noise per band, seeds 1 to 32, residual over 256 frames
in the last 3,000 frames:

- crossover 0: 1.38 to 2.95 degrees rms, |mean| up to 1.12 degrees;
- crossover 1: 1.73 to 3.55 degrees rms (over 3.0 on 9 seeds), |mean| up to 1.36 degrees;
- crossover 2: 1.96 to 4.82 degrees rms (over 3.0 on 23 seeds), |mean| up to 1.60 degrees.

The documents' 1.4 to 3.0 degrees came from seed 4 alone.

Coherence hold after the common signal goes
-------------------------------------------

A tone of 6,000 at the band at one crossover, removed after 24,000 cycles, over 40 counts rms
of noise per band; each crossover in turn, seeds 1 to 8. The hold engaged 47,020 to
48,768 cycles after the tone went (24 runs, each held within 76,000 cycles). With the tone
removed after 8,000 cycles, before its averages had settled, it engaged after 45,932 to
47,752 cycles. The documents' 12,000 cycles described a different case, two tones pulled
apart, where the hold engaged after 10,288 cycles.

Not run
-------

- The beat sweep used one free tone in band 3 beyond crossover 2; free tones beside the other
  crossovers and several free tones at once were not swept.
- None of these cases was run on the RTL or a netlist here.
