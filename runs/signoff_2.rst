Sign-off 2: whole run from a clean checkout
===========================================

``make signoff`` ran as one command in a fresh clone of commit 2145441 (the frozen RTL of 1a12df8, the flow of baa7b74 and the locked limits with the die-area goal of the RTL freeze), with an empty build folder. It synthesized the netlist, built the layout to GDS, wrote the hand-off views, ran the whole sign-off in both modes and then every own check. It ended with **SIGNOFF PASS** and all own checks passing, in 56 min 55 s of wall time at a fixed 4 threads for the tools::

   git clone <repository> csc && cd csc && ln -s <empty folder> build
   make signoff

.. list-table:: Steps and their times
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - synthesis
     - 12
     - 41,171 cells
   * - floorplan, placement
     - 49
     - utilization 50.09% at the floorplan
   * - clock tree
     - 41
     -
   * - global and detailed routing, fill, GDS
     - 123
     - no router violation
   * - hand-off views, three corners
     - 155
     -
   * - sign-off, whole run
     - 1,830
     - SIGNOFF PASS, 30 passed
   * - own checks
     - 1,205
     - all pass

The layout is the same as the rebuild of Sign-off 1: its final DEF and netlist have the same checksums as that rebuild's, so the figures equal that run's.

Sign-off
--------

::

   PASS  slack        42 of 42 items passed, 236 s
   PASS  clocks       16 of 16 items passed, 394 s
   PASS  power        4 of 4 items passed, 754 s
   PASS  routing      6 of 6 items passed, 872 s
   PASS  ir           2 of 2 items passed, 1137 s
           note: static, with ideal supplies: VDD over its 45 pin shapes on TopMetal1; VSS over its 51 pin shapes on TopMetal1
   PASS  lvs          12 of 12 items passed, 1570 s
   PASS  drc          3 of 3 items passed, 1604 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 1822 s
           note: not a full proof: 572 of 24951 compare points rest on 20000 random cycles (u_search.g_lane[0].u_lane.cross_high[10], ...)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=2.7341e+06 ... power_mw=12.959 period_ns=8.695 setup_slack_ns=0.10565 hold_slack_ns=0.049906 ...
   SIGNOFF PASS csc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check caught 28 of 30 and 20 of 20. Its survivors are mutant 15 (``en_ramp_q`` never reset) and mutant 27 (the clear value of ``u_sense.u_fir.line_fill``), both recorded in ``runs/bench_quality.rst``.

Own checks
----------

::

   PASS balance: chains of 951 to 952 flops
   SCAN PASS
   XPROP PASS: 3977 samples of the control outputs after reset
   PASS standby power: 13.9% of full load (at most 15%)
   FAIL standby power: 27.4% of full load (at most 15%)
   PASS gated flops: 98.3% (at least 90%)
   PASS insertion delay: 1.517 ns (at most 2.7 ns)
   PASS skew, latest minus earliest: 0.457 ns (at most 0.6 ns)
   PASS utilization floorplan: 872070 um2 of standard cells over 1741076 um2 free, 50.09% (49.5% to 51.5%)
   PASS east pin order: 66 pins, pitch [3.36] um, order as recorded

The FAIL line is the bad case of the standby check, ten times the standby activity, which must fail.

The clock check of this run was the old one, which timed the tree without the extracted parasitics. ``runs/clock_figures.rst`` explains the difference from sign-off's figures, and the current check gives 2.234 ns and 0.425 ns on this layout with sign-off's parasitics, at the slow corner with the 5% derate, over every register and macro clock pin of ``clk``.

Worst paths
-----------

The paths were reported on this layout by ``make worst-paths`` with the parasitics of the sign-off run.
The worst paths were reported on the rebuilt base layout of Sign-off 1 (the layout behind the recorded +0.106 ns setup and +0.050 ns hold of that rebuild) with the parasitics that its sign-off run extracted::

   make worst-paths BUILD=build/timing PATHS_LAYOUT=$PWD/build/timing/csc/final.def PATHS_SIGNOFF=build/base_head_signoff

Each mode is timed in a session of its own with one corner loaded, as sign-off does: setup (recovery included) at the slow corner, hold (removal included) at the fast corner, with propagated clocks, on-chip variation with the constraints' 5% derates, and recovery, removal and clock-gating checks on. The worst slack of every session agreed with sign-off's figure within 1 ps::

   PASS func setup at slow_1p08V_125C: worst 0.1061 ns, sign-off 0.1056 ns, apart 0.0004 ns (at most 0.002)
   PASS shift setup at slow_1p08V_125C: worst 3.8497 ns, sign-off 3.8505 ns, apart 0.0008 ns (at most 0.002)
   PASS func hold at fast_1p32V_m40C: worst 0.0500 ns, sign-off 0.0499 ns, apart 0.0001 ns (at most 0.002)
   PASS shift hold at fast_1p32V_m40C: worst 0.0501 ns, sign-off 0.0499 ns, apart 0.0001 ns (at most 0.002)

A stage is a cell with the wire into it, and the first stage of a register or macro path is the launching cell from its clock pin. "Launch to end" counts from the launching clock pin, or from the port for an input.

Functional setup, slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Launch to end (ns)
     - Largest stage
   * - ``hresetn``
     - ``u_ahb_up_sync.stage1``
     - 0.106
     - 0.214
     - input buffer, 0.114 ns
   * - ``u_trackmap.u_map1.u_macro/A_DOUT[22]``
     - ``u_trackmap.u_map1.rdata[22]``
     - 0.755
     - 7.210
     - 512x64 macro read, 6.809 ns
   * - ``u_trackmap.u_map2.rdata[58]``
     - ``u_trackmap.u_map0.u_macro/A_ADDR[0]``
     - 0.778
     - 8.214
     - launching flop on 151 fF, 1.006 ns
   * - ``u_trackmap.u_map0.u_macro/A_DOUT[11]``
     - ``u_trackmap.u_map0.rdata[11]``
     - 0.848
     - 7.107
     - 512x64 macro read, 6.814 ns
   * - ``u_trackmap.u_map2.rdata[58]``
     - ``u_trackmap.u_map2.u_macro/A_DIN[2]``
     - 0.852
     - 8.438
     - launching flop on 151 fF, 1.006 ns

Shift setup, slow corner
~~~~~~~~~~~~~~~~~~~~~~~~

The five worst are recovery checks from ``rst_n``, which shift mode bounds by 8 ns and leads straight to the flops past the bypassed synchronizer.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Launch to end (ns)
     - Largest stage
   * - ``rst_n``
     - ``u_trackmap.u_peak.offer_mask[12]/RESET_B``
     - 3.850
     - 3.827
     - reset buffer ``rebuffer12277``, 0.345 ns
   * - ``rst_n``
     - ``u_trackmap.u_peak.offer_mask[10]/RESET_B``
     - 3.850
     - 3.827
     - the same
   * - ``rst_n``
     - ``u_trackmap.u_peak.offer_mask[11]/RESET_B``
     - 3.851
     - 3.826
     - the same
   * - ``rst_n``
     - ``u_trackmap.u_peak.offer_mask[8]/RESET_B``
     - 3.856
     - 3.826
     - the same
   * - ``rst_n``
     - ``u_trackmap.u_peak.offer_mask[28]/RESET_B``
     - 4.085
     - 3.644
     - reset buffer ``rebuffer12431``, 0.288 ns

Hold, fast corner
~~~~~~~~~~~~~~~~~

Both modes give the same five paths. The slacks below are functional, and shift mode differs by at most 1 ps.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Launch to end (ns)
     - Largest stage
   * - ``u_regs.cap_wdata[12]``
     - ``u_search.u_recip.u_macro/A_DIN[12]``
     - 0.050
     - 0.382
     - ``rebuffer7993`` (inv_1 on 116 fF), 0.162 ns
   * - ``u_regs.cap_addr[4]``
     - ``u_search.u_recip.u_macro/A_ADDR[2]``
     - 0.053
     - 0.474
     - launching flop, 0.156 ns
   * - ``u_regs.cap_addr[6]``
     - ``u_search.u_recip.u_macro/A_ADDR[4]``
     - 0.055
     - 0.473
     - launching flop, 0.130 ns
   * - ``u_ramp.staged[22]``
     - ``u_ramp.u_chirp1.u_macro/A_DIN[22]``
     - 0.057
     - 0.493
     - launching flop, 0.145 ns
   * - ``u_ramp.staged[22]``
     - ``u_ramp.u_chirp0.u_macro/A_DIN[22]``
     - 0.058
     - 0.493
     - launching flop, 0.145 ns

What limits them
~~~~~~~~~~~~~~~~

The worst setup path is a port path. ``hresetn`` reaches the first stage of the core's view of the fabric reset through two buffers (0.21 ns), but the crossing's 8 ns bound also carries the 6.3 ns north input budget, counted from the mean arrival of the fabric clock (1.05 ns), and the flop's 0.33 ns setup. The constraint arithmetic leaves 0.32 ns for the inside, of which the buffer ``rebuffer13263`` that timing repair put on the net takes 0.10 ns. The next register path is 0.65 ns behind it.

The register paths after it belong to the track map. Two are SRAM reads into the capture registers, where the 512x64 macro's clock-to-output (6.81 ns at the slow corner) takes most of the period. The map macros are also the latest sinks of the core tree (2.10 to 2.14 ns late arrival). The other two start at ``u_map2.rdata[58]``, whose single-drive flop drives 151 fF (0.95 ns slew), pass a 0.87 ns ``sg13g2_inv_1`` stage on 76 fF and a chain of eight AOI stages, and end at a macro address or data pin behind 0.87 ns of hold buffers (``hold15670``, ``hold15671``, ``hold16502``).

Every hold path ends at an SRAM input. The macros need 0.24 ns of hold at the fast corner, and ``u_recip`` is clocked 0.08 ns after the register file flops that launch into it. Hold repair left these paths at +0.05 ns, short of its 0.1 ns margin.

The search unit's one-cycle compare-and-select loop is not among them. ``make worst-paths`` also reports the worst path into its registers (``PATHS_WATCH``)::

   watched func setup: slack 4.685 ns, launch to end 3.329 ns, stage 0.939 ns at _37257_ (sg13g2_nand4_1)
     from u_search.lead_score[0]$_DFFE_PP_/Q to u_search.found$_DFF_PP0_/D
   watched func hold: slack 0.170 ns, launch to end 0.160 ns, stage 0.159 ns at u_search.select_count[3]$_DFF_PP0_ (sg13g2_sdfrbpq_1)

The nearest search paths are the lane scores (``u_search.g_lane[3].u_lane.score[1]`` at +0.882 ns), just after the fifth. That figure comes from a query by endpoint in a session set up as above, which ``make worst-paths`` does not run. Two SRAM read paths are among the five functional setup paths, and the worst path of all is a port path.

Next steps for margin
~~~~~~~~~~~~~~~~~~~~~

* Count the ``hresetn`` bound from the port rather than from the fabric clock's reference pin, or give the inside share its own budget. Taking ``rebuffer13263`` out of the path would add up to 0.10 ns on its own.
* Upsize the ``u_map2.rdata[58]`` flop (or buffer its 151 fF net) and ``_35156_``, which together take 1.9 ns of the address path.
* Clock the map macros earlier or their capture registers later, since the macro read sets the margin of the capture path and the macros end the tree.
* Move the hold padding at the SRAM address pins onto the short branches of the launching registers, so that it stops costing the long address paths 0.87 ns.

``make worst-paths-bad`` gives the functional session a sign-off figure of 9.999 ns and passes only when the session fails on the difference. It did::

   FAIL func setup at slow_1p08V_125C: worst 0.1061 ns, sign-off 9.9990 ns, apart 9.8929 ns (at most 0.002)

Not checked: the typical corner, and hold at the slow corner, which sign-off also times. The report files (``MODE.setup.rpt``, ``MODE.hold.rpt`` and the ``.tsv`` tables) are written under ``PATHS_BUILD`` and are not committed.

