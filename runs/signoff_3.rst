Sign-off 3: both revisions from a clean checkout
================================================

``make signoff`` ran as one command in a fresh clone of commit f8130e4 with an empty build folder. It synthesized the frozen RTL, built the base revision ``csc`` to GDS, cut the narrow revision ``csc_narrow`` from the base's placed database and built it to GDS, proved the narrow netlist equal to the RTL, ran one whole sign-off for each revision beside the own checks, ran the clock checks on each run's parasitics and wrote the hand-off of both. Both revisions gave **SIGNOFF PASS**, and every own check passed, in 60 minutes of wall time::

   git clone <repository> csc && cd csc && ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--record

The run renewed ``runs/signoff.csv`` for both revisions (``--record``), because the one row between ``u_map1`` and ``u_map2`` (commit 18e792d) moved the base's figures and the narrow revision had no row yet. Its record check is therefore not applicable in this run, and the release runs compare against these figures.

.. list-table:: Steps, from ``build/signoff/steps.txt``
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - synthesis
     - 13
     - pass
   * - layout ``csc``
     - 204
     - pass
   * - layout ``csc_narrow`` (the ECO)
     - 217
     - pass
   * - feed points of both revisions against their layouts
     - 2
     - pass
   * - equivalence of the ``csc_narrow`` netlist with the RTL
     - 517
     - pass
   * - sign-off ``csc``
     - 1,622
     - pass
   * - own checks ``csc`` (beside the sign-off runs)
     - 2,285
     - pass
   * - own checks ``csc_narrow`` (beside the sign-off runs)
     - 2,115
     - pass
   * - sign-off ``csc_narrow``
     - 1,487
     - pass
   * - clock checks of both revisions
     - 14
     - pass
   * - hand-off of both revisions
     - 47
     - pass

The two layouts are the same as those judged in the trials before the run: their final DEFs have the same checksums as the builds of the same commit's flow in a scratch folder.

Sign-off
--------

::

   signoff 1.6d: csc (block, ihp-sg13g2)
   PASS  slack        42 of 42 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  ir           2 of 2 items passed, 1083 s
   PASS  drc          3 of 3 items passed, 1440 s
   PASS  lvs          12 of 12 items passed, 1460 s
   PASS  rtl          7 of 7 items passed, 1604 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff 1.6d: csc_narrow (block, ihp-sg13g2)
   PASS  slack        42 of 42 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  frozen       4 of 4 items passed, 383 s
   PASS  mutants      2 of 2 items passed, 636 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 1304 s
   PASS  lvs          12 of 12 items passed, 1306 s
   PASS  rtl          7 of 7 items passed, 1468 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csc_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

Both IR-drop checks fed the grid at the crossings with the assumed TopMetal2 grid of the integration notes (90 ``VDD`` and 99 ``VSS`` points on the base, 84 and 92 on the narrow revision). The mutant check caught 29 of 30 and 20 of 20 in both runs, with mutant 27 proved equivalent this time. Mutant 15 (``en_ramp_q`` never reset) survives, as ``runs/bench_quality.rst`` records.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - ``csc``
     - ``csc_narrow``
   * - setup slack, func, slow corner
     - +0.104 ns
     - +0.191 ns
   * - setup slack, shift, slow corner
     - +4.607 ns
     - +3.178 ns
   * - hold slack, func and shift, fast corner
     - +0.057 ns
     - +0.035 ns
   * - clock latency and skew (sign-off's mean midway arrival, registers only)
     - 1.865 ns, 0.249 ns
     - 1.838 ns, 0.212 ns
   * - insertion delay and skew (clock check, slow corner with OCV, registers and macros)
     - 2.062 ns, 0.380 ns
     - 2.061 ns, 0.411 ns
   * - standby power, share of full load
     - 13.9%
     - 14.0%
   * - flops behind clock gates
     - 98.3%
     - 98.3%
   * - power on the workload
     - 12.83 mW
     - 13.19 mW
   * - static IR drop, worst rail
     - 1.006 mV (0.084%)
     - 1.054 mV (0.088%)
   * - die
     - 2,026.08 x 1,349.46 um (2,734,114 um2)
     - 1,907.98 x 1,349.46 um (2,574,743 um2)
   * - utilization at the floorplan, of the free area
     - 50.09%
     - 55.06%
   * - placed cells, cell area
     - 49,959, 919,609 um2
     - 50,544, 924,558 um2
   * - global-route overflow on the adjusted capacity
     - 269 tracks on 246 edges, all with free tracks
     - 1,085 tracks on 461 edges, all with free tracks
   * - routed wire, router violations, DRC markers
     - 3,218,468 um, 0, 0
     - 3,384,812 um, 0, 0

Own checks
----------

Base::

   SCAN PASS
   XPROP PASS: 3977 samples of the control outputs after reset
   PASS standby power: 13.9% of full load (at most 15%)
   PASS gated flops: 98.3% (at least 90%)
   PASS insertion delay, latest late arrival: 2.062 ns (at most 2.7 ns)
   PASS skew, latest late minus earliest early arrival: 0.380 ns (at most 0.6 ns)
   PASS utilization floorplan: 872070 um2 of standard cells over 1741076 um2 free, 50.09% (49.5% to 51.5%)
   PASS east pin record: 66 pins built, 66 committed

Narrow revision::

   equivalence: exit 0 after 515 s in /work/final/build/csc_narrow/equivalence
   PASS outline: die 1907.98 x 1349.46 um for 1907.98 x 1349.46 (base less a strip of 118.10 um), core corner kept
   PASS macros as base: every SRAM at the base's position and orientation
   PASS pins as base: north, south and west pins at the base's positions, east pins at its heights on the new edge
   PASS keep-outs: channel densities 21%, 20%, 22%, 56% (not capped) (at most 35%), no lane cell in the column channels, halos clear
   floorplan check: 0 rules failed
   SCAN PASS
   PASS standby power: 14.0% of full load (at most 15%)
   PASS gated flops: 98.3% (at least 90%)
   PASS insertion delay, latest late arrival: 2.061 ns (at most 2.7 ns)
   PASS skew, latest late minus earliest early arrival: 0.411 ns (at most 0.6 ns)
   PASS utilization floorplan: 872070 um2 of standard cells over 1583773 um2 free, 55.06% (54.5% to 55.5%)

Each bad case failed as it must, among them ``FAIL standby power: 27.2% of full load`` and ``27.0%``, ``FAIL skew`` of the slow leaf at 2.705 and 2.593 ns, ``FAIL inputs: no parasitics``, ``FAIL chain 3`` of the short chain list, ``FAIL gated flops: 25.0%``, ``FAIL east pin record`` with two pins swapped, and the narrow floorplan check's ``FAIL orientation`` and ``FAIL outline`` on a turned bank and on the base's own outline.

Worst paths
-----------

``make worst-paths`` ran on both layouts after the run, with each revision's sign-off parasitics, and agreed with sign-off's worst slack within 1.2 ps in every session.

.. list-table:: Functional setup, slow corner
   :header-rows: 1

   * - Revision
     - Start
     - End
     - Slack (ns)
     - Largest stage
   * - ``csc``
     - ``hresetn``
     - ``u_ahb_up_sync.stage1``
     - 0.104
     - input buffer, 0.125 ns
   * - ``csc``
     - ``u_trackmap.u_map1.rdata[43]``
     - ``u_map0`` ``A_ADDR[4]``, ``[8]``, ``[6]``, ``u_map1`` ``A_ADDR[8]``
     - 0.308 to 0.589
     - ``sg13g2_inv_1`` ``_34499_``, 1.107 ns
   * - ``csc_narrow``
     - ``u_regs.track_threshold[1]``
     - ``u_map0`` ``A_ADDR[4]``, ``u_map1`` ``A_ADDR[4]``, ``[3]``, ``[1]``
     - 0.191 to 0.383
     - repair buffer, 0.804 ns, and hold delay cells of 0.65 ns
   * - ``csc_narrow``
     - ``hresetn``
     - ``u_ahb_up_sync.stage1``
     - 0.219
     - input buffer, 0.130 ns

.. list-table:: Hold, fast corner (both modes alike)
   :header-rows: 1

   * - Revision
     - Start
     - End
     - Slack (ns)
   * - ``csc``
     - ``u_trackmap.slot_index_q[6]``
     - ``u_hit`` ``A_ADDR[6]``
     - 0.056
   * - ``csc``
     - ``u_trackmap.bus_slot[6]``, ``u_regs.cap_wdata[12]``, ``[15]``, ``u_map2.rdata[28]``
     - SRAM address and data pins
     - 0.057 to 0.061
   * - ``csc_narrow``
     - ``rx_tdata[23]``
     - ``u_sense.rx_data[23]``
     - 0.035
   * - ``csc_narrow``
     - ``u_regs.cap_wdata[10]``, ``u_map1.rdata[47]``, ``u_ramp.staged[27]``
     - SRAM data pins
     - 0.042 to 0.053

The shift-mode setup paths are recovery paths from ``rst_n`` (+4.61 ns on the base, +3.18 ns on the narrow revision). As on the layout of Sign-off 2, the worst base path is the ``hresetn`` crossing bound and the next ones read a bank and address the next, through a weak inverter. In the narrow revision the path from the track threshold register ``u_regs.track_threshold[1]`` to the bank addresses leads, through a repair buffer of 0.80 ns, and on three of its endpoints a hold delay cell on the address adds about 0.65 ns. The search unit's compare-and-select loop has +5.32 ns on the base and +5.08 ns on the narrow revision, and no SRAM read into a capture register is among the five. The narrow revision's worst hold path is an input port, ``rx_tdata[23]``, whose hold repair stopped at its margin.

The narrow revision's routed layout:

.. image:: csc_narrow_routed.png

Not run or not checked
----------------------

The kit's extra DRC rules were run on the layout before the row between the banks (``runs/drc_extra.rst``), not on this one. Density and fill were not checked. The SRAMs are black boxes to DRC and LVS. The rtl check rests 469 of 24,951 compare points on random cycles on the base, as sign-off reports.
