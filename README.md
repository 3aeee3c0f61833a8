# Hamster-SBC

Hamster-SBC is the subband combiner of a four-converter direct-RF receiver. Four 14-bit converters at 1.0 GS/s each digitize one 250 MHz subband behind its own analog filter. Each converter feeds a band channel partition (trim, NCO mixer, halfband decimator, deskew buffer, adaptive equalizer with sign-error LMS, phase rotator), and the stitcher partition interpolates the four bands, shifts each to its place, sums them through complementary crossovers and emits one complex 16-bit sample per cycle. A phase-matching loop in the stitcher measures the phase difference at each crossover and drives the band rotators. The top holds the AHB-Lite slave on the 400 MHz fabric clock, the clock crossing, the register bus and the transport between the partitions. The design is built in ASAP7 at a 1.0 GHz sample clock with our own Yosys and OpenROAD scripts.

![Routed top](doc/figures/sbc_top.png)

The picture is the routed top (504.4 x 165.8 um) from run r12: the top's own wiring on M2 to M7 over the four band channels (west), the stitcher (north-east) and the PLL keep-out (south-east, hatched), with the top's logic under the stitcher.

## Status

The RTL is frozen at commit `4eb1bb5`. The partition figures below come from runs r11 and r12 with the flow at commit `330ec2f`; the top's figures come from the same build (run r12). Commit `7ec6cd8` then removed the post-route clock padding from the top's flow, and the top has not been rebuilt with that change.

Closed:

- RTL, reference model and testbench of all three levels, at full size. All twelve bench runs pass, including the loop run compared bit for bit with the loops closed.
- `band_channel`: SIGNOFF PASS (27 checks, figures in `runs/signoff.csv`).
- `stitcher`: SIGNOFF PASS (27 checks, figures in `runs/signoff.csv`).
- The top is routed to GDS with no router violation, and its own scan chains (20 on `clk_fabric`, 21 on `clk_sample`) are stitched. A scan shift through all 22 chains of the top's netlist passes.
- Project checks: loop latency (19 cycles, limit 24), four-state reset simulation, scan shift, floorplan and layout checks, cell mix (hold buffers and SLVT), each with a target that fails on a damaged input.
- `make signoff_build` from a clean checkout rebuilt all three levels to GDS at commit `06c146e` (116 minutes).

Open (listed in `signoff/pending` with its figure, or below):

- `sbc_top`: setup misses by 71 ps at SS on the band-bus hop from band 0 to the stitcher, after a post-route clock padding that has since been removed from the flow; the clean-checkout build without it reached -0.1 ps. The boundary registers spread over 65 ps at SS and 41 ps at FF against the plan's 25 ps window. The top's whole sign-off run is recorded in run r12 and `signoff/pending`.
- Flat timing across the hierarchy fails on the top's setup and the boundary window (see `signoff/pending`).
- The B0 ECO has not been started; the B0 constraints were timed on A0's routed databases (run r12).
- `make signoff` has not run end to end: the clean checkout rebuilt every level, but its project checks and sign-off runs did not follow.

## Targets and results

| target | specification | band channel | stitcher | top | run |
|---|---|---|---|---|---|
| setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty | slack >= 0 | +42.6 ps | +14.1 ps | -71.1 ps | r12 |
| hold at SS and FF, 5 ps uncertainty | slack >= 0 | +5.0 ps | +4.0 ps | +4.6 ps | r12 |
| outline and utilization | h = 2w at 54%; w = 1.5h at 52% | 71.28 x 142.56 um, 53.6% | 170.1 x 113.4 um, 51.8% | 504.4 x 165.8 um die | r12 |
| top channels | at most 12 um | | | 12.0 um | r12 |
| SLVT share | at most 28% of cells | 0.05% | 0.26% | 0% | `make check_cells` |
| hold buffers | under 6% of cell area | 1.14% | 0.72% | 2.39% | r12 |
| boundary registers | within 25 ps at SS and FF | | | 65.3 ps SS, 40.6 ps FF | r12 |
| static IR drop | 1% per partition, 2% top | 0.58% | 0.26% | see r12 | r12 |
| loop latency | at most 24 cycles | | | 19 cycles | `make loop_latency` |
| throughput | 1.0 complex sample per cycle | | | 1.000 | bench, test=workload |
| DRC | no class beyond a stock block's | pass | pass | pass (r10) | r10, r12 |
| coverage | 90% of lines and branches | 99.75% / 99.61% | 100% / 99.81% | | r12 |
| mutants | 85% over all, 70% in control | 90% / 95% | 96.7% / 95% | 100% / 90% | r12 |
| cells after synthesis | estimates 25,000 / 19,000 / 9,000 | 35,104 | 53,158 | 2,044 own | r11 |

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
make signoff                 # every level from its sources, the project's checks, and a whole sign-off run of each level
```

Other targets: `LEVEL.check_floorplan`, `sbc_top.check_layout`, `LEVEL.gate`, `LEVEL.scan_shift`, `flat_timing`, `b0_preview`, `check_cells`, `loop_latency`, `reset_sim`, `model_test`, and a `_bad` twin of each project check that must fail on a damaged input.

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
