Route 6: global-route congestion at the track-map channel mouths
================================================================

The signed-off base revision gives its global-route overflow only as a count with free tracks. This run locates that overflow on the build of the current flow from the frozen netlist, explains it, and changes the placement so that the router has more room. The flow ran with ``make grt`` from a copy of that build and then ``make layout``, and the layout was judged by ``signoff run signoff/csc.toml -D layout=build/route/csc --only slack,electrical,routing,antenna --out build/route/so_check``.

Congestion map
--------------

.. image:: csc_congestion.png

The map is drawn by ``make congestion-picture`` on the global-route database of the current flow before this change (857 tracks over the adjusted capacity). The open tool routes that database again with the flow's layer adjustments, because guides read from a file carry no usage. Its own router ends without overflow on that capacity, so the colours give usage against the adjusted capacity and not the router's overflow count. The darkest areas are the west ends of the two channels between the track-map banks and the middle of the lane field.

Where the overflow lies
-----------------------

The router reports its overflow per gcell edge in ``congestion.rpt``. Grouped by place, the overflow at the end of the routing stage is this, before and after the fix below.

.. list-table::
   :header-rows: 1

   * - Place
     - Before (tracks)
     - After (tracks)
   * - west mouth of the ``u_map0``/``u_map1`` channel (x 364 to 600 um)
     - 675
     - 587
   * - west mouth of the ``u_map2``/``u_map3`` channel
     - 161
     - 156
   * - west strip beside those mouths
     - 16
     - 3
   * - lane field
     - 4
     - 1
   * - east edge, south of the lane field
     - 1
     - 1
   * - rest of the channels, chirp-table channel, port rows, clock root
     - 0
     - 0

The layer table of the full route, before the repairs, puts almost all of it on Metal3 and Metal1, the two horizontal layers with the largest adjustments::

   Metal1           24823          5304           21.37%             4 /  0 / 313
   Metal2          165390         76761           46.41%             0 /  4 / 42
   Metal3          279372        116099           41.56%             3 /  0 / 429
   Metal4          398700        116327           29.18%             0 /  2 /  7
   Metal5          633156        133776           21.13%             1 /  0 / 74
   Total          1501441        448267           29.86%             8 /  6 / 865

The worst gcell edges sit at x 396 to 453 um and y 518 to 626 um, each about six tracks over::

   comment: capacity:20 usage:28 congestion:8
   bbox = (396.0000, 532.8000) - (403.2000, 540.0000) on Layer -

The peak pass causes it. Of the 481 flops of ``u_trackmap.u_peak``, 334 are placed west of the macro column (x below 364 um), beside the sensing filter, while the read-data capture registers of the four banks (``u_mapN.rdata``) are spread along the 784 um of their channels. The 128 read-data bits of the two banks of each channel therefore run west along the channel to the peak window, and because the macros block Metal1 to Metal4 above and below, they can only leave through the channel on horizontal layers. The channels are capped at 35% cell density and their east mouths at 25% during global placement, while the west strip beside the column is not capped, so the west mouth is the nearest free room for the peak logic. The nets in the overflowing gcells are read data, the peak window, scan-enable buffers, clock leaves, and unnamed logic and repair buffers of the same area.

The overflow is not a shortage of tracks. The router first removes every edge that lacks real tracks and then accepts edges that are over the adjusted capacity only::

   [INFO GRT-9038] Overflow: 635 tracks on 526 gcell edges, 42 edges short of tracks.
   [INFO GRT-9038] Overflow: 869 tracks on 602 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 602 gcell edges exceed the adjusted capacity by 865 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (288.0, 633.6) (316.8, 662.4) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.

The "overflow of 110" in the same log is what the incremental update after the hold repair left on the edges that it touched, before it rerouted those nets with their neighbours. The repair inside the detailed-route stage reroutes globally again and left three edges short of tracks (GRT-9014), which the detailed router cleared in its first pass (seven violations, then none).

Fix
---

The placer judges routes from its own estimate, which put the hottest 1% of the die at 0.93 of capacity where the router later overflowed, so it never swelled a cell. The placement now sets ``-routability_target_rc_metric 0.8`` in ``GLOBAL_PLACEMENT_ARGS``, and cells are swelled wherever the estimate passes 0.8. The estimate then reads 1.13 instead of 0.93, and the swelling spreads the hot areas. Two other changes were tried at global route and dropped. Giving the placement step the router's layer adjustments (``PRE_GLOBAL_PLACE_TCL`` set to ``flow/fastroute.tcl``) left the estimate and the placement exactly as before. A target of 0.9 lowered the overflow only to 827 tracks.

The swelling does not move the peak logic into the channels (334 of its flops stay west of the column), so the west mouths keep most of the overflow. The cause lies in the channel blockages of the macro placement. A blockage of the same density at the west mouth of each column channel, or a region that holds ``u_trackmap.u_peak`` inside its channel, is expected to bring the peak logic to the read data. Neither was tried here, because the macro placement is kept as it was signed off.

Results
-------

Slacks at global route were timed in a separate session on the stage database with global-route parasitics, in both modes with the flow's mode set-up. The routed figures are those of the repair inside the detailed-route stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - overflow of the first routes, tracks (edges short of tracks)
     - 15,751 (7,710)
     - 16,121 (8,607)
   * - overflow at the end of global route, tracks on edges
     - 857 on 618
     - 748 on 600
   * - tightest area, share that detailed routing can fill
     - 94%
     - 97%
   * - global-route wire length
     - 4,257,567 um
     - 4,239,620 um
   * - lane-field gcells over 90% of adjusted capacity (open tool's map)
     - 6.4%
     - 6.3%
   * - setup, functional, slow corner, at global route
     - +0.03 ns
     - +0.23 ns
   * - hold, functional, fast corner, at global route
     - +0.08 ns
     - +0.03 ns
   * - setup, shift, slow corner, at global route
     - +3.64 ns
     - +2.23 ns
   * - hold, shift, fast corner, at global route
     - -0.01 ns
     - +0.03 ns
   * - routed, after repair (setup, hold)
     - +0.176 ns, +0.059 ns
     - +0.257 ns, +0.053 ns
   * - edges short of tracks in the routed repair (GRT-9014)
     - 3
     - 1
   * - detailed-route violations at the end
     - 0
     - 0

The floorplan check passed on the new placement (channel densities 18% to 23%, no lane cell in a column channel) and still failed on its rotated-macro case.

Sign-off
--------

The slack, electrical, routing and antenna groups passed on the new layout::

   PASS  antenna      1 of 1 items passed, 157 s
   PASS  electrical   19 of 19 items passed, 314 s
   PASS  slack        42 of 42 items passed, 317 s
   PASS  routing      6 of 6 items passed, 742 s

The base figures come from the whole sign-off run on the build of the current flow before this change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, functional, slow corner
     - +0.106 ns
     - +0.199 ns
   * - hold, functional, fast corner
     - +0.050 ns
     - +0.017 ns
   * - setup, shift, slow corner
     - +3.850 ns
     - +2.450 ns
   * - hold, shift, fast corner
     - +0.050 ns
     - +0.017 ns
   * - routed wire length
     - 3,263,230 um
     - 3,253,051 um
   * - router violations
     - 0
     - 0

The worst hold path now runs from ``u_trackmap.bus_slot[2]`` into the address pin ``A_ADDR[2]`` of ``u_trackmap.u_map2.u_macro``, at +0.017 ns in both modes.

Open points
-----------

Global route still ends 748 tracks over its adjusted capacity, all on edges with free tracks, so the target of no overflow is not met. The swelling gains no margin in the lane field, where the open tool's map puts 6.3% of the gcells over 90% of the adjusted capacity against 6.4% before, so the narrow revision cannot count on it. Hold is lower than before in both modes, by 0.05 ns at global route and by 0.033 ns at sign-off, where the path into the ``u_map2`` address keeps +0.017 ns. The stage's hold repair reaches its 0.1 ns margin in both runs, so the loss arises in the routed design. DRC, LVS, IR drop and the other sign-off groups were not run on this layout. The narrow revision's lane field was not placed or routed here. The router's own Metal1 resource (133,036 tracks) is already 23% of that of Metal3 at the same pitch and direction, because the rails and cell shapes are taken out, and the 80% adjustment then removes four fifths of what is left. That adjustment may therefore count the rails twice, but lowering it would only hide the overflow, and it was left as it is.
