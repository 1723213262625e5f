Sign-off 1: first whole pass
============================

The RTL of commit 1a12df8 (overrun count and search loader fixes on top of the register-file gate) was synthesized and taken through the unchanged flow in a build folder of its own::

   make synth layout SYNTH_DIR=build/layout_1a12df8 FLOW_BUILD=$PWD/build/layout_1a12df8
   signoff run signoff/csc.toml -D layout=build/layout_1a12df8 --record --out build/signoff/csc_1a12df8

Synthesis gave 41,171 cells (7,613 flops, 98.3% behind 962 clock gates). The floorplan counted 872,070 um2 of scan cells against 920,339 um2 of macros and made a die of 2,026.08 x 1,349.46 um with 1,741,076 um2 of free area, 50.1%. The flow went from synthesis to GDS in about five minutes at four threads. Detailed routing ended with no violation.

The run was made at commit 25cc906, whose constraints and configuration differ from those of the layout only in the sign-off entries of d7f89f9 and the shift-mode reset exception of 25cc906. A first run of the same layout at d7f89f9 had failed only on shift-mode setup of that reset path, because an 8 ns bound cannot hold the 12 ns input delay of shift mode::

   fail setup/shift/slow_1p08V_125C: -5.6101 ns (at least 0), hresetn to u_ahb_up_sync.stage1$_DFF_PP0_/D

The path keeps its setup check at the shift period and loses only its hold check. That run was stopped before its deck checks. The recorded run gave::

   PASS  slack        42 of 42 items passed, 194 s
   PASS  ir           2 of 2 items passed, 1157 s
   PASS  drc          3 of 3 items passed, 1534 s
   PASS  lvs          12 of 12 items passed, 1548 s
   PASS  rtl          7 of 7 items passed, 1718 s
   SIGNOFF PASS csc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The design is flat, so the levels check and a flat timing across a hierarchy do not apply: there is one netlist and one set of parasitics, and the slack above is the flat timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4
     - Sign-off 1
   * - worst setup, slow corner (ns)
     - -6.03 (scan output)
     - +0.090
   * - worst hold, any corner and mode (ns)
     - -1.16 (shift)
     - +0.046
   * - clock latency and skew at sign-off (ns)
     - 1.94 mean arrival
     - 2.00 and 0.30
   * - power on the workload, typical corner (mW)
     - 
     - 13.00
   * - static IR drop (mV)
     - 
     - 0.83
   * - coverage, lines and branches
     - blocked by the backpressure run
     - 100% and 100%
   * - mutants, all and control
     - blocked by the backpressure run
     - 29 of 30 and 20 of 20
   * - DRC markers
     - 0
     - 0

The project's own checks ran on the same layout with ``make own-checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all chains
     - 8 chains of 951 to 952 flops, 3 change from ``clk`` to ``hclk`` behind a lockup latch, every pattern out after exactly its chain length
   * - four-state run, RTL, synthesized and final netlists
     - 3,977 samples of the control outputs after reset, none unknown
   * - standby power
     - 13.9% of full load (limit 15%)
   * - flops behind clock gates
     - 98.3% (limit 90%)
   * - core insertion delay and skew, slow corner, latest rising arrivals
     - 1.517 ns and 0.457 ns (limits 2.7 and 0.6)
   * - utilization at the floorplan
     - 50.09%
   * - pins and east pin order
     - 66 east pins at a 3.36 um pitch, as recorded

The clock bad case failed to run on the routed database, where its delay cells shorted routed wires and stopped the extraction. It now runs on the tree stage's database and fails on skew (2.467 ns) as it should.

Not checked: the kit's extra DRC rules (off over 10,000 cells), metal density, and the IR drop with the top level's own feed points, since sign-off feeds each net over all of its TopMetal1 straps. The SRAM macros are black boxes in DRC and LVS.

A rebuild with the flow of commit baa7b74, whose repair no longer carries its own hold exception on the fabric reset path, and the same RTL was judged without ``--record`` (``build/signoff/csc_rebuild_baa7b74``)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its setup slack was +0.106 ns and its hold slack +0.050 ns, within 2% of the recorded figures.
