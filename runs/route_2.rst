Route 2: bounded tree and shift-mode hold
=========================================

Route 1 missed the insertion delay and skew targets because the tree builder padded branches to help data paths, and it left 49 shift-mode hold misses on the fabric-to-core crossings. Three runs to global route and one to GDS followed, each with ``make grt`` first and ``make layout`` once global route was judged. The routed run is revision a328e22 without its Metal1 guard around the macros, which was added after its global route.

Tree
----

A root buffer (``clk_root_buf``) is now placed at the centre of the flop mass (1,046, 651 um). It drives the four unit gates, placed beside it with their enable flops, and one trunk buffer (``clk_trunk_buf``) for every ungated sink. Both are kept from later repairs. The builder then bounds skew at 0.4 ns and leaves data paths out of its balancing. Experiments at the tree stage, with the same placement:

.. list-table::
   :header-rows: 1

   * - Settings
     - Buffers
     - Levels
     - Latency (ps)
     - Skew (ps)
   * - builder's own
     - 4,041
     - 25 to 41
     - 2,273 to 3,186
     - 913
   * - root at the centre
     - 3,929
     - 26 to 38
     - 2,081 to 2,969
     - 889
   * - and skew bounded at 0.4 ns
     - 1,729
     - 8 to 11
     - 1,479 to 1,905
     - 426
   * - and data paths left out of the balancing
     - 1,719
     - 9 to 11
     - 1,797 to 1,920
     - 123

The last settings were kept. The macros' clock pins arrive at 1.90 to 1.95 ns, within the spread of their capture registers.

Shift-mode hold
---------------

The first attempt delayed the fabric tree at its root with four delay cells, so that its mean insertion delay (1.98 ns) matched the core tree's (1.96 ns). At global route that broke the 8 ns bound from ``hresetn`` to the core synchronizer, which counts the 6.3 ns outside delay and the fabric tree's latency::

   u_ahb_up_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    7.64    8.68   -1.04 (VIOLATED)

The delay cells were taken out. The tree stage now times a shift mode beside the functional one, at both corners, and repairs hold in both. That padded the crossings instead. The path from ``hresetn`` to the synchronizer is left out of the padding, because it would break the same bound.

Results
-------

The slack check of the routed run (``signoff run ... --only slack,electrical,clocks``) then failed only on paths that shift alone uses, and on one functional hold of 0.5 ps::

   fail setup/func/slow_1p08V_125C: -2.0621 ns, scan_lockup_6/Q to u_ahb.ahb_hrdata[11]$_DFFE_PN0P_/SCD
   fail output_setup/func/slow_1p08V_125C: -2.5238 ns, u_ahb.ahb_hrdata[30]$_DFFE_PN0P_/Q to scan_out[6]
   fail hold/func/fast_1p32V_m40C: -0.000541 ns, u_regs.cap_wdata[10]$_DFFE_PP0P_/Q to u_search.u_recip.u_macro/A_DIN[10]
   fail hold/shift/slow_1p08V_125C: -0.39538 ns, hresetn to u_ahb_up_sync.stage1$_DFF_PP0_/D; 1 of 16931 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1
     - Route 2
   * - insertion delay, latest register (slow)
     - 2.778 ns
     - 1.432 ns
   * - skew, latest minus earliest (slow)
     - 1.027 ns
     - 0.354 ns
   * - mean core clock arrival, sign-off (slow)
     - 3.100 ns
     - 1.721 ns
   * - shift hold misses
     - 49
     - 1
   * - worst shift hold (slow)
     - -2.118 ns
     - -0.395 ns
   * - global route, tracks over the adjusted capacity
     - 67
     - 59

The scan-only failures belong to the constraints, which time them against the wrong clock in functional mode. DRC was not run on this layout.
