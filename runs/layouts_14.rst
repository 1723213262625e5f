Release 1.4 layouts: the mended function on three outlines
==========================================================

The function that ships, ``rtl/`` after ``c4b62db`` with the patches of ``eco/doppler`` and ``eco/metal``, was synthesized and laid out for ``csc``, ``csc_narrow`` and ``csc_fast``. The ECO revisions of releases 1.1 and 1.2 start from routed databases of the old netlist, so none of them can take the change in metal, and the build now takes every revision from synthesis (``8993def``). Three runs decided something.

Outline over the limit
----------------------

The first base layout computed its outline from the cell area, as every layout since the RTL freeze had. The mended netlist has 878,640 um2 of cells counted as scan flops against 872,070 um2, so the outline grew::

   floorplan: 7680 flops counted as scan flops, cell area 878640 um2, macro area 920339 um2
   floorplan: die 2031.36 x 1353.24 um, core 2011.20 x 1330.56 um, free area 1755683 um2, utilization 50.0%

That die is 2,748,917 um2, over the 2,735,000 um2 of the specification's die area limit, which is the outline of the RTL freeze, and the narrow revision came to 2,588,206 um2 against 2,575,000. The sign-off run on it stopped in ``ir``, because the committed feed points lay on straps that had moved (``power.sources: ['TopMetal1', 2007.8, 200.0] lies on no wire of VDD``). Commit ``de6115c`` gives the flow the die of the RTL freeze (``CSC_DIE_SIZE``, 2,026.08 x 1,349.46 um). The floorplan utilization is then 50.5% on the base and 55.5% on the narrow revision, inside the floorplan checks' ranges, and the committed feed points of both outlines hold again.

Base and narrow revisions, first layouts
----------------------------------------

On the held outline both revisions passed every check of a whole sign-off run but ``record``, whose figures move with the netlist (``bench_standby_start_ns`` 5,614 against 5,277 recorded, ``excepted_endpoints`` 4,387 against 4,607). Sign-off 11 rebuilt the same final DEFs and gave SIGNOFF PASS on both.

.. list-table::
   :header-rows: 1

   * - Revision
     - Final DEF
     - Setup, slow
     - Hold, fast
     - Power (workload)
     - Checks
   * - ``csc``
     - ``443c81d760da39c0``
     - +0.172 ns
     - +0.052 ns
     - 12.935 mW
     - 29 passed, ``record`` failed
   * - ``csc_narrow``
     - ``300e4c809f008a82``
     - +0.326 ns
     - +0.049 ns
     - 12.995 mW
     - 30 passed, ``record`` failed

Lane cells in the column channels
---------------------------------

Sign-off 11's own checks of the narrow revision and CI's floorplan step on the base then failed the floorplan rule that the column channels hold no lane logic (4 lane cells in ``u_map2/u_map3`` on the narrow revision; 2 in ``u_hit/u_map0`` and 3 in ``u_map2/u_map3`` on the base). The cells stood a few microns to a hundred microns west of the east mouths. Three placements decided the fix:

.. list-table::
   :header-rows: 1

   * - Step
     - Narrow revision
     - Base
   * - none (Sign-off 11)
     - 4 lane cells in a channel
     - 5
   * - each cell moved to the mouth before detailed placement
     - 1 and 2 left, legalized back a few microns west
     - ``-``
   * - moved 10 um past the mouth before detailed placement (``0b853bd``)
     - ``-``
     - 2 left, a lane flop and its tie cell pushed in by legalization from the rows beside the channel
   * - moved 10 um past the mouth after detailed placement, legalized after each round (``6e3bcb7``)
     - 9 moved, then none; rule passes
     - 5 moved, then none; rule passes

The step runs after the flow's legalization and its improvement pass, which were the ones that pushed cells in, as a hook of its own (``flow/lane_channels.tcl``) on every revision. The speed grade's placement held no lane cell in a channel, and its final DEF is unchanged.

The base so placed then failed sign-off's electrical check at the slow corner, on limits that the repair of the routed design had met on its nominal extraction::

   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_trackmap.u_hit.u_macro/A_DOUT[35] 68.03 fF (at most 64), u_trackmap.u_hit.u_macro/A_DOUT[36] 65.41 fF (at most 64)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst remap15352/B 2.525 ns (at most 2.507), _35994_/Y 2.519 ns (at most 2.507)

The base's repair now keeps the same margin as the narrow revision's, 1.2% of the period and 12% of the wire capacitance near a limit (``66a92ca``); only the routing stage ran again, and its report gave ``Round 1 kept: setup slack 0.207, total 0.000, hold slack 0.075, pins at or over limits 1``.

Speed grade
-----------

The grade's first layout passed the flow's own extraction with +0.11 ns, but sign-off missed setup at one endpoint::

   FAIL  slack        41 of 42 items passed, 286 s
         fail setup/func/slow_1p08V_125C: -0.071605 ns (at least 0), u_trackmap.bus_region[2]$_DFFE_PP_/Q to u_trackmap.bus_rdata[14]$_DFFE_PP0P_/D; 1 of 17094 endpoints miss, by 0.07161 ns in all

The path is the track map's read multiplexer, whose small gates drive long wires (an ``a22oi_1`` into 110 fF at a 1.44 ns slew, a ``nand4_1`` into 79 fF at 1.50 ns). Sign-off's slow corner takes the wires at 1.12 times the nominal capacitance of the extraction rules, and the routed design's repair extracts them at nominal, so it saw the path 0.18 ns better. The repair's own report agreed once 12% was put on the capacitance::

   Routed: setup slack 0.112, total 0.000, hold slack -0.035, pins at or over limits 34.
   With 12 % on capacitance for fill: setup slack -0.064, total -0.064, hold slack -0.020, pins at or over limits 23.

The grade's repair now holds 1.2% of the period and 12% of the wire capacitance near a limit, as the narrow revision's does, and 0.1 ns of setup on top, because with the first alone its quick extraction still read the path 0.08 ns better than sign-off (``2e4d9c2``, ``6df62b0``). Only the routing stage ran again.

.. list-table::
   :header-rows: 1

   * - Repair of the routed design
     - Repair's own setup
     - Sign-off setup, slow
     - Sign-off hold, fast
   * - as the base's
     - +0.11 ns
     - -0.072 ns
     - ``-``
   * - 12% on wire capacitance
     - +0.072 ns
     - -0.008 ns
     - +0.035 ns
   * - and 0.1 ns of setup margin
     - +0.078 ns
     - +0.125 ns
     - +0.035 ns

The last is ``signoff run signoff/csc_fast.toml --only slack,electrical`` on final DEF ``9e0cb51b6f94dbc7``, which Sign-off 11 rebuilt and the lane cell step left as it was.

Extra DRC
---------

``make drc-extra DRC_DESIGN=csc_narrow`` ran the kit's extra rules on the first narrow layout (final DEF ``300e4c809f008a82``) and passed: ``ran 862 KLayout rules``, 0 markers (``PASS drc 3 of 3 items passed, 5667 s``), with the SRAMs as black boxes and density not checked. The runs on the first ``csc`` and ``csc_fast`` layouts were stopped when the lane cell step replaced those layouts, and the final layouts have not had the extra rules.

Final layouts
-------------

The final layouts are those of ``66a92ca`` (``csc``), ``6e3bcb7`` (``csc_narrow``) and ``6df62b0`` (``csc_fast``, which the later steps left as it was), all from the RTL of ``c4b62db``. They were built and checked in the working build folder, not by one ``make signoff`` from an empty folder, and no run recorded its figures in ``runs/signoff.csv``, so sign-off's ``record`` check fails on each.

.. list-table::
   :header-rows: 1

   * - Check
     - ``csc``
     - ``csc_narrow``
     - ``csc_fast``
   * - final DEF
     - ``8f92148d72d372c5``
     - ``addf4cb397e7192d``
     - ``9e0cb51b6f94dbc7``
   * - sign-off runs
     - whole run: 29 passed, ``record`` failed (``bench_standby_start_ns`` 5,614, recorded 5,277; ``excepted_endpoints`` 4,387, recorded 4,607)
     - ``--only slack,electrical``: pass; ``--only`` frozen, placement, macros, grid, routing, antenna, drc, lvs, goals, equiv, structure, crossings, ir, power: pass, but ``goals``, whose bench figures a run without the bench does not measure (the die area goals pass)
     - whole run: 29 passed, ``record`` failed (``excepted_endpoints`` 4,387, recorded 4,615)
   * - setup, slow; hold, fast
     - +0.207 ns; +0.048 ns
     - +0.346 ns; +0.027 ns
     - +0.125 ns; +0.035 ns
   * - insertion delay and skew (``make check-clock`` on the run's parasitics)
     - 2.088 ns, 0.408 ns
     - 2.199 ns, 0.480 ns
     - **2.740 ns, 0.922 ns, over the 2.7 and 0.6 ns targets**, latest at ``u_trackmap.u_map3.rdata[23]``
   * - own checks (scan, four-state runs, standby, gating, utilization, pins, floorplan)
     - pass: standby 13.3%, gated 98.3%, 8 chains of 960, 50.47% at the floorplan
     - pass: standby 13.6%, gated 98.3%, 8 chains of 960, 55.5%; equivalence with the base's synthesized netlist proved
     - standby 14.5%, gated 96.7%, 8 chains of 960 and 130 spare flops outside, 50.50%, equivalence proved and the swapped gate found; the scan check failed, every traced chain differing from the chain list, which, with the placed DEF, a later make step had rewritten a minute after the final DEF; the cause was not traced
   * - global-route overflow
     - 37 tracks on 27 edges, none short
     - 751 tracks on 353 edges, none short
     - 239 tracks on 198 edges, none short

The whole runs of ``csc`` and ``csc_fast`` caught the mutant that Sign-off 11 left alive, with the new run (``csc_fast``'s line)::

   31,all,caught,"csc_tb.test=ahb_reset_take,cases=cases,period_ns=8.0",".../metal/src/rtl/csc_regs.sv:132: u_regs.ahb_up_c stuck at 1 in '(state == IDLE) & req_c & ahb_up_c', ..."

and both gave mutants 96.7% of all and 100% of control, with survivor 16 alone, and lines and branches 100%. ``csc`` drew 13.07 mW with a static drop of 0.085% (1.02 mV), ``csc_narrow`` 13.03 mW and 0.080% (0.96 mV), ``csc_fast`` 14.46 mW and 0.113% (1.35 mV). The rtl check rested 476 of 25,152 compare points of ``csc`` and ``csc_fast`` on random cycles.

``csc_fast`` misses the clock targets. Its latest register is a capture register of ``u_map3``, whose macro the grade's flow clocks through a buffer of its own ahead of the capture rows; release 1.3's layout of the grade gave 2.212 and 0.530 ns on the same flow. The cause was not found in this session, and ``csc_fast`` stays open on it.
