# Blandford-CSC

Blandford-CSC is the chirp-sequence randomization and interference-avoidance controller of a 77 GHz automotive FMCW radar SoC. In listen windows it filters one receive channel through a 48-tap decimating FIR, marks the time slots and frequency bins that hold energy, and votes each mark into a map of interferer tracks. In the gap between frames it scores 2,048 candidate chirp sequences against the strongest tracks, one candidate per cycle, and keeps the best. During the frame it plays the chirp table to the synthesizer and reports each chirp's jitter, offset, phase, frequency offset and transmit and listen flags to Doppler processing. The block `csc` is flat, in IHP SG13G2, with a 115 MHz core clock, an 80 MHz AHB-Lite slave and eight SRAM macros. The narrow revision `csc_narrow` is the same netlist in an outline that cedes a 118.10 um strip on the east side to the Doppler processing block, and `csc_fast` is a 125 MHz speed grade, synthesized and laid out again on the base's outline and pins, with spare cells for later metal fixes.

![routed layout of the base revision](runs/csc_routed.png)

## Status

| Revision | Release | Commit | Run record | State |
|---|---|---|---|---|
| `csc` | 1.5 | `d45a577` | [Sign-off 13](runs/signoff_13.rst), [Release 8](runs/release_8.rst) | SIGNOFF PASS in `make signoff` from an empty folder, which passed whole with every own check, proof, fault run, clock check, hand-off and read-back, and in the release run |
| `csc_narrow` | 1.5 | `d45a577` | [Sign-off 13](runs/signoff_13.rst), [Release 8](runs/release_8.rst) | as `csc` |
| `csc_fast` | 1.5 | `d45a577` | [Sign-off 13](runs/signoff_13.rst), [Release 8](runs/release_8.rst) | as `csc` |

Release 1.5 is commit `d45a577`. Its function and RTL are release 1.4's, which mends three faults that every earlier release has: a gap whose work starts while the previous gap's peak pass runs now waits for that pass, so its search scores its own track list, and a core reset no longer turns a read that is already answered into OKAY with 0, nor moves the address and data of a reciprocal or chirp table write inside the macro's hold window ([Faults 1](runs/faults_1.rst)). Its layouts of all three revisions are new: each port drives a buffer beside its pin, the clock ports and the inputs under case analysis included, so that the hand-off's timing models read the ports as the blocks do ([plan](doc/plan.rst), Pins). [Sign-off 13](runs/signoff_13.rst), one `make signoff` from an empty build folder at `af47123`, passed whole: SIGNOFF PASS on all three revisions, and every own check, proof, fault run, clock check, hand-off and read-back passed, the models agreeing with the blocks within 3.8 ps against bounds of 20 and 8 ps. Release 1.4 (`2263171`) is replaced: its read-back failed on `csc` and `csc_fast` (47.0 ps at `rx_tvalid`), and its layouts are built at that commit. The revisions of releases 1.1 and 1.2 (`csc_doppler`, `csc_narrow_doppler`, `csc_spare`, `csc_metal`) were ECOs on release 1.0's routed databases, which the mended netlist no longer matches. They are built at commit `05e35a2`, and their make fragments, configurations and scripts stay in `eco/`, outside the build and CI. The history of every release is given in [doc/releases.rst](doc/releases.rst).

The head differs from release 1.5 in documents and run records and in `3b36b49`, which makes the flow's two copies of the kept pin buffer one procedure; rebuilt from placement in the working folder with it, the three final DEFs equal Sign-off 13's.

## Targets

| Target (specification) | Limit | `csc` | `csc_narrow` | `csc_fast` |
|---|---|---|---|---|
| setup slack, slow corner with 5% OCV, extracted, both modes | >= 0 at 8.695 ns (`csc_fast` 8.0 ns) | +0.203 ns | +0.085 ns | +0.396 ns at 8.0 ns |
| hold slack, fast corner | >= 0 | +0.049 ns | +0.019 ns | +0.033 ns |
| port budgets (west 3.5, south 4.4/4.7, east 3.5/3.9, north 6.3 ns) | met | met | met | met, with 8.0 ns clk |
| chirp-start strobe to word (bench run `test=workload`) | <= 6 cycles | 5 | 5 | 5 |
| candidate search (bench run `test=workload`) | <= 2,100 cycles | 2,066 (6 lanes) | 2,066 | 2,066 |
| standby standard-cell power, routed netlist | <= 15% of full load | 12.6% | 14.8% | 13.2% |
| flops behind clock gates | >= 90% | 98.3% | 98.3% | 96.7% |
| core insertion delay and skew, slow corner with OCV, every register and macro clock pin | <= 2.7 ns, <= 0.6 ns | 2.130, 0.451 ns | 2.372, 0.558 ns | 2.128, 0.511 ns |
| outline, utilization at the floorplan, die area (goal) | 1.5:1 at 50%, <= 2,735,000 um2; narrow: the base less a 9% east strip, 55%, <= 2,575,000 um2 | 2,026.08 x 1,349.46 um, 50.5%, 2,734,114 um2 | 1,907.98 x 1,349.46 um, 55.5%, 2,574,743 um2 | as `csc` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | as required | as required | as required |
| static IR drop, fed at the top's TopMetal2 crossings | <= 3% per rail | 0.098% (1.17 mV) | 0.094% (1.13 mV) | 0.073% (0.88 mV) |
| scan | eight balanced chains | 8 chains of 960 flops | the base's chains, 8 of 960 | 8 chains of 960, 130 spare flops outside |
| DRC, LVS, antennas | clean | clean, and no marker of the kit's extra rules | clean, no extra-rule marker | clean, no extra-rule marker |

Every figure of this table comes from [Sign-off 13](runs/signoff_13.rst): slack, port budgets, IR drop, DRC, LVS and antennas from its sign-off runs, insertion delay and skew from `make check-clock` on those runs' parasitics, and gating, standby power, utilization and scan from its own checks. The extra rules ran on the same final DEFs in the working folder ([Extra DRC 7](runs/drc_extra_7.rst)). `csc_fast` is timed with `hclk` at 11.5 ns, the period at which the testbench runs it beside an 8.0 ns `clk`, which bounds the fabric's 12.5 ns ([plan](doc/plan.rst), Speed grade). `LANES` is 6, and the netlist has 41,239 cells (41,194 in the grade's synthesis). The figures of earlier releases are in [doc/releases.rst](doc/releases.rst).

## Building and testing

Sign-off is the installed command `signoff` (read `signoff help`), a tool that the project needs. The flow also needs OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Verilator, Yosys, KLayout and the programs for synthesis, layout, simulation and equivalence. [tools/](tools/) holds everything that names those programs, and [tools/README.rst](tools/README.rst) gives their versions and which program runs each step. Builds go to `build/`. The RTL that is synthesized is a copy of `rtl/` with the patches of `eco/doppler` and `eco/metal` applied, in `build/metal/src` (`make metal-src`), and the testbench and reference model are patched with it.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, sign-off's lock, design, bench, coverage and mutant checks, the runs for the mended faults and their bad cases, synthesis and placement with the flow gate, equivalence of the placed netlist with the RTL, the early sign-off checks, the floorplan check, the own checks that the placed design allows and the feed points, each beside its bad case, and the same steps for `csc_fast` |
| `make signoff` | every revision from a clean checkout to GDS, one whole sign-off run of each beside the own checks, proofs, fault runs, clock checks and hand-offs; fails unless every step passes and every run ends SIGNOFF PASS |
| `make release`, `make release-fast` | `signoff run --release` on `csc` and `csc_narrow`, and on `csc_fast` |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF per corner, netlist, resolved constraints, sign-off excerpt and east pin record of each revision in `build/handoff/REVISION/` |
| `make port-distances` | the distance from each port's pin to the farthest cell on its net in each revision's final layout |
| `make synth`, `make place`, `make layout`, `make narrow-layout` | synthesis, placement and layout of the base, and the narrow revision from its placed database |
| `make csc-fast-layout`, `make csc-fast-own-checks`, `make fast-ratio-bench` | the speed grade from synthesis to GDS, its own checks, and the testbench in a copy at the grade's own clocks (`hclk` 12.5 ns) |
| `make bench-faults`, `make bench-faults-bad` | the runs for the gap work and the core reset, built as sign-off builds the bench and with the checks that reach inside the design, and each run failing on the RTL with its fault put back |
| `make own-checks`, `make narrow-own-checks` | scan shift, four-state run, standby power, gating, clock tree, utilization, pins and floorplan rules |
| `make drc-extra DRC_DESIGN=REV` | one sign-off DRC run with the kit's extra rules on a revision's layout |
| `make unit-tests`, `make model-test` | the unit benches and the reference model's tests |

CI runs `.ci/run`, which installs the Python packages of `model/requirements.txt` and calls `make ci`. It covers `csc_fast` as it covers the base: sign-off's lock, design and bench checks at its period, its placement with the flow gate, the equivalence of its placed netlist, its early checks and its floorplan and pin checks, and coverage and mutants run once on the shared RTL. `.ci/run` with an empty `HOME` in a fresh clone of commit `d45a577`, release 1.5, ended with `ci: 22 passed, 0 failed` in 2,711 s, over the 20 minutes that CI aims at, on a machine that the release runs and three extra DRC runs loaded at the same time; the function step, which holds coverage and mutants, took 794 s of it and the equivalence of the grade's placed netlist 613 s. At `3b36b49`, whose flow builds the same layouts, the same run ended with `ci: 22 passed, 0 failed` in 2,332 s, partly beside the grade's release run.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, design review, releases |
| `rtl/`, `tb/`, `model/` | SystemVerilog RTL (top `csc`), the self-checking testbench with the runs for the mended faults, the bit-exact reference model |
| `tests/` | unit testbenches, generated test inputs and bad cases, gate-level harnesses |
| `constraints/`, `flow/` | timing constraints by mode, and the base's floorplan, pin, power-grid, scan, placement, clock and routing hooks |
| `eco/` | the narrow revision's cut, the patches that make applies to a copy of the sources, and the scripts, make fragments (`eco/mk`) and sign-off configurations (`eco/signoff`) of the ECO revisions of releases 1.1 and 1.2, which are built at commit `05e35a2` and are not part of the build |
| `scripts/`, `mk/`, `Makefile` | own checks, hand-off views and build targets |
| `signoff/` | sign-off configurations of the three revisions, the locked limits, the feed points, the east pin records, and the pending rows while a check is open (none in release 1.5) |
| `runs/` | run table (`runs.rst`), run records and the recorded sign-off figures |
| `tools/` | the programs of synthesis, layout, simulation and equivalence |

## What is open

- The runs for the mended faults are extra runs of each sign-off configuration, because sign-off's bench holds twelve runs and may not reach inside the design. Coverage and mutants play them, the bench check and a release run do not, and CI and `make signoff` run them through `make bench-faults`. In sign-off's build `reset_table` passes on the faulty RTL, since a zero-delay simulation lands the write, and only the checks that reach inside the design catch the third fault. `reset_read` sweeps `RECIP` but no `MAP` window, and no run writes `u_chirp0` under a core reset ([Faults 1](runs/faults_1.rst)).
- Mutant 16 (`en_ramp_q` without its reset) survives, as in every release. Survivor 31 of Sign-off 11 (`u_regs.ahb_up_c` stuck at 1 in `take`) is caught by `ahb_reset_take`, as Sign-offs 12 and 13 showed on all three revisions, but that run reaches it only through the simulator's ordering of an `hresetn` fall at a `clk` edge.
- `csc_narrow` has the least margin of the three revisions: setup +0.085 ns, hold +0.019 ns, skew 0.558 ns against 0.6 ns and standby 14.8% against 15% ([Sign-off 13](runs/signoff_13.rst)), where release 1.4's layout gave +0.346 ns, +0.027 ns, 0.480 ns and 13.6%, and the layout of `8910951`, with only the sole port buffers moved, +0.183 ns and +0.045 ns setup and hold ([Hand-off 5](runs/handoff_5.rst)). The cause was not traced.
- On `csc_narrow` the chirp tables reach to 20 um from the east core edge with no rows beside them, so the buffers of the 31 east pins that face them stand 50 to 100 um from their pins, and `irq`'s 83 um, for a reason not traced; their port nets carry up to 18.2 fF and the read-back passes ([Sign-off 13](runs/signoff_13.rst)).
- `csc_fast`'s macro clock step places all eight macros inside their clock windows, the closest (`u_map2`) 0.027 ns inside, and its skew is 0.511 ns against 0.6 ns ([Sign-off 13](runs/signoff_13.rst)).
- `csc` and `csc_narrow` of release 1.5 carry no spare cells, so a fix on them needs new base layers. `csc_fast` carries the spare clusters of the plan.
- The outline is held at that of the RTL freeze, which the die area limit fixes, so the floorplan utilization is 50.5% on the base and 55.5% on the narrow revision against the specification's 50% and 55% ([plan](doc/plan.rst), Outline).
- `csc_fast` is timed with `hclk` at 11.5 ns, because the locked testbench derives `hclk` from the core period, and its own clock ratio runs only in `make fast-ratio-bench`, outside sign-off. At that ratio an idle register access can take one wait state fewer, which the bench's bound does not check, and at the base's ratio a directly following register read can wait 9 cycles, a case that the bench's driver never makes ([design review](doc/design_review.rst) rows 44 to 46). A `MAP` read can wait 21 or 22 cycles (Interface document), and whether the locked bench's wait bound allows that was not checked.
- The kit's extra DRC rules found no marker on the three final layouts ([Extra DRC 7](runs/drc_extra_7.rst)), but density and fill were not checked, the block is delivered without fill, and the SRAMs are black boxes to DRC and LVS.
- Global route ends over its adjusted capacity, by 38 tracks on the base, 1,634 on the narrow revision and 273 on the speed grade, all on edges with free tracks; detailed routing ends with no violation on all three (Sign-off 13).
- The narrow revision keeps the base's scan order, with longer chain wires, because the frozen-logic check counts a new order as a change ([Narrow 3](runs/narrow_3.rst)).
- The static drop rests on the TopMetal2 grid that the integration notes assume, and the top's own drop is the top's share ([IR feed](runs/ir_feed.rst)).
- The rtl check rests 473 to 579 of 25,152 compare points on random cycles rather than on proof (Sign-off 13).
- `tb/csc_tb_faults.sv` repeats the register addresses of the locked `csc_tb.sv`, which cannot share them, and `flow/spare_cells.tcl` repeats the grid, mix and ties of `eco/spare.tcl`, which stays as release 1.2 ran it.
- CI took 2,711 s at `d45a577` and 2,332 s at `3b36b49`, on a machine that other runs loaded, over the 20 minutes that it aims at; the function step, with coverage and mutants, took 794 s of the first.
