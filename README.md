# Blandford-CSC

Blandford-CSC is the chirp-sequence randomization and interference-avoidance controller of a 77 GHz automotive FMCW radar SoC. In listen windows it filters one receive channel through a 48-tap decimating FIR, marks the time slots and frequency bins that hold energy, and votes each mark into a map of interferer tracks. In the gap between frames it scores 2,048 candidate chirp sequences against the strongest tracks, one candidate per cycle, and keeps the best. During the frame it plays the chirp table to the synthesizer and reports each chirp's jitter, offset and phase to Doppler processing. The block `csc` is flat, in IHP SG13G2, with a 115 MHz core clock, an 80 MHz AHB-Lite slave and eight SRAM macros. The narrow revision `csc_narrow` is the same netlist in an outline that cedes a 118.10 um strip on the east side to the Doppler processing block. Release 1.1 adds `csc_doppler` and `csc_narrow_doppler`: the two released layouts brought by an ECO to a Doppler record that carries each chirp's frequency offset and transmit and listen flags in bits 54:42.

![routed layout of the base revision](runs/csc_routed.png)

## Status

| Revision | Release | State | Run |
|---|---|---|---|
| `csc` | 1.0 (`92e677e`) | signed off, **SIGNOFF PASS** | Sign-off 3 and release run 1.0; rebuilt with the same figures in Sign-off 5 and Sign-off 6 (`02ae9d6`) |
| `csc_narrow` | 1.0 (`92e677e`) | signed off, **SIGNOFF PASS** | the same |
| `csc_doppler` | 1.1 (`4ed4420`) | signed off, **SIGNOFF PASS** | Sign-off 5 (`b3a2279`) and release run 1.1; the same layout and figures in Sign-off 6 (`02ae9d6`) |
| `csc_narrow_doppler` | 1.2 (`8d43745`), shipped as it stands | **not signed off**, SIGNOFF OPEN on the ECO's own goal of at most 350 rerouted nets alone (510); every target of the specification is met and every other check passes; its release runs fail on that goal alone | Sign-off 5 (`b3a2279`), release run 1.1, Sign-off 6 (`02ae9d6`), Sign-off 8 (`ef8eb2a`), Sign-off 9 (`aa3b871`), release runs 1.2 (`runs/release_5.rst`) |
| `csc_spare` | 1.2 (`8d43745`) | signed off, **SIGNOFF PASS** (30 passed): release 1.1's `csc_doppler` with the plan's 1,170 spare cells, none of the start cells moved, 325 nets rerouted (the tie nets); release run SIGNOFF PASS, 31 passed | Sign-off 7 (`97ab9a1`), Sign-off 8 (`ef8eb2a`), Sign-off 9 (`aa3b871`, `runs/signoff_9.rst`), release run 1.2 (`runs/release_5.rst`), `runs/spare_1.rst` |
| `csc_metal` | 1.2 (`8d43745`) | signed off, **SIGNOFF PASS** (30 passed): release 1.2's register change built from 13 spares in metal and vias alone, no cell added, removed, resized or moved, 45 nets rerouted (at most 56); release run SIGNOFF PASS, 31 passed | Sign-off 9 (`aa3b871`, `runs/signoff_9.rst`), release run 1.2 (`runs/release_5.rst`), `runs/metal_3.rst`, `runs/metal_2.rst`, `runs/metal_1.rst`, `runs/metal_bench.rst`, `runs/metal_logic.rst` |

Release 1.0 is commit `92e677e`. One `make signoff` from a clean checkout of commit `f8130e4` built both revisions, the narrow one as an ECO on the base's database, and gave **SIGNOFF PASS** for `csc` (29 checks passed) and for `csc_narrow` (30 checks passed), with every own check, the narrow revision's equivalence proof and the hand-off of both passing (run record `runs/signoff_3.rst`, Sign-off 3). `signoff run --release` then gave **SIGNOFF PASS** on each configuration with the recorded figures (`runs/release_1.rst`). The table below gives the figures of Sign-off 3 on the layouts of commit `f8130e4`; Sign-off 5 rebuilt both layouts with the same final DEF of the narrow revision and the same 17 recorded sign-off figures of each.

Release 1.1 holds `csc_doppler` only (section Release 1.1). Release 1.2 (`8d43745`) holds `csc_spare`, `csc_metal` and, not signed off, `csc_narrow_doppler` (section Release 1.2). The narrow ECO revision is built and checked by every `make signoff` but stays open, and `make signoff` fails for it since commit `e8dc2ff`.

| Target (specification) | Limit | `csc` | `csc_narrow` | Source |
|---|---|---|---|---|
| setup slack, core clock, slow corner with 5% OCV, extracted | >= 0 at 8.695 ns, both modes | +0.104 ns | +0.191 ns | sign-off `slack` |
| hold slack, fast corner | >= 0 | +0.057 ns | +0.035 ns | sign-off `slack` |
| port budgets (west 3.5, south 4.4/4.7, east 3.5/3.9, north 6.3 ns) | met | met | met | sign-off `slack`, `clocks` |
| chirp-start strobe to `syn_valid` | <= 6 cycles | 5 cycles | 5 cycles | bench run `test=workload` |
| candidate search | <= 2,100 cycles | 2,066 cycles (6 lanes) | 2,066 cycles | bench run `test=workload` |
| standby standard-cell power | <= 15% of full load | 13.9% | 14.0% | `make check-standby` on the routed netlist |
| flops behind clock gates | >= 90% | 98.3% | 98.3% | `make check-gating` |
| core insertion delay and skew, slow corner with OCV, every register and macro clock pin | <= 2.7 ns, <= 0.6 ns | 2.062 ns, 0.380 ns | 2.061 ns, 0.411 ns | `make check-clock` on sign-off's parasitics (`runs/clock_figures.rst`); sign-off's mean over the registers: 1.865/0.249 and 1.838/0.212 ns |
| outline | 1.5:1 at 50%; narrow: the base less a 9% east strip, 55% | 2,026.08 x 1,349.46 um, 50.09% | 1,907.98 x 1,349.46 um, 55.06% | floorplan and utilization checks |
| die area (goal) | <= 2,735,000 um2; narrow <= 2,575,000 um2 | 2,734,114 um2 | 2,574,743 um2 | sign-off `goals` |
| frozen netlist of the narrow revision | buffers and sizes only, proved equal | | frozen and equivalence pass | sign-off `frozen`, `equiv`; equivalence proof |
| pins | narrow: north, south, west kept; east order and spacing | as planned | as the base; east pins on the new edge at the base's heights | pin and floorplan checks |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | as required | as required | sign-off `routing`, floorplan check |
| static IR drop, fed at the top's TopMetal2 crossings | <= 3% per rail | 0.084% (1.01 mV) | 0.088% (1.05 mV) | sign-off `ir` (`runs/ir_feed.rst`) |
| scan | eight balanced chains | 8 chains of 951 to 952 flops, shifted through | the base's chains, shifted through | `make check-scan` |
| DRC, LVS, antennas | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| testbench quality | 90% lines and branches, mutant bars | 100% and 100%, 29 of 30 and 20 of 20 mutants | the same | sign-off `coverage`, `mutants` |
| size | 32,000 instances planned | 41,171 cells at `LANES` = 6 | the same netlist | synthesis |

`LANES` is 6, the count of 6 to 10 that comes nearest the planned 32,000 instances in the trial synthesis (`runs/synth_trial.rst`). Every unit came out larger than planned, so the planned size is corrected in `doc/plan.rst`.

## Release 1.0

Release 1.0 holds both revisions. Its layouts were built by Sign-off 3 from commit `f8130e4`, and commit `92e677e` adds only the figures that run recorded in `runs/signoff.csv`. `make release` ran `signoff run --release` on each configuration on those layouts, one after the other:

| Revision | Release run | Result |
|---|---|---|
| `csc` | `signoff run signoff/csc.toml --release` | SIGNOFF PASS, 30 passed, record within 2% |
| `csc_narrow` | `signoff run signoff/csc_narrow.toml --release` | SIGNOFF PASS, 31 passed, record within 2% |

The hand-off of each revision (`make handoff`, which `make signoff` also runs) holds the GDS, the abstract LEF, Liberty and SPEF for the slow, typical and fast corners, the netlist, the constraints of both modes resolved to plain numbers and reference pins, an excerpt of the sign-off report and the east pin record for the neighbour. `doc/integration.rst` describes the revisions and what the top level and the neighbour receive, and `runs/handoff_2.rst` shows plain timer sessions on the hand-off files against sign-off's slack and the read-back of the models and abstracts, with `runs/handoff_3.rst` for the models' agreement under a ramp. Commits after `92e677e` leave release 1.0's RTL, constraints, flow scripts and configurations as they are (they add the ECO revisions, make targets, documents, records and hand-off steps), and Sign-off 5 rebuilt both released layouts with the narrow revision's final DEF of the release and the base's 17 recorded sign-off figures unchanged.

## Release 1.1

Release 1.1 changes the Doppler record only: bits 52:42 carry the chirp's frequency offset (signed Q6.4 bins, bits 10:0 of its chirp-table entry), bit 53 its transmit flag and bit 54 its listen flag (Interface document, Doppler port). The release 1.0 RTL, scripts and configurations stay as they are; the change is a patch in `eco/doppler/` that make applies to a copy of the RTL, the model and the testbench. `eco/doppler.tcl` brings each released routed database to the patched copy's synthesized netlist: 65 new scan flops behind the existing clock gates of the Doppler FIFO and stitched into the eight chains, their logic, placed in free sites only, with every start cell in place and only the touched nets routed again (`runs/doppler_eco.rst`). Pins, outline, grid and placement of each release stay, and each ECO revision's east pin record equals its release's.

Sign-off 5 (`runs/signoff_5.rst`) built and checked both ECO revisions from a clean checkout of commit `b3a2279`:

| Target (specification or ECO goal) | Limit | `csc_doppler` | `csc_narrow_doppler` | Source |
|---|---|---|---|---|
| setup slack, slow corner with 5% OCV, both modes | >= 0 at 8.695 ns | +0.104 ns | +0.183 ns | sign-off `slack` |
| hold slack, fast corner | >= 0 | +0.057 ns | +0.037 ns | sign-off `slack` |
| port budgets | met | met | met | sign-off `slack`, `clocks` |
| clock-pin slew, typical corner | <= 150 ps | 93 ps | 113 ps | sign-off `clocks` |
| insertion delay and skew, every register and macro clock pin | <= 2.7 ns, <= 0.6 ns | 2.176 ns, 0.494 ns | 2.245 ns, 0.595 ns | `make check-clock` on sign-off's parasitics |
| strobe to Doppler word; candidate search | 5 cycles; <= 2,100 cycles | 5; 2,066 | 5; 2,066 | bench run `test=workload` of the patched copy |
| standby standard-cell power | <= 15% of full load | 13.9% | 14.0% | own check on the routed netlist |
| flops behind clock gates | >= 90% | 98.3% | 98.3% | own check (Sign-off 9) |
| scan | eight balanced chains | 8 chains of 959 to 960 flops, shifted through | the same | own check |
| static IR drop, same feed | <= 3% per rail | 0.084% | 0.088% | sign-off `ir` |
| layers, DRC, LVS, antennas | as release 1.0, clean | clean | clean | sign-off `routing`, `drc`, `lvs`, `antenna` |
| DRC with the kit's extra rules | clean | 862 rules, no marker | 862 rules, no marker | `runs/drc_extra_3.rst` |
| frozen pins, order, outline, placement | kept, except the 13 removed tie cells | pass | pass | sign-off `frozen` |
| equivalence with the patched copy's netlist; with the release except `dop_tdata[54:42]` | proved | proved, both | proved, both | sign-off `equiv`; `runs/doppler_equivalence.rst` |
| cells added (goal) | <= 350 | 201 | 291 | sign-off `goals` |
| cells moved (goal) | 0 | 0 | 0 | sign-off `goals` |
| nets rerouted (goal) | <= 350 | 334 | **510, open** | sign-off `goals` |
| testbench quality on the patched copy | 90% lines and branches, mutant bars | 100%, 100%, 96.7% of mutants | the same | sign-off `coverage`, `mutants` |

Release 1.1 is commit `4ed4420`, which adds the figures that Sign-off 5 recorded to the commit that built the layouts, `b3a2279` (`runs/release_2.rst`):

| Revision | Release run | Result |
|---|---|---|
| `csc_doppler` | `signoff run signoff/csc_doppler.toml --release` | SIGNOFF PASS, 31 passed, record within 2% |
| `csc_narrow_doppler` | `signoff run signoff/csc_narrow_doppler.toml --release` | SIGNOFF FAIL on `goals` (`nets_rerouted` 510, at most 350), 30 passed; not released |

Commits after `4ed4420` change make's reading of a sign-off verdict (`e8dc2ff`), add the grouped placement settings of the ECO script, off for both revisions (`9a2f79b`), two bench runs played as an extra bench (`3eb9536`, `f965e4e`), and the model read-back with a ramp (`bbc6a35`), besides documents and records. They leave the layouts as they are. Sign-off 6 (`runs/signoff_6.rst`) built all four revisions again from a clean checkout of `02ae9d6` with the same four final DEF files and recorded figures, the same verdicts, and every own check, proof, hand-off and read-back passing.

`make handoff` writes the hand-off of all four revisions; `doc/integration.rst` (Release 1.1 revisions) gives what changes for the top level and the east neighbour. The narrow ECO revision's hand-off is built, but that revision is not released.

## Release 1.2

Release 1.2 gives the base revision a tapeout database with spare cells, `csc_spare`, shows them in use with a metal-only ECO, `csc_metal`, and ships `csc_narrow_doppler` as it stands. Sign-off 9 (`runs/signoff_9.rst`) was one `make signoff SIGNOFF_FLAGS=--record` at `aa3b871`. It gave **SIGNOFF PASS** on `csc`, `csc_narrow`, `csc_doppler`, `csc_spare` and `csc_metal`, and **SIGNOFF OPEN** on `csc_narrow_doppler`, on its listed goal alone. Like Sign-off 7 and 8, it ran in a clone whose build folder already held the layouts: the first five were unchanged since Sign-off 7, and `csc_metal` had been built there by `make csc-metal-layout` at `187c3ba` just before. Its `csc_metal` hand-off step failed on a lookup fault of the excerpt script. The fix is `c839a80`, and after it the hand-off and its read-back passed on the same sign-off report. Release 1.2 is commit `8d43745`, which adds Sign-off 9's figures of `csc_metal` to `runs/signoff.csv`. `make release-metal` then ran `signoff run --release` on each of the three revisions, one after the other, at that commit (`runs/release_5.rst`):

| Revision | Release run | Result |
|---|---|---|
| `csc_spare` | `signoff run signoff/csc_spare.toml --release` | SIGNOFF PASS, 31 passed, record within 2% |
| `csc_metal` | `signoff run signoff/csc_metal.toml --release` | SIGNOFF PASS, 31 passed, record within 2% |
| `csc_narrow_doppler` | `signoff run signoff/csc_narrow_doppler.toml --release` | SIGNOFF FAIL on `goals` (`nets_rerouted` 510, at most 350) alone, 30 passed, record within 2% |

| Target (specification or ECO goal) | Limit | `csc_spare` | `csc_metal` | Source |
|---|---|---|---|---|
| setup slack, slow corner with 5% OCV, both modes | >= 0 at 8.695 ns | +0.103 ns | +0.103 ns (read path of bit 6: +0.616 ns) | sign-off `slack` |
| hold slack, fast corner | >= 0 | +0.057 ns | +0.057 ns | sign-off `slack` |
| port budgets, clock-pin slew, slew and capacitance limits | met | met | met | sign-off `slack`, `clocks`, `electrical` |
| insertion delay and skew, every register and macro clock pin | <= 2.7 ns, <= 0.6 ns | 2.176 ns, 0.491 ns | 2.180 ns, 0.495 ns | `make check-clock` on sign-off's parasitics |
| strobe to Doppler word; candidate search | 5 cycles; <= 2,100 cycles | 5; 2,066 | 5; 2,066 | bench run `test=workload` |
| standby standard-cell power | <= 15% of full load | 13.9% | 13.9% | own check on the routed netlist |
| flops behind clock gates | >= 90% | 96.7% | 96.7% | own check (Sign-off 9) |
| scan | eight balanced chains | 8 chains of 959 to 960 flops, 130 spare flops outside them, tied | 8 chains of 960 flops, 2 spare flops in use, 128 outside, tied | own check |
| frozen | pins, order, outline, placement; metal: base layers and top metals | pass | pass (TopMetal1, TopVia1, TopMetal2, TopVia2 kept) | sign-off `frozen` |
| equivalence | proved | with the patched copy's synthesis | with the patched copy's synthesis; release proof against `csc_spare` | sign-off `equiv`; `make metal-equivalence` |
| cells added / moved (goal) | 1,170 / 0; metal: 0 | 1,170 / 0 | 0 / 0, none removed or resized | sign-off `goals` |
| nets rerouted (goal) | <= 910; metal <= 56 | 325 | 45 | sign-off `goals` |
| spares used (goal) | metal: <= 13 | | 13 | `eco/metal.tcl` |
| DRC, LVS, antennas | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| DRC with the kit's extra rules | clean | 862 rules, no marker | 862 rules, no marker | `runs/drc_extra_4.rst` |
| full-load power | | 12.837 mW | 12.844 mW | sign-off `power` |

| Part | State | Record |
|---|---|---|
| spare-cell plan: 65 clusters of 18 cells (1,170 cells) on a 182.36 x 189.54 um grid, from a fix of about 20 gates and 4 registers; reviewed with the change before either was written | written | `doc/plan.rst` (Spare cells), `doc/design_review.rst` rows 32 to 41 |
| `csc_spare` goals (1,170 cells added, none moved, at most 910 nets rerouted) | committed before the first layout (`20b04c2`) | `signoff/csc_spare.toml` |
| `csc_spare` layout (`make csc-spare-layout`, `eco/spare.tcl`, `eco/spare_mend.tcl`) | placement as planned, the 325 tie nets routed with every other wire of the block held; final DEF `b2d7a6f97d951fa1`; the spares over the whole block in `runs/csc_spare.png` | `runs/spare_1.rst` |
| own checks counting spare flops (scan, gating, floorplan, clock tree) | written, each with a bad case; pass on `csc_spare` and `csc_metal` | commits `186e57a` to `473af66`, `b12fab8` to `0c9b157`; `runs/signoff_9.rst` |
| metal change: `ID` 0x4353_4302, `IRQ_STATUS`/`IRQ_ENABLE` bit 6 (Doppler backlog full) | specified (Interface document, Releases), model, RTL and bench patches in `eco/metal/`; bench 12 runs pass, coverage 100%, mutants 29 of 30 and 20 of 20 | `runs/metal_bench.rst` |
| gate-level patch from spares (11 gates, 2 flops, chains 3 and 4) | each cell's comment names its spare (`187c3ba`) | `eco/metal/netlist_patch.txt`, `runs/metal_3.rst` |
| `csc_metal` goals (no cell added, removed, resized or moved; at most 56 nets rerouted; at most 13 spares) | committed before any metal layout (`d5a0ef2`) | `signoff/csc_metal.toml`, `mk/metal_layout.mk` |
| `csc_metal` layout (`make csc-metal-layout`, `eco/metal.tcl`) | 13 spares, 42 nets routed from their own wires with every other wire held, 3 tie nets cleared, 0 router violations, 0 shapes on other wires; Metal1 to Metal5 and Via1 to Via4 change, the top metals do not; final DEF `04f95a6116d51ed3`; changed area in `runs/csc_metal.png` | `runs/metal_3.rst` (`runs/metal_1.rst` and `runs/metal_2.rst` for the trials before) |
| functional proofs of `csc_metal`: its netlist against the patched copy's synthesis, and every register and output of `csc_spare` that the change does not name | both equivalent in Sign-off 9; the bad cases (clear polarity, an extra register's data pin, an untied scan data pin) fail as required | `runs/metal_3.rst`, `runs/metal_logic.rst` |
| hand-offs of `csc_spare` and `csc_metal` (`make handoff`) | written and read back; `doc/integration.rst` (Release 1.2 revisions) | `runs/signoff_9.rst` |
| `csc_narrow_doppler` in release 1.2 | shipped as it stands with its hand-off; release runs fail on its listed goal alone (510, at most 350) | `runs/release_3.rst` to `runs/release_5.rst` |

## What is open

- `csc_metal` changes Metal4 and Metal5 as well as Metal1 to Metal3 and Via1 to Via4. The aim was to leave Metal4 and every layer above it as they are, but the register area's Metal2 and Metal3 have too little room for the new runs. TopMetal1 and TopMetal2 are unchanged and frozen (`runs/metal_2.rst`, `runs/metal_3.rst`). The spare choice rests on router trials: five choices were routed, and only one closed (`runs/metal_3.rst`). A later metal ECO in the register area should expect the same crowding beside the decode NOR3s `_37819_` and `_37823_`.
- Sign-off 7, 8 and 9 were not one `make signoff` from an empty build folder: each reused layouts built earlier in the same clone by the same make targets. In Sign-off 7 the own clock check of `csc_spare` passed in a later run of that step, after a fix. In Sign-off 8 the `csc_metal` proofs failed on a naming fault that was fixed after the run. In Sign-off 9 the `csc_metal` hand-off step failed on the excerpt's lookup and passed after `c839a80` on the same report (`runs/signoff_7.rst`, `runs/signoff_8.rst`, `runs/signoff_9.rst`).
- **`csc_narrow_doppler` is not signed off.** Its sign-off ends OPEN on the ECO's own goal of at most 350 rerouted nets: 510 in Sign-off 5 (278 new nets, 69 start nets with changed pins, 163 neighbours that the detailed router moved). The goal was set from the patch before the first ECO layout and is kept. The change's own nets come to 347, because the narrow revision's chirp channel leaves few free runs near the FIFO, so the new cells lie 103 um from their targets on average and take 93 strong buffers and 85 repair cells; the neighbours come on top (`runs/doppler_eco.rst`, `signoff/pending`). Every other check passes on that layout. Meeting the goal needs room for the new cells near the FIFO, which the released narrow placement does not leave and the ECO may not make. The only free room nearby is the corner above the upper chirp table at the east edge. Placing the new cells there as one group, on sites clear of the start wires (settings of `eco/doppler.tcl` since `9a2f79b`, off in `mk/doppler.mk`), brought the rerouted nets to 284 to 364 over the settings tried, and a whole sign-off run of one such layout failed only where it differs from Sign-off 5's (the recorded figures, and the pending row of the goal, which no longer failed). But the corner lies 260 to 570 um of wire from the FIFO's clock gates, so the new registers' clock arrived 14 ps or more after the latest arrival that the skew target allows: the own clock check read 0.614 ns at best against 0.6 ns, over the clock paths tried (`runs/doppler_eco.rst`). Two further trials failed too: holding every untouched net's wiring fixed left 1,400 routing violations, since 124 neighbours lie over the new cells or in their nets' way, and sites weighed by the start wires over them without the group put the change's own nets at 359. The narrow ECO therefore keeps the placement of Sign-off 5, and release 1.1 holds `csc_doppler` alone.
- The narrow ECO revision's clock skew by the own check is 0.595 ns against 0.6 ns, 5 ps of margin.
- Mutant 15 (the ramp sequencer's gate enable `en_ramp_q` without its reset) survives every mutant run, on the release and, numbered 16, on the patched copy of release 1.1. Its reset value shows at no port from any start that the bench can set up, so the survivor is listed as a weakness of the bench (`runs/bench_quality.rst`). The same record shows that mutant 27 changes no port either. A second mutant draw on the patched copy (seed 2) had left seven survivors in logic that the change does not touch. Three runs added since (`parallel_lane`, in which lane 5's parallel track decides the search, `seed_change`, which writes `LFSR_SEED` between searches, and `rounding_edge`, whose counted Q outputs lie at the bottom of their rounding step in bins on either side of the threshold) catch four of them, so that draw now leaves three: 15, 101 (shows only under a reset shorter than the specification allows) and 103 (`chirp_index` loaded in every cycle but the issue, which no port can show) (`runs/doppler_bench.rst`). The three runs stand as an extra bench in the configurations, which the mutant and coverage checks play and sign-off's bench check and release runs do not, since `design.json` may list twelve runs and lists twelve. The remaining survivors stay open for the bench.
- The kit's extra DRC rules ran on the four final layouts of releases 1.0 and 1.1 and on `csc_spare` and `csc_metal`, with no marker (`runs/drc_extra_2.rst`, `runs/drc_extra_3.rst`, `runs/drc_extra_4.rst`), in runs of their own: the configurations of `make signoff` turn them off, and a release run leaves them out for a block of over 10,000 cells. Density and fill were not checked, and the SRAMs are black boxes to DRC and LVS.
- Global route ends over its adjusted capacity, by 269 tracks on the base and 1,085 on the narrow revision, all on edges with free tracks, and detailed routing ends clean. `runs/route_6.rst` shows where the base's overflow lies and why it is no shortage of tracks.
- The narrow revision keeps the base's scan order, because sign-off's frozen-logic check counts a new order as a change of the netlist (`runs/narrow_3.rst`). Its chains therefore have longer wires than a new stitch would give.
- The static drop rests on the TopMetal2 grid that the integration notes assume of the top level. The drop of the top's own grid down to the crossings is the top's share.
- With the constraints' driving cell on every input, the hand-off timing models agree with the block's own sessions port by port within 10.9 ps on the base outline and 18.3 ps on the narrow one, not within a few ps. The driver causes it: the block's session drives each port's distributed net, and the model only its pin's lumped capacitance, which places the internal clock 5 to 8 ps (`clk`) and 10 to 18 ps (`hclk`) later in the model. With a 0.07 ns ramp on every input instead, the models agree within 5.8 ps (base) and 3.4 ps (narrow), all four revisions of Sign-off 5 (`runs/handoff_3.rst`). The 5.8 ps are on the base's AHB address-phase inputs, pessimistic, and their cause was not found.
- A plain timer session on the base's hand-off files reads functional setup 1.5 ps better than sign-off, on the `hresetn` bound, because the hand-off uses one `hclk` reference register for both corners.
- The block is delivered without fill. The fill that the integration notes describe for the top was not drawn or checked against the kit's density rules.
- The rtl check of sign-off rests 469 of 24,951 compare points of the base on random cycles rather than on proof, as its report says.

## RTL freeze

The RTL is frozen at commit `1a12df8`. The standard-cell area of the scan netlist at floorplan is 872,070 um2, which with the 920,339 um2 of the macros gives a core of 2,005.92 x 1,326.78 um and a die of 2,026.08 x 1,349.46 um at 50.1% starting utilization. The locked limits hold that die area as a goal. A later RTL change needs a reason from a report, a review row or a failing test, written in its commit.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, with the narrow revision's floorplan), ports and registers (`interface.rst`), integration notes for both revisions, design review |
| `rtl/` | SystemVerilog, one module per file, top `csc` |
| `tb/` | self-checking top-level testbench, fifteen runs: twelve in `design.json` and three more (`parallel_lane`, `seed_change`, `rounding_edge`) as an extra bench of the configurations, since `design.json` may list twelve |
| `model/` | bit-exact Python reference model, its tests and the case generators |
| `tests/unit/`, `tests/cases/`, `tests/gate/` | unit testbenches, generated test inputs and bad cases, gate-level harnesses |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, macro, pin, power-grid, scan, placement, clock and routing hooks and settings of the base |
| `eco/` | the narrow revision: the step that cuts the base's placed database to the narrow outline, and its own settings; the Doppler change of release 1.1: the patches (`eco/doppler/`) and the ECO script on a routed database |
| `scripts/` | the project's own checks, the flow gate, hand-off views and constraints, feed points, worst paths |
| `mk/`, `Makefile` | build targets |
| `signoff/` | sign-off configurations of the four revisions, their common parts, the locked limits, the frozen records of the ECO revisions, the generated feed points and east pin records, and the pending row |
| `runs/` | run table (`runs.rst`), run records and the recorded sign-off figures |
| `tools/` | the programs that run synthesis, layout, simulation and equivalence, with versions and notes (see `tools/README.rst`) |

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Verilator, Yosys, KLayout and the programs named in `tools/README.rst`. Builds go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, sign-off's lock, design, bench, coverage and mutant checks, synthesis and placement with the flow gate, equivalence of the placed netlist with the RTL, the early sign-off checks, the floorplan check, the own checks that the placed design allows and the feed points, each beside its bad case |
| `make signoff` | synthesis, the base's layout to GDS, the narrow revision's ECO on it, the Doppler ECO on each released layout, the spare cells on `csc_doppler` and the metal ECO on those, one whole sign-off run for each of the six revisions beside the own checks and the equivalence proofs, the clock checks, and the hand-off of all six; step times in `build/signoff/steps.txt`; fails unless every step passes and every run ends SIGNOFF PASS |
| `make release`, `make release-doppler`, `make release-metal` | `signoff run --release` on the layouts of release 1.0, on those of the two Doppler ECO revisions, and on `csc_spare`, `csc_metal` and `csc_narrow_doppler` for release 1.2 |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF per corner, netlist, resolved constraints per mode, sign-off excerpt and east pin record of each revision in `build/handoff/REVISION/` |
| `make synth`, `make place`, `make layout` | synthesis, placement and layout to GDS of the base |
| `make narrow-layout` | the narrow revision from the base's placed database |
| `make csc-doppler-layout`, `make csc_narrow-doppler-layout` | the Doppler ECO on each released routed database |
| `make csc-spare-layout`, `make csc-metal-layout` | the spare cells on `csc_doppler`'s routed database, and the metal-only ECO on `csc_spare`'s |
| `make csc-spare-picture`, `make csc-metal-picture` | the spares over the block, and the metal ECO's changed area (`runs/csc_spare.png`, `runs/csc_metal.png`) |
| `make drc-extra DRC_DESIGN=REV` | one sign-off DRC run with the kit's extra rules on a revision's layout |
| `make own-checks`, `make narrow-own-checks` | scan shift, four-state run, standby power, gating, clock tree, utilization, pins and floorplan rules of each revision |
| `make worst-paths`, `make handoff-sta` | the five worst paths of each mode, and a plain timer session on the hand-off files |
| `make handoff-readback` | each revision's timing model in a wrapper against the block's own session, with the constraints' driving cells and with a ramp on every input, and its abstract routed in a top-level floorplan |
| `make unit-tests`, `make model-test` | the unit benches and the reference model's tests |

CI runs `.ci/run`, which installs the Python packages of `model/requirements.txt` and calls `make ci`. `.ci/run` with an empty `HOME` in a fresh clone of commit `29506c7` ended with `ci: 16 passed, 0 failed`.
