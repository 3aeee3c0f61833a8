# Hamster-SBC

Hamster-SBC is the subband combiner of a four-converter direct-RF receiver. Four 14-bit converters at 1.0 GS/s each digitize one 250 MHz subband behind its own analog filter. Each converter feeds a band channel partition (trim, NCO mixer, halfband decimator, deskew buffer, adaptive equalizer with sign-error LMS, phase rotator), and the stitcher partition interpolates the four bands, shifts each to its place, sums them through complementary crossovers and emits one complex 16-bit sample per cycle. A phase-matching loop in the stitcher measures the phase difference at each crossover and drives the band rotators. The top holds the AHB-Lite slave on the 400 MHz fabric clock, the clock crossing, the register bus and the transport between the partitions. The design is built in ASAP7 at a 1.0 GHz sample clock with our own Yosys and OpenROAD scripts.

![Routed top](doc/figures/sbc_top.png)

The picture is the routed top (504.414 x 165.78 um) from run r23: the top's own wiring on M2 to M7 over the four band channels (west), the stitcher (north-east) and the PLL keep-out (south-east, hatched), with the top's logic under the stitcher. The partitions' pictures are `doc/figures/band_channel.png` and `doc/figures/stitcher.png` (run r13). The B0 layouts of the top and the stitcher from run r28 are `doc/figures/sbc_top_b0.png` and `doc/figures/stitcher_b0.png`; in the top's, the M7 legs of the hops over band 3 stand in the channel east of it.

## Status

The RTL is frozen at commit `4eb1bb5`. The figures below were recorded at commit `9a38b1b` (runs r13, r23, r25 and r28), run r29 rebuilt the same databases from a fresh clone at `63917a3`, and run r30 signed them off for release 1.0 at `146e782` to `a889a3b`. The partitions' A0 layouts come from run r13; the committed flow reports every one of their stages up to date, and their whole sign-off runs were repeated on them with the outline goals of the locked limits. The top's A0 figures come from run r23, `make sbc_top.final` from the top's floorplan at commit `9f13b2c`, and its whole sign-off run; the stage ran again under make at `9fc3557` and wrote the same netlist and DEF. The B0 figures come from runs r25 (band channel) and r28 (stitcher and top), each stage run to the end under make and followed by a whole sign-off run; the band channel's B0 stage ran again in r28 and wrote the same database and views. Release 1.0 is the commit tagged `release-1.0`; its release run is r30 (`runs/r30_release_1_0.rst`), and B0 of the top is not signed off in it (see Open).

Closed:

- RTL, reference model and testbench of all three levels, at full size. All twelve bench runs pass, including the loop run compared bit for bit with the loops closed.
- A0, `band_channel` and `stitcher`: SIGNOFF PASS (runs r13, sign-off repeated this release cycle, and with `--release` in r27 and, rebuilt from a fresh clone, in r29 and r30; figures in `runs/signoff.csv`).
- A0, `sbc_top`: SIGNOFF PASS in run r23 (and with `--release` in r27, 30 checks, and in r29 and r30 from a fresh clone), 29 checks passing (setup +23.3 ps at SS, hold +5.07 ps at FF, static drop 1.19%, DRC, LVS, electrical, clocks, routing, crossings, bench, mutants and coverage among them).
- Flat timing of the whole design (`make flat_timing`, r23): setup and hold pass in both modes at SS and FF (worst hold +1.91 ps at FF), with every register of every level clocked and constrained in both modes. The top's flat hold stage repairs the boundary paths that its view-based repair reads optimistically.
- B0 of `band_channel` (run r25): SIGNOFF PASS, also with `--release` (r27 and, from a fresh clone, r29 and r30), and again in r28 on the same layout written anew (404 cells added, 143 resized, 1 moved, setup +42.7 ps, hold +1.55 ps, worst transition 98.2 ps).
- B0 of `stitcher` (run r28): SIGNOFF PASS, 29 checks, also with `--release` from a fresh clone (r29, r30) (764 cells added, 431 resized, 48 moved of 1,683 allowed, setup +16.3 ps, hold +2.5 ps, worst transition 98.4 ps). The two SRAM write pins that run r25 left over 100 ps each have a repeater on their path round the macro row.
- B0 of `sbc_top`, data transition (run r28): every data pin under 100 ps (worst 99.9 ps); the six hops over band 3 that run r26 left at 105 to 153 ps are routed on M6 and M7 and read 44 to 85 ps.
- Flat timing under the B0 constraints (`make flat_timing_b0`, r28): setup +16.34 ps and hold +1.90 ps at SS and FF in both modes, every register timed.
- Release 1.0 (run r30): `make signoff` at the release, in the clone whose build run r29 had made from an empty folder (every stage up to date), ran every project check for A0 and B0 and a release sign-off run (`signoff run --release`) of all six configurations. SIGNOFF PASS on A0 of every level and on B0 of the band channel and the stitcher; every check passed or failed on its bad input as it must, apart from the two flat timing checks on the boundary window (see Open).
- Full-netlist simulation (`make full_gatesim`, `make full_gatesim_b0`, r30): the top's twelve bench tests and a workload from a random state pass on the final netlists of the top and both partitions together, zero delay, for A0 and B0.
- Hand-off views (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDCs of A0 and B0 at every level, with a manifest (A0 r22, B0 r28, see the integration notes).
- Project checks: loop latency (19 cycles, limit 24), four-state reset simulation, scan shift, floorplan and layout checks, cell mix (hold buffers and SLVT, A0 and B0 bounds), SRAM and partition places against A0, flat timing with its unclocked-register count, formal proofs that three surviving mutants change no output, and the loop model's lock condition with free tones, each with a target that fails on a damaged input.

Open (listed in `signoff/pending` with its figure, or below):

- Boundary window (review row R9): the boundary registers spread over 54.3 ps at SS and 33.5 ps at FF against the plan's 25 ps (r23), and over 56.4 ps and 34.4 ps under B0 (r28). The early end is the top's first transport stage of bands 0 and 1 and the phasor registers beside them. The top's tree is balanced at global route, where these registers' long clock branches in the north channel were among the latest (band 0's at 705.0 ps at SS), but extraction after detailed routing gives them about 60 ps less at SS, against about 25 ps for the branches near the stitcher (`make sbc_top.clock_branches` on r23). Of band 0's 59 ps, 17 ps lie on one net, the BUFx24 trunk of that branch along the north channel (42.5 ps of wire estimated, 25.2 ps extracted). The balance after detailed routing can pad them back only within the setup of the long hops that they launch to the stitcher. Three attempts are recorded in r14, r16 to r18 and r23.
- B0 of `sbc_top` (run r28): SIGNOFF OPEN on one item, a tool fault: the clock pin `clkpad_017091/A` of the frozen A0 tree reads 115.2 ps at SS and is checked against B0's 100 ps data limit, because OpenSTA, which the sign-off command runs, takes the clock limits' `-clock_path` figure only for the pins of an ideal clock and holds a propagated tree to the `-data_path` figure, so B0's limit on data cannot be stated apart from A0's 150 ps on the tree. The item gave the same figures when run again with signoff 1.6d in run r30. `make sbc_top.check_clock_slew_b0` stands in for that item: it holds every clock pin of the B0 top to 150 ps and every data pin to 100 ps at SS and FF, and passes (clock worst 115.2 ps, data worst 99.9 ps). Every other check passes, 29 in all: setup +32.1 ps at SS, hold +5.13 ps at FF, static drop 1.18%, DRC, LVS, the frozen clock tree, pins, outline and logic, `levels`, equivalence with the synthesized netlist and the RTL (both proofs complete), and 100 cells moved of 278 allowed (135 added, 134 resized).
- Release 1.0 (run r30) leaves B0 of `sbc_top` not signed off, for the tool item above, and the boundary window of R9 open. Its release run failed `sbc_top_b0` on that item alone, and `flat_timing` and `flat_timing_b0` on the window alone.
- Phase-matching loop lock with free tones (r21): lock is specified only when the common signal exceeds the strongest free tone by at least 4.5 dB in each half of every crossover's pair, after the frame sum. Outside that it is not: with common tones of 1,000 and free tones of 3,000 (-7.1 and -6.6 dB) crossover 0 settles more than 1 degree off on 2 of 8 seeds as built and 6 of 8 at the latency budget, and from about -7.5 dB crossovers hold or slip (review row S6).
- Weaknesses found and not yet mended: the band channel's mutant #11 and the stitcher's #12 and #108 survive, each proved unable to change an output under the specified operating conditions (`make mutant_proofs`) but not caught by a run. The loop latency script has run on the RTL only; the final netlists carry it by the equivalence proofs of each level, and `make full_gatesim` runs the top's bench on the three final netlists together, though without delays and in two-state logic, so that it sees no unknown value. Since release 1.0, `make LEVEL.scan_shift` runs in Verilator and takes an unknown bit to be one where runs from all zeros, all ones and a random start disagree; a bit that the start state reaches through masking logic and that comes out equal in all three would be taken as known, where Icarus showed X.

## Targets and results

A0 is signed off on the base figures; B0 raises hold uncertainty to 10 ps and cuts maximum data transition to 100 ps, as an ECO on A0's routed databases. A0 figures come from the whole sign-off runs of r13 (partitions, repeated this cycle) and r23 (top); B0 figures from the runs named in the last column (the band channel's from r25, the stitcher's and the top's from r28).

| target | specification | band channel A0 | band channel B0 | stitcher A0 | stitcher B0 | top A0 | top B0 | runs |
|---|---|---|---|---|---|---|---|---|
| setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty | slack >= 0 | +42.6 ps | +42.7 ps | +14.1 ps | +16.3 ps | +23.3 ps | +32.1 ps | r13, r25, r23, r28 |
| hold at SS and FF | slack >= 0 (5 ps A0, 10 ps B0 uncertainty) | +5.0 ps | +1.6 ps | +4.0 ps | +2.5 ps | +5.1 ps | +5.1 ps | r13, r25, r23, r28 |
| data transition | 150 ps A0, 100 ps B0 | met | met (worst 98.2 ps) | met | met (worst 98.4 ps) | met | data met (worst 99.9 ps); one clock pin of the frozen tree at 115.2 ps, which OpenSTA holds to the data figure (see Open) | r25, r28, `make sbc_top.check_clock_slew_b0` |
| flat setup and hold, every register timed | slack >= 0, both modes | | | | | setup +14.2 ps, hold +1.91 ps | setup +16.3 ps, hold +1.90 ps | r23, r28, `make flat_timing`, `make flat_timing_b0` |
| outline | locked outline goals | 71.28 x 142.56 um, 53.6% | same | 170.1 x 113.4 um, 51.8% | same | 504.414 x 165.78 um die | same | r13, r23 |
| SLVT share | at most 28% of cells | 0.09% | 0.50% | 0.34% | 1.07% | 0% | 0% | `make check_cells`, `check_cells_b0` |
| hold buffers | under 6% (A0), 8% (B0) of cell area | 1.27% | 1.43% | 0.69% | 0.80% | 2.05% | 2.64% | `make check_cells`, `check_cells_b0` |
| cells moved by the ECO | at most 3% of A0's standard cells | | 1 of 1,095 | | 48 of 1,683 | | 100 of 278 | r25, r28 |
| boundary registers | within 25 ps at SS and FF | | | | | 54.3 ps SS, 33.5 ps FF | 56.4 ps SS, 34.4 ps FF | r23, r28, `make flat_timing`, `make flat_timing_b0` |
| static IR drop | 1% per partition, 2% top | 0.58% | 0.58% | 0.26% | 0.26% | 1.19% | 1.18% | r13, r23, r25, r28 |
| loop latency | at most 24 cycles | | | | | 19 cycles | | `make loop_latency` |
| throughput | 1.0 complex sample per cycle | | | | | 1.000 | | bench, test=workload |
| DRC | no class beyond a stock block's | pass | pass | pass | pass | pass | pass | r13, r23, r25, r28 |
| coverage | 90% of lines and branches | 99.75% / 99.81% | | 100% / 99.81% | | 99.85% / 99.52% | | r13, r23 |
| mutants | 85% over all, 70% in control | 96.7% / 100% | | 96.7% / 95% | | 100% / 100% | | r13, r23 |
| cells | estimates 25,000 / 19,000 / 9,000 after synthesis | 35,104 synthesized, 36,504 routed | 36,908 | 53,158 synthesized, 56,100 routed | 56,864 | 2,044 own synthesized, 9,284 routed | 9,419 | r11, r13, r23, r25, r28 |

## Test command

```
make ci
```

It runs the sign-off command's function checks (lock, design, bench, mutants) at every level, takes the band channel through synthesis, scan, floorplan, grid and placement with the placement gate and the floorplan check, runs the early constraint check on every level, and runs the model self-test, the loop latency check and the four-state reset simulation. `.ci/run` installs what it needs and calls it.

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

Other targets: `LEVEL.check_floorplan`, `sbc_top.check_layout`, `LEVEL.gate`, `LEVEL.scan_shift`, `flat_timing`, `flat_timing_b0`, `b0_preview`, `check_cells`, `check_cells_b0`, `LEVEL.check_macros_b0`, `sbc_top.check_clock_slew_b0`, `full_gatesim`, `full_gatesim_b0`, `mutant_proofs`, `loop_latency`, `reset_sim`, `model_test`, and a `_bad` twin of each project check that must fail on a damaged input. No RTL or test change was needed for B0, so the ECO carries no RTL patch.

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
