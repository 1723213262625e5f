Integration notes
=================

Blandford-CSC is delivered as one flat hard block, ``csc``, with its ports on all four edges, its supply pins on TopMetal1 and no use of TopMetal2. Release 1.5 has three revisions with the same function and ports: the base revision ``csc``, the narrow revision ``csc_narrow``, which has the base's netlist and cedes a strip on the east side to the Doppler processing block, and the speed grade ``csc_fast`` on the base outline with its own netlist (Speed grade ``csc_fast`` below). These notes give what the top level must provide and may rely on. The behaviour at the ports is specified in the Interface document.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Port
     - Frequency
     - Source
     - Notes
   * - ``clk``
     - 115 MHz
     - SoC system PLL
     - core engine, ``rx_``, ``syn_`` and ``dop_`` ports
   * - ``hclk``
     - 80 MHz
     - AHB fabric clock
     - ``ahb_`` ports and ``irq``, asynchronous to ``clk``

In scan shift the tester drives both clock ports at 25 MHz in phase. The block's own tree has an insertion delay of at most 2.7 ns and a skew of at most 0.6 ns at the slow corner. Port budgets count from the mean clock arrival at the block's port registers, and the top balances the block's ``clk`` and ``hclk`` pins as sinks with that insertion delay.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the AHB domain. They are independent, and either may be asserted while the other domain runs.

* ``rst_n`` may be asserted at any time without a clock. It is released through the block's synchronizer, and the top may release it asynchronously to ``clk``.
* ``hresetn`` must be released synchronously to ``hclk``, at a rising edge, as the AHB fabric does. The block does not synchronize its release.
* Each reset must be held low for at least 50 ns, whether it is asserted alone or together with the other.
* While the core is in reset every AHB access gets ERROR, and ``rx_tready``, ``syn_valid`` and ``dop_tvalid`` are low. While the AHB side is in reset the core runs on.

In scan shift ``test_mode`` is 1, the core reset synchronizer is bypassed, and both reset ports reach their flops directly.

Port budgets
------------

The budgets are the delays outside the block, at the slow corner, counted from the mean clock arrival at the block's port registers. Inputs are driven by the equivalent of ``sg13g2_buf_4`` and outputs see a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 16 16

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``rx_tdata``, ``rx_tvalid``, ``rx_tready``
     - west
     - ``clk``
     - 3.5 ns
     - 3.5 ns
   * - ``syn_strobe``, ``syn_ready``, ``syn_word``, ``syn_valid``
     - south
     - ``clk``
     - 4.4 ns
     - 4.7 ns
   * - ``dop_tdata``, ``dop_tvalid``, ``dop_tready``
     - east
     - ``clk``
     - 3.9 ns
     - 3.5 ns
   * - ``ahb_`` ports, ``hresetn``, ``irq``
     - north
     - ``hclk``
     - 6.3 ns
     - 6.3 ns
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - west
     - shift clock
     - 30% of the period
     - 30% of the period

``rst_n`` is bounded by a maximum delay of 8 ns to the block's reset synchronizer and has no removal check. ``syn_ready`` and ``dop_tready`` reach the block's output stage without a register, which their inside share already allows for.

Pins
----

Signal pins lie on Metal3 on the west and east edges and on Metal4 on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - west
     - ``rx_tdata``, ``rx_tvalid`` and ``rx_tready`` centred on the core height, ``scan_en`` and ``test_mode``, and the ``scan_in[i]`` and ``scan_out[i]`` pair of each chain beside its chain
   * - south
     - ``syn_strobe``, ``syn_ready``, ``syn_valid`` and ``syn_word[63:0]``, between the macro column and the east strip
   * - east
     - ``dop_tdata[63:0]``, ``dop_tvalid`` and ``dop_tready``
   * - north
     - ``hclk``, ``hresetn``, the ``ahb_`` ports and ``irq`` between the macro column and the east strip, ``clk`` and ``rst_n`` 30 um east of the macro column

The east pins are ordered from the south as ``dop_tdata[0]`` to ``dop_tdata[63]``, ``dop_tvalid`` and ``dop_tready``, 3.36 um (eight Metal3 tracks) apart. The first lies at y 73.08 um and the last at 291.48 um, in both revisions. The flow writes the pin record (name, layer, position and offset from the first pin) with each layout, and that record is handed to the neighbour.

Power
-----

The block's supply pins are its TopMetal1 vertical straps (``VDD`` and ``VSS``, 2.2 um wide, one of each net every 151.2 um, plus one more strap 6 um inside a core edge wherever a net's last strap stands over half a pitch from it), which run the full height of the die. TopMetal2 is left to the top level, which joins the straps from there. The block is analysed with the top level's TopMetal2 grid below, fed only where a strap of that grid crosses a TopMetal1 strap of the same net.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - TopMetal2 grid
     - Assumed value
   * - direction
     - horizontal, across the block's TopMetal1 straps
   * - nets and order
     - ``VSS`` first from the die's south edge, then ``VDD``, alternating
   * - strap width
     - 6 um
   * - pitch of each net
     - 200 um, with ``VDD`` 100 um above each ``VSS``
   * - offset from the die's south edge
     - ``VSS`` at 100 um, ``VDD`` at 200 um (strap centres)
   * - crossings on the base layout
     - 7 on each full-height ``VSS`` strap and 6 on each ``VDD`` strap

The flow's stock grid for this kit puts a 2.2 um strap of each net every 75.6 um on TopMetal2. The assumed grid is 2.6 times as coarse, as a top level that carries the whole chip's current on fewer and wider straps would use. Each crossing counts as one feed point at its centre, whatever the strap width, so a denser top grid can only add feed points. At this pitch the strap end beyond the outermost crossing is at most 200 um long. Any other offset at the same pitch gives each strap six or seven crossings as well, but the drop was measured at the offset above only. The top level must feed each TopMetal1 strap at least every 200 um along its length, because a strap fed only at its north and south ends adds about 11 mV (0.9%) at mid-height.

The block's share of the static IR drop is 3% of the supply (36 mV) on each rail, counted from the crossings. The drop of the top's grid and of its TopVia2 cuts down to the crossings adds to it and belongs to the top's share of the chip limit.

The narrow revision keeps the die height and the TopMetal1 straps from the west core edge, so the same TopMetal2 grid crosses it at the same heights, on the straps that remain and on its own VDD edge strap near the new east edge.

Fill
----

The block is delivered without density fill, and the top level fills it. The flow places only the standard-cell fillers ``sg13g2_fill_1`` and ``sg13g2_fill_2`` in the empty row sites (``FILL_CELLS``). Its fill step copies the routed layout unchanged, because ``USE_FILL`` is not set. The GDS of both revisions holds no shape on a filler or no-fill datatype (22 or 23) of any layer, and the SRAM views carry no no-fill marker either. The block was signed off in this state, and the hand-off SPEF holds no fill.

The kit's density rules apply to the chip, and the block alone does not meet them on every layer. Activ covers 33.1% of the narrow revision's die, below the 35% of AFil.g (run record Hand-off 2). TopMetal1 holds only the supply straps, two 2.2 um straps every 151.2 um or about 3% of the area against the 25% of TM1.c, and TopMetal2 holds nothing. The top's fill therefore covers the block as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Layer
     - Over the standard-cell area
     - Over the SRAM outlines
   * - Activ, GatPoly
     - filled (AFil.g to AFil.g3, GFil.g)
     - kept out
   * - Metal1 to Metal4
     - filled (M1.j, M1.k, Mn.j, Mn.k, MFil.h, MFil.k)
     - kept out
   * - Metal5
     - filled
     - filled
   * - TopMetal1, TopMetal2
     - filled (TM1.c, TM1.d, TM2.c, TM2.d)
     - filled

The SRAM arrays are drawn on Activ, GatPoly and Metal1 to Metal4 at their own density, and were verified and timed without fill, so the top must keep its fill of those layers out of the eight SRAM outlines. They stand at the same place in both revisions (die coordinates in um, lower left corner, width and height):

.. list-table::
   :header-rows: 1

   * - Instances
     - Lower left corners
     - Size
   * - ``u_trackmap.u_hit``, ``u_map0``, ``u_map1``, ``u_map2``, ``u_map3``
     - (364.32, 11.34), (364.32, 324.78), (364.32, 638.22), (364.32, 833.34), (364.32, 1146.78)
     - 784.48 x 191.34
   * - ``u_ramp.u_chirp0``, ``u_ramp.u_chirp1``
     - (1281.12, 68.04), (1281.12, 246.82)
     - 596.48 x 118.78
   * - ``u_search.u_recip``
     - (1208.64, 790.02)
     - 236.8 x 118.78

No other keep-out is needed. Fill shapes keep the kit's spacing to the block's own shapes (MFil.c, TM1Fil.c, TM2Fil.c, AFil.c1, GFil.d), which also keeps them off the pins and the TopMetal1 straps. Fill adds capacitance to the block's wires that sign-off did not see, so a top that fills over the block must extract the block again with its fill and time it with that extraction.

Narrow revision
---------------

The narrow revision ``csc_narrow`` gives the east neighbour a full-height strip of 9% of the base's free area, 118.10 um wide. Its netlist is the base's apart from buffers and cell sizes, proved equivalent, with the same scan chains. Everything the top level connects to is the base's except the east edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``csc``
     - ``csc_narrow``
   * - die
     - 2,026.08 x 1,349.46 um
     - 1,907.98 x 1,349.46 um
   * - core
     - x 10.08 to 2,016.00 um, y 11.34 to 1,338.12 um
     - x 10.08 to 1,897.90 um, y 11.34 to 1,338.12 um
   * - north, south and west pins
     - as listed above
     - the base's positions and layers
   * - east pins
     - on x 2,026.08 um, y 73.08 to 291.48 um
     - on x 1,907.98 um, the same order, layer and heights
   * - supply pins
     - TopMetal1 straps as above
     - the same straps from the west core edge up to the new edge, and a VDD strap 6 um inside the new core edge
   * - clocks, resets, port budgets, modes
     - as above
     - the same

The die's south-west corner is the origin of both revisions, so the two layouts place the same north, south and west pins at the same coordinates. The top level's TopMetal2 grid assumed above crosses the narrow revision at the same heights, and the narrow revision's sign-off feeds it at those crossings. The east neighbour receives the pin record of the revision that is built, with the x of the new east edge, and abuts the block there.

Earlier releases
----------------

A top level built around a revision of an earlier release takes the release 1.5 revision of the same outline without any change of floorplan, pin or grid, and must be timed again with its views. To such a top level the release 1.5 revisions differ as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Earlier revision
     - Release 1.5 against it
   * - ``csc``, ``csc_narrow`` of release 1.0
     - ``dop_tdata[54:42]`` carry the entry fields of the Doppler record, driven by registers with the east port budget of the other ``dop_tdata`` bits, where release 1.0 tied them low. ``ID`` reads 0x4353_4302, and ``IRQ_STATUS`` and ``IRQ_ENABLE`` have bit 6. The gap work and the behaviour under a core reset are those that the Interface document gives.
   * - ``csc_doppler``, ``csc_narrow_doppler`` of release 1.1
     - ``ID``, bit 6, the gap work and the behaviour under a core reset, as above.
   * - ``csc_spare``, ``csc_metal`` of release 1.2, ``csc_fast`` of release 1.3
     - The gap work and the behaviour under a core reset, as above. The base and narrow revisions of release 1.5 carry no spare cells.

The revisions of releases 1.1 and 1.2 were made by ECOs on the routed databases of release 1.0 (Releases document), and their layouts are built at commit ``05e35a2``. Releases 1.4 and 1.5 build every revision from synthesis of the same RTL, so their cells, clock trees and timing models are new. Release 1.5 has release 1.4's function, floorplan, pins and grid; its layouts differ in the buffers beside the ports and the clock trees behind them, and a top level built around release 1.4 takes its views anew.

Speed grade ``csc_fast``
------------------------

``csc_fast`` is the base's function with ``clk`` at 125 MHz. It is synthesized at 8.0 ns and laid out again on the base outline, so its netlist, clock tree and timing models are its own, and it carries the spare cells of the plan. To the top level it is ``csc`` with these differences:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``csc_fast`` against ``csc``
   * - ``clk``
     - 125 MHz (8.0 ns), with a setup uncertainty of 0.24 ns and a hold uncertainty of 50 ps.
   * - ``hclk``, scan shift
     - The fabric runs ``hclk`` at 80 MHz and the tester shifts at 25 MHz, as for the base. The block is signed off with ``hclk`` at 11.5 ns (87 MHz), the period at which the testbench runs it beside an 8.0 ns ``clk``, which covers 80 MHz, so its functional hand-off constraints give ``hclk`` at 11.5 ns with the base's 0.375 ns setup uncertainty.
   * - AHB wait states
     - An idle register read can complete in 5 wait states and a write in 6, one fewer than the base in some phases of the two clocks (Interface document, Wait states).
   * - port budgets
     - The delays outside the block keep their values in ns (Port budgets), so the block keeps less of the period inside. The least is left for ``syn_word`` and ``syn_valid`` (3.06 ns) and for ``syn_strobe`` and ``syn_ready`` (3.36 ns), as the plan derives (Speed grade, Port budgets at 8.0 ns).
   * - timing models
     - Its own Liberty at the slow, typical and fast corners, written from its own layout with ``clk`` at 8.0 ns. The base's models do not apply to it.

The outline, the pins with their positions and layers, the east pin record, the TopMetal1 straps and the feed points of the assumed TopMetal2 grid are the base's. A top level built around ``csc`` takes ``csc_fast`` in the same place and must be timed again with its views and its clock.

Its functional hand-off constraints are resolved from ``constraints/csc_fast.sdc``, which sets the 8.0 ns core period and the 11.5 ns fabric period, read ahead of ``constraints/csc_func.sdc``. The setup uncertainty of ``clk`` and the 30% budgets of the scan ports in the functional mode follow from the core period. Its scan shift constraints are the base's. ``csc_fast_signoff.txt`` gives the verdict of the sign-off run that its hand-off was written from.

Hand-off views
--------------

Each revision is handed over as one folder of files, written by ``make handoff`` from the routed layout and the sign-off run of that same layout. In the names below, ``REV`` is the revision's name (``csc``, ``csc_narrow`` or ``csc_fast``). In every revision the top cell, the LEF macro, the Liberty cell and the netlist module are named ``csc``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``REV.gds``
     - The layout as signed off, with the SRAM macros merged in.
   * - ``REV.lef``
     - Abstract with the pins and the supply straps. Every layer that the block uses is blocked over the whole die, so the top routes over the block on TopMetal2 only.
   * - ``REV.v``
     - Gate-level netlist of the routed layout, including the antenna diodes. Fill and decap cells are left out.
   * - ``REV_slow.lib``, ``REV_typ.lib``, ``REV_fast.lib``
     - Timing model of the block for one corner each (slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C), in ns and pF.
   * - ``REV_slow.spef``, ``REV_typ.spef``, ``REV_fast.spef``
     - Parasitics of the routed wires for the same corners, as the sign-off run extracted them.
   * - ``REV_func.sdc``, ``REV_shift.sdc``
     - Constraints of the functional and scan shift modes, resolved as described below.
   * - ``REV_signoff.txt``
     - The verdict line of the sign-off run, the count of its checks by result, the checksums that tie the run to the handed GDS and DEF, and its main figures (clocks, slack per mode and corner, clock tree, area, power, IR drop, DRC).
   * - ``REV_east_pins.txt``
     - The east pin record for the neighbour. One line per pin, from the south: name, layer, x of the east edge, y of the pin centre and offset from the first pin, all in um.

The SPEF files are those that the sign-off run extracted from the same layout with the kit's extraction rules, which hold a single nominal model. The slow file scales every capacitance by 1.12 and the fast file by 0.88 through the ``*C_UNIT`` line of its header. A timer that reads the hand-off netlist, Liberty, SPEF and constraints therefore sees the block as sign-off saw it.

Timing models
-------------

Each timing model is written in a session that holds only its own corner, because a model written with several corners loaded takes the slow clock-to-output at every corner. The models are written from the resolved functional constraints without their ``set_driving_cell`` lines, so that no arc includes the delay of the assumed driver. They describe the functional mode only. Scan shift is timed at the top with the netlist, the SPEF and ``REV_shift.sdc``.

The arcs of a model count from the block's clock pins and contain the clock tree, and the 5% derates for on-chip variation are part of them. The top level must not derate the model again. A top that times the model with the clock at the block's pin adds, to each input budget, the arrival of the clock at the reference register of the port's clock (see Hand-off constraints), and subtracts that arrival from each output budget. The late arrival applies at the slow corner and the early one at the fast corner.

The constraints' exceptions are treated as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Exception in the functional constraints
     - In the model
   * - ``scan_en`` and ``test_mode`` held at 0
     - The model is written under the same case analysis. The two ports have no arcs.
   * - 8 ns maximum delay from ``rst_n``, no hold check
     - No check. The bound lies between the port and the core reset synchronizer, inside the block, where sign-off has met it. The top drives ``rst_n`` asynchronously.
   * - 8 ns maximum delay from ``hresetn`` to ``clk``, no hold check
     - No check against ``clk``. ``hresetn`` keeps its setup and hold checks against ``hclk`` (the recovery and removal of the AHB registers), and a top that meets the 6.3 ns budget of ``hresetn`` meets the bound, which sign-off checked with that budget.
   * - 8 ns maximum delays and hold false paths of the crossings between ``clk`` and ``hclk``, and of the scan lockup latches
     - Not in the model. These paths run from register to register inside the block and reach no port.
   * - clock uncertainty
     - Not in the model. The top sets its own.

The model writer leaves out exceptions with a ``-to`` target and times a bounded port as a plain path, which gave ``hresetn`` setup and hold checks against ``clk`` and ``rst_n`` a setup check against ``clk``. ``scripts/handoff.tcl`` therefore cuts the checks of every port that a maximum delay bounds at the registers that the port alone reaches, and stops if another path reaches such a register. It also scales the clock-to-output arcs by the derates, which the writer leaves out of them.

Read-back
~~~~~~~~~

``make handoff-readback`` reads each revision's views back. The model is instantiated in a wrapper netlist that brings every port out, and timed in a plain OpenSTA session with the hand-off clocks, port budgets, driving cell and load at the boundary. Each clock pin gets the arrival and slew that the block's own session has at its clock port. The worst setup slack at the slow corner and hold slack at the fast corner of every port against each clock must agree with the block's own session on the netlist and SPEF within 20 ps, every check of one session must exist in the other, and a maximum-delay bound of the block must not appear as a check of the model. Both sessions are then repeated with a 0.07 ns ramp on every input in place of the driving cells, and agree within 8 ps. The abstract is read with the kit's technology LEF into a top-level floorplan that leaves 40 um around the block, and every signal pin must be routed from a top-level pin without a violation. ``make handoff-readback-bad`` passes only when a model whose ``hresetn`` checks name ``clk`` instead of ``hclk`` (``tests/cases/model_reset_check.sed``) and an abstract with a pin moved under the block's obstructions (``tests/cases/lef_buried_pin.sed``) both fail.

The read-back of release 1.5's hand-offs (run record Sign-off 13) gave, over 265 port checks per corner, the largest difference between the model's slack and the block's:

.. list-table::
   :header-rows: 1

   * - Revision
     - Driving cells, slow (setup) / fast (hold)
     - Ramp, slow / fast
     - Floorplan
   * - ``csc``
     - 3.8 / 2.4 ps
     - 1.9 / 0.7 ps
     - 287 pins routed, 0 violations
   * - ``csc_narrow``
     - 3.8 / 2.3 ps
     - 1.9 / 1.4 ps
     - 287 pins routed, 0 violations
   * - ``csc_fast``
     - 3.0 / 2.4 ps
     - 1.7 / 1.6 ps
     - 287 pins routed, 0 violations

The model carries each pin's load lumped, while the block's own session drives the port's distributed net, so the two agree only while the port net is short. Each port of release 1.5 drives a buffer beside its pin, the clock ports and the inputs under case analysis included (plan, Pins), and its port net carries at most 2.5 fF on ``csc``, 2.1 fF on ``csc_fast`` and 18.2 fF on ``csc_narrow``, whose east pins that face the chirp tables have their buffers up to 100 um away. With the driving cells the model reads a port's slack at most 2.3 ps better than the block (``scan_in[0]`` setup on ``csc``, ``rx_tdata[17]`` on ``csc_narrow``) and at most 3.8 ps worse (``syn_word`` and ``dop_tdata`` setup); with a ramp, at most 1.2 ps better and 1.9 ps worse. A top that times these revisions through their models keeps 2.5 ps of margin on the ports for the model's optimism, or times the block from its netlist and SPEF. Release 1.4's layouts, whose port buffers stood up to 1.15 mm from their pins, differed by up to 47.0 ps (``csc``, ``rx_tvalid``) and are replaced by release 1.5's.

Hand-off constraints
--------------------

The project's constraints count the port budgets from the mean clock arrival at the block's registers. They find that arrival when they are read on the routed layout, so they depend on the layout database and on a procedure of the sign-off installation. The hand-off files are resolved instead, so that any timer reads them with the netlist, the kit's Liberty and the SPEF alone.

Each mode is resolved in a session with the routed layout and the Liberty and SPEF of the slow and fast corners. The mode's constraints are read as after the clock tree, both clocks are made propagated, and the constraints are written back as the timer holds them. The result has these properties:

* Every input and output delay carries ``-reference_pin`` with the clock pin of one register, the one whose arrival lies nearest the mean arrival of its clock at both corners. The delay then counts from that register's arrival at whichever corner is timed.
* Every object is named explicitly. The registers of the crossings are listed one by one, and each ``scan_out`` port is constrained to the clock of the last flop of its chain.
* The clocks are propagated, and the 5% derates for on-chip variation, the ``sg13g2_buf_4`` driving cell and the 20 fF output load are included.
* The comments that give the reason for each exception are lost in the writing. The reasons stand in the project's constraints, ``constraints/csc_func.sdc`` and ``constraints/csc_shift.sdc``.

The reference registers of release 1.5's layouts (run record Sign-off 13), chosen on sign-off's parasitics, are these, in both modes. They follow the layout, and each hand-off file names its own.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Clock
     - ``csc``
     - ``csc_narrow``
     - ``csc_fast``
   * - ``clk``
     - ``u_ramp.u_chirp0.rdata[22]$_DFF_P_/CLK``
     - ``u_sense.u_fir.line[20][8]$_DFFE_PP_/CLK``
     - ``u_sense.u_fir.line[21][20]$_DFFE_PP_/CLK``
   * - ``hclk``
     - ``u_ahb.ahb_hrdata[1]$_DFFE_PN0P_/CLK``
     - ``u_ahb.xwdata[10]$_DFFE_PP_/CLK``
     - ``u_ahb.xwdata[5]$_DFFE_PP_/CLK``

Sign-off chooses the reference register again at each corner, while the hand-off uses one register for all corners. On release 1.0's layouts the clock arrived at each hand-off reference register within 1.6 ps of the register that sign-off chose at the same corner (run record Hand-off 2); that figure was not measured again on later layouts, whose read-back compares every port check instead (Read-back above). This is the only difference between a plain session on the hand-off files and sign-off.

Two warnings of a plain session are expected. ``rst_n`` has no input delay, because it is bounded by a maximum delay to the reset synchronizer alone. The unread AHB inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``) drive no net and are reported as unannotated when the SPEF of sign-off is read.
