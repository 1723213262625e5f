Placement trials
================

The floorplan and placement scripts were taken through global placement, detailed placement and a trial global route on the 8-lane netlist of the trial synthesis, in six runs. Each run was built with

.. code-block:: sh

   make place

at four threads, and timed at the slow corner with placement parasitics, ideal clocks, 5% derates and the 0.261 ns setup uncertainty, scan flops and clock gates in. The global route is a trial in a separate session with the flow's layer adjustments, and its figures are not those of the routing stage.

Channel cells pushed out by the legalizer
-----------------------------------------

The first run kept the density-capped blockages over the channels until the end of placement, with a west strip of 200 um. Global placement left 3,853 cells in the channels, and the legalizer, which takes a partial blockage for a full one, moved all of them out::

   total displacement    1348074.3 u
   max displacement         1069.7 u

The sensing filter, which the 200 um strip could not hold, ended in two halves on either side of the column, and its adder paths missed by 11.6 ns::

   u_sense.u_fir.sum[0][21]$_DFFE_PP_/D    7.70   19.29  -11.59 (VIOLATED)

The blockages are now removed after the last global placement, and the west strip takes the filter's 27% share of the cell area (378 um).

Lanes in the channels and the chirp gap
---------------------------------------

With that, lane registers spilled into the east mouth of the channel between ``u_map2`` and ``u_map3`` (58 of them), and the trial route overflowed beside ``u_chirp1``, where every vertical wire between the lane field and the south-east passes the chirp tables. Full blockages at the mouths kept the lanes out but also pushed out the capture registers of the SRAM pins there, one of them 850 um from its loads. The mouths now take 10% density during global placement, and the chirp tables' shared channel was cut from 138 um to the least 60 um.

A last run repairs setup on placement wires before legalization.

Results
-------

The functional slack leaves out the paths that only shift data: from the lockup latches, and to and from the scan ports, which the functional constraints time against ``clk`` although two chains end or start in ``hclk``.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed, all (ns)
     - Placed, functional (ns)
     - Route, functional (ns)
     - Route overflow (tracks)
     - Lane cells in column channels
   * - blockages to the end, 200 um strip
     - -11.59
     -
     - not run
     - not run
     - none, channels empty
   * - blockages lifted, 27% strip
     - -3.46
     - +0.36
     - not run
     - not run
     - 58
   * - full mouths twice the channel height
     - -3.34
     - +0.42
     - +0.69
     - 938
     - 0
   * - and chirp channel 60 um
     - not taken
     - not taken
     - +0.77
     - 628
     - 0
   * - mouths at 25% density
     - not taken
     - not taken
     - +0.61
     - 297
     - 16
   * - mouths at 10% density
     - -3.36
     - -0.84
     - +0.36
     - 286
     - 0 west of the mouths
   * - and setup repair before legalization
     - -3.33
     - +0.88
     - +0.86
     - 360
     - 0 west of the mouths

The functional path at -0.84 ns before the repair was the register read multiplexer of ``u_regs`` (``cap_addr`` to ``xrdata``), whose long nets had been left on single-drive cells.

The last run holds 50.6% of the free area in cells after placement (67.0% of the placement rows, whose area leaves out the macros, halos and cut rows). The route's tightest spot, at 99% of the capacity that detailed routing can use, is at the west mouth of the channel between ``u_map0`` and ``u_map1``, where both macros face the channel::

   Total          1642617        455164           27.71%            10 /  4 / 360

Six lanes
---------

With ``LANES`` set to 6 the core is 2,005.44 x 1,326.78 um and the channels 123.36 um. The trial route then overflowed on about 2,700 to 3,000 tracks, almost all horizontal, at the west ends of the two channels that face two macros each (between ``u_map0`` and ``u_map1``, and between ``u_map2`` and ``u_map3``). Of the 400 nets most often named there, three quarters ran between the west half of the channel and the west strip: the track map's logic had gathered at those ends. The mouths no longer mattered, since no lane cell reached the channels at any mouth density. A lower channel cap spread that logic along the channels:

.. list-table::
   :header-rows: 1

   * - Channel cap
     - Mouth cap
     - Route overflow (tracks)
     - Tightest spot (share of the capacity that detailed routing can use)
     - Route, functional (ns)
   * - 50%
     - 10%
     - 2,973
     - 99%
     - +1.09
   * - 50%
     - 25%
     - 2,724
     - 95%
     - +0.99
   * - 70%
     - 25%
     - 3,185
     - 102%
     - +0.76
   * - 25%
     - 15%
     - 194
     - 102%
     - +1.07
   * - 35%
     - 35%
     - 683
     - 98%
     - +0.96
   * - 35%
     - 25%
     - 32
     - 99%
     - +0.71

The flow now uses 35% and 25%. Its placed design holds 50.8% of the free area in cells, 19% to 23% in the channels, and meets setup on every functional path with +0.77 ns placed and +0.71 ns at route. Its tightest spot, at 99%, lies west of the column beside ``u_map2``::

   Total          1506878        425224           28.22%             3 /  5 / 32

The 683 tracks at a 35% mouth cap against 32 at 25% are more apart than the mouth cap explains, so these figures carry noise of some hundreds of tracks from run to run.

Not done
--------

The remaining -3.36 ns is the path from an ``hclk`` flop at the end of a chain to its ``scan_out`` port, which the functional constraints time against ``clk``. The clock tree, detailed routing and the final figures are not run here. The early sign-off run on the placed DEF passed its lock, constraint, exception and SDC checks.
