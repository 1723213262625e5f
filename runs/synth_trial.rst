Trial synthesis
===============

The trial synthesis sizes the design before the floorplan and sets ``LANES``. It was run on the RTL of revision 49dffc9, flat, at the slow corner (1.08 V, 125 C), with the functional-mode constraints, register names kept, clock-gate inference on and the four unit gates of the RTL kept. Each lane count was built with

.. code-block:: sh

   make synth LANES=8 SYNTH_DIR=build/synth/snap_8

and the 8-lane netlist was then proved equal to the RTL with ``make equivalence-synth``. The programs and their settings are listed in ``tools/README.rst``.

Results
-------

Cells are standard cells, clock gates included and the eight macros left out. Scan flops are counted as the area that swapping every flop for ``sg13g2_sdfrbp_1`` adds, since the swap adds no instances. The slack is that of a timing of the netlist with ideal clocks, wire loads by fan-out and no repair.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Area (um2)
     - Area with scan flops (um2)
     - Flops
     - Behind clock gates
     - Clock gates
     - Worst slack (ns)
     - Total negative slack (ns)
   * - 6
     - 41,033
     - 716,093
     - 867,911
     - 7,607
     - 96.6%
     - 961
     - -1.40
     - -173.9
   * - 7
     - 44,117
     - 756,168
     - 913,324
     - 7,875
     - 96.7%
     - 984
     - -1.50
     - -157.7
   * - 8
     - 47,094
     - 797,190
     - 959,698
     - 8,143
     - 96.8%
     - 1,007
     - -1.61
     - -155.9
   * - 9
     - 50,222
     - 839,161
     - 1,007,389
     - 8,431
     - 96.9%
     - 1,030
     - -1.48
     - -168.0
   * - 10
     - 53,254
     - 880,484
     - 1,054,077
     - 8,699
     - 97.0%
     - 1,053
     - -1.39
     - -161.9

A lane costs 3,055 cells and 41,100 um2 (46,500 um2 with scan flops), and the rest of the design 22,700 cells. Every lane count lies above the planned 32,000 instances, so ``LANES`` = 6 comes nearest, at 41,033 cells (28% over). The plan's 32,000 would allow three lanes. The design stays within the sign-off cell limit (45,608 logic cells at 8 lanes, against at most 96,000).

The 8-lane design was also built with the units kept apart, which adds 710 cells because no logic crosses a unit border. It shows where the count exceeds the plan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Trial cells
   * - sensing filter
     - 7,000
     - 9,557
   * - track map
     - 3,000
     - 7,135
   * - candidate search with 8 lanes
     - 17,600
     - 24,136
   * - ramp sequencer
     - 2,500
     - 2,172
   * - bus and registers
     - 2,500
     - 4,594
   * - frame control
     - 400
     - 80
   * - top (gate enables, synchronizers)
     -
     - 130

Timing
------

Synthesis builds each path just fast enough for its estimate of the layout, and that estimate meets the clock at every lane count with under 0.05 ns to spare. The plain timing of the netlist misses by up to 1.61 ns, with at least 200 failing endpoints. The worst paths are in the lanes, from the offset register to the upper crossing bound (34 cells deep), and in the sensing filter's pre-sum (35 cells deep):

.. code-block:: text

   Endpoint u_search.g_lane[1].u_lane.cross_high[23]/D, slack -1.6120
   Startpoint u_search.g_lane[1].u_lane.offset[10]/CLK
             9.8064   arrival
             8.1944   required
   Endpoint u_sense.u_fir.presum_q[0][15]/D, slack -1.0789
   Startpoint u_sense.u_fir.line_fill[3]/CLK

These paths will need repair in layout, or a register stage in the RTL, to come within 5% of the period.

Clock gates of the register file
--------------------------------

A first build of the bus and register part, with the engine replaced by a stand-in, gated only 9.3% of its flops. Synthesis gates no register whose asynchronous clear it cannot time, and the core reset passes the test-mode mux from the reset port, which the constraints bound by a maximum delay alone. The bound from the core reset synchronizer into the AHB side also covered the whole core reset net. The bound now ends at the first stage of the synchronizer, and synthesis alone times the reset port as a clk input. Layout and sign-off keep the bound of the constraints.

.. list-table::
   :header-rows: 1

   * - Bus and register part
     - Cells
     - Behind clock gates
   * - before
     - 7,945
     - 9.3%
   * - after
     - 4,766
     - 89.0%

Checks
------

Equivalence of the 8-lane netlist with the RTL passed, with ``scan_en`` held at 0 and the macros compared at their pins. The early sign-off run on the same netlist passed its lock, constraint, exception and port-budget checks in both modes. A netlist with one gate swapped failed the equivalence check, as it must.

Not checked: timing after placement, hold (synthesis does not time it), the fast corner, and the scan chains, which are counted as area only.
