Standby power
=============

The standby check compares the standard-cell power of the bench's standby run with that of its workload run, both simulated on a layout netlist and reported at the typical corner without the macros. On the routed layout of the older tree it failed::

   full load: 10.416 mW in standard cells, 0.984 mW in macros left out, parasitics extracted from the routed wires
   standby: 4.165 mW in standard cells, 0.105 mW in macros left out, parasitics extracted from the routed wires
   FAIL standby power: 40.0% of full load (at most 15%)

What toggled in standby
-----------------------

The standby run of that layout was reported instance by instance and grouped by the clock that each instance sits on. Almost all of the power was clock: the ungated core tree, the clock pins of the gates that synthesis had inferred on the ungated clock, and the ungated flops.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Group, routed layout of the older tree
     - Cells
     - Power (mW)
   * - core clock tree above the unit gates
     - 409
     - 2.358
   * - inferred gates on the ungated clock, register file
     - 265
     - 0.459
   * - inferred gates on the ungated clock, ramp sequencer
     - 49
     - 0.085
   * - ungated flops of the registers (counters, response, status)
     - 126
     - 0.312
   * - ungated flops of the sensing filter (sample pin register)
     - 35
     - 0.140
   * - ungated flops of the ramp sequencer and frame control
     - 31
     - 0.076
   * - ``hclk`` tree and AHB flops
     - 88
     - 0.302
   * - track map tree and flops, during the clear pass after reset
     - 910
     - 0.213

The unit gates were closed in standby. The bus reads ``ID`` and ``STATUS`` every 200 cycles, which reaches no macro, so frame control raised none of the four enables once the clear pass had ended. The register file was the cause. Its tables and configuration registers (1,384 flops behind 265 inferred gates) hang on the ungated clock, so every one of those gates was clocked in every cycle. The tree balanced those gates against the deep branches behind the unit gates, which gave the ungated tree its 409 buffers.

Two more faults lay in the measurement. The standby figure counted from time zero and so held the reset, with every gate open, and the clear pass of the track map. The full-load figure averaged the workload over its whole run, of which the first 53 us of 461 us are reset, clear pass and programming.

Fix
---

* The register file got a gate of its own, ``u_gate_regs``, beside the unit gates below the root, with its enable flop beside it. The enable is raised in the cycle that takes a bus request, in EXEC and BUS, and in the cycle of each counted event. The counters count a registered copy of their event, one cycle late, and the payload capture, the sequence state and the interrupt status stay on the ungated clock.
* ``syn_word`` and the Doppler FIFO storage, which load only on a chirp issue, moved to the ramp sequencer's unit clock. The ``rx_tdata`` pin register moved to the sensing filter's unit clock, which is open at the end of the ``window_start`` cycle.
* The enable of the register gate was first high for the whole access, about nine cycles with the acknowledge. It now covers only the edges that end EXEC and BUS.
* Full load is counted from the workload's first chirp strobe and standby from the end of the clear pass, each to the end of its run. The bench prints both times, and the check takes the activity of the window as the difference of the whole run and a run cut short at its start. Sign-off's power uses the same start.

Synthesis puts 7,486 of 7,611 flops (98.4%) behind gates, against 96.6% before. The tree stage's root now drives five gates.

Results
-------

All figures are from the clock tree stage of the layout flow, with parasitics estimated from placement, at the typical corner, in ``build/standby``. The first column is the older tree's tree-stage database, with its netlist written out and its root buffers renamed for the simulator. The whole-run columns use the old definition.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Older tree, whole run
     - Older tree, window
     - 3a06e42, window
     - c0ce8a3, window
   * - full load
     - 11.52 mW
     - 12.31 mW
     - 10.31 mW
     - 9.91 mW
   * - standby
     - 4.03 mW
     - 3.70 mW
     - 1.52 mW
     - 1.25 mW
   * - ratio (at most 15%)
     - 35.0%
     - 30.0%
     - 14.7%
     - 12.6%

3a06e42 with the old definition gave 9.62 and 1.90 mW, 19.7%. The last run of the check::

   activity window: 79237 ns of 388952 signals
   full load: 9.910 mW in standard cells, 1.090 mW in macros left out, parasitics estimated from placement
   standby: 1.248 mW in standard cells, 0.002 mW in macros left out, parasitics estimated from placement
   PASS standby power: 12.6% of full load (at most 15%)

Of the 1.25 mW that remain, the ungated core tree takes 0.63 mW in 44 buffers, of which 0.27 mW are in the 16x buffers at the root and the head of the trunk. The ``hclk`` tree and the AHB flops take 0.27 mW. The ungated flops of the registers, ramp sequencer, frame control and sample handshake, with the enable flops and synchronizers, take 0.17 mW. The register gate's own branch takes 0.04 mW for the two reads in every 200 cycles.

Not checked
-----------

The change was not taken through routing here, so the routed ratio is still to be measured. Over the whole run the older tree's full load was 11.5 mW at the tree stage and 10.4 mW routed, so the two stages differ by about a tenth. The margin of 2.4 points rests mostly on the ungated tree, which the tree builder sizes. With f25b5dc, which also counts coincident strobe overruns, all twelve bench runs and the unit benches pass. The routed layout of the older tree was taken apart by kind only, and the tree-stage figures rest on estimated wires.
