Runs
====

Each row is a run that decided something, with its record beside this file. The slack columns are at the slow corner. A dash marks a figure that the run did not produce. The area of the trials is their cell area, and that of the routed runs the flow's design area, cells and macros together, on a core of 2,660,778 um2. The narrow revision's runs (``csc_narrow``) have a core of 2,504,112 um2.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 10 12 12 8 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - Trial synthesis, 6 lanes
     - 49dffc9
     - synthesis
     - -1.40
     - -173.9
     - ``-``
     - ``-``
     - ``-``
     - 716,093
   * - Placement trials, last
     - 3a78398
     - placement, trial route
     - +0.77 functional
     - ``-``
     - ``-``
     - 32
     - ``-``
     - 50.8% of free area
   * - Route 1
     - c7271aa
     - GDS, whole sign-off
     - -3.62 (shift-only path)
     - -7.11
     - -2.12 (shift)
     - 67, all with free tracks
     - 1
     - 1,858,465
   * - Route 2
     - a328e22
     - GDS, slack sign-off
     - -2.06 (shift-only path)
     - -4.02
     - -0.40 (shift)
     - 59, all with free tracks
     - ``-``
     - 1,846,381
   * - Route 3, last layout
     - f050b87
     - GDS, sign-off stopped after timing
     - +0.50
     - 0
     - -0.91 (shift)
     - 799, all with free tracks
     - 0 on its first layout
     - 1,841,109
   * - Route 4
     - c1e66ab
     - GDS, whole sign-off
     - -6.03 (scan output), +0.27 registers
     - -6.03
     - -1.16 (shift)
     - 62, all with free tracks
     - 0
     - 1,842,774
   * - Sign-off 1
     - 1a12df8 (layout), 25cc906 (run)
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.090
     - 0
     - +0.046
     - 698, all with free tracks
     - 0
     - 923,595 cells
   * - Route 5
     - d4e416d
     - GDS, whole sign-off
     - +0.23
     - 0
     - +0.03
     - 105, all with free tracks
     - 0 router violations
     - 1,844,028
   * - Sign-off 1, rebuilt
     - baa7b74
     - GDS, whole sign-off, SIGNOFF PASS, record within 2%
     - +0.106
     - 0
     - +0.050
     - ``-``
     - 0
     - 919,770 cells
   * - Sign-off 2, clean checkout
     - 2145441
     - ``make signoff`` from a fresh clone, SIGNOFF PASS and own checks pass
     - +0.106
     - 0
     - +0.050
     - 857 on 618 edges, 0 short of tracks (Route 6)
     - 0
     - 919,772 cells
   * - Route 6, swelling (not kept)
     - 24045bf
     - GDS, slack, electrical, routing and antenna sign-off
     - +0.199
     - 0
     - +0.017
     - 748 on edges with free tracks (0 short of tracks)
     - 0 router violations
     - 1,839,561
   * - Narrow 1
     - before d29694d
     - global route
     - +0.26
     - 0
     - ``-``
     - 2,153, 0.1% of the die above 100%
     - ``-``
     - 55.75% of free area
   * - Narrow 2
     - d29694d
     - GDS, slack sign-off
     - +0.238
     - 0
     - +0.046
     - 1,296
     - 0 router violations
     - 1,845,260
   * - Narrow 3
     - d29694d, pin order kept
     - GDS, frozen and equivalence sign-off
     - +0.303 (routed repair)
     - 0
     - +0.056 (routed repair)
     - 1,546
     - 0 router violations
     - ``-``
   * - Narrow 4
     - 558d838
     - GDS, slack, electrical, frozen and equivalence sign-off
     - +0.188
     - 0
     - +0.038
     - 2,096, 0.4% of the die above 100%
     - 0 router violations
     - 1,847,630
   * - Narrow, first whole run
     - ed70ca5 (layout of Narrow 4)
     - whole sign-off, every check passed but record, which had no row yet
     - +0.188
     - 0
     - +0.038
     - 2,096, 0.4% of the die above 100%
     - 0
     - 927,291 cells
   * - Sign-off 3, ``csc``
     - f8130e4
     - ``make signoff`` from a fresh clone, SIGNOFF PASS, own checks pass, hand-off built
     - +0.104
     - 0
     - +0.057
     - 269 on 246 edges, all with free tracks
     - 0
     - 919,609 cells
   * - Sign-off 3, ``csc_narrow``
     - f8130e4
     - the same run, SIGNOFF PASS, own checks and equivalence pass, hand-off built
     - +0.191
     - 0
     - +0.035
     - 1,085 on 461 edges, all with free tracks
     - 0
     - 924,558 cells
   * - Release 1.0, ``csc``
     - 92e677e (layout of f8130e4)
     - ``signoff run --release``, SIGNOFF PASS, record within 2%
     - +0.104
     - 0
     - +0.057
     - as Sign-off 3
     - 0
     - 919,609 cells
   * - Release 1.0, ``csc_narrow``
     - 92e677e (layout of f8130e4)
     - ``signoff run --release``, SIGNOFF PASS, record within 2%
     - +0.191
     - 0
     - +0.035
     - as Sign-off 3
     - 0
     - 924,558 cells
   * - Extra DRC rules, both released layouts
     - f8130e4 (layouts of Release 1.0)
     - the kit's extra rules, 862 rules, no marker (``runs/drc_extra_2.rst``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
   * - Doppler ECO development runs
     - up to 5bb72b4
     - ECO layouts, ``signoff run --only`` on each (``runs/doppler_eco.rst``)
     - see record
     - ``-``
     - see record
     - ``-``
     - 0 router violations
     - ``-``
   * - Sign-off 4, ``csc_doppler``
     - 1c3dff5
     - ``make signoff`` from a fresh clone, SIGNOFF PASS (``runs/signoff_4.rst``)
     - +0.104
     - 0
     - +0.057
     - ``-``
     - 0
     - 924,858 cells
   * - Sign-off 4, ``csc_narrow_doppler``
     - 1c3dff5
     - the same run, SIGNOFF OPEN: clock slew and rerouted nets
     - +0.183
     - 0
     - +0.037
     - ``-``
     - 0
     - 930,829 cells
   * - Sign-off 5, ``csc`` and ``csc_narrow``
     - b3a2279
     - ``make signoff`` from a fresh clone, both SIGNOFF PASS with the figures of Sign-off 3 (``runs/signoff_5.rst``)
     - +0.104, +0.191
     - 0
     - +0.057, +0.035
     - as Sign-off 3
     - 0
     - 919,609 and 924,558 cells
   * - Sign-off 5, ``csc_doppler``
     - b3a2279
     - the same run, SIGNOFF PASS, 30 passed, own checks and both proofs pass
     - +0.104
     - 0
     - +0.057
     - ``-``
     - 0
     - 924,880 cells
   * - Sign-off 5, ``csc_narrow_doppler``
     - b3a2279
     - the same run, SIGNOFF OPEN, 29 passed; open: ``nets_rerouted`` 510 against the goal of 350
     - +0.183
     - 0
     - +0.037
     - ``-``
     - 0
     - 930,840 cells
   * - Extra DRC rules, both ECO layouts
     - 2f3b8f0 (layouts equal to Sign-off 5's)
     - the kit's extra rules, 862 rules, no marker (``runs/drc_extra_3.rst``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
   * - Release 1.1, ``csc_doppler``
     - 4ed4420 (layout of b3a2279)
     - ``signoff run --release``, SIGNOFF PASS, 31 passed, record within 2% (``runs/release_2.rst``)
     - +0.104
     - 0
     - +0.057
     - ``-``
     - 0
     - 924,880 cells
   * - Release run, ``csc_narrow_doppler``
     - 4ed4420 (layout of b3a2279)
     - ``signoff run --release``, SIGNOFF FAIL on ``nets_rerouted`` alone, 30 passed; not released
     - +0.183
     - 0
     - +0.037
     - ``-``
     - 0
     - 930,840 cells
   * - Grouped placement trials, ``csc_narrow_doppler``
     - 27609d0 to bb90122 (release databases rebuilt, final DEF as released)
     - new cells as one group in the free corner above the upper chirp table, sites weighed by the start wires over them, and clock paths for the far registers: 284 to 447 nets rerouted, own clock check skew 0.614 to 1.048 ns against 0.6 ns on sign-off's parasitics; not kept (``runs/doppler_eco.rst``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
   * - Hand-off 3, all four revisions
     - bbc6a35 (layouts of Sign-off 5)
     - timing models read back with a 0.07 ns ramp on every input: within 5.8 ps (base) and 3.4 ps (narrow) of the block, against 10.9 and 18.3 ps with the driving cells (``runs/handoff_3.rst``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
   * - Sign-off 6, all four revisions
     - 02ae9d6
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout: SIGNOFF PASS for ``csc``, ``csc_narrow`` and ``csc_doppler``, OPEN for ``csc_narrow_doppler`` on ``nets_rerouted`` alone; the layouts and recorded figures of Sign-off 5 (``runs/signoff_6.rst``)
     - +0.104
     - 0
     - +0.057
     - ``-``
     - 0
     - ``-``
   * - Spare cells 1 (``csc_spare``), best
     - 498db8e
     - detailed route of the tie nets with held wiring, 4 shapes on held wires
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 4
     - ``-``
   * - Spare cells 1 (``csc_spare``), routed
     - 97ab9a1
     - tie nets routed with every wire held, 0 crossings; Sign-off 7 PASS
     - +0.103
     - 0
     - +0.057
     - ``-``
     - 0
     - 942,570
   * - Metal ECO 1 (``csc_metal``), best
     - db0d893
     - held route of the 45 nets, stopped in the mend round
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 2,448
     - ``-``
   * - Metal ECO 2 (``csc_metal``), first routed
     - 81fb16d
     - touched nets keep their wires, nets without a load cleared, held wiring; sign-off run outside make: all but ``electrical`` pass (slew 3.045 ns on ``_05253_``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
   * - Sign-off 8, six revisions
     - ef8eb2a
     - ``make signoff SIGNOFF_FLAGS=--record``, layouts reused in the clone: PASS for ``csc``, ``csc_narrow``, ``csc_doppler``, ``csc_spare``; OPEN for ``csc_narrow_doppler``; FAIL for ``csc_metal`` (layout of ``6deb3e8``) on one setup endpoint (``runs/signoff_8.rst``)
     - -0.354 (``csc_metal``)
     - -0.354
     - +0.055
     - ``-``
     - 0
     - 942,570
   * - Metal ECO 3 (``csc_metal``), spare choices
     - 187c3ba
     - five spare choices routed by the committed script; one (V2) closes with 0 violations and 0 shapes on other wires; partial sign-off run: slack, electrical, frozen pass (``runs/metal_3.rst``)
     - +0.103
     - ``-``
     - +0.057
     - ``-``
     - 0
     - ``-``
   * - Sign-off 9, six revisions
     - aa3b871
     - ``make signoff SIGNOFF_FLAGS=--record``, layouts reused in the clone: PASS for ``csc``, ``csc_narrow``, ``csc_doppler``, ``csc_spare``, ``csc_metal``; OPEN for ``csc_narrow_doppler``; ``csc_metal``'s hand-off written after ``c839a80`` (``runs/signoff_9.rst``)
     - +0.103 (``csc_metal``)
     - 0
     - +0.057
     - ``-``
     - 0
     - 942,570
   * - Extra DRC 4, ``csc_spare`` and ``csc_metal``
     - 94dedfe
     - the kit's 862 extra rules on both GDS files of release 1.2, no marker (``runs/drc_extra_4.rst``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
   * - Speed grade 1, trial (``csc_fast``)
     - before 825e761
     - release 1.2's RTL synthesized at 8.0 ns, base flow unchanged, routed; own timing session on the layout program's parasitics (``runs/fast_1.rst``)
     - -0.04
     - -0.04
     - ``-``
     - ``-``
     - ``-``
     - ``-``
   * - Speed grade 1, runs 1 and 2 (``csc_fast``)
     - before 488cd0f
     - base outline, spares, macro clock pins moved up the tree, capture registers beside the pins in run 2; sign-off timing runs (``runs/fast_1.rst``)
     - +0.113, +0.220
     - 0
     - +0.046, +0.037
     - ``-``
     - ``-``
     - ``-``
   * - Speed grade 1, run 3 (``csc_fast``)
     - 488cd0f
     - as run 2 with a clock buffer for each macro, every macro clocked ahead of its capture registers; sign-off timing run (``runs/fast_1.rst``)
     - +0.104
     - 0
     - +0.053
     - 932 on 674 edges, 1 short of tracks
     - 0
     - 1,864,582
   * - Speed grade 2, final layout (``csc_fast``)
     - f463050
     - whole sign-off run: every check passes but ``record`` (no row yet); every own check passes after ``d056cac`` (``runs/fast_2.rst``)
     - +0.129
     - 0
     - +0.057
     - ``-``
     - 0
     - 1,864,359
   * - Hand-off 4 (``csc_fast``)
     - d056cac
     - hand-off of the final layout; ramp read-back and abstract pass, driving-cell read-back fails on ``hclk`` ports by up to 23.4 ps (``runs/handoff_4.rst``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
   * - Extra DRC 5, ``csc_fast``
     - 8b68d3e
     - the kit's 862 extra rules on the first and the final layout, no marker (``runs/drc_extra_5.rst``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
   * - Sign-off 10, seven revisions
     - 07f6e54
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder: PASS for ``csc``, ``csc_narrow``, ``csc_doppler``, ``csc_spare``, ``csc_metal``, ``csc_fast``; OPEN for ``csc_narrow_doppler``; clock check and read-back steps failed on ``csc_fast`` (``runs/signoff_10.rst``)
     - +0.129 (``csc_fast``)
     - 0
     - +0.057
     - ``-``
     - 0
     - 1,864,359
   * - Release run 6, ``csc_fast``
     - 05e35a2
     - ``signoff run --release``: SIGNOFF PASS, 30 passed, record within 2% (``runs/release_6.rst``)
     - +0.129
     - 0
     - +0.057
     - ``-``
     - 0
     - ``-``
   * - Faults 1, runs for the three faults
     - 665d77f
     - bench runs: each fails on the RTL before ``c4b62db`` and passes after it (``runs/faults_1.rst``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
   * - Release 1.4 layouts, base with the computed outline
     - 8993def
     - layout; sign-off stopped in ``ir``, die 2,748,917 um2 over the limit (``runs/layouts_14.rst``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
   * - Release 1.4 layouts, ``csc`` on the held outline
     - de6115c
     - whole sign-off run: every check passes but ``record``
     - +0.172
     - 0
     - +0.052
     - 22
     - 0
     - 1,848,270
   * - Release 1.4 layouts, ``csc_narrow`` on the held outline
     - de6115c
     - whole sign-off run: every check passes but ``record``
     - +0.326
     - 0
     - +0.049
     - 1,009
     - 0
     - 1,850,660
   * - Release 1.4 layouts, ``csc_fast`` first
     - 8993def
     - whole sign-off run stopped: setup misses at 1 endpoint
     - -0.072
     - -0.072
     - ``-``
     - 239
     - ``-``
     - ``-``
   * - Release 1.4 layouts, ``csc_fast`` with the repair margin
     - 6df62b0
     - slack and electrical pass (``runs/layouts_14.rst``)
     - +0.125
     - 0
     - +0.035
     - 239
     - ``-``
     - ``-``
   * - Sign-off 11
     - 665d77f
     - ``make signoff`` from an empty build folder, stopped: PASS for ``csc`` and ``csc_narrow``, narrow own checks failed on lane cells in a channel (``runs/signoff_11.rst``)
     - +0.172 (``csc``)
     - 0
     - +0.052
     - 22
     - 0
     - 1,848,270
   * - Release 1.4 layouts, final ``csc``
     - 66a92ca
     - whole sign-off run: every check passes but ``record``; own checks and clock check pass (``runs/layouts_14.rst``)
     - +0.207
     - 0
     - +0.048
     - 37
     - 0
     - 1,850,399
   * - Release 1.4 layouts, final ``csc_narrow``
     - 6e3bcb7
     - partial sign-off runs pass; own checks, clock check and equivalence pass
     - +0.346
     - 0
     - +0.027
     - 751
     - 0
     - 1,849,159
   * - Release 1.4 layouts, final ``csc_fast``
     - 6df62b0
     - whole sign-off run: every check passes but ``record``; clock check fails (2.740 ns, 0.922 ns)
     - +0.125
     - 0
     - +0.035
     - 239
     - 0
     - 1,865,237
   * - Speed grade 3, ``csc_fast`` with each macro's clock feed timed over the whole tree
     - 800a811
     - whole sign-off run: every check passes but ``record``; clock check passes (2.341 ns, 0.563 ns); own checks pass (``runs/fast_3.rst``)
     - +0.440
     - 0
     - +0.038
     - 243
     - 0
     - 1,870,388
   * - Extra DRC 6, release 1.4's three layouts
     - 2e7c2fa
     - the kit's 862 extra rules on each final layout, no marker (``runs/drc_extra_6.rst``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
   * - Sign-off 12, ``csc``
     - 7a7d24f
     - ``make signoff`` from an empty folder: SIGNOFF PASS; own checks pass; hand-off read-back fails (47.0 ps at ``rx_tvalid``) (``runs/signoff_12.rst``)
     - +0.207
     - 0
     - +0.048
     - 37
     - 0
     - 1,850,400
   * - Sign-off 12, ``csc_narrow``
     - 7a7d24f
     - as ``csc``: SIGNOFF PASS; own checks pass; read-back passes
     - +0.346
     - 0
     - +0.027
     - 751
     - 0
     - 1,849,159
   * - Sign-off 12, ``csc_fast``
     - 7a7d24f
     - as ``csc``: SIGNOFF PASS; own checks and clock check pass; read-back fails (20.2 ps at ``scan_in[0]``)
     - +0.440
     - 0
     - +0.038
     - 243
     - 0
     - 1,870,388
   * - Release run 7, release 1.4
     - 2263171
     - ``signoff run --release`` on the three revisions of Sign-off 12 (``runs/release_7.rst``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
   * - Hand-off 5, port buffers beside their pins, ``csc``
     - 8910951
     - partial sign-off run (slack, electrical, parasitics, corners, clocks); read-back passes, largest 10.9 ps (``runs/handoff_5.rst``)
     - +0.232
     - 0
     - +0.038
     - 25
     - ``-``
     - ``-``
   * - Hand-off 5, ``csc_fast``
     - 8910951
     - partial sign-off run; read-back passes, largest 9.2 ps; clock check fails on skew (0.626 ns)
     - +0.316
     - 0
     - +0.044
     - 31
     - ``-``
     - ``-``
   * - Hand-off 5, ``csc_fast`` with a second macro clock buffer
     - 6f31166
     - partial sign-off run; clock check passes (2.037 ns, 0.499 ns); read-back passes, largest 7.8 ps (``runs/handoff_5.rst``)
     - +0.240
     - 0
     - +0.049
     - 224
     - ``-``
     - ``-``
   * - Sign-off 13, ``csc``
     - af47123
     - ``make signoff`` from an empty folder, passed whole: SIGNOFF PASS; own checks, clock check, hand-off and read-back pass (largest 3.8 ps) (``runs/signoff_13.rst``)
     - +0.203
     - 0
     - +0.049
     - 38
     - 0
     - 1,846,450
   * - Sign-off 13, ``csc_narrow``
     - af47123
     - as ``csc``
     - +0.085
     - 0
     - +0.019
     - 1,634
     - 0
     - 1,848,820
   * - Sign-off 13, ``csc_fast``
     - af47123
     - as ``csc``; clock check 2.128 ns, 0.511 ns
     - +0.396
     - 0
     - +0.033
     - 273
     - 0
     - 1,863,400
   * - Extra DRC 7, release 1.5's three layouts
     - af47123
     - the kit's 862 extra rules on each final layout, no marker (``runs/drc_extra_7.rst``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
   * - Release run 8, release 1.5
     - d45a577
     - ``signoff run --release`` on the three revisions of Sign-off 13 (``runs/release_8.rst``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
