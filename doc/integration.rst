Integration notes
=================

Blandford-CSC is delivered as one flat hard block, ``csc``, with its ports on all four edges, its supply pins on TopMetal1 and no use of TopMetal2. It comes in two revisions with the same netlist and ports: the base revision ``csc`` and the narrow revision ``csc_narrow``, which cedes a strip on the east side to the Doppler processing block. These notes give what the top level must provide and may rely on. The behaviour at the ports is specified in the Interface document.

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

Hand-off views
--------------

Each revision is handed over as one folder of files, written by ``make handoff`` from the routed layout and the sign-off run of that same layout. In the names below, ``REV`` is ``csc`` for the base revision and ``csc_narrow`` for the narrow one. In both, the top cell, the LEF macro, the Liberty cell and the netlist module are named ``csc``.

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
     - Parasitics of the routed wires, for the same corners.
   * - ``REV_func.sdc``, ``REV_shift.sdc``
     - Constraints of the functional and scan shift modes, resolved as described below.
   * - ``REV_signoff.txt``
     - The verdict line of the sign-off run, the count of its checks by result, the checksums that tie the run to the handed GDS and DEF, and its main figures (clocks, slack per mode and corner, clock tree, area, power, IR drop, DRC).
   * - ``REV_east_pins.txt``
     - The east pin record for the neighbour. One line per pin, from the south: name, layer, x of the east edge, y of the pin centre and offset from the first pin, all in um.

Each timing model is written in a session that holds only its own corner, because a model written with several corners loaded takes the slow clock-to-output at every corner. The models are written from the functional constraints without their ``set_driving_cell`` lines, so that no arc includes the delay of the assumed driver. They do not carry exceptions that name a ``-to`` target. The models therefore give ``hresetn`` setup and hold checks against ``clk``, where the constraints bound that path by a maximum delay of 8 ns and check no hold. These checks are tighter than the constraints and can be waived at the top.

The parasitics are extracted once with the kit's extraction rules, which hold a single nominal model. The slow file scales every capacitance by 1.12 and the fast file by 0.88, through the ``*C_UNIT`` line of the header, as the sign-off extraction does.

Hand-off constraints
--------------------

The project's constraints count the port budgets from the mean clock arrival at the block's registers. They find that arrival when they are read on the routed layout, so they depend on the layout database and on a procedure of the sign-off installation. The hand-off files are resolved instead, so that any timer reads them with the netlist, the kit's Liberty and the SPEF alone.

Each mode is resolved in a session with the routed layout and the Liberty and SPEF of the slow and fast corners. The mode's constraints are read as after the clock tree, both clocks are made propagated, and the constraints are written back as the timer holds them. The result has these properties:

* Every input and output delay carries ``-reference_pin`` with the clock pin of one register, the one whose arrival lies nearest the mean arrival of its clock at both corners. The delay then counts from that register's arrival at whichever corner is timed.
* Every object is named explicitly. The registers of the crossings are listed one by one, and each ``scan_out`` port is constrained to the clock of the last flop of its chain.
* The clocks are propagated, and the 5% derates for on-chip variation, the ``sg13g2_buf_4`` driving cell and the 20 fF output load are included.
* The comments that give the reason for each exception are lost in the writing. The reasons stand in the project's constraints, ``constraints/csc_func.sdc`` and ``constraints/csc_shift.sdc``.

The reference registers of the released layouts (Sign-off 3) are these, in both modes. They follow the layout, and each hand-off file names its own.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Clock
     - ``csc``
     - ``csc_narrow``
   * - ``clk``
     - ``u_sense.u_fir.line[33][0]$_DFFE_PP_/CLK``
     - ``u_regs.offset_table[12][6]$_DFFE_PP0P_/CLK``
   * - ``hclk``
     - ``u_ahb.state[0]$_DFFE_PN0P_/CLK``
     - ``u_ahb.ahb_hrdata[10]$_DFFE_PN0P_/CLK``

Sign-off chooses the reference register again at each corner, while the hand-off uses one register for all corners. On the base layout of Sign-off 2 the arrival of each reference register lay within 3.4 ps of the mean that sign-off measured, at the slow and at the fast corner (run record Hand-off).

Two warnings of a plain session are expected. ``rst_n`` has no input delay, because it is bounded by a maximum delay to the reset synchronizer alone. The unread AHB inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``) drive no net and are reported as unannotated when the SPEF of sign-off is read.
