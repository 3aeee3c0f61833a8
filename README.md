# Hamster-SBC

Hamster-SBC is the subband combiner of a four-converter direct-RF receiver. Four 14-bit converters at 1.0 GS/s each digitize one 250 MHz subband behind its own analog filter. Each converter feeds a band channel partition (trim, NCO mixer, halfband decimator, deskew buffer, adaptive equalizer with sign-error LMS, phase rotator), and the stitcher partition interpolates the four bands, shifts each to its place, sums them through complementary crossovers and emits one complex 16-bit sample per cycle. A phase-matching loop in the stitcher measures the phase difference at each crossover and drives the band rotators. The top holds the AHB-Lite slave on the 400 MHz fabric clock, the clock crossing, the register bus and the transport between the partitions. The design is built in ASAP7 at a 1.0 GHz sample clock with our own Yosys and OpenROAD scripts.

![Routed top](doc/figures/sbc_top.png)

The picture is the routed top (504.414 x 165.78 um) from run r40, which run r46's rebuild under the corrected shift constraints wrote again byte for byte: the top's own wiring on M2 to M7 over the four band channels (west), the stitcher (north-east) and the PLL keep-out (south-east, hatched), with the top's logic under the stitcher. The partitions' pictures are `doc/figures/band_channel.png` and `doc/figures/stitcher.png` (run r13). The B0 layouts are `doc/figures/sbc_top_b0.png` (run r42, which run r47's rebuild under the corrected shift constraints wrote again byte for byte) and `doc/figures/stitcher_b0.png` (run r28).

## Status

The RTL is frozen at commit `4eb1bb5`. Commit `12b9370` corrected the shift constraints of every level: the scan enable's constant now sits on the scan flops' `SE` pins instead of the `scan_en` port, so the registers behind the clock gates (1,500 of the band channel's 3,544 and 70 of the stitcher's, which the earlier files left without a clock in mode `shift`) are clocked and constrained in both modes, and the placement gate checks it again. Run r46 (`runs/r46_shift_constraints_signed_off.rst`) rebuilt the partitions' A0 and B0 and the top's A0 at that commit from an empty `build/` folder and ran sign-off on them: A0 and B0 of `band_channel` and `stitcher` and A0 of `sbc_top` have SIGNOFF PASS at commit `12b9370` (recorded in `runs/signoff.csv`). The partitions came out with the sign-off figures of runs r13, r25 and r28 but for the count of timed endpoints, and the top's A0 came out with run r40's figures and layout picture (setup +181.2 ps at SS, hold +5.02 ps at FF in both modes, 6,341 cells). Run r47 (`runs/r47_top_b0_shift_constraints.rst`) then built the top's B0 on those databases and ran its sign-off: B0 of `sbc_top` has SIGNOFF PASS at commit `c33122a` (recorded), whose flow and constraints are those of `12b9370`, with run r42's figures and layout picture (setup +206.8 ps, hold +5.22 ps, 6,772 cells). Every level and revision is therefore signed off under the corrected shift constraints. Commit `f1c6c84` added the vector set retune to the bench's loop run after those runs (run r50, `runs/r50_phase_writes_in_traffic.rst`); with the RTL unchanged, the bench, mutants and coverage have run with it in CI, and no sign-off run, gate simulation or netlist run has. Release 1.3 (tag `release-1.3`, run r44) and the earlier releases hold the earlier shift constraints. CI passed at commit `f1c6c84` (14.7 minutes on an otherwise idle machine). The README's figures come from runs r46 and r47 (commits `12b9370` and `c33122a`), and its loop figures from runs r45, r48 and r49 on the loop model of commit `d3703fd`, unchanged since.

Closed:

- RTL, reference model and testbench of all three levels, at full size. All twelve bench runs pass, including the loop run compared bit for bit with the loops closed, on the vector set tracking and on the vector set retune, which writes every `PHASE` k four times while the loops run (run r50). A copy of the stitcher whose register block takes a held `reg_valid` as a new transfer in every cycle fails that run.
- A0, `band_channel` and `stitcher`: SIGNOFF PASS at commit `12b9370` under the corrected shift constraints (run r46), on layouts with the figures of run r13 (band channel setup +42.6 ps, hold +5.03 ps in both modes; stitcher setup +14.1 ps, hold +3.95 ps); earlier with `--release` in r27, r29, r30 and r44 under the earlier shift constraints. Figures in `runs/signoff.csv`.
- A0, `sbc_top`: SIGNOFF PASS at commit `12b9370` (run r46), 28 checks passing (setup +181.2 ps at SS, hold +5.02 ps at FF in both modes, static drop 0.765%, worst register clock pin 51.6 ps at TT, worst data transition 142.5 ps at SS, DRC, LVS, electrical, clocks, routing, crossings, equivalence with the RTL, bench, mutants, coverage and levels among them), on a layout with run r40's figures: 6,341 cells, a buffer on each long clock leg, clock nets on M4 to M7 at twice the minimum spacing and padding buffers with a slew floor of 75 ps at SS (`runs/r40_top_clock_spacing_signed_off.rst`); earlier with `--release` in r44 under the earlier shift constraints.
- Flat timing of the whole design (`make flat_timing`, run r46): setup and hold pass in both modes at SS and FF (setup +14.15 ps, worst hold +4.53 ps at FF in both modes), with every register of every level clocked and constrained in both modes under the delivered SDCs, and the boundary registers arrive within 20.3 ps at SS and 20.2 ps at FF, inside the plan's 25 ps window (review row R9). Under the B0 constraints (`make flat_timing_b0`, run r47) it passes as well (setup +16.34 ps, hold +1.98 ps at FF in both modes, every register clocked and constrained, window 24.4 ps at SS and 19.5 ps at FF).
- B0 of `band_channel`: SIGNOFF PASS at commit `12b9370` (run r46), the layout of run r25 rebuilt with its figures (404 cells added, 143 resized, 1 moved, setup +42.7 ps, hold +1.55 ps in both modes, worst transition 98.2 ps); earlier also with `--release` (r27, r29, r30, r44).
- B0 of `stitcher`: SIGNOFF PASS at commit `12b9370` (run r46), the layout of run r28 rebuilt with its figures (764 cells added, 431 resized, 48 moved of 1,683 allowed, setup +16.3 ps, hold +2.53 ps in both modes, worst transition 98.4 ps); earlier also with `--release` from a fresh clone (r29, r30, r44). The two SRAM write pins that run r25 left over 100 ps each have a repeater on their path round the macro row.
- B0 of `sbc_top`: SIGNOFF PASS at commit `c33122a` (run r47, recorded), 29 checks passing (lock compared in the checkout; setup +206.8 ps at SS, hold +5.22 ps at FF in both modes, worst data transition 96.8 ps at SS, worst register clock pin 50.0 ps at TT, static drop 0.768%), on the layout of run r42 rebuilt with its figures on run r46's A0 top (431 cells added, 262 resized, 0 moved of 188 allowed, 493 hold buffers, 3.29% of the top's cell area); earlier also with `--release` (r43, r44) under the earlier shift constraints.
- Release 1.3 (run r44): in a fresh clone at commit `4cc23d2` with an empty `build/` folder, the parts of `make signoff`, as separate make calls side by side, rebuilt every level and revision in 4 hours 29 minutes beside other work; `final.odb`, `final.v`, `final.def` and the partitions' views came out byte for byte those of runs r13, r25, r28, r40 and r42, and each GDS the same apart from its dates. The project's checks for A0 and B0 passed, every damaged-input twin failing as it must, and release sign-off runs of all six configurations gave SIGNOFF PASS.
- Release 1.2 (run r43): in a fresh clone at commit `7709291` whose `build/` held copies of the stage folders of those runs (every stage up to date), the project's checks for A0 and B0 (`make -k -j1 signoff_checks`) passed, every damaged-input twin failing as it must, and release sign-off runs (`signoff run --release`) of all six configurations gave SIGNOFF PASS: A0 and B0 of `band_channel`, `stitcher` and `sbc_top`. The stages were not rebuilt from an empty `build/` folder for this release.
- Release 1.1 (run r34): the parts of `make signoff`, as separate make calls in a fresh clone whose `build/` held copies of those runs' stage folders (every stage up to date), ran every project check for A0 and B0 and a release sign-off run (`signoff run --release`) of all six configurations. SIGNOFF PASS on A0 of every level and on B0 of the band channel and the stitcher; B0 of the top failed the release bar on a tool item of that time (`runs/r34_release_1_1.rst`). Release 1.0 (run r30) gave the same verdicts on the older top.
- Full-netlist simulation: `make full_gatesim` on run r46's A0 netlists (the top's twelve bench tests and a workload from a random state on the final netlists of the top and both partitions together, zero delay) passes; `make full_gatesim_b0` passes on run r47's B0 netlists. Four-state runs in Icarus (`make full_gatesim4`, `full_gatesim4_b0`, on runs r31 and r33 and again on runs r40 and r42, 52 minutes each) saw no unknown output, and neither did the same script's four-state runs of the other ten bench tests on run r40 (see the weaknesses below for what they cover); they were not repeated on runs r46 and r47.
- Hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDCs, with a manifest, written by `make handoff.LEVEL.REV` in run r46 for A0 and B0 of both partitions and A0 of the top and in run r47 for B0 of the top, with the corrected shift SDCs (see the integration notes).
- Project checks, run in r46 and r47 on their databases (the four-state targets on runs r40 and r42): loop latency (19 cycles, limit 24), four-state reset simulation, scan shift (also four-state in Icarus, `make LEVEL.scan_shift4`, every chain of the A0 and B0 netlists of runs r13, r25, r28, r31 and r33, of the A0 top of run r40 and of the B0 top of run r42), floorplan and layout checks, cell mix (hold buffers and SLVT, A0 and B0 bounds), SRAM and partition places against A0, flat timing with its unclocked-register count and the boundary window, the placement gate with every register clocked and every endpoint constrained in both modes, formal proofs that three surviving mutants change no output, and the loop model's lock condition with free tones, each with a target that fails on a damaged input. `make sbc_top.check_clock_slew_b0`, which stood in for sign-off's electrical check while that held the frozen tree to the data limit as a tool item, was taken out once sign-off judged the B0 top's clock pins itself (run r37).

Open (`signoff/pending` is empty; each item is listed here with its figure):

- Phase-matching loop lock (r21, r45, r48, r49, r51): lock within 1 degree is specified only when the common signal exceeds the strongest free tone by at least 12 dB in each half of every crossover's pair after the frame sum, no free tone lies within 3 MHz of that crossover's common tone and the independent noise in each band lies at least 22 dB below the common tone. Below 12 dB lock is not specified: at 4.5 dB beats of a free tone near p/q of the 250 MHz frame rate fail, within about 1 MHz of the fraction for q up to 10 in the loop model (runs r48 and r49: up to 10.3 degrees off at a half, 14 of 16 seeds at a sixth) and within about 15 kHz for q from 11 to 22 on the reference model (run r51), by an amount that depends on the common signal's level and the noise: about half of the runs at the elevenths with common tones of 3,000 at the converters, 72 of 128 at a twelfth with 20 counts rms of noise; from 186.5 MHz up the end phase leans by 0.3 to 0.7 degree and up to 2.1% of runs failed (216.0 MHz at the budget, 2,048 seeds). At 12 dB inside the condition the loop model and the reference model (seven fractions with q from 11 to 22 and one other beat, at four levels and two noise levels, 128 seeds each) leave fewer than one random start in 10,000 more than 1 degree off, by the mean and spread of the end phase, the largest share 0.3 in 10,000; a level between those run can be worse, since the error at a fraction depends on where the pair's product lies between two powers of two. With noise 17 dB below the common tone 1.5 to 2.7 runs in 10,000 fail at 12 dB. A half left 1 of 16 seeds 1.16 degrees off at 10 dB, and a free tone at the common tone's frequency moved the phase up to 14.5 degrees at 12 dB. The sweeps cover one free tone beside crossover 2; the loop model's sweeps did not run on the RTL, and run r51 ran the reference model, which the RTL matches bit for bit, as built only. Outside the condition lock is not specified: with common tones of 1,000 and free tones of 3,000 (-7.1 and -6.6 dB), over 128 seeds crossover 2 holds or slips on 4 and ends more than 1 degree off on 25, crossover 0 ends more than 1 degree off on 31, and holds and slips occur from about 6.5 dB below the common signal (review row S6). Common tones at neighbouring crossovers with offsets within about 3 MHz of each other are excluded too: with equal offsets crossover 2 settles 4.4 degrees off, with no free tone stronger than 20.6 dB below the common signal.
- Weaknesses found and not yet mended: the lock condition's 12 dB clause rests on the loop model at one level and on the reference model at seven fractions and one other beat at common tones of 1,000 to 3,200 at the converters; fractions with q above 22, noise below 20 counts rms at the converters and noise between 17 and 22 dB below the common tone were not run at 12 dB (run r51). the vector set retune (run r50) has run on the RTL only, after the sign-off runs and netlist simulations of runs r46 and r47. No run places a `STATUS` event in the two cycles after a clearing write lands, so a stitcher register block that repeats a held transfer would pass every run on that effect alone; retune catches it through its `PHASE` writes. The band channel's mutant #11 and the stitcher's #12 and #108 survive, each proved unable to change an output under the specified operating conditions (`make mutant_proofs`) but not caught by a run. The loop latency script has run on the RTL only; the final netlists carry it by the equivalence proofs of each level. `make full_gatesim` runs the top's bench on the three final netlists together without delays in two-state logic. `make full_gatesim4` and `full_gatesim4_b0` run them in Icarus in four-state logic, every flop, clock-gate latch and SRAM word starting unknown, and saw no unknown output, but Icarus needs 0.2 to 0.4 s a cycle, so they run only the reset and the first 6,000 valid outputs of the tests resets and workload; one whole A0 workload run passed (12,640 cycles, 89 minutes). The other ten tests ran four-state on run r40's A0 netlists by the same script (`scripts/full_gatesim --simulator icarus --tests ...`, not a make target) to their first 6,000 valid outputs, taps and taps2 to their end, and saw no unknown output (`runs/r44_release_1_3.rst`); on run r42's B0 netlists the five shorter ones (registers, events, sweep, taps, taps2) did the same. The later resets of the workload test, its determinism runs, the rest of each longer test and, on B0, the tests loop, datapath, gaps, saturation and calibration have not been run in four-state logic, and none of these runs has delays. `make LEVEL.scan_shift` runs in Verilator, where an unknown bit shows only as a difference between runs from all zeros, all ones and a random start; `make LEVEL.scan_shift4` flushes the same chains four-state in Icarus, and every chain of the three levels' A0 and B0 netlists (run r31's top) passes with no unknown bit once filled, the top in about an hour, as do the A0 top of run r40 (72 minutes) and the B0 top of run r42 (86 minutes); B0 netlists run through `scripts/scan_shift --simulator icarus --levels-from` a folder that links each level's B0 netlist beside A0's chain report, which has no make target. Neither four-state target is part of `make signoff` or CI, for their run time. The boundary balance plans for 20 ps even where the window is already narrower (run r31's third round made 28 moves for 0.9 ps; in run r35 the later rounds found nothing to gain). The top's flow runs no IR analysis of its own, so the grid fault above the band channels was seen only by sign-off (run r35's first build).

## Targets and results

A0 is signed off on the base figures; B0 raises hold uncertainty to 10 ps and cuts maximum data transition to 100 ps, as an ECO on A0's routed databases. A0 figures come from the whole sign-off runs of r46 at commit `12b9370` (the same layouts and figures as runs r13 and r40); the partitions' B0 figures from r46 too (the layouts of runs r25 and r28). The top's B0 column is run r47's, the layout of run r42 rebuilt on run r46's A0 top under the corrected shift constraints.

| target | specification | band channel A0 | band channel B0 | stitcher A0 | stitcher B0 | top A0 | top B0 | runs |
|---|---|---|---|---|---|---|---|---|
| setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty | slack >= 0 | +42.6 ps | +42.7 ps | +14.1 ps | +16.3 ps | +181.2 ps | +206.8 ps | r46, r47 |
| hold at SS and FF, both modes | slack >= 0 (5 ps A0, 10 ps B0 uncertainty) | +5.0 ps | +1.6 ps | +4.0 ps | +2.5 ps | +5.0 ps | +5.22 ps | r46, r47 |
| data transition | 150 ps A0, 100 ps B0 | met | met (worst 98.2 ps) | met | met (worst 98.4 ps) | met (worst 142.5 ps in r40) | met (worst 96.8 ps) | r46, r40, r47 |
| flat setup and hold, every register timed | slack >= 0, both modes | | | | | setup +14.15 ps, hold +4.53 ps | setup +16.3 ps, hold +1.98 ps | r46, r47, `make flat_timing`, `make flat_timing_b0` |
| outline | locked outline goals | 71.28 x 142.56 um, 53.6% | same | 170.1 x 113.4 um, 51.8% | same | 504.414 x 165.78 um die | same | r13, r40 |
| SLVT share | at most 28% of cells | 0.09% | 0.50% | 0.34% | 1.07% | 0% | 0% | `make check_cells` (r46), `check_cells_b0` (r47) |
| hold buffers | under 6% (A0), 8% (B0) of cell area | 1.27% | 1.43% | 0.69% | 0.80% | 2.52% | 3.29% | `make check_cells` (r46), `check_cells_b0` (r47) |
| cells moved by the ECO | at most 3% of A0's standard cells | | 1 of 1,095 | | 48 of 1,683 | | 0 of 188 | r25, r28, r47 |
| boundary registers | within 25 ps at SS and FF | | | | | 20.3 ps SS, 20.2 ps FF | 24.4 ps SS, 19.5 ps FF | r46, r47, `make flat_timing`, `make flat_timing_b0` |
| static IR drop | 1% per partition, 2% top | 0.58% | 0.58% | 0.26% | 0.26% | 0.77% | 0.77% | r13, r25, r28, r40, r47 |
| loop latency | at most 24 cycles | | | | | 19 cycles | | `make loop_latency` |
| throughput | 1.0 complex sample per cycle | | | | | 1.000 | | bench, test=workload |
| DRC | no class beyond a stock block's | pass | pass | pass | pass | pass | pass | r13, r25, r28, r40, r47 |
| coverage | 90% of lines and branches | 99.75% / 99.81% | | 100% / 99.81% | | 99.85% / 99.52% | | r13, r40 |
| mutants | 85% over all, 70% in control | 96.7% / 100% | | 96.7% / 95% | | 100% / 100% | | r13, r40 |
| cells | estimates 25,000 / 19,000 / 9,000 after synthesis | 35,104 synthesized, 36,504 routed | 36,908 | 53,158 synthesized, 56,100 routed | 56,864 | 2,044 own synthesized, 6,341 routed | 6,772 | r11, r13, r25, r28, r40, r47 |

## Test command

```
make ci
```

It runs the sign-off command's function checks (lock, design, bench, mutants and coverage) at every level, the three levels side by side, takes the band channel through synthesis, scan, floorplan, grid and placement with the placement gate, its bad twin and the floorplan check, runs the early constraint check on every level (the stitcher's on its floorplan, where its scan flops exist), and runs the model self-test, the loop latency check and the four-state reset simulation. `.ci/run` installs what it needs and calls it. CI passed at commit `f1c6c84` in 14.7 minutes, in a fresh clone with an empty home folder, on the 15-core machine with nothing else running, at commit `d7cb99f` in 20.8 minutes the same way, and at commit `ece1459` in 25.7 minutes beside a 10-thread sign-off run.

The project needs these tools: the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Building

Each level builds stage by stage into `build/LEVEL/`, and a stage reruns only when the content of its inputs changes.

```
make band_channel.views      # synthesis, scan, floorplan, grid, place, tree, route, GDS, views
make stitcher.views
make sbc_top.final           # the top against the partitions' views, to GDS
make band_channel.b0         # B0 ECO on A0's routed database, with its views
make stitcher.b0
make sbc_top.b0              # the top's B0 ECO against the partitions' B0 views
make handoff                 # A0 and B0 views of every level into build/handoff/LEVEL/REV, with a manifest
make signoff                 # A0 and B0 of every level from its sources, the project's checks, and a whole sign-off run of all six configurations
```

`make -j3 signoff SIGNOFF_RECORD=--release` makes the release runs instead, side by side; recording runs write `runs/signoff.csv` and follow one another. In run r29, beside other work on 15 cores, the A0 build took 59 minutes for the partitions side by side and 71 for the top, the B0 stages 97 minutes, the B0 checks 8 minutes, and each of the top's two gate-level scan shifts among the A0 checks about an hour.

Other targets: `LEVEL.check_floorplan`, `sbc_top.check_layout`, `LEVEL.gate`, `LEVEL.scan_shift`, `LEVEL.scan_shift4`, `flat_timing`, `flat_timing_b0`, `b0_preview`, `check_cells`, `check_cells_b0`, `LEVEL.check_macros_b0`, `full_gatesim`, `full_gatesim_b0`, `full_gatesim4`, `full_gatesim4_b0`, `mutant_proofs`, `loop_latency`, `reset_sim`, `model_test`, and a `_bad` twin of each project check that must fail on a damaged input. No RTL or test change was needed for B0, so the ECO carries no RTL patch.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog by level (`band`, `stitcher`, `top`) and shared wrappers (`common`), SRAM models (`models`) |
| `tb/` | top-level testbench, vector runs written by `model/make_vectors.py`, a clock-gate model for project simulations |
| `model/` | bit-exact reference model, loop model, vector generator |
| `constraints/` | SDC by level and mode |
| `flow/` | one script per stage, settings by level |
| `scripts/` | project checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, review table, integration notes, loop design |
| `runs/` | run table and run records |
