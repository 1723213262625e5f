Speed grade 3
=============

Release 1.4's first final layout of ``csc_fast`` (final DEF ``9e0cb51b6f94dbc7``, ``6df62b0``) passed every check of a whole sign-off run but ``record``, and failed two own checks: the clock check, at 2.740 ns insertion delay and 0.922 ns skew against 2.7 and 0.6 ns, and the scan check, whose traced chains differed from the chain list (Release 1.4 layouts). These runs found both causes. The layout and checks below ran in the working build folder at ``2e7c2fa``; ``make signoff`` from an empty folder builds the same layout again (Sign-off 12).

The clock: a macro buffer on a weak tree buffer
-----------------------------------------------

A static timer session on the run's slow parasitics, with the grade's constraints and propagated clocks, expanded the clock path of the latest register, ``u_trackmap.u_map3.rdata[23]``::

   clkbuf_0__00471_/X (sg13g2_buf_16)        4    0.294    0.138    0.215    1.189
   clkbuf_2_2_0__00471_/X (sg13g2_buf_1)      2    0.079    0.502    0.496    1.734
   macro_clock_buf_7/X (sg13g2_buf_16)        1    0.006    0.049    0.264    2.023  (to u_map3's A_CLK)
   clkbuf_3_4__f__00471_/X (sg13g2_buf_8)     4    0.126    0.131    0.311    9.889  (capture side)

(fanout, capacitance in pF, slew, delay and arrival in ns). The tree builder had left a 1x buffer at the second level of ``u_gate_map``'s subtree, and the grade's macro clock step (``flow/macro_clock.tcl``) hung ``u_map3``'s own 16x clock buffer on it, three buffers above the leaf of its earliest capture register. The 16x buffer's input is the larger part of the 79 fF that the 1x buffer then drives, at a 0.50 ns slew, which made every register behind it later, the capture rows of ``u_map3`` the latest of the block. The step judged each choice of feed point and size by the macro's own arrival and its capture registers' arrival before the buffer was placed, and never saw the rest of the subtree move.

Commit ``800a811`` times the tree again for each choice. A choice that makes the tree's latest register later by more than 0.01 ns is taken only when every choice does, and then the one that delays it least; among the others the one with the most room to the macro's two bounds is kept, with its capture registers timed with the buffer in place. A 4x buffer is among the sizes, since its input loads the feed point least. The step's log on the new layout:

.. code-block:: text

   macro clock: u_trackmap.u_map3.u_macro fed 1 buffers above the leaf of u_trackmap.u_map3.rdata\[31\]$_DFF_P_ through sg13g2_buf_8, late 2.162 ns (at most 2.150), early 1.956 ns (at least 1.820)
   macro clock: 8 macro buffers, 7 leaf buffers removed, latest register 2.270 ns against 2.270 before

Five macros took a 4x buffer. ``u_map1`` and ``u_map3`` miss their lead window by 0.006 and 0.011 ns, so each is clocked 0.019 to 0.024 ns ahead of its earliest capture register instead of 0.03 ns; the routed repair and sign-off's slack check cover the read paths, and sign-off's setup slack on the grade rose from +0.125 to +0.440 ns.

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion delay
     - Skew
     - Latest register
     - Earliest register
   * - ``9e0cb51b6f94dbc7`` (``6df62b0``)
     - 2.740 ns
     - 0.922 ns
     - ``u_trackmap.u_map3.rdata[23]``
     - ``u_sense.slot_valid``, 1.818 ns
   * - ``a4a55e21858c97f7`` (``800a811``)
     - 2.341 ns
     - 0.563 ns
     - ``u_trackmap.u_peak.offer_mask[6]``
     - ``u_sense.magnitude[14]``, 1.778 ns

Both rows are ``make check-clock`` in the grade's settings on the slow parasitics of that layout's whole sign-off run. The skew passes with 0.037 ns to spare.

The scan check: the own checks laid the grade out again
-------------------------------------------------------

The own checks of the grade called the layout's make rules to get the placed DEF, with the grade's folder but without its netlist, constraints and settings (``mk/fast_checks.mk``). The rules check a digest of those inputs, found it changed and ran floorplan and placement again with the base's settings, which rewrote the chain list and the placed DEF a minute after the final DEF; the stage digests of the folder show the rerun (``1_synth`` to ``3_5_place_dp`` dated 23:24:13, ``4_1_cts`` and later 23:16:25). The scan check then traced the final netlist against the new chain list. Commit ``a38bfc3`` gives the checks the layout's own netlist, constraints and settings, so the digests match and nothing runs again. On the new layout the scan check passes::

   PASS chain 0: 960 flops traced, 960 listed, clocks clk
   PASS chain 7: 960 flops traced, 960 listed, clocks clk then hclk
   PASS balance: chains of 960 to 960 flops
   PASS spare flops: 130 unused outside the chains, every input tied low
   SCAN PASS

The equivalence bad case
------------------------

The new layout's routed repair put a hold buffer between the NAND gate in front of ``u_sense.rx_tready`` and the flop, so the case that swaps that gate for a NOR found no NAND on the flop's data net and stopped (``swapped gate: net17630 is not driven by a NAND``). The proof of the plain netlist had ended EQUIVALENT. Commit ``2e7c2fa`` follows buffers back from the flop; the swapped gate then ended NOT-EQUIVALENT, as it must, and the base's and the narrow revision's netlists swap the same gate as before.

Results on the new layout
-------------------------

``signoff run signoff/csc_fast.toml -D layout=build/csc_fast`` on final DEF ``a4a55e21858c97f7``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 573 s
   PASS  ir           2 of 2 items passed, 997 s
   PASS  lvs          12 of 12 items passed, 1261 s
   PASS  drc          3 of 3 items passed, 1337 s
   FAIL  record       17 of 19 items passed, 0 s
         fail excepted_endpoints: 4387, recorded as 4615 (within 0.02)
         fail setup_slack_ns: 0.44037, recorded as 0.12897 (within 0.16)
   SIGNOFF FAIL csc_fast (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Setup +0.440 ns at 8.0 ns and hold +0.038 ns; 14.47 mW; static drop 0.090% (1.08 mV) on VDD and 0.075% on VSS; mutants 96.7% of all (survivor 16 alone) and 100% of control; lines and branches 100%; the rtl check rests 475 of 25,152 compare points on random cycles. The own checks all passed, each beside its bad case: standby 14.5%, gated flops 96.7%, utilization 50.50% at the floorplan, pins and east pin record, the four-state runs, and the equivalence of the final netlist with the patched copy (EQUIVALENT in 211 s). Global route ended 243 tracks over the adjusted capacity on 217 edges, none short, and the routed repair's report gave ``Round 1 kept: setup slack 0.292, total 0.000, hold slack 0.091, pins at or over limits 7``.
