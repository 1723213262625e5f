Speed grade 1
=============

These runs decided how ``csc_fast``, the 125 MHz grade, is built. Each was judged with a sign-off timing run (``signoff run signoff/csc_fast.toml --only timing``) on its routed layout, since the whole flow from synthesis to GDS takes under two minutes at 4 threads. The RTL in every run is release 1.2's patched copy, unchanged. The trial and runs 1 and 2 ran on working versions of the scripts, and run 3 on the scripts as committed in ``488cd0f``.

Base layout at 8.0 ns
---------------------

The base's routed layout (final DEF ``be99dc1b232c07dc``) was timed with the project's worst-path session (``scripts/worst_paths.tcl``) on the slow-corner parasitics of Sign-off 9, once with ``constraints/csc_func.sdc`` as it stands and once with the core period set to 8.0 ns ahead of it. At 8.695 ns the session gives +0.1039 ns against sign-off's +0.1037 ns. At 8.0 ns it misses setup at 7 endpoints, by 0.366 ns at worst, with a total of -0.889 ns::

   1 func setup: slack -0.366 ns, launch to end 8.646 ns, stage 1.107 ns at _34499_ (sg13g2_inv_1)
     from u_trackmap.u_map1.rdata[43]$_DFF_P_/Q to u_trackmap.u_map0.u_macro/A_ADDR[4]
   5 func setup: slack -0.050 ns, launch to end 7.441 ns, stage 1.247 ns at _38452_ (sg13g2_nor4_1)
     from u_regs.cap_addr[4]$_DFFE_PP0P_/Q to u_regs.xrdata[6]$_DFFE_PP0P_/D

The worst path runs from a map read register through the peak pass's write decision into a map bank's address. Its read register (``sdfrbpq_1``) drives 0.15 pF with 1.02 ns from clock to output, an ``inv_1`` after it drives 0.12 pF in 1.11 ns, and two hold delay cells on the address add 0.95 ns. The plan (section Speed grade) gives the classes and causes. A first session of the static timer of its own, without sign-off's settings, had given 21 endpoints and -0.51 ns, and the plan's first version used those figures until the review found that they did not reproduce.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 28 36 12 12 12

   * - Run
     - Flow
     - Setup (ns)
     - Hold (ns)
     - Final DEF
   * - Trial
     - base flow unchanged, netlist synthesized at 8.0 ns, outline from its own cell area (2,031.36 x 1,353.24 um), no spares
     - -0.04 (layout program's parasitics, own timing session)
     - ``-``
     - ``-``
   * - 1
     - base outline, spares before global placement, each macro clock pin moved one buffer up its tree
     - +0.113
     - +0.046
     - ``-``
   * - 2
     - as 1, with the capture registers moved beside their macro pins after global placement, and each macro clock pin moved up until its estimated arrival reached that of its earliest capture register
     - +0.220
     - +0.037
     - ``-``
   * - 3
     - as 2, with each macro clocked through a buffer of its own beside its clock pin, fed from as high in the tree as needed to arrive 0.1 ns ahead of its earliest capture register on placement parasitics
     - +0.104
     - +0.053
     - ``0585a54c578fa01f``

The trial synthesized at 8.0 ns but took the outline from its own cell area, so its die was 5 um wider than the base's. From run 1 on, the floorplan reads the base's outline from the base's floorplan DEF, and the grade's floorplan log gives the base's die of 2,026.08 x 1,349.46 um at a utilization of 50.5%.

In runs 1 and 2 the macros' clock pins were not ahead of their capture registers on the routed layout. A clock pin moved up the tree hangs on a buffer that can lie 100 um or more away, so the routed wire made it later than the estimate, and the clock slew at the pin lengthened the read. Run 3 gives each macro a ``sg13g2_buf_8`` beside its clock pin, which keeps the slew and moves only the buffer's input up the tree. The margin of 0.1 ns covers the difference between placement and routed parasitics that runs 1 and 2 showed.

Run 3's macro clocks against their capture registers, late arrivals at the slow corner on the parasitics of its sign-off timing run:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 20 18

   * - Macro
     - Buffers above its leaf
     - Clock pin (ns)
     - Capture registers (ns)
     - Lead (ns)
   * - ``u_ramp.u_chirp0``
     - 2
     - 1.878
     - 1.922 to 2.069
     - 0.044
   * - ``u_ramp.u_chirp1``
     - 3
     - 1.620
     - 1.922 to 2.092
     - 0.301
   * - ``u_search.u_recip``
     - 2
     - 1.658
     - 1.947 to 1.951
     - 0.289
   * - ``u_trackmap.u_hit``
     - 2
     - 1.781
     - 1.915 to 2.094
     - 0.134
   * - ``u_trackmap.u_map0``
     - 3
     - 1.628
     - 1.882 to 2.082
     - 0.254
   * - ``u_trackmap.u_map1``
     - 3
     - 1.631
     - 1.896 to 2.088
     - 0.265
   * - ``u_trackmap.u_map2``
     - 3
     - 1.662
     - 1.890 to 2.090
     - 0.228
   * - ``u_trackmap.u_map3``
     - 2
     - 1.878
     - 1.903 to 2.090
     - 0.025

Run 3's sign-off timing at the slow corner: setup +0.104 ns, hold +0.053 ns at the fast corner, 39,035 timed endpoints, every timing check passing. The worst functional paths are the peak pass's write into the map banks (``u_peak.window[240]`` to ``u_map3`` address, +0.110 ns), which lose what the early macro clock gains for the reads, and the 512x64 reads (``u_map0`` to ``rdata[11]``, +0.244 ns). Global routing reported 932 tracks of overflow on 674 gcell edges, one edge of them short of tracks, and 141 after its incremental repair. Detailed routing ended with no violation (``DRT-0199``) and no antenna fault.

The spare placement gave the plan's grid in every run from 1 on: 11 x 7 points at 182.36 x 189.54 um, 50 points on rows, 15 moved to a row, 12 dropped, 65 clusters, 1,170 cells placed 17.7 um from their cluster's point on average and at most 36.4 um.

The base rebuilds as before with these flow changes in: its final DEF at commit ``488cd0f`` is ``be99dc1b232c07dc``, as at ``709f97c``, and its synthesized netlist is unchanged by the constraints that now take the core period from a variable.

Bench at the grade's own clock ratio
------------------------------------

The testbench scales ``hclk`` with ``clk``, so its runs at ``+period_ns=8.0`` keep ``hclk`` at 11.5 ns. A copy of release 1.2's bench outside the project, with only ``hclk_period_ns`` held at 12.5 ns, was run in the simulator at ``+period_ns=8.0`` with the kit's cell and macro models. Every run passed (``BENCH PASS``): ``registers``, ``bus_wait``, ``reset_core``, ``reset_ahb``, ``reset_both``, ``errors`` and ``workload`` with seeds 1 to 3, and ``standby``, ``backpressure``, ``peaks``, ``tracks``, ``bins``, ``parallel_lane``, ``seed_change`` and ``rounding_edge`` with seed 1. This run is not part of sign-off, coverage or mutants, which play the locked bench.

Not run here
------------

Only the timing groups of sign-off ran on these layouts. The whole sign-off, the own checks, the hand-off and the kit's extra DRC rules run on the layout that ``make signoff`` builds, and their records say so.
