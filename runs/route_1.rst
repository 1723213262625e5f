Route 1: first routed layout
============================

The first layout took the six-lane netlist through the clock tree, global and detailed routing, fill and GDS with the tree builder's own settings (clusters of 8, no bound on skew). It was built with ``make layout`` at four threads on revision c7271aa, with the routing stages that landed in a328e22 not yet committed, and judged by the whole sign-off run ``signoff run signoff/csc.toml --out build/route/so_full``.

Clock tree
----------

The builder spent skew on data paths. It padded branches with chains of single-fanout buffers, 41 levels deep in places, and put about 1 ns of delay in front of the search unit's gate. The tree report read::

   [INFO CTS-0010]  Clock net "clk" has 7523 sinks.
   [INFO CTS-0018]     Created 4041 clock buffers.
   [INFO CTS-0102]  Path depth 25 - 41
   [INFO CTS-0901]  Latency 2272.8 - 3185.8 ps, skew 913.0 ps, largest slew at a register 84.3 ps

The project's clock check on the routed design failed both targets::

   FAIL insertion delay: 2.778 ns (at most 2.7 ns)
   FAIL skew, latest minus earliest: 1.027 ns (at most 0.6 ns)

Sign-off
--------

The routing, antenna, grid, IR, LVS, equivalence, electrical and clock checks passed. The functional paths met setup at every corner. Each failure of the slack check lies on a path that only shift uses, or on a crossing that shift mode times with both clocks in phase::

   fail setup/func/slow_1p08V_125C: -3.6161 ns, scan_lockup_6/Q to u_ahb.ahb_hrdata[11]$_DFFE_PN0P_/SCD
   fail output_setup/func/slow_1p08V_125C: -3.2774 ns, u_ahb.ahb_hrdata[30]$_DFFE_PN0P_/Q to scan_out[6]
   fail hold/shift/slow_1p08V_125C: -2.118 ns, hresetn to u_ahb_up_sync.stage1$_DFF_PP0_/D; 49 of 16931 endpoints miss

The 49 shift hold misses are the fabric-to-core crossings (``u_ahb.xwdata`` to ``u_regs.cap_wdata`` and the like). Shift mode runs both clocks in phase, and the core tree then arrived 2.2 ns after the fabric tree. DRC found one marker, rule M1.e at (1874.51, 246.72). A Metal1 wire of a data input of ``u_chirp1`` ran 0.20 um below the macro's edge, where the macro's Metal1 reaches its boundary as one wide shape and the rule asks for 0.22 um. The router does not check that rule.

The static drop at the workload's power (15.6 mW) was 0.82 mV on VSS and 0.78 mV on VDD.

Fix
---

The next runs bound the skew and stop the builder from trading it for slack, put the root buffer at the centre of the flop mass, repair hold in shift mode as well as in functional mode, and keep Metal1 0.3 um clear of every macro (Route 2 and Route 3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1
   * - insertion delay, latest register (slow)
     - 2.778 ns
   * - skew, latest minus earliest (slow)
     - 1.027 ns
   * - worst functional setup (slow)
     - met, only the shift paths miss
   * - worst hold (shift, slow)
     - -2.118 ns
   * - global route, tracks over the adjusted capacity
     - 67, all with free tracks
   * - DRC markers
     - 1

Not checked
-----------

The bench, coverage, mutant and gate-level runs failed on the ``reset_core`` bench case, which the layout does not touch. The structure and crossings checks failed on entries that the sign-off configuration lacks.
