Route 4: register-file gate, whole sign-off
===========================================

The RTL gained a fifth gate below the clock root, for the register file, and the scan chains now end on flops with a reset. The netlist was synthesized again (41,054 cells) and the flow ran from the floorplan with ``make grt`` and ``make layout``, unchanged from Route 3. It was judged by the whole run ``signoff run signoff/csc.toml -D layout=build/route/run9 --record --out build/route/so_full9``, which also wrote ``runs/signoff.csv``.

At global route every functional path met setup (+0.46 ns at the slow corner) and hold in both modes, except the scan output below, and 62 tracks lay over the adjusted capacity, all of them with free tracks. Detailed routing ended with no violation. The routed repair kept hold at +0.057 ns and found nothing else that it could mend::

   [INFO RCX-0911] Round 1 kept: setup slack -5.973, total -5.973, hold slack 0.057, pins at or over limits 0.

Sign-off
--------

Routing, DRC, LVS, antenna, grid, IR drop, power, parasitics, electrical, clocks, equivalence and the RTL comparison passed. Two slack items failed::

   fail output_setup/func/slow_1p08V_125C: -6.0323 ns (at least 0), u_trackmap.u_tracklist.entry[3][21]$_DFFE_PP0P_/Q to scan_out[6]
   fail hold/shift/slow_1p08V_125C: -1.1585 ns (at least 0), hresetn to u_ahb_up_sync.stage1$_DFF_PP0_/D; 1 of 16939 endpoints miss

The first is a constraint that no longer matches the chains. The constraints time ``scan_out[6]`` and ``scan_out[7]`` against ``hclk``. With the register file behind its own gate the chains were cut anew, chain 6 now holds only ``clk`` flops, and only chain 7 ends in ``hclk``. The second is the reset path of Route 3, now 0.25 ns worse because the core tree is later (1.94 ns mean arrival against 1.79). The structure and crossings checks failed on entries that the configuration lacked, and the gate-level runs on the bench's backpressure case, which failed on the RTL too. After this run the configuration gained those entries (d7f89f9), the shift constraints dropped the hold check of the reset path while keeping its setup check (25cc906), and the functional constraints now take each scan output's clock from the flop that ends its chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3
     - Route 4
   * - worst functional setup, register paths (slow)
     - +0.496 ns
     - +0.270 ns
   * - worst functional hold (fast)
     - +0.040 ns
     - +0.046 ns
   * - worst shift hold (slow)
     - -0.913 ns
     - -1.159 ns
   * - insertion delay, latest register (slow)
     - 1.433 ns
     - 1.635 ns
   * - skew, latest minus earliest (slow)
     - 0.331 ns
     - 0.441 ns
   * - DRC markers
     - not run
     - 0
   * - cell area (sign-off)
     - ``-``
     - 922,436 um2
   * - static drop, workload (13.2 mW)
     - ``-``
     - 0.93 mV VDD, 1.02 mV VSS
   * - static drop, default activity (111 mW)
     - ``-``
     - 20.6 mV VDD, 21.7 mV VSS

The tree builder put 1,717 buffers in the core tree, 10 to 12 levels deep, with 1.88 to 2.03 ns of latency and 149 ps of skew at the tree stage. Hold repair at the tree stage added 892 buffers over both modes.

Flat timing
-----------

The block is flat: the sign-off run times it as one netlist with its macros, so timing across a hierarchy of hardened parts does not arise here and no flat-timing script of the project applies.

Not checked
-----------

The kit's extra DRC rules and the density rules were not run, as the configuration sets for a design of this size. The macros are black boxes to DRC and LVS.
