Narrow 1: the narrowed outline at global route
===============================================

The first narrow run cut the base's placed database (``build/eco/csc``, a copy of the current base) to the narrowed outline with ``make narrow-grt BUILD=build/eco``, and took it through placement, the clock tree and global routing with the base's hooks. The chirp channel carried the base's 35% blockage during global placement. The narrowing step reported::

   outline: base free area 1741076 um2, strip 118.10 um, die 1907.98 x 1349.46 um
   outline: core x to 1897.90 um, 68 row pieces removed east of x 1877.60 um up to y 369.60 um

The chains were stitched again by the new placement into eight chains of 951 and 952 flops with three lockup latches, as in the base. The floorplan held 872,070 um2 of the base's floorplan cells over 1,583,773 um2 of free area (55.06%), and the placed design 55.75%.

Global route
------------

Timing was met at global route (worst slack +0.26 ns, no negative slack), but the router left vertical overflow on a band beside ``u_chirp1``::

   Total          1449194        461628           31.85%             7 / 25 / 2153
   [INFO GRT-9011] Tightest area (1857.6, 244.8) (1886.4, 273.6) um: 129% of what detailed routing can fill; 0.1% of the die is above 100%.

.. image:: csc_narrow_1_congestion.png

In the congestion map (die with the SRAMs, vertical overflow in red, horizontal in orange) the new hot spot is the strip between ``u_chirp1`` and the die edge, from the chirp channel up to the halo above the table. The gcells at the die edge there carried 55 to 60 vertical wires against a capacity of 29, and the next column 30 against 18. The column channels show the same horizontal overflow as the base, and a smaller band lies west of the tables at their top.

Of the 111 nets in one row of those gcells (y 300 um), 52 were nets of repair buffers, 18 other logic nets, 10 ``dop_`` ports and the rest the ramp sequencer's Doppler FIFO and parameter registers, the scan enable tree and the clock. A typical one drove the FIFO's storage flops of one bit both under ``u_chirp0`` (y 41 to 49 um) and in the chirp channel (y 207 um) from a buffer above the tables (1741, 385 um). In the base this logic filled the 138 um east of the tables. With that space gone and the chirp channel capped at 35%, the placer spread the ramp sequencer above and below the tables, and every wire between the two halves passes beside them.

A first fix lowered the global router's Metal2 and Metal3 adjustment over the row-free strip beside the tables to that of the upper layers (``eco/route_strip.tcl``), because no cell pin or rail uses those tracks there. It changed little (130%, total 2,538), since the overflowing gcells lie at the die edge, where the wires exceed the raw tracks. It stays in the flow.

Fix
---

The chirp channel is left without a density blockage in the narrow revision, so that the Doppler output stage and the table logic fit between the tables and under ``u_chirp0`` as the plan places them (run Narrow 2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Narrow 1
     - Narrow 2
   * - overflow, total of the congestion report
     - 2,153
     - 1,296
   * - tightest area, share of what detailed routing can fill
     - 129% beside ``u_chirp1``
     - 101% in the west strip beside the column
   * - die above 100%
     - 0.1%
     - 0.0%
   * - worst slack at global route (slow)
     - +0.26 ns
     - +0.25 ns
   * - placed utilization of the free area
     - 55.75%
     - 55.81%

Detailed routing was not started on this placement.
