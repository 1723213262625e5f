# Blandford-CSC

Blandford-CSC is the chirp-sequence randomization and interference-avoidance controller of a 77 GHz automotive FMCW radar SoC. In listen windows it filters one receive channel through a 48-tap decimating FIR, marks the time slots and frequency bins that hold energy, and votes each mark into a map of interferer tracks. In the gap between frames it scores 2,048 candidate chirp sequences against the strongest tracks, one candidate per cycle, and keeps the best. During the frame it plays the chirp table to the synthesizer and reports each chirp's jitter, offset and phase to Doppler processing. The block `csc` is flat, in IHP SG13G2, with a 115 MHz core clock, an 80 MHz AHB-Lite slave and eight SRAM macros. The narrow revision `csc_narrow` is the same netlist in an outline that cedes a 118.10 um strip on the east side to the Doppler processing block. `csc_doppler` and `csc_narrow_doppler` are the two layouts brought by an ECO to a Doppler record that carries each chirp's frequency offset and transmit and listen flags in bits 54:42. `csc_spare` is `csc_doppler` with 1,170 spare cells for later metal fixes, and `csc_metal` builds a register change (`IRQ_STATUS` and `IRQ_ENABLE` bit 6, Doppler backlog full) from 13 of those spares in metal and vias alone. `csc_fast` is a 125 MHz speed grade: the function of `csc_metal`, synthesized and laid out again on the base's outline and pins, with the spare cells from placement on.

![routed layout of the base revision](runs/csc_routed.png)

## Status

| Revision | Release | Commit | Run record | State |
|---|---|---|---|---|
| `csc` | 1.0 | `92e677e` | [Sign-off 3](runs/signoff_3.rst), [release run](runs/release_1.rst) | signed off, **SIGNOFF PASS** |
| `csc_narrow` | 1.0 | `92e677e` | [Sign-off 3](runs/signoff_3.rst), [release run](runs/release_1.rst) | signed off, **SIGNOFF PASS** |
| `csc_doppler` | 1.1 | `4ed4420` | [Sign-off 5](runs/signoff_5.rst), [release run](runs/release_2.rst) | signed off, **SIGNOFF PASS** |
| `csc_narrow_doppler` | 1.2, shipped as it stands | `8d43745` | [Sign-off 9](runs/signoff_9.rst), [release run](runs/release_5.rst), [Doppler ECO](runs/doppler_eco.rst) | **not signed off**, SIGNOFF OPEN on the ECO's own goal of at most 350 rerouted nets (510) |
| `csc_spare` | 1.2 | `8d43745` | [Sign-off 9](runs/signoff_9.rst), [release run](runs/release_5.rst), [Spare cells 1](runs/spare_1.rst) | signed off, **SIGNOFF PASS** |
| `csc_metal` | 1.2 | `8d43745` | [Sign-off 9](runs/signoff_9.rst), [release run](runs/release_5.rst), [Metal ECO 3](runs/metal_3.rst) | signed off, **SIGNOFF PASS** |
| `csc_fast` | 1.3 | `05e35a2` | [Sign-off 10](runs/signoff_10.rst), [release run](runs/release_6.rst), [Speed grade 1](runs/fast_1.rst), [Speed grade 2](runs/fast_2.rst) | signed off, **SIGNOFF PASS** |

`csc_narrow_doppler` meets every target of the specification and passes every other check, and its release runs fail on that goal alone. Release 1.3 (`05e35a2`) is the latest, and the table below gives each revision's figures from the run that its header names. The history of every release, with its release runs, the ECO goals and the commits after it, is given in [doc/releases.rst](doc/releases.rst).

## Targets

| Target (specification) | Limit | `csc`, Sign-off 3 | `csc_narrow`, Sign-off 3 | `csc_doppler`, Sign-off 5 | `csc_narrow_doppler`, Sign-off 5 | `csc_spare`, Sign-off 9 | `csc_metal`, Sign-off 9 | `csc_fast`, Sign-off 10 |
|---|---|---|---|---|---|---|---|---|
| setup slack, slow corner with 5% OCV, extracted, both modes | >= 0 at 8.695 ns (`csc_fast` 8.0 ns) | +0.104 ns | +0.191 ns | +0.104 ns | +0.183 ns | +0.103 ns | +0.103 ns | +0.129 ns at 8.0 ns |
| hold slack, fast corner | >= 0 | +0.057 ns | +0.035 ns | +0.057 ns | +0.037 ns | +0.057 ns | +0.057 ns | +0.057 ns |
| port budgets (west 3.5, south 4.4/4.7, east 3.5/3.9, north 6.3 ns) | met | met | met | met | met | met | met | met, with 8.0 ns clk |
| chirp-start strobe to word (bench run `test=workload`) | <= 6 cycles | 5 | 5 | 5 | 5 | 5 | 5 | 5 |
| candidate search (bench run `test=workload`) | <= 2,100 cycles | 2,066 (6 lanes) | 2,066 | 2,066 | 2,066 | 2,066 | 2,066 | 2,066 |
| standby standard-cell power, routed netlist | <= 15% of full load | 13.9% | 14.0% | 13.9% | 14.0% | 13.9% | 13.9% | 13.7% |
| flops behind clock gates | >= 90% | 98.3% | 98.3% | 98.3% | 98.3% | 96.7% | 96.7% | 96.7% |
| core insertion delay and skew, slow corner with OCV, every register and macro clock pin | <= 2.7 ns, <= 0.6 ns | 2.062, 0.380 ns | 2.061, 0.411 ns | 2.176, 0.494 ns | 2.245, 0.595 ns | 2.176, 0.491 ns | 2.180, 0.495 ns | 2.212, 0.530 ns |
| outline, utilization, die area (goal) | 1.5:1 at 50%, <= 2,735,000 um2; narrow: the base less a 9% east strip, 55%, <= 2,575,000 um2 | 2,026.08 x 1,349.46 um, 50.09%, 2,734,114 um2 | 1,907.98 x 1,349.46 um, 55.06%, 2,574,743 um2 | as `csc`, frozen | as `csc_narrow`, frozen | as `csc`, frozen | as `csc`, frozen | as `csc`, 50.51% |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | as required | as required | as required | as required | | | as required |
| static IR drop, fed at the top's TopMetal2 crossings | <= 3% per rail | 0.084% (1.01 mV) | 0.088% (1.05 mV) | 0.084% | 0.088% | | | 0.098% (1.18 mV) |
| scan | eight balanced chains | 8 chains of 951 to 952 flops | the base's chains | 8 chains of 959 to 960 | 8 chains of 959 to 960 | 8 chains of 959 to 960, 130 spare flops outside | 8 chains of 960, 2 spare flops in use | 8 chains of 960, 130 spare flops outside |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean | clean |
| DRC with the kit's 862 extra rules | clean | no marker | no marker | no marker | no marker | no marker | no marker | no marker |

Slack, port budgets, IR drop, DRC, LVS and antennas are sign-off's checks. Insertion delay and skew come from `make check-clock` on sign-off's parasitics ([clock figures](runs/clock_figures.rst)), and gating, standby power and scan from the own checks, the gating of the two Doppler revisions in Sign-off 9. The extra DRC rules ran in runs of their own ([1.0](runs/drc_extra_2.rst), [1.1](runs/drc_extra_3.rst), [1.2](runs/drc_extra_4.rst), [1.3](runs/drc_extra_5.rst)). `csc_fast` is timed with `hclk` at 11.5 ns, the period at which the testbench runs it beside an 8.0 ns `clk`, which bounds the fabric's 12.5 ns ([plan](doc/plan.rst), Speed grade). Sign-off 5 and 6 rebuilt the layouts of releases 1.0 and 1.1 with the same recorded figures, Sign-off 7 to 9 reused those of Sign-off 6, and Sign-off 10 rebuilt all seven from an empty build folder, those of release 1.2 with the final DEFs recorded there. An empty cell is a figure that the release records do not give for that revision. `LANES` is 6, the count of 6 to 10 that comes nearest the planned 32,000 instances in the trial synthesis ([synthesis trial](runs/synth_trial.rst)). At 6 lanes the netlist has 41,171 cells. Every unit came out larger than planned, so the planned size is corrected in [doc/plan.rst](doc/plan.rst).

## Building and testing

Sign-off is the installed command `signoff` (read `signoff help`), a tool that the project needs. The flow also needs OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Verilator, Yosys, KLayout and the programs for synthesis, layout, simulation and equivalence. [tools/](tools/) holds everything that names those programs, and [tools/README.rst](tools/README.rst) gives their versions and which program runs each step. Builds go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, sign-off's lock, design, bench, coverage and mutant checks, synthesis and placement with the flow gate, equivalence of the placed netlist with the RTL, the early sign-off checks, the floorplan check, the own checks that the placed design allows and the feed points, each beside its bad case, and the same steps for `csc_fast` |
| `make signoff` | every revision from a clean checkout to GDS, ECOs included, one whole sign-off run of each beside the own checks, proofs, clock checks and hand-offs; fails unless every step passes and every run ends SIGNOFF PASS |
| `make release`, `make release-doppler`, `make release-metal`, `make release-fast` | `signoff run --release` on the revisions of release 1.0, 1.1, 1.2 and 1.3 |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF per corner, netlist, resolved constraints, sign-off excerpt and east pin record of each revision in `build/handoff/REVISION/` |
| `make synth`, `make place`, `make layout`, `make narrow-layout` | synthesis, placement and layout of the base, and the narrow revision from its placed database |
| `make csc-doppler-layout`, `make csc_narrow-doppler-layout`, `make csc-spare-layout`, `make csc-metal-layout` | the ECO revisions, each on its start's routed database |
| `make csc-fast-layout`, `make csc-fast-own-checks`, `make fast-ratio-bench` | the speed grade from synthesis to GDS, its own checks, and release 1.2's testbench in a copy at the grade's own clocks (`hclk` 12.5 ns) |
| `make own-checks`, `make narrow-own-checks` | scan shift, four-state run, standby power, gating, clock tree, utilization, pins and floorplan rules |
| `make drc-extra DRC_DESIGN=REV` | one sign-off DRC run with the kit's extra rules on a revision's layout |
| `make unit-tests`, `make model-test` | the unit benches and the reference model's tests |

CI runs `.ci/run`, which installs the Python packages of `model/requirements.txt` and calls `make ci`. It covers `csc_fast` as it covers the base: sign-off's lock, design, bench, coverage and mutant checks on its RTL at its period, its placement with the flow gate, the equivalence of its placed netlist, its early checks and its floorplan and pin checks. `.ci/run` with an empty `HOME` in a fresh clone of commit `218a709` ended with `ci: 21 passed, 0 failed` in 1,269 s, a little over the 20 minutes that CI aims at, on a machine that a whole `make signoff` loaded at the same time.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, design review, releases |
| `rtl/`, `tb/`, `model/` | SystemVerilog RTL (top `csc`), the self-checking testbench, the bit-exact reference model |
| `tests/` | unit testbenches, generated test inputs and bad cases, gate-level harnesses |
| `constraints/`, `flow/` | timing constraints by mode, and the base's floorplan, pin, power-grid, scan, placement, clock and routing hooks |
| `eco/` | the narrow revision's cut, the Doppler, spare and metal ECO scripts, and the patches that make applies to a copy |
| `scripts/`, `mk/`, `Makefile` | own checks, hand-off views and build targets |
| `signoff/` | sign-off configurations of the six revisions, the locked limits, the frozen and east pin records, and the pending rows |
| `runs/` | run table (`runs.rst`), run records and the recorded sign-off figures |
| `tools/` | the programs of synthesis, layout, simulation and equivalence |

## What is open

- `csc_narrow_doppler` is not signed off, so `make signoff` fails. The change's own nets come to 347 because the chirp channel leaves little room near the FIFO, and placing the new cells as a group in the nearest free corner brings the count to about 300 but misses the skew target by 14 ps or more ([Doppler ECO](runs/doppler_eco.rst), [pending](signoff/pending)).
- The narrow ECO revision's skew by the own check is 0.595 ns against 0.6 ns, 5 ps of margin ([Sign-off 5](runs/signoff_5.rst)).
- `csc_metal` changes Metal4 and Metal5 as well as Metal1 to Metal3, because Metal2 and Metal3 over the register area have too little room. Its spare choice rests on router trials, of which one in five closed, and a later metal fix there will meet the same crowding ([Metal ECO 3](runs/metal_3.rst)).
- Sign-off 10 is one `make signoff` from an empty build folder and rebuilt every layout as released, but three of its steps failed: the `csc_narrow_doppler` run (OPEN, above), `csc_fast`'s clock check, which passed on the same parasitics after `d056cac`, and `csc_fast`'s read-back ([Sign-off 10](runs/signoff_10.rst)).
- `csc_fast`'s timing model differs from the block by up to 23.4 ps on its `hclk`-timed ports with the constraints' driving cell, over the 20 ps bound, because `hclk`'s first buffer stands 640 um from its pin. With a ramp it agrees within 6.4 ps ([Hand-off 4](runs/handoff_4.rst)).
- `csc_fast` is timed with `hclk` at 11.5 ns, because the locked testbench derives `hclk` from the core period, and its own clock ratio runs only in `make fast-ratio-bench`, outside sign-off. At that ratio an idle register access can take one wait state fewer, which the bench's bound does not check, and at the base's ratio a directly following register read can wait 9 cycles, a case that the bench's driver never makes ([design review](doc/design_review.rst) rows 44 to 46).
- `csc_fast` keeps one buffer that drives nothing (`rebuffer12809`), left by repair beside the fabric reset synchronizer's own buffer ([Speed grade 2](runs/fast_2.rst)).
- Mutant 15 (`en_ramp_q` without its reset) survives every mutant run, `csc_fast`'s included, and the seed-2 draw on the patched copy leaves 15, 101 and 103. They stay open, and the testbench is now locked ([bench quality](runs/bench_quality.rst), [Doppler bench](runs/doppler_bench.rst)).
- The kit's extra DRC rules run outside `make signoff` and the release runs. Density and fill were not checked, the block is delivered without fill, and the SRAMs are black boxes to DRC and LVS ([extra DRC 2](runs/drc_extra_2.rst)).
- Global route ends over its adjusted capacity, by 269 tracks on the base and 1,085 on the narrow revision, all on edges with free tracks ([Sign-off 3](runs/signoff_3.rst), [Route 6](runs/route_6.rst)).
- The narrow revision keeps the base's scan order, with longer chain wires, because the frozen-logic check counts a new order as a change ([Narrow 3](runs/narrow_3.rst)).
- The static drop rests on the TopMetal2 grid that the integration notes assume, and the top's own drop is the top's share ([IR feed](runs/ir_feed.rst)).
- The hand-off timing models agree with the block within 10.9 ps (base) and 18.3 ps (narrow) with the driving cell, and within 5.8 ps and 3.4 ps with a ramp. The cause of the base's 5.8 ps, which are pessimistic, was not found ([hand-off 3](runs/handoff_3.rst)).
- A plain timer session on the base's hand-off reads functional setup 1.5 ps better than sign-off, on the `hresetn` bound ([hand-off 2](runs/handoff_2.rst)).
- The rtl check rests 469 of 24,951 compare points of the base on random cycles rather than on proof ([Sign-off 3](runs/signoff_3.rst)).
