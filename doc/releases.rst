Releases
========

A release of Blandford-CSC is a commit that adds the figures of a sign-off run to ``runs/signoff.csv``. ``signoff run --release`` then holds each revision of the release to the release bars and to those figures, within 2%. The hand-off of every revision is written by ``make handoff``, and the integration notes give what the top level and the east neighbour receive.

RTL freeze
----------

The RTL is frozen at commit ``1a12df8``. The standard-cell area of the scan netlist at floorplan is 872,070 um2, which with the 920,339 um2 of the macros gives a core of 2,005.92 x 1,326.78 um and a die of 2,026.08 x 1,349.46 um at 50.1% starting utilization. The locked limits hold that die area as a goal. A later RTL change needs a reason from a report, a review row or a failing test, written in its commit.

Release 1.0
-----------

Release 1.0 is commit ``92e677e`` and holds the base revision ``csc`` and the narrow revision ``csc_narrow``. One ``make signoff`` from a clean checkout of commit ``f8130e4`` built both revisions, the narrow one as an ECO on the base's database, and gave **SIGNOFF PASS** for ``csc`` (29 checks passed) and for ``csc_narrow`` (30 checks passed). Every own check, the narrow revision's equivalence proof and the hand-off of both passed (Sign-off 3, ``runs/signoff_3.rst``). Commit ``92e677e`` adds only the figures that this run recorded. ``make release`` then ran ``signoff run --release`` on each configuration on those layouts, one after the other (``runs/release_1.rst``):

.. list-table::
   :header-rows: 1

   * - Revision
     - Release run
     - Result
   * - ``csc``
     - ``signoff run signoff/csc.toml --release``
     - SIGNOFF PASS, 30 passed, record within 2%
   * - ``csc_narrow``
     - ``signoff run signoff/csc_narrow.toml --release``
     - SIGNOFF PASS, 31 passed, record within 2%

The figures below are those of Sign-off 3 on the layouts of commit ``f8130e4``. Sign-off 5 rebuilt both layouts with the same final DEF of the narrow revision and the same 17 recorded sign-off figures of each, and Sign-off 6 (``02ae9d6``) again gave the same figures.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - ``csc``
     - ``csc_narrow``
     - Source
   * - setup slack, core clock, slow corner with 5% OCV, extracted
     - >= 0 at 8.695 ns, both modes
     - +0.104 ns
     - +0.191 ns
     - sign-off ``slack``
   * - hold slack, fast corner
     - >= 0
     - +0.057 ns
     - +0.035 ns
     - sign-off ``slack``
   * - port budgets (west 3.5, south 4.4/4.7, east 3.5/3.9, north 6.3 ns)
     - met
     - met
     - met
     - sign-off ``slack``, ``clocks``
   * - chirp-start strobe to ``syn_valid``
     - <= 6 cycles
     - 5 cycles
     - 5 cycles
     - bench run ``test=workload``
   * - candidate search
     - <= 2,100 cycles
     - 2,066 cycles (6 lanes)
     - 2,066 cycles
     - bench run ``test=workload``
   * - standby standard-cell power
     - <= 15% of full load
     - 13.9%
     - 14.0%
     - ``make check-standby`` on the routed netlist
   * - flops behind clock gates
     - >= 90%
     - 98.3%
     - 98.3%
     - ``make check-gating``
   * - core insertion delay and skew, slow corner with OCV, every register and macro clock pin
     - <= 2.7 ns, <= 0.6 ns
     - 2.062 ns, 0.380 ns
     - 2.061 ns, 0.411 ns
     - ``make check-clock`` on sign-off's parasitics (``runs/clock_figures.rst``); sign-off's mean over the registers: 1.865/0.249 and 1.838/0.212 ns
   * - outline
     - 1.5:1 at 50%; narrow: the base less a 9% east strip, 55%
     - 2,026.08 x 1,349.46 um, 50.09%
     - 1,907.98 x 1,349.46 um, 55.06%
     - floorplan and utilization checks
   * - die area (goal)
     - <= 2,735,000 um2; narrow <= 2,575,000 um2
     - 2,734,114 um2
     - 2,574,743 um2
     - sign-off ``goals``
   * - frozen netlist of the narrow revision
     - buffers and sizes only, proved equal
     -
     - frozen and equivalence pass
     - sign-off ``frozen``, ``equiv``; equivalence proof
   * - pins
     - narrow: north, south, west kept; east order and spacing
     - as planned
     - as the base; east pins on the new edge at the base's heights
     - pin and floorplan checks
   * - routing layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2
     - as required
     - as required
     - sign-off ``routing``, floorplan check
   * - static IR drop, fed at the top's TopMetal2 crossings
     - <= 3% per rail
     - 0.084% (1.01 mV)
     - 0.088% (1.05 mV)
     - sign-off ``ir`` (``runs/ir_feed.rst``)
   * - scan
     - eight balanced chains
     - 8 chains of 951 to 952 flops, shifted through
     - the base's chains, shifted through
     - ``make check-scan``
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - sign-off ``drc``, ``lvs``, ``antenna``
   * - testbench quality
     - 90% lines and branches, mutant bars
     - 100% and 100%, 29 of 30 and 20 of 20 mutants
     - the same
     - sign-off ``coverage``, ``mutants``
   * - size
     - 32,000 instances planned
     - 41,171 cells at ``LANES`` = 6
     - the same netlist
     - synthesis

The hand-off of each revision (``make handoff``, which ``make signoff`` also runs) holds the GDS, the abstract LEF, Liberty and SPEF for the slow, typical and fast corners, the netlist, the constraints of both modes resolved to plain numbers and reference pins, an excerpt of the sign-off report and the east pin record for the neighbour. ``runs/handoff_2.rst`` shows plain timer sessions on the hand-off files against sign-off's slack and the read-back of the models and abstracts, and ``runs/handoff_3.rst`` the models' agreement under a ramp.

Commits after ``92e677e`` leave release 1.0's RTL, constraints, flow scripts and configurations as they are. They add the ECO revisions, make targets, documents, records and hand-off steps. Sign-off 5 rebuilt both released layouts with the narrow revision's final DEF of the release and the base's 17 recorded sign-off figures unchanged.

Release 1.1
-----------

Release 1.1 is commit ``4ed4420`` and holds ``csc_doppler``. It changes the Doppler record only: bits 52:42 carry the chirp's frequency offset (signed Q6.4 bins, bits 10:0 of its chirp-table entry), bit 53 its transmit flag and bit 54 its listen flag (Interface document, Doppler port). The release 1.0 RTL, scripts and configurations stay as they are. The change is a patch in ``eco/doppler/`` that make applies to a copy of the RTL, the model and the testbench. ``eco/doppler.tcl`` brings each released routed database to the patched copy's synthesized netlist. It adds 65 new scan flops behind the existing clock gates of the Doppler FIFO, stitched into the eight chains, and their logic, placed in free sites only, with every start cell in place and only the touched nets routed again (``runs/doppler_eco.rst``). Pins, outline, grid and placement of each release stay, and each ECO revision's east pin record equals its release's.

Sign-off 5 (``runs/signoff_5.rst``) built and checked both ECO revisions from a clean checkout of commit ``b3a2279``:

.. list-table::
   :header-rows: 1

   * - Target (specification or ECO goal)
     - Limit
     - ``csc_doppler``
     - ``csc_narrow_doppler``
     - Source
   * - setup slack, slow corner with 5% OCV, both modes
     - >= 0 at 8.695 ns
     - +0.104 ns
     - +0.183 ns
     - sign-off ``slack``
   * - hold slack, fast corner
     - >= 0
     - +0.057 ns
     - +0.037 ns
     - sign-off ``slack``
   * - port budgets
     - met
     - met
     - met
     - sign-off ``slack``, ``clocks``
   * - clock-pin slew, typical corner
     - <= 150 ps
     - 93 ps
     - 113 ps
     - sign-off ``clocks``
   * - insertion delay and skew, every register and macro clock pin
     - <= 2.7 ns, <= 0.6 ns
     - 2.176 ns, 0.494 ns
     - 2.245 ns, 0.595 ns
     - ``make check-clock`` on sign-off's parasitics
   * - strobe to Doppler word; candidate search
     - 5 cycles; <= 2,100 cycles
     - 5; 2,066
     - 5; 2,066
     - bench run ``test=workload`` of the patched copy
   * - standby standard-cell power
     - <= 15% of full load
     - 13.9%
     - 14.0%
     - own check on the routed netlist
   * - flops behind clock gates
     - >= 90%
     - 98.3%
     - 98.3%
     - own check (Sign-off 9)
   * - scan
     - eight balanced chains
     - 8 chains of 959 to 960 flops, shifted through
     - the same
     - own check
   * - static IR drop, same feed
     - <= 3% per rail
     - 0.084%
     - 0.088%
     - sign-off ``ir``
   * - layers, DRC, LVS, antennas
     - as release 1.0, clean
     - clean
     - clean
     - sign-off ``routing``, ``drc``, ``lvs``, ``antenna``
   * - DRC with the kit's extra rules
     - clean
     - 862 rules, no marker
     - 862 rules, no marker
     - ``runs/drc_extra_3.rst``
   * - frozen pins, order, outline, placement
     - kept, except the 13 removed tie cells
     - pass
     - pass
     - sign-off ``frozen``
   * - equivalence with the patched copy's netlist; with the release except ``dop_tdata[54:42]``
     - proved
     - proved, both
     - proved, both
     - sign-off ``equiv``; ``runs/doppler_equivalence.rst``
   * - cells added (goal)
     - <= 350
     - 201
     - 291
     - sign-off ``goals``
   * - cells moved (goal)
     - 0
     - 0
     - 0
     - sign-off ``goals``
   * - nets rerouted (goal)
     - <= 350
     - 334
     - **510, open**
     - sign-off ``goals``
   * - testbench quality on the patched copy
     - 90% lines and branches, mutant bars
     - 100%, 100%, 96.7% of mutants
     - the same
     - sign-off ``coverage``, ``mutants``

Commit ``4ed4420`` adds the figures that Sign-off 5 recorded to the commit that built the layouts, ``b3a2279``. The release runs (``runs/release_2.rst``) gave:

.. list-table::
   :header-rows: 1

   * - Revision
     - Release run
     - Result
   * - ``csc_doppler``
     - ``signoff run signoff/csc_doppler.toml --release``
     - SIGNOFF PASS, 31 passed, record within 2%
   * - ``csc_narrow_doppler``
     - ``signoff run signoff/csc_narrow_doppler.toml --release``
     - SIGNOFF FAIL on ``goals`` (``nets_rerouted`` 510, at most 350), 30 passed; not released

Commits after ``4ed4420`` change make's reading of a sign-off verdict (``e8dc2ff``), add the grouped placement settings of the ECO script, off for both revisions (``9a2f79b``), two bench runs played as an extra bench (``3eb9536``, ``f965e4e``), and the model read-back with a ramp (``bbc6a35``), besides documents and records. They leave the layouts as they are. Since ``e8dc2ff``, ``make signoff`` fails for ``csc_narrow_doppler``, which it builds and checks every time. Sign-off 6 (``runs/signoff_6.rst``) built all four revisions again from a clean checkout of ``02ae9d6`` with the same four final DEF files and recorded figures, the same verdicts, and every own check, proof, hand-off and read-back passing.

The integration notes (Release 1.1 revisions) give what changes for the top level and the east neighbour. The narrow ECO revision's hand-off is built, but that revision is not part of release 1.1.

Release 1.2
-----------

Release 1.2 is commit ``8d43745``. It gives the base revision a tapeout database with spare cells, ``csc_spare``, shows them in use with a metal-only ECO, ``csc_metal``, and ships ``csc_narrow_doppler`` as it stands. Sign-off 9 (``runs/signoff_9.rst``) was one ``make signoff SIGNOFF_FLAGS=--record`` at ``aa3b871``. It gave **SIGNOFF PASS** on ``csc``, ``csc_narrow``, ``csc_doppler``, ``csc_spare`` and ``csc_metal``, and **SIGNOFF OPEN** on ``csc_narrow_doppler``, on its listed goal alone. Like Sign-off 7 and 8, it ran in a clone whose build folder already held the layouts. The first five were unchanged since Sign-off 7, and ``csc_metal`` had been built there by ``make csc-metal-layout`` at ``187c3ba`` just before. Its ``csc_metal`` hand-off step failed on a lookup fault of the excerpt script. The fix is ``c839a80``, and after it the hand-off and its read-back passed on the same sign-off report. Commit ``8d43745`` adds Sign-off 9's figures of ``csc_metal`` to ``runs/signoff.csv``. ``make release-metal`` then ran ``signoff run --release`` on each of the three revisions, one after the other, at that commit (``runs/release_5.rst``, after the earlier rounds in ``runs/release_3.rst`` and ``runs/release_4.rst``):

.. list-table::
   :header-rows: 1

   * - Revision
     - Release run
     - Result
   * - ``csc_spare``
     - ``signoff run signoff/csc_spare.toml --release``
     - SIGNOFF PASS, 31 passed, record within 2%
   * - ``csc_metal``
     - ``signoff run signoff/csc_metal.toml --release``
     - SIGNOFF PASS, 31 passed, record within 2%
   * - ``csc_narrow_doppler``
     - ``signoff run signoff/csc_narrow_doppler.toml --release``
     - SIGNOFF FAIL on ``goals`` (``nets_rerouted`` 510, at most 350) alone, 30 passed, record within 2%

.. list-table::
   :header-rows: 1

   * - Target (specification or ECO goal)
     - Limit
     - ``csc_spare``
     - ``csc_metal``
     - Source
   * - setup slack, slow corner with 5% OCV, both modes
     - >= 0 at 8.695 ns
     - +0.103 ns
     - +0.103 ns (read path of bit 6: +0.616 ns)
     - sign-off ``slack``
   * - hold slack, fast corner
     - >= 0
     - +0.057 ns
     - +0.057 ns
     - sign-off ``slack``
   * - port budgets, clock-pin slew, slew and capacitance limits
     - met
     - met
     - met
     - sign-off ``slack``, ``clocks``, ``electrical``
   * - insertion delay and skew, every register and macro clock pin
     - <= 2.7 ns, <= 0.6 ns
     - 2.176 ns, 0.491 ns
     - 2.180 ns, 0.495 ns
     - ``make check-clock`` on sign-off's parasitics
   * - strobe to Doppler word; candidate search
     - 5 cycles; <= 2,100 cycles
     - 5; 2,066
     - 5; 2,066
     - bench run ``test=workload``
   * - standby standard-cell power
     - <= 15% of full load
     - 13.9%
     - 13.9%
     - own check on the routed netlist
   * - flops behind clock gates
     - >= 90%
     - 96.7%
     - 96.7%
     - own check (Sign-off 9)
   * - scan
     - eight balanced chains
     - 8 chains of 959 to 960 flops, 130 spare flops outside them, tied
     - 8 chains of 960 flops, 2 spare flops in use, 128 outside, tied
     - own check
   * - frozen
     - pins, order, outline, placement; metal: base layers and top metals
     - pass
     - pass (TopMetal1, TopVia1, TopMetal2, TopVia2 kept)
     - sign-off ``frozen``
   * - equivalence
     - proved
     - with the patched copy's synthesis
     - with the patched copy's synthesis; release proof against ``csc_spare``
     - sign-off ``equiv``; ``make metal-equivalence``
   * - cells added / moved (goal)
     - 1,170 / 0; metal: 0
     - 1,170 / 0
     - 0 / 0, none removed or resized
     - sign-off ``goals``
   * - nets rerouted (goal)
     - <= 910; metal <= 56
     - 325
     - 45
     - sign-off ``goals``
   * - spares used (goal)
     - metal: <= 13
     -
     - 13
     - ``eco/metal.tcl``
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - sign-off ``drc``, ``lvs``, ``antenna``
   * - DRC with the kit's extra rules
     - clean
     - 862 rules, no marker
     - 862 rules, no marker
     - ``runs/drc_extra_4.rst``
   * - full-load power
     -
     - 12.837 mW
     - 12.844 mW
     - sign-off ``power``

The parts of the release and the records that hold them:

.. list-table::
   :header-rows: 1

   * - Part
     - State
     - Record
   * - spare-cell plan: 65 clusters of 18 cells (1,170 cells) on a 182.36 x 189.54 um grid, from a fix of about 20 gates and 4 registers; reviewed with the change before either was written
     - written
     - ``doc/plan.rst`` (Spare cells), ``doc/design_review.rst`` rows 32 to 41
   * - ``csc_spare`` goals (1,170 cells added, none moved, at most 910 nets rerouted)
     - committed before the first layout (``20b04c2``)
     - ``signoff/csc_spare.toml``
   * - ``csc_spare`` layout (``make csc-spare-layout``, ``eco/spare.tcl``, ``eco/spare_mend.tcl``)
     - placement as planned, the 325 tie nets routed with every other wire of the block held; final DEF ``b2d7a6f97d951fa1``; the spares over the whole block in ``runs/csc_spare.png``
     - ``runs/spare_1.rst``
   * - own checks counting spare flops (scan, gating, floorplan, clock tree)
     - written, each with a bad case; pass on ``csc_spare`` and ``csc_metal``
     - commits ``186e57a`` to ``473af66``, ``b12fab8`` to ``0c9b157``; ``runs/signoff_9.rst``
   * - metal change: ``ID`` 0x4353_4302, ``IRQ_STATUS``/``IRQ_ENABLE`` bit 6 (Doppler backlog full)
     - specified (Interface document, Releases), model, RTL and bench patches in ``eco/metal/``; bench 12 runs pass, coverage 100%, mutants 29 of 30 and 20 of 20
     - ``runs/metal_bench.rst``
   * - gate-level patch from spares (11 gates, 2 flops, chains 3 and 4)
     - each cell's comment names its spare (``187c3ba``)
     - ``eco/metal/netlist_patch.txt``, ``runs/metal_3.rst``
   * - ``csc_metal`` goals (no cell added, removed, resized or moved; at most 56 nets rerouted; at most 13 spares)
     - committed before any metal layout (``d5a0ef2``)
     - ``signoff/csc_metal.toml``, ``mk/metal_layout.mk``
   * - ``csc_metal`` layout (``make csc-metal-layout``, ``eco/metal.tcl``)
     - 13 spares, 42 nets routed from their own wires with every other wire held, 3 tie nets cleared, 0 router violations, 0 shapes on other wires; Metal1 to Metal5 and Via1 to Via4 change, the top metals do not; final DEF ``04f95a6116d51ed3``; changed area in ``runs/csc_metal.png``
     - ``runs/metal_3.rst`` (``runs/metal_1.rst`` and ``runs/metal_2.rst`` for the trials before)
   * - functional proofs of ``csc_metal``: its netlist against the patched copy's synthesis, and every register and output of ``csc_spare`` that the change does not name
     - both equivalent in Sign-off 9; the bad cases (clear polarity, an extra register's data pin, an untied scan data pin) fail as required
     - ``runs/metal_3.rst``, ``runs/metal_logic.rst``
   * - hand-offs of ``csc_spare`` and ``csc_metal`` (``make handoff``)
     - written and read back; ``doc/integration.rst`` (Release 1.2 revisions)
     - ``runs/signoff_9.rst``
   * - ``csc_narrow_doppler`` in release 1.2
     - shipped as it stands with its hand-off; release runs fail on its listed goal alone (510, at most 350)
     - ``runs/release_3.rst`` to ``runs/release_5.rst``

The integration notes (Release 1.2 revisions) describe the hand-offs of ``csc_spare`` and ``csc_metal``.

Release 1.3
-----------

Release 1.3 is commit ``05e35a2`` and adds ``csc_fast``, a 125 MHz speed grade of the block. Its function and register map are release 1.2's (``csc_metal``, ``ID`` 0x4353_4302), so its RTL is release 1.2's patched copy without any change. It is a new mask set: synthesized at 8.0 ns and laid out again on the base's outline, pins, macro placement and grid, with the spare clusters of the spare plan placed before global placement, the capture registers of each macro fixed beside its pins, and each macro clocked through a buffer of its own no later than those registers (plan, Speed grade). The testbench runs ``hclk`` at 11.5 ns beside an 8.0 ns ``clk``, so the grade is timed with ``hclk`` at that period, which bounds the fabric's 12.5 ns.

Sign-off 10 (``runs/signoff_10.rst``) was one ``make signoff SIGNOFF_FLAGS=--record`` at ``07f6e54`` in a fresh clone with an empty build folder. It rebuilt every final DEF of release 1.2 as recorded and gave **SIGNOFF PASS** on ``csc``, ``csc_narrow``, ``csc_doppler``, ``csc_spare``, ``csc_metal`` and ``csc_fast``, and **SIGNOFF OPEN** on ``csc_narrow_doppler``, on its listed goal alone. Two own steps failed on ``csc_fast``: the clock check could not run on a buffer that drives nothing, which ``d056cac`` lets it list, after which it passed on the same parasitics; and the driving-cell read-back of its hand-off differs by up to 23.4 ps against 20 ps on its ``hclk``-timed ports (``runs/handoff_4.rst``). Commit ``05e35a2`` adds Sign-off 10's figures of ``csc_fast`` to ``runs/signoff.csv``. ``make release-fast`` then ran ``signoff run --release`` on ``csc_fast`` at that commit, on Sign-off 10's layout, and it ended **SIGNOFF PASS** with 30 checks passed and the record within 2% (``runs/release_6.rst``).

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - ``csc_fast``
     - Source
   * - setup slack, slow corner with 5% OCV, both modes
     - >= 0 at 8.0 ns (``hclk`` 11.5 ns)
     - +0.129 ns
     - sign-off ``slack``
   * - hold slack, fast corner
     - >= 0
     - +0.057 ns
     - sign-off ``slack``
   * - port budgets in ns (``syn_`` outputs 3.06 ns inside, ``syn_strobe`` 3.36 ns)
     - met
     - met
     - sign-off ``slack``
   * - insertion delay and skew, every register and macro clock pin
     - <= 2.7 ns, <= 0.6 ns
     - 2.212 ns, 0.530 ns
     - ``make check-clock`` on sign-off's parasitics (after ``d056cac``)
   * - each macro clocked no later than its capture registers
     - lead >= 0
     - 0.037 to 0.217 ns
     - ``runs/fast_2.rst``
   * - strobe to word; candidate search
     - <= 6 cycles; <= 2,100 cycles
     - 5; 2,066
     - bench run ``test=workload``
   * - standby standard-cell power
     - <= 15% of full load
     - 13.7%
     - own check on the routed netlist
   * - flops behind clock gates
     - >= 90%
     - 96.7%, the 130 spare flops counted as ungated
     - own check
   * - scan
     - eight balanced chains
     - 8 chains of 960 flops, 130 spare flops outside them, tied
     - own check
   * - outline and pins
     - the base's
     - 2,026.08 x 1,349.46 um, 50.51% at the floorplan; east pin record equal to the base's
     - own checks, sign-off ``goals``
   * - static IR drop
     - <= 3% per rail
     - 0.098% (1.18 mV)
     - sign-off ``ir``
   * - DRC, LVS, antennas
     - clean
     - clean
     - sign-off ``drc``, ``lvs``, ``antenna``
   * - DRC with the kit's extra rules
     - clean
     - 862 rules, no marker
     - ``runs/drc_extra_5.rst``
   * - bench, coverage, mutants
     - passing, >= 90%
     - 16 of 16; 100% lines and branches; 96.7% of all and 100% of control mutants
     - sign-off ``bench``, ``coverage``, ``mutants``

The parts of the release and the records that hold them:

.. list-table::
   :header-rows: 1

   * - Part
     - State
     - Record
   * - speed-grade plan: read budgets, base paths at 8.0 ns, flow rules, port budgets, clock ratio and resets; reviewed before any layout rule was settled
     - written
     - ``doc/plan.rst`` (Speed grade), ``doc/design_review.rst`` rows 42 to 47
   * - constraints: one core period and one fabric period that ``constraints/csc_fast.sdc`` sets ahead of the base's file
     - committed; the base's netlist and layout unchanged
     - ``constraints/``, ``runs/fast_1.rst``
   * - flow: base outline, spares before placement, capture registers, port synchronizer, macro clock buffers, chains starting in ``clk``
     - final DEF ``31b2ebfd55bbc1f9``, picture ``runs/csc_fast.png``
     - ``runs/fast_1.rst``, ``runs/fast_2.rst``
   * - bench at the grade's own clocks (``make fast-ratio-bench``)
     - fifteen runs pass in a copy with ``hclk`` at 12.5 ns; the bad case fails
     - ``runs/fast_1.rst``
   * - hand-off of ``csc_fast`` (``make handoff``)
     - written; ramp read-back and abstract pass, driving-cell read-back over its bound
     - ``runs/handoff_4.rst``, ``doc/integration.rst`` (Speed grade ``csc_fast``)
   * - CI
     - covers ``csc_fast`` as it covers ``csc``
     - README

Release 1.4
-----------

Release 1.4 is commit ``2263171``. It mends three faults of the function of every earlier release (``runs/faults_1.rst``): a gap whose work starts while the previous gap's peak pass runs now waits for that pass, so its search scores its own track list; the core side's read response has no reset, so a read whose acknowledge is already on its way under a core reset completes with OKAY and its data; and the payload capture and the chirp staging register have no reset, so a core reset no longer moves the address and data of a reciprocal or chirp table write inside the macro's hold window. The RTL change is ``c4b62db``, and the runs that fail on the RTL before it and pass after it are ``665d77f`` and, for a mutant that a sign-off run left alive, ``983e5eb``.

The function is release 1.2's with these changes, and it ships on three revisions, each built from synthesis: ``csc``, ``csc_narrow`` cut from its placed database, and ``csc_fast``. ``csc_doppler``, ``csc_narrow_doppler``, ``csc_spare`` and ``csc_metal`` were ECOs on release 1.0's routed databases, which the changed netlist no longer matches. They stay as released, built at ``05e35a2``, and their make fragments, configurations and scripts stay in ``eco/`` outside the build (``8993def``). The outline of the RTL freeze is held (``de6115c``), the speed grade's and the base's repair of the routed design keep a margin for sign-off's wire capacitance (``2e4d9c2``, ``66a92ca``), and the lane cells that placement leaves in a column channel are moved out of it (``6e3bcb7``), as ``runs/layouts_14.rst`` records. The speed grade's macro clock buffers are fed with the whole tree timed (``800a811``), which brought its insertion delay and skew inside their targets, and its own checks no longer lay it out again (``a38bfc3``), as ``runs/fast_3.rst`` records.

Sign-off 11 (``runs/signoff_11.rst``), one ``make signoff`` from an empty build folder at ``665d77f``, was stopped when its own checks found those lane cells. Sign-off 12 (``runs/signoff_12.rst``) was one ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at ``7a7d24f``. It gave **SIGNOFF PASS** on ``csc``, ``csc_narrow`` and ``csc_fast``, and every own check, proof, fault run and clock check passed. Its one failed step is the read-back of the hand-off's timing models: on ``csc`` the model differs from the block by up to 47.0 ps at ``rx_tvalid`` with the constraints' driving cells, against 20 ps, and on ``csc_fast`` by 20.2 ps at ``scan_in[0]``, at ports whose buffers global placement had pulled up to 1.2 mm from their pins. The miss stands in ``signoff/pending``, and by the project's rule ``csc`` and ``csc_fast`` are not signed off in full. Commit ``2263171`` adds Sign-off 12's figures to ``runs/signoff.csv`` and that pending row. ``make release`` and ``make release-fast`` then ran ``signoff run --release`` on the three revisions, one after the other, at that commit on Sign-off 12's layouts (``runs/release_7.rst``). The kit's extra DRC rules found no marker on the three final DEFs (``runs/drc_extra_6.rst``).

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - ``csc``
     - ``csc_narrow``
     - ``csc_fast``
   * - setup slack, slow corner with 5% OCV; hold slack, fast corner
     - >= 0 (``csc_fast`` at 8.0 ns)
     - +0.207 ns; +0.048 ns
     - +0.346 ns; +0.027 ns
     - +0.440 ns; +0.038 ns
   * - insertion delay and skew, every register and macro clock pin
     - <= 2.7 ns, <= 0.6 ns
     - 2.088 ns, 0.408 ns
     - 2.199 ns, 0.480 ns
     - 2.341 ns, 0.563 ns
   * - standby standard-cell power; flops behind clock gates
     - <= 15%; >= 90%
     - 13.3%; 98.3%
     - 13.6%; 98.3%
     - 14.5%; 96.7%
   * - power on the workload, typical corner
     - ``-``
     - 13.07 mW
     - 13.03 mW
     - 14.47 mW
   * - static IR drop
     - <= 3% per rail
     - 0.085% (1.02 mV)
     - 0.080% (0.96 mV)
     - 0.090% (1.08 mV)
   * - strobe to word; candidate search
     - <= 6 cycles; <= 2,100 cycles
     - 5; 2,066
     - 5; 2,066
     - 5; 2,066
   * - utilization at the floorplan; die area
     - 50% and 55%; <= 2,735,000 and <= 2,575,000 um2
     - 50.47%; 2,734,114 um2
     - 55.48%; 2,574,743 um2
     - 50.50%; 2,734,114 um2
   * - DRC, LVS, antennas; the kit's extra DRC rules
     - clean
     - clean; no marker
     - clean; no marker
     - clean; no marker
   * - bench, coverage, mutants
     - passing, >= 90%, >= 85% and 70%
     - 16 of 16; 100%; 96.7% and 100%
     - as ``csc``
     - as ``csc``
   * - hand-off read-back, driving cells and ramp
     - 20 ps and 8 ps
     - **47.0 ps and 13.1 ps**
     - 14.4 ps and 2.8 ps
     - **20.2 ps and 10.5 ps**

Every figure but the last row's comes from Sign-off 12 or its own checks; the read-back figures are from the same hand-offs after ``b0636ce``, which runs every comparison. Hand-off 5 (``runs/handoff_5.rst``) placed each port's buffer beside its pin in new layouts of all three revisions (``8910951``), after which every read-back comparison passed; ``csc_fast``'s skew then missed by 26 ps until its macro clock step could add a second buffer (``6f31166``, 0.499 ns). Those layouts have had partial sign-off runs only and are not part of the release.

Release 1.5
-----------

Release 1.5 is commit ``d45a577``. Its function, RTL and register map are release 1.4's, and it ships the same three revisions, each built again from synthesis on the same outline, pins, macro placement and grid. Release 1.4's timing models differed from its blocks by up to 47.0 ps (``csc``, ``rx_tvalid``) at ports whose first cell stood up to 1.2 mm from the pin. In release 1.5 each port drives a buffer beside its pin: the flow moves each port buffer beside its pin after global placement (``8910951``) and again after the clock tree stage's repair, which had moved some away, and gives the inputs under case analysis (``scan_en``, ``test_mode``) and the clock ports a kept buffer beside the pin (``af47123``). The speed grade's macro clock step may put a second buffer ahead of a macro's own (``6f31166``). On ``csc`` and ``csc_fast`` every port's cells stand within 26 um of its pin; on ``csc_narrow`` the buffers of the east pins that face the chirp tables stand up to 100 um away, since no rows lie beside the tables (``make port-distances``, plan, Pins).

Sign-off 13 (``runs/signoff_13.rst``) was one ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at ``af47123``, and it passed whole: **SIGNOFF PASS** on ``csc``, ``csc_narrow`` and ``csc_fast``, and every own check, proof, fault run, clock check, hand-off and read-back passed. Commit ``d45a577`` adds its figures to ``runs/signoff.csv`` and removes the pending row of the read-back, under which nothing fails now. ``make release`` and ``make release-fast`` then ran ``signoff run --release`` on the three revisions, one after the other, at that commit on Sign-off 13's layouts (``runs/release_8.rst``). The kit's extra DRC rules found no marker on the three final DEFs (``runs/drc_extra_7.rst``), and CI passed 22 of 22 at ``d45a577``. The flow's two copies of the kept pin buffer became one procedure after the release (``3b36b49``), and the layouts that it builds equal the release's.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - ``csc``
     - ``csc_narrow``
     - ``csc_fast``
   * - setup slack, slow corner with 5% OCV; hold slack, fast corner
     - >= 0 (``csc_fast`` at 8.0 ns)
     - +0.203 ns; +0.049 ns
     - +0.085 ns; +0.019 ns
     - +0.396 ns; +0.033 ns
   * - core insertion delay and skew
     - <= 2.7 ns; <= 0.6 ns
     - 2.130 ns; 0.451 ns
     - 2.372 ns; 0.558 ns
     - 2.128 ns; 0.511 ns
   * - standby power; flops behind clock gates
     - <= 15%; >= 90%
     - 12.6%; 98.3%
     - 14.8%; 98.3%
     - 13.2%; 96.7%
   * - power on the workload, typical corner
     - ``-``
     - 12.86 mW
     - 13.15 mW
     - 14.02 mW
   * - static IR drop
     - <= 3% per rail
     - 0.098% (1.17 mV)
     - 0.094% (1.13 mV)
     - 0.073% (0.88 mV)
   * - strobe to word; candidate search
     - <= 6 cycles; <= 2,100 cycles
     - 5; 2,066
     - 5; 2,066
     - 5; 2,066
   * - utilization at the floorplan; die area
     - 50% and 55%; <= 2,735,000 and <= 2,575,000 um2
     - 50.47%; 2,734,114 um2
     - 55.48%; 2,574,743 um2
     - 50.50%; 2,734,114 um2
   * - DRC, LVS, antennas; the kit's extra DRC rules
     - clean
     - clean; no marker
     - clean; no marker
     - clean; no marker
   * - bench, coverage, mutants
     - passing, >= 90%, >= 85% and 70%
     - 16 of 16; 100%; 96.7% and 100%
     - as ``csc``
     - as ``csc``
   * - hand-off read-back, driving cells and ramp
     - 20 ps and 8 ps
     - 3.8 ps and 1.9 ps
     - 3.8 ps and 1.9 ps
     - 3.0 ps and 1.7 ps

Every figure comes from Sign-off 13 or its own checks, but the extra DRC rules', which ran on the same final DEFs in the working folder. ``csc_narrow`` keeps less margin than in release 1.4 (setup +0.346 ns, skew 0.480 ns, standby 13.6% there), for a cause not traced.
