# Blandford-CSC

Blandford-CSC is the chirp-sequence randomization and interference-avoidance controller of a 77 GHz automotive FMCW radar SoC. In listen windows it filters one receive channel through a 48-tap decimating FIR, marks the time slots and frequency bins that hold energy, and votes each mark into a map of interferer tracks. In the gap between frames it scores 2,048 candidate chirp sequences against the strongest tracks, one candidate per cycle, and keeps the best. During the frame it plays the chirp table to the synthesizer and reports each chirp's jitter, offset and phase to Doppler processing. The block `csc` is flat, in IHP SG13G2, with a 115 MHz core clock, an 80 MHz AHB-Lite slave and eight SRAM macros.

![routed layout](runs/csc_routed.png)

## Status

The base revision `csc` is signed off: the whole sign-off run gave **SIGNOFF PASS** (29 checks passed, none open) on the layout built from the RTL of commit `1a12df8`, run at commit `25cc906`, and the project's own checks passed on the same layout. The record is `runs/signoff_1.rst`, and the figures below come from it. A rebuild from the flow of commit `baa7b74` with the same RTL (`make synth layout`, then the whole run) also gave **SIGNOFF PASS**, 30 checks with the recorded figures within 2% (setup +0.106 ns, hold +0.050 ns). The RTL is frozen at `1a12df8` (see below).

The narrower revision `csc_narrow` for the late east-strip change has not been started. It needs its own sign-off configuration with a `[frozen]` table and the ECO scripts, so the hand-over is not complete until it signs off too.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core clock, slow corner, 5% OCV, extracted | 8.695 ns, setup slack >= 0 | +0.090 ns (both modes, every corner) | sign-off `slack` |
| hold, fast corner | >= 0 | +0.046 ns | sign-off `slack` |
| port budgets (west 3.5, south 4.4/4.7, east 3.5/3.9, north 6.3 ns) | met | met; port registers within 0.10 ns of the mean arrival | sign-off `slack`, `clocks` |
| chirp-start strobe to `syn_valid` | <= 6 cycles | 5 cycles | bench run `test=workload` |
| candidate search | <= 2,100 cycles | 2,066 cycles (6 lanes) | bench run `test=workload` |
| standby standard-cell power | <= 15% of full load | 13.9% | `make check-standby` on the routed layout |
| flops behind clock gates | >= 90% | 98.3% | `make check-gating` |
| core insertion delay, skew | <= 2.7 ns, <= 0.6 ns | 2.00 ns and 0.30 ns (sign-off); 1.52 ns and 0.46 ns over the latest arrivals (`make check-clock`) | sign-off `clocks`, own check |
| outline | 1.5:1, 50% starting utilization | die 2,026.08 x 1,349.46 um, 50.1% of the free area | `make check-util` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | as required, no wire on TopMetal1 or TopMetal2 | sign-off `routing`, floorplan check |
| static IR drop | <= 3% per rail | 0.07% (0.83 mV), fed over the TopMetal1 straps | sign-off `ir` |
| scan | eight balanced chains | 8 chains of 951 to 952 flops, shifted through | `make check-scan` |
| DRC, LVS, antennas | clean | 0 markers, clean, clean | sign-off `drc`, `lvs`, `antenna` |
| testbench quality | 90% lines and branches, mutant bars | 100% and 100%, 29 of 30 and 20 of 20 mutants | sign-off `coverage`, `mutants` |
| size | 32,000 instances planned | 41,171 cells at `LANES` = 6 | synthesis |

`LANES` is 6, the count of 6 to 10 that comes nearest the planned 32,000 instances in the trial synthesis (`runs/synth_trial.rst`). Every unit came out larger than planned, so the planned size is corrected in `doc/plan.rst`.

What is not checked: the kit's extra DRC rules and metal density, and an IR drop with the top level's real feed points. Sign-off feeds each supply over all of its TopMetal1 straps.

## RTL freeze

The RTL is frozen at commit `1a12df8`. The standard-cell area of the scan netlist at floorplan is 872,070 um2, which with the 920,339 um2 of the macros gives a core of 2,005.92 x 1,326.78 um and a die of 2,026.08 x 1,349.46 um at 50.1% starting utilization. A later RTL change needs a reason from a report, a review row or a failing test, written in its commit.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, design review |
| `rtl/` | SystemVerilog, one module per file, top `csc` |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | bit-exact Python reference model, its tests and the case generators |
| `tests/unit/`, `tests/cases/`, `tests/gate/` | unit testbenches, generated test inputs and bad cases, gate-level harnesses |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, macro, pin, power-grid, scan, placement, clock and routing hooks and settings |
| `scripts/` | the project's own checks, the flow gate, hand-off views |
| `mk/`, `Makefile` | build targets |
| `signoff/` | sign-off configuration, locked limits, the east pin record |
| `runs/` | run table (`runs.rst`), run records and the recorded sign-off figures |
| `tools/` | the programs that run synthesis, layout, simulation and equivalence, with versions (see `tools/README.rst`) |

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Verilator, Yosys, KLayout and the programs named in `tools/README.rst`. Builds go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, sign-off's lock, design, bench, coverage and mutant checks, synthesis and placement with the flow gate, equivalence of the placed netlist with the RTL, the early sign-off checks, the floorplan check and the own checks that the placed design allows, each beside its bad case |
| `make signoff` | synthesis, layout to GDS, the hand-off views, the whole sign-off run and the own checks |
| `make handoff` | GDS, abstract LEF, timing views and parasitics for the slow, typical and fast corners, netlist, constraints and the east pin order in `build/handoff/csc/` |
| `make synth`, `make place`, `make layout` | synthesis, placement, layout to GDS |
| `make own-checks` | scan shift, four-state run, standby power, gating, clock tree, utilization and pins on the final layout |
| `make unit-tests`, `make model-test` | the unit benches and the reference model's tests |

CI runs `.ci/run`, which installs the Python packages of `model/requirements.txt` and calls `make ci`.
