Route 5: scan outputs on their chain's clock
============================================

The constraints now take each scan output's clock from the flop that ends its chain and leave the fabric reset's hold check out of shift mode, and the sign-off configuration lists the crossings, the lockup latch, the zero record bits and the unread AHB inputs. The flow ran from synthesis with ``make grt``, a look at global route, and ``make layout``, and the flow's own hold exception on the reset path was dropped since the shift constraints now carry it. It was judged by ``signoff run signoff/csc.toml -D layout=build/route/run10 --record --out build/route/so_full10``.

At global route all paths met in both modes (setup +0.71 ns at the slow corner, hold +0.06 ns at the fast one), and 105 tracks lay over the adjusted capacity, all with free tracks. Detailed routing ended with no violation, and the routed repair found nothing to mend::

   [INFO RCX-0911] Round 1 kept: setup slack 0.273, total 0.000, hold slack 0.051, pins at or over limits 1.

Sign-off
--------

Every timing item passed in both modes at all three corners::

   PASS  slack        42 of 42 items passed, 295 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4
     - Route 5
   * - worst setup, functional (slow)
     - -6.032 ns (scan output)
     - +0.228 ns
   * - worst hold, functional (fast)
     - +0.046 ns
     - +0.033 ns
   * - worst hold, shift (slow)
     - -1.159 ns
     - +0.171 ns
   * - insertion delay, latest register (slow)
     - 1.635 ns
     - 1.499 ns
   * - skew, latest minus earliest (slow)
     - 0.441 ns
     - 0.444 ns
   * - design area, cells and macros
     - 1,842,774 um2
     - 1,844,028 um2

The block is flat, so timing across a hierarchy of hardened parts does not arise and no flat-timing script applies.

The netlist was synthesized before three RTL fixes (c0ce8a3, ab1b917, 1a12df8) that landed while the flow ran. The rtl check therefore found 17 registers and five address inputs of ``u_recip`` that differ from the RTL, and the gate-level runs failed the backpressure case, which expects ab1b917's count of two strobe overruns in one cycle::

   fail registers: 17 of 7617 registers' next states differ from the RTL: en_regs_q, u_regs.overrun_count[0], ...
   fail synth/test=backpressure: ... read of 0050 gave 00c10002, expected 00c80002

Both stand in ``signoff/pending`` until a layout from a new synthesis. Every other check that finished passed: lock, design, size, structure, bench, coverage, mutants, placement, antenna, grid, crossings, equivalence, parasitics, electrical, corners, exceptions, constraints, clocks, sdc, routing, power, ir and drc. LVS passed as well. The run wrote its figures to ``runs/signoff.csv`` and ended with SIGNOFF FAIL on the rtl and gatesim checks alone (27 passed).
