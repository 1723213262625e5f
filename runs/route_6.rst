Route 6: global-route congestion at the track-map channel mouths
================================================================

The signed-off base revision gives its global-route overflow only as a count with free tracks. This run locates that overflow on the build of the current flow from the frozen netlist, explains it, and tries two placement changes that give the router more room. Neither is kept: the capped west mouths missed setup at sign-off, and the swelling of cells in hot areas cost hold margin and tightened the worst area without adding margin in the lane field. The flow stays as signed off, and the remaining overflow is shown below not to be a shortage of tracks. The flow ran with ``make grt`` from a copy of that build and then ``make layout``, and each layout was judged by ``signoff run signoff/csc.toml -D layout=build/route/csc --only slack,electrical,routing,antenna``.

Congestion map
--------------

.. image:: csc_congestion.png

The map is drawn by ``make congestion-picture`` on the global-route database of the current flow before this change (857 tracks over the adjusted capacity). The open tool routes that database again with the flow's layer adjustments, because guides read from a file carry no usage. Its own router ends without overflow on that capacity, so the colours give usage against the adjusted capacity and not the router's overflow count. The darkest areas are the west ends of the two channels between the track-map banks and the middle of the lane field.

Where the overflow lies
-----------------------

The router reports its overflow per gcell edge in ``congestion.rpt``. Grouped by place, the overflow at the end of the routing stage is this, before and after each of the two changes below.

.. list-table::
   :header-rows: 1

   * - Place
     - Before (tracks)
     - Swelling (tracks)
     - West mouths capped (tracks)
   * - west mouth of the ``u_map0``/``u_map1`` channel (x 364 to 600 um)
     - 675
     - 587
     - 39
   * - west mouth of the ``u_map2``/``u_map3`` channel
     - 161
     - 156
     - 57
   * - west strip beside those mouths
     - 16
     - 3
     - 0
   * - lane field
     - 4
     - 1
     - 0
   * - east edge, south of the lane field
     - 1
     - 1
     - 1
   * - rest of the channels, chirp-table channel, port rows, clock root
     - 0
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

The peak pass causes it. Of the 481 flops of ``u_trackmap.u_peak``, 338 are placed west of the macro column (x below 364 um), beside the sensing filter, while the read-data capture registers of the four banks (``u_mapN.rdata``) are spread along the 784 um of their channels. The 128 read-data bits of the two banks of each channel therefore run west along the channel to the peak window, and because the macros block Metal1 to Metal4 above and below, they can only leave through the channel on horizontal layers. The channels are capped at 35% cell density and their east mouths at 25% during global placement, while the west strip beside the column is not capped, so the west mouth is the nearest free room for the peak logic. The nets in the overflowing gcells are read data, the peak window, scan-enable buffers, clock leaves, and unnamed logic and repair buffers of the same area.

The overflow is not a shortage of tracks. The router first removes every edge that lacks real tracks and then accepts edges that are over the adjusted capacity only::

   [INFO GRT-9038] Overflow: 635 tracks on 526 gcell edges, 42 edges short of tracks.
   [INFO GRT-9038] Overflow: 869 tracks on 602 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 602 gcell edges exceed the adjusted capacity by 865 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (288.0, 633.6) (316.8, 662.4) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.

The "overflow of 110" in the same log is what the incremental update after the hold repair left on the edges that it touched, before it rerouted those nets with their neighbours. The repair inside the detailed-route stage reroutes globally again and left three edges short of tracks (GRT-9014), which the detailed router cleared in its first pass (seven violations, then none).

Fix
---

Two changes were made to the placement, and both were taken back.

The placer judges routes from its own estimate, which put the hottest 1% of the die at 0.93 of capacity where the router later overflowed, so it never swelled a cell. The placement now sets ``-routability_target_rc_metric 0.8`` in ``GLOBAL_PLACEMENT_ARGS``, and cells are swelled wherever the estimate passes 0.8. The estimate then reads 1.13, and the overflow fell from 857 to 748 tracks, but 334 peak flops stayed west of the column.

The second change went at the cause. After the global placement ``flow/open_channels.tcl`` put a square at the west mouth of each column channel, as wide on each side of the column edge as the channel is high and capped at the channel density (35%), and placed again incrementally before all capped blockages were removed. The peak logic then spread toward its read data (287 flops west of the column, 82 in the mouths and the column, against 338 and 37 before), and the overflow fell to 97 tracks, with 4% less global-route wire. Sign-off then found one functional setup path 0.094 ns short at the slow corner, from ``u_trackmap.u_map2.rdata[57]`` to the address pin ``A_ADDR[5]`` of ``u_trackmap.u_map1.u_macro``, which the routed repair had put at +0.405 ns. That path runs from the upper map channel around the abutted ``u_map1``/``u_map2`` pair into the lower one. The change was taken back (9baf267, reverted in 2640169).

Two other changes were tried at global route and dropped. Giving the placement step the router's layer adjustments (``PRE_GLOBAL_PLACE_TCL`` set to ``flow/fastroute.tcl``) left the estimate and the placement exactly as before. A swelling target of 0.9 lowered the overflow only to 827 tracks.

With the mouths capped, 97 tracks on 97 edges remained, at most three tracks over in any gcell, and only where the read data leaves the two map channels. The router cleared every edge that lacked real tracks before it stopped::

   [INFO GRT-9038] Overflow: 136 tracks on 126 gcell edges, 5 edges short of tracks.
   [INFO GRT-9038] Overflow: 139 tracks on 129 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 102 gcell edges exceed the adjusted capacity by 102 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (273.6, 648.0) (302.4, 676.8) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.

Of the 102 tracks of that full route, before the repairs, the layer table put 52 on Metal3, 35 on Metal1 and 15 on Metal5, and none on the vertical layers.

Results
-------

Slacks at global route were timed in a separate session on the stage database with global-route parasitics, in both modes with the flow's mode set-up. That session finds hold on the sample inputs (``rx_tdata`` into ``u_sense.rx_data``) a little lower than the stage's own repair, which ends at its 0.1 ns margin in all three runs. The routed figures are those of the repair inside the detailed-route stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Swelling (24045bf, not kept)
     - West mouths capped (9baf267, taken back)
   * - overflow of the first routes, tracks (edges short of tracks)
     - 15,751 (7,710)
     - 16,121 (8,607)
     - 14,157 (8,076)
   * - overflow at the end of global route, tracks on edges
     - 857 on 618
     - 748 on 600
     - 97 on 97
   * - tightest area, share that detailed routing can fill
     - 94%
     - 97%
     - 92%
   * - global-route wire length
     - 4,257,567 um
     - 4,239,620 um
     - 4,092,448 um
   * - lane-field gcells over 90% of adjusted capacity (open tool's map)
     - 6.4%
     - 6.3%
     - 5.6%
   * - setup, functional, slow corner, at global route
     - +0.03 ns
     - +0.23 ns
     - +0.38 ns
   * - hold, functional, fast corner, at global route
     - +0.08 ns
     - +0.03 ns
     - -0.02 ns
   * - setup, shift, slow corner, at global route
     - +3.64 ns
     - +2.23 ns
     - +1.82 ns
   * - hold, shift, fast corner, at global route
     - -0.01 ns
     - +0.03 ns
     - -0.02 ns
   * - routed, after repair (setup, hold)
     - +0.176 ns, +0.059 ns
     - +0.257 ns, +0.053 ns
     - +0.405 ns, +0.056 ns
   * - edges short of tracks in the routed repair (GRT-9014)
     - 3
     - 1
     - 2
   * - detailed-route violations at the end
     - 0
     - 0
     - 0

The floorplan check passed on both new placements (channel densities up to 23%, no lane cell in a column channel) and still failed on its rotated-macro case.

Sign-off
--------

The slack, electrical, routing and antenna groups were run on each new layout (``build/route/so_check`` for the swelling, ``build/route/so_check2`` with the west mouths capped). The base figures come from the whole sign-off run on the build of the current flow before this change.

With the swelling alone every group passed::

   PASS  antenna      1 of 1 items passed, 157 s
   PASS  electrical   19 of 19 items passed, 314 s
   PASS  slack        42 of 42 items passed, 317 s
   PASS  routing      6 of 6 items passed, 742 s

With the west mouths capped antenna, electrical and routing passed, routing in 576 s, and one setup item failed::

   FAIL  slack        41 of 42 items passed, 259 s
           fail setup/func/slow_1p08V_125C: -0.094344 ns (at least 0), u_trackmap.u_map2.rdata[57]$_DFF_P_/Q to u_trackmap.u_map1.u_macro/A_ADDR[5]; 1 of 16947 endpoints miss, by 0.09434 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Swelling
     - West mouths capped
   * - setup, functional, slow corner
     - +0.106 ns
     - +0.199 ns
     - -0.094 ns
   * - hold, functional, fast corner
     - +0.050 ns
     - +0.017 ns
     - +0.042 ns
   * - setup, shift, slow corner
     - +3.850 ns
     - +2.450 ns
     - +2.010 ns
   * - hold, shift, fast corner
     - +0.050 ns
     - +0.017 ns
     - +0.042 ns
   * - routed wire length
     - 3,263,230 um
     - 3,253,051 um
     - 3,123,589 um
   * - router violations
     - 0
     - 0
     - 0

With the swelling alone the worst hold path runs from ``u_trackmap.bus_slot[2]`` into the address pin ``A_ADDR[2]`` of ``u_trackmap.u_map2.u_macro``, at +0.017 ns in both modes.

Open points
-----------

The swelling was taken out of the flow again after this record's runs. It lowered the overflow by 13% but raised the tightest area from 94% to 97% of what detailed routing can fill, took the sign-off hold slack from +0.050 to +0.017 ns, and gained no margin in the lane field for the narrow revision. Global route of the flow as signed off therefore ends 857 tracks over its adjusted capacity, on 618 edges that all have free tracks. That is not a shortage: the router clears every edge that lacks real tracks (0 edges short of tracks), the tightest area stays at 94% of what detailed routing can fill, and detailed routing ends with no violation. The capped west mouths showed where the overflow comes from and brought it to 97 tracks, and they can return once the path from the upper map channel into the address of ``u_map1`` meets timing with them. The open tool's map puts 6.3% of the lane-field gcells over 90% of the adjusted capacity against 6.4% before (5.6% with the mouths capped), and the narrow revision's lane field was not placed or routed here.

Hold was lower with the swelling. Sign-off of that layout gave +0.017 ns on the path into the ``u_map2`` address against +0.050 ns before, and the separate timing session at global route finds the sample inputs lower than the stage's own repair does.

The router's own Metal1 resource (133,036 tracks) is already 23% of that of Metal3 at the same pitch and direction, because the rails and cell shapes are taken out, and the 80% adjustment then removes four fifths of what is left. That adjustment may count the rails twice, but lowering it would only hide the overflow, and it was left as it is. DRC, LVS, IR drop and the other sign-off groups were not run on these layouts. The layout in ``build/route/csc`` was rebuilt with the swelling after the trial and is not the signed-off one.
