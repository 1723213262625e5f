Narrow 4: the base's chains kept, limits mended on the routed design
====================================================================

The fourth narrow run keeps the base's chains, lockup latches and scan enable tree, keeps the pin order in every repair and aims capacitance repair 20% under the limits (``eco/config.mk``). It was built with ``make narrow-layout BUILD=build/eco`` from the copy of the current base in ``build/eco/csc``.

Global route
------------

The base's chain order crosses the narrowed outline, and the global router found more overflow than in Narrow 2, most of it now beside ``u_chirp0``::

   Total          1377721        471067           34.19%            10 / 28 / 2096
   [INFO GRT-9011] Tightest area (1872.0, 72.0) (1908.0, 100.8) um: 112% of what detailed routing can fill; 0.4% of the die is above 100%.

.. image:: csc_narrow_congestion.png

Timing was met at global route (worst slack +0.19 ns). Because the chain order is fixed by the frozen netlist and the overflow stayed on a few gcells beside the chirp tables, detailed routing was started. It ended without a violation.

Routed repair
-------------

Sign-off's extraction read ``u_map2``'s ``A_DOUT[50]`` at 69.31 fF against the 64 fF limit on the first routed layout of this run, where the routed repair had counted no pin over a limit. The narrow revision's repair of the routed design (``tools/route_eco_narrow.tcl``) therefore holds a share of the period and of the wire capacitance near a limit for what the later extraction adds, and the stage was run again from detailed routing::

   [INFO RCX-0910] Routed: setup slack 0.249, total 0.000, hold slack 0.078, pins at or over limits 65.
   [INFO RCX-0911] Round 1 kept: setup slack 0.148, total 0.000, hold slack 0.074, pins at or over limits 3.

The three pins left are over the repair's own margin, not over the limit.

Sign-off
--------

``signoff run signoff/csc_narrow.toml -D base=build/eco/csc -D layout=build/eco/runs/narrow_7 --only slack,electrical`` passed both checks (42 of 42 timing items and 19 of 19 electrical items). On the same layout ``--only placement,routing,antenna,frozen,equiv,grid,goals`` passed placement, routing (6 of 6), antenna, the grid (7 of 7), equivalence with the base's synthesized netlist (6 of 6, with ``scan_en`` and ``test_mode`` at 0) and the frozen netlist and pins (4 of 4, with the 66 ``dop_`` pins allowed to move). Of the goals the two on die area passed (2,574,743 um2), and the two bench figures ended as errors because that run left the bench out.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - setup, functional, slow: ``hresetn`` to ``u_ahb_up_sync.stage1``
     - +0.188 ns
   * - hold, functional, fast: ``u_map1.rdata[52]`` to ``u_map1`` ``A_DIN[51]``
     - +0.038 ns
   * - hold, shift, slow: ``slot_word_q[4]`` to ``u_hit`` ``A_DIN[4]``
     - +0.163 ns
   * - output, slow: ``syn_word[63]``
     - +2.771 ns
   * - largest SRAM output load, slow: ``u_map1`` ``A_DOUT[25]``
     - 53.41 fF of 64 fF

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (sign-off record)
     - Narrow 2
     - Narrow 4
   * - die area
     - 2,734,114 um2
     - 2,574,743 um2
     - 2,574,743 um2
   * - worst setup, functional (slow)
     - +0.106 ns
     - +0.238 ns
     - +0.188 ns
   * - worst hold (fast)
     - +0.050 ns
     - +0.046 ns
     - +0.038 ns
   * - global-route overflow, total
     - 865
     - 1,296
     - 2,096
   * - router violations
     - 0
     - 0
     - 0
   * - capacitance misses
     - 0
     - 3
     - 0
   * - design area, cells and macros
     - 1,844,028 um2
     - 1,845,260 um2
     - 1,847,630 um2

Equivalence and own checks
--------------------------

``make narrow-equivalence BUILD=build/eco`` proved the final netlist equal to the RTL with ``scan_en`` held at 0, as the base's placed netlist is proved::

   equivalence: exit 0 after 265 s in /work/wt/eco/build/eco/csc_narrow/equivalence

Its bad case, ``make narrow-equivalence-bad``, turns the gate in front of the ``rx_tready`` flop of the final netlist from NAND into NOR, and the checker reported the difference (exit 1 after 108 s).

``make narrow-own-checks BUILD=build/eco`` ran the base's own checks on the revision's folder with its targets, each beside its bad case, which failed as it must in every case.

.. list-table::
   :header-rows: 1

   * - Check
     - Narrow 4
     - Target
   * - utilization at the floorplan, base's cells over the narrow free area
     - 55.06%
     - 54.5% to 55.5%
   * - utilization placed
     - 55.8%
     - 54% to 61%
   * - scan shift through the eight chains
     - pass, 951 to 952 flops a chain
     - every chain
   * - unknown control outputs after reset (RTL, synthesized and final netlist)
     - none
     - none
   * - standby power of the standard cells
     - 13.5% of full load
     - at most 15%
   * - flops behind clock gates
     - 98.3%
     - at least 90%
   * - core insertion delay, slow
     - 1.439 ns
     - at most 2.7 ns
   * - core skew, slow
     - 0.545 ns
     - at most 0.6 ns
   * - pins against the base, east pin record
     - pass
     - every pin

The gate-level workload of the standby check measured 2,066 cycles for a search and 5 cycles from strobe to word on the final netlist.

Not run
-------

The whole sign-off has not been run on the narrow revision, so DRC, LVS, the grid and static drop, crossings, the benches on its netlist and the power check are open. The floorplan check of the narrow revision fails on one rule, the chirp channel's density::

   FAIL keep-outs: channel densities 22%, 21%, 23%, 57% (at most 35%); u_chirp0/u_chirp1 at 57%

The plan places the Doppler output stage in that channel, which the base's cap of 35% does not leave room for, so the rule and the plan disagree for this revision.
