# Blandford-CSC

Blandford-CSC is the chirp-sequence randomization and interference-avoidance controller of a 77 GHz automotive FMCW radar SoC. In listen windows it filters one receive channel through a 48-tap decimating FIR, marks the time slots and frequency bins that hold energy, and votes each mark into a map of interferer tracks. In the gap between frames it scores 2,048 candidate chirp sequences against the strongest tracks, one candidate per cycle, and keeps the best. During the frame it plays the chirp table to the synthesizer and reports each chirp's jitter, offset and phase to Doppler processing. The block `csc` is flat, in IHP SG13G2, with a 115 MHz core clock, an 80 MHz AHB-Lite slave and eight SRAM macros.

![placed layout](runs/csc_placed.png)

## Status

The RTL, its testbench and the flow through placement exist. The block has not been routed yet and is **not signed off**. The figures below come from commit `3a78398` unless a row names another source.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core clock, slow corner with OCV | 8.695 ns, setup slack >= 0 | +0.77 ns (functional paths, placement parasitics, ideal clocks) | placement trials, `runs/place_trial.rst` |
| hold, fast corner | >= 0 | not measured | |
| port budgets (west 3.5, south 4.4/4.7, east 3.5/3.9, north 6.3 ns) | as stated | constrained; slack not measured at sign-off | `constraints/` |
| chirp-start strobe to `syn_valid` | <= 6 cycles | 5 cycles | bench run `test=workload` |
| candidate search | <= 2,100 cycles | 2,066 cycles (6 lanes) | bench run `test=workload` |
| flops behind clock gates | >= 90% | 96.6% | trial synthesis, `runs/synth_trial.rst` |
| standby standard-cell power | <= 15% of full load | not measured | |
| core insertion delay, skew | <= 2.7 ns, <= 0.6 ns | no clock tree yet | |
| outline | 1.5:1, 50% starting utilization | 2,091.36 x 1,394.82 um die, 50% of the free area | `doc/plan.rst` floorplan section |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | set in `flow/config.mk` and `flow/pdn.tcl` | floorplan check |
| static IR drop | <= 3% per rail | 107 mV on VDD before the clock tree (estimate, over the limit) | placement trials |
| scan | eight balanced chains | eight chains stitched by location | `scripts/check_floorplan.py` |
| size | 32,000 instances planned | 41,033 cells at `LANES` = 6 | trial synthesis |

`LANES` is 6, the lane count of 6 to 10 that comes nearest the planned 32,000 instances. Every unit came out larger than planned, so the plan's size is corrected in `doc/plan.rst`.

Open items stand in `signoff/pending`.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, design review |
| `rtl/` | SystemVerilog, one module per file, top `csc` |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | bit-exact Python reference model, its tests and the case generators |
| `tests/unit/`, `tests/cases/` | unit testbenches and generated test inputs |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, macro, pin, power-grid, scan, placement and clock hooks and settings |
| `mk/`, `Makefile` | build targets |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table and run records |
| `tools/` | the programs that run synthesis, layout, simulation and equivalence, with versions (see `tools/README.rst`) |

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator, Yosys, OpenROAD and the tools named in `tools/README.rst`. The build folder is `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, sign-off's lock, design, bench and mutant checks, synthesis and placement with the flow gate, equivalence of the placed netlist, the early sign-off checks and the floorplan check |
| `make synth` | synthesis to `build/csc/synth.v` |
| `make place` | floorplan, scan insertion and placement |
| `make bench` | the testbench under sign-off's bench check |
| `make unit-tests` | the unit benches |
| `make model-test` | the reference model's tests |

CI runs `.ci/run`, which installs the Python packages of `model/requirements.txt` and calls `make ci`.
