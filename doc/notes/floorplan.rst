Floorplan, pins and scan
========================

The floorplan is computed from the synthesized netlist each time the flow runs. The hooks in ``flow/`` find the macros, ports and flops by query and derive every position from the netlist's area, the macro sizes and the settings in ``flow/config.mk``. The figures below are those of the current netlist (``LANES`` = 8) and move with it.

Outline
-------

The free area, the core less the macros, is twice the standard-cell area ``S`` of the netlist as the floorplan holds it, which gives a starting utilization of 50%. ``S`` counts every flop as its scan twin (``sg13g2_dfrbpq_1`` as ``sg13g2_sdfrbpq_1`` and so on) and one tie cell for every tied pin, because the floorplan step gives each tied pin a tie cell of its own. Synthesis buffers are left out, because the floorplan step removes them and placement buffers anew.

The die is 1.5 times as wide as it is high. The core lies 10.08 um inside the die at the sides and 11.34 um at the top and bottom, so that its corner sits on the site grid (0.48 um), the row grid (3.78 um) and the routing tracks. With die height ``h``, the core area ``A`` solves

.. code-block:: text

   (1.5 h - 2 x 10.08) (h - 2 x 11.34) = A = M + 2 S

and the core height and width are then rounded to whole rows and sites.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - flops, all counted as scan flops
     - 8,143
   * - cell area ``S``
     - 960,491 um2
   * - macro area ``M``
     - 920,339 um2
   * - die
     - 2,091.36 x 1,394.82 um
   * - core
     - 2,071.20 x 1,372.14 um
   * - free area
     - 1,921,637 um2
   * - starting utilization
     - 50.0%

Macros
------

The five 512x64 macros stack into one column, 784.48 um wide and 956.7 um high without its channels. Each of the three channels is ``(H - 956.7)/3`` high for a core height ``H``, here 138.48 um, and must be at least 60 um, which holds for a core of 1,137 um or more. The flow stops with an error on a shorter core. The SRAM pins lie on Metal2 along the bottom edge, so every macro is placed R0 (pins down) or MX (pins up), facing a channel.

The west strip holds the sensing filter. Its width is the filter's share of the cell area, 27% from the trial synthesis by unit, applied to the free area over the core height, which gives 378 um. The column starts there, on the site grid.

The east neighbour may take a full-height strip of 9% of the free area, here 126.04 um. Every macro, and every north and south pin, ends at least 20 um west of it, at x 1,935.24 um or less.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 52

   * - Instance
     - Orient
     - Lower left (um)
     - Place
   * - ``u_hit``
     - MX
     - 387.84, 11.34
     - south edge of the column, pins up into its own channel
   * - ``u_map0``
     - MX
     - 387.84, 341.16
     - pins up into the channel it shares with ``u_map1``
   * - ``u_map1``
     - R0
     - 387.84, 670.98
     - pins down into the same channel
   * - ``u_map2``
     - MX
     - 387.84, 862.32
     - abuts ``u_map1``, pins up into the channel it shares with ``u_map3``
   * - ``u_map3``
     - R0
     - 387.84, 1,192.14
     - north edge of the column, pins down
   * - ``u_recip``
     - R0
     - 1,232.16, 812.70
     - west side of the lane field, 60 um east of the column, centred in the height above the chirp tables
   * - ``u_chirp0``
     - MX
     - 1,338.72, 68.04
     - south-east, 60 um above the core edge, east edge on the strip limit
   * - ``u_chirp1``
     - R0
     - 1,338.72, 246.82
     - above ``u_chirp0``, the two facing a shared channel of 60 um

The shared channel of the chirp tables is kept at the least height because every vertical wire between the lane field and the south-east must pass beside the pair. With the channel at the column's 138 um, global routing overflowed on 938 tracks, most of them beside ``u_chirp1``, and at 60 um on 628.

Keep-outs
---------

No rows lie within 4 um of a macro. The channels carry partial placement blockages during global placement: 50% over the column channels and the chirp channel, and 10% over a square at the east mouth of each column channel, where the lane field would otherwise spill in. The legalizer treats a partial blockage as a full one and moved channel cells up to 1,070 um away, so the blockages are removed after the last global placement. The placed channels hold 17% to 29% of their area in cells, and no lane cell lies in a column channel west of its mouth.

Pins
----

Signal pins lie on Metal3 on the west and east edges and on Metal4 on the north and south edges, each row centred on the logic it serves.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Edge
     - Layer
     - Ports
     - Place
   * - west
     - Metal3
     - ``rx_tdata``, ``rx_tvalid``, ``rx_tready``; ``scan_en``, ``test_mode``; ``scan_in[i]``, ``scan_out[i]``
     - samples centred on the core height, pitch 3.36 um; the scan pins of chain ``i`` at the middle of the ``i``-th eighth of the core height from the south, moved 40 um clear of the samples where they would meet
   * - south
     - Metal4
     - ``syn_strobe``, ``syn_ready``, ``syn_valid``, ``syn_word``
     - centred between the column and the strip limit, pitch 3.84 um
   * - east
     - Metal3
     - ``dop_tdata``, ``dop_tvalid``, ``dop_tready``
     - from 60 um above the core edge, pitch 3.36 um
   * - north
     - Metal4
     - ``hclk``, ``hresetn``, ``ahb_*``, ``irq``; ``clk``, ``rst_n``
     - bus centred between the column and the strip limit, pitch 2.88 um; the core clock and reset 30 um east of the column

The east pins keep their order and spacing in the narrower revision. From the south they are ``dop_tdata[0]`` to ``dop_tdata[63]``, ``dop_tvalid`` and ``dop_tready``, the first at y 73.08 um and the others 3.36 um (eight Metal3 tracks) apart, up to 291.48 um. The floorplan step writes this record to ``east_pins.txt`` in the build folder.

Scan
----

After the floorplan every flop becomes its scan twin, and the constraints are read again, because the rebuilt flops lose their timing exceptions. After a first global placement the flops are stitched by location into eight chains, balanced to one flop (here 1,017 and 1,018). Chain ``i`` takes the ``i``-th eighth of the flops counted from the south, so its pins on the west edge sit beside it. Inside a chain the flops of each clock follow a boustrophedon of an even number of rows, so that the chain begins and ends at the west edge.

A chain that holds flops of both clocks takes the larger group first and changes clock once, behind a ``sg13g2_dllrq_1`` lockup latch that the launching clock opens while low (``RESET_B`` tied high). No chain ends on the first stage of a synchronizer, found by the wrapper's register name (``stage1``) or by a data input that another clock drives. The tie low on each ``scan_out`` port is replaced by the last flop of its chain.

``scan_en`` drives a buffer tree of fanout 8 at most, grouped along the chains and marked dont_touch, because timing-driven placement removes buffers that it did not insert. The clock gates that synthesis inferred have their test enable tied low, so they join the tree too and every gate opens in shift.

The chain list, ``scan_chains.txt`` in the build folder, has one line per element:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - chain
     - 0 to 7
   * - position
     - shift position from ``scan_in``, ``-`` for a lockup latch
   * - instance
     - instance name as in the layout
   * - clock
     - clock port that clocks it
   * - kind
     - ``flop``, ``sync1`` for the first stage of a synchronizer, ``lockup``

Floorplan check
---------------

``scripts/check_floorplan.py`` holds the placed DEF, the floorplan DEF and ``flow/config.mk`` to these rules, and exits with 1 on any miss. ``make check-floorplan`` runs it on the placed design. ``make check-floorplan-bad`` mirrors ``u_map1`` in a copy of the placed DEF with ``tests/cases/rotated_macro.sed`` and passes only if the check then fails on orientation.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Passes when
   * - outline
     - the die is 1.5 times as wide as high, within 1%
   * - utilization
     - cells cover 49.5% to 51.5% of the free area at the floorplan, and 49% to 56% once placed
   * - macros
     - all eight are placed inside the core without overlap
   * - orientation
     - each macro has the orientation above, with at least 60 um of free space in front of its pins
   * - channels
     - the column is one x position, flush with the core's south and north edges, with three equal channels of 60 um or more
   * - keep-outs
     - each channel holds at most 50% cells, no lane cell lies in a column channel west of its mouth, and no cell lies within a halo
   * - pin sides
     - every port lies on its edge and layer
   * - east strip
     - every macro and north or south pin lies west of the strip limit
   * - east pin order
     - the ``dop_`` pins follow the record in order and offsets, at one pitch
   * - routing layers
     - the flow routes Metal1 to Metal5, no signal shape lies above Metal5 and the grid does not use TopMetal2
   * - scan chains
     - no plain flop is left, eight chains within one flop of each other, each changing clock at most once behind a lockup latch and none ending on a first stage
   * - chain wiring
     - tracing the placed netlist from each ``scan_out`` back to its ``scan_in``, through buffers and inverter pairs, gives the listed order
   * - scan enable tree
     - no net drives more than 8 scan enables, and every scan flop is reached from ``scan_en`` through buffers
