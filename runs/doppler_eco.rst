Doppler record ECO
==================

Release 1.1 fills bits 54:42 of the Doppler record with the chirp's frequency offset and flags. The RTL change (``eco/doppler/rtl.patch``) widens the FIFO's record from 42 to 55 bits. ``make csc-doppler-layout`` and ``make csc_narrow-doppler-layout`` bring each released routed database to the patched netlist with ``eco/doppler.tcl``, and the flow's final steps write the GDS.

The patch
---------

A fresh synthesis of the patched copy is not a small difference from the release: the netlist grows from 41,179 to 41,572 cells, and only about 4,000 of the numbered gates keep their name and cell (design review, row 27). ``scripts/eco_patch.py`` therefore takes from the patched netlist only the fan-in cones of the registers that the release lacks, traced back to registers, ports and macros that both netlists share, and the outputs that change from a constant to logic::

   patch: 65 new registers, 75 logic cells, 13 outputs from constants to logic

The 65 registers are ``u_ramp.u_dop_fifo.storage[0..3][54:42]`` and ``u_ramp.u_dop_fifo.dop_tdata[54:42]``. Synthesis put them behind 14 new clock gates. The ECO joins them to the existing gated clock nets of their enable instead (row 28). The ECO's goals were written from this patch (at most 350 cells added and 350 nets rerouted, no start cell moved) and committed in 5c66b57, before the first layout of the narrow revision. Development runs of the script on the base layout came before that commit.

The script
----------

``eco/doppler.tcl`` runs in one session of the layout program on the release's ``6_final.odb``:

#. It opens an incremental global-route session, removes the 13 tie cells of ``dop_tdata[54:42]``, and creates the patch's registers (as scan flops, under the names that synthesis gave them), logic cells, an output buffer for each of the 13 outputs, tie cells for the held resets and scan enable buffers.
#. Each new cell gets a target at the mean of what it connects to. The new flops join the chains where each chain passes nearest to them, so that all eight stay balanced (959 or 960 flops), and nets that exceed the fanout limit of 8 are split with buffers.
#. Placement: each new cell, the widest first, takes the run of filler sites nearest its target that is wide enough. Only fillers give way, and every start cell is locked from here to the end of routing. Two settings can change this step, and both are off on both revisions (``mk/doppler.mk``): grouped placement puts the new cells as one group into the nearest square window whose fillers hold their width, with the arrangement that their connections gave them scaled down to fit, and pin-access weighing counts every existing Metal1 or Metal2 wire shape or via over a candidate site as a set distance, among the 40 nearest runs and up to 17 positions along each run. Their trial on the narrow revision is described below.
#. Each new register joins the gated clock net of its enable whose registers are nearest and that has room for another sink, unless a ``sg13g2_buf_1`` drives that net. A register more than 40 um from every such net gets a ``sg13g2_buf_8`` of its own, placed among the registers of the nearest net with room (one driven by a stronger buffer where there is one) and fed from it. The registers of one such buffer lie within 100 um of each other.
#. On the narrow revision, data loads more than 150 um from their driver move behind a ``sg13g2_buf_4`` beside the driver.
#. The repair of the added logic holds every start cell, every untouched net and every clock net. Hold repair may also buffer the data nets of start registers whose clock net gained loads.
#. The repair's buffers take free runs too, the covered fillers go, the remaining gaps are filled, and the global and detailed routers update the touched nets. The detailed router routes every untouched net first, so that those give way last.

The script writes ``eco_changes.txt`` (start cells removed, fillers that gave way) and the new chain list. ``make REV-doppler-frozen-record`` writes the 13 removed tie cells into ``signoff/REV_doppler_frozen.toml`` as the ``[frozen]`` exceptions. Filler cells that give way are not counted as changes by sign-off's frozen check, which listed them as matching no change when they were named.

Development runs
----------------

Each line below is a run that decided the next change. Timing, clock and frozen figures are from ``signoff run --only`` on the layout named; the counts of new, changed and neighbouring nets are from ``scripts/net_changes.py`` on its DEF against the release's (``make REV-doppler-net-changes``), whose total equals sign-off's ``nets_rerouted`` to within one net. The runs from the rebuilt layout of Sign-off 4 onwards ran the script of each row on the released databases of a rebuild of commit b7c49e7. That rebuild's narrow final DEF has the sha256 of the released one (``34c541da6a0bc965``, hand-off record 2); for the base no checksum of the release was kept, and a later rebuild with the same base DEF (``be99dc1b232c07dc``) gave all 17 figures that ``runs/signoff.csv`` holds for ``csc``, wire length and power included, in a sign-off run of the stopped first attempt at Sign-off 5 (``runs/signoff_5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Finding
     - Change
   * - base, first legalization
     - ``DPL-0038``: 702 sites short. The fillers freed within 10 um of the targets were scattered one- and two-site gaps, too narrow for a flop.
     - Placement in whole runs of filler sites.
   * - base, first routed layout
     - ``frozen``: four start cells beside the east pins moved by 1.92 um when the router placed an antenna diode. ``electrical``: ``dop_tdata[42]`` and ``[47]`` met logic (scan data) without a port buffer.
     - Start cells locked through routing; an output buffer for each new output.
   * - narrow, first routed layout
     - Setup -1.50 ns (``read_pointer[1]`` to ``dop_tdata[51]``), hold -0.89 ns on start scan paths, clock slew 1,110 ps. The new flops were placed 100 um from their targets on average and loaded their gated clock nets with long wires.
     - Placement before the clocks are joined, a clock buffer of their own for far registers, repair on placed wires.
   * - narrow, hold repair on all start nets
     - 139 hold buffers on start paths that only the estimate showed as failing, 637 nets rerouted.
     - Hold repair opens only the data nets of start registers on loaded clock nets.
   * - narrow, wire length limit of 120 um
     - 1,040 buffers in 155 nets.
     - Strong buffers for data loads beyond 150 um instead, on the narrow revision only.
   * - both, two buffers per far register group
     - Narrow port skew 0.78 ns at ``dop_tdata[51]``, base rerouted nets 371.
     - Taken back: one strong buffer per group.
   * - narrow, Sign-off 4 (``runs/signoff_4.rst``)
     - Clock slew 195 ps at 11 new flops, own check skew 0.703 ns, 679 nets rerouted.
     - Traced below.
   * - narrow, the layout of Sign-off 4 rebuilt, its DEF against the release's
     - Sign-off's ``nets_rerouted`` equals the new nets plus the start nets whose wires changed (283 + 397 = 680 in the DEF, 679 by sign-off, which does not count one). Of the 397, 71 changed their pins and 326 are neighbours that the routers moved.
     - Find which router moves the neighbours.
   * - narrow, no strong buffers (``ECO_LONG_NET`` 0)
     - 193 new nets, 386 changed; setup -0.440 ns from ``read_pointer[1]`` to ``dop_tdata[51]``, where a ``sg13g2_inv_1`` and a ``sg13g2_a22oi_1`` of the read multiplexer drive 237 and 249 fF.
     - The strong buffers stay.
   * - narrow, incremental global route without congestion passes
     - 383 changed: the global router's passes round the congestion move few nets. The detailed router's first pass leaves 1,277 violations and its second clears them by moving neighbours.
     - Taken back.
   * - narrow, untouched nets routed first (the detailed router's list of nets that go first and give way last)
     - 232 changed (193 new without strong buffers); of the 161 neighbours still moved, 124 change within 10 um of a new cell.
     - Kept, on both revisions.
   * - narrow, far registers grouped within 60 and 30 um
     - Slew 211 and 263 ps. The pins over the limit are on leaf nets driven by ``sg13g2_buf_1`` that took new registers directly (``storage[0][47]`` to ``[49]`` at 217 ps, and a start register of the same net), not on the far groups.
     - No register joins a net driven by ``sg13g2_buf_1``; such registers get a clock buffer.
   * - both, the changes of 5bb72b4 (weakest leaf nets kept free, groups within 100 um, untouched nets first)
     - Narrow: slew within 150 ps, setup +0.183 ns, hold +0.037 ns, own check skew 0.595 ns, 510 nets rerouted (278 new, 69 with changed pins, 163 neighbours, 141 of them within 10 um of a new cell). Base: 334 nets rerouted, setup +0.104 ns, hold +0.057 ns, frozen and clocks pass.
     - The script of Sign-off 5.
   * - narrow, the script of Sign-off 5 again on a rebuild of the release at ``27609d0`` (narrow final DEF ``34c541da6a0bc965``, as released)
     - Final DEF ``668321b67791fc7e`` again, 510 nets rerouted. By kind, the 278 new nets are 75 of the patch's logic, 65 of its registers, 73 behind strong buffers (38 driven by new logic, 23 by new FIFO registers, 11 by new output registers, 1 by ``active_table``), 29 of the repair, 14 of fanout and scan enable buffers, 13 of clock buffers and 9 of tie cells. A map of the filler sites in 20 um tiles shows the chirp channel 10 to 40% free in small gaps, and the corner above the upper chirp table at the east edge (x 1,820 to 1,900 um, y 360 to 460 um) almost empty: 80 to 121 um of free row length in tiles that hold about 106.
     - Try the new cells as one group in that corner.
   * - narrow, every new cell's target moved to (1,860, 410) um with the arrangement of the targets scaled by 0.15 (a patched copy of the script, not kept)
     - With strong buffers beyond 150 um: 372 nets rerouted (217 new, 57 with changed pins, 98 neighbours; 29 strong buffers, 6 repair cells). Without them: 334 (189, 57, 88; 7 repair cells). In a timing session of the layout program on the router's own extraction (not sign-off), the worst setup slack through a new cell was +3.60 ns on this layout against +1.42 ns on that of Sign-off 5, with hold at +0.12 ns on both. A whole sign-off run of the layout without strong buffers passed every check but ``record``, whose wire length (3.44 against 3.52 million um) is Sign-off 5's; ``goals`` reported that the pending row of ``nets_rerouted`` no longer fails. Setup +0.187 ns, hold +0.036 ns. The own clock check was not run on this layout.
     - Let the script find the window, without strong buffers.
   * - narrow, grouped placement (``9a2f79b``): the nearest square window whose fillers hold the new cells' width times a room factor
     - 80 um with a factor of 1.2: no window holds them. 100 um with 1.0: the corner at (1,837.5, 387.5) um, scale 0.24, 326 nets rerouted (186 new, 56 with changed pins, 84 neighbours, 59 of them within 10 um of a new cell). 120 um with 1.3: (1,830, 405) um, scale 0.29, 351 (109 neighbours, 81 near). Of the 84 neighbours at 100 um, 57 had start wires over the outline of a new cell, most of them on Metal1 and Metal2.
     - Weigh the wires over each candidate site.
   * - narrow, window of 100 um, each Metal1 or Metal2 wire shape or via over a site counted as 2, 5, 10 and 20 um of distance
     - 347, 303, 313 and 307 nets rerouted; neighbours within 10 um of a new cell 61, 35, 33 and 25; new cells 33.8, 33.6, 35.2 and 37.1 um from their targets on average. The timing session gave the same worst setup slack through a new cell at 5 and 20 um (+3.65 ns), hold +0.103 and +0.094 ns.
     - 20 um, built through ``make``.
   * - narrow, window of 100 um and 20 um a wire shape through ``make``, with sign-off's parasitics (``signoff run --only parasitics``) and the own clock check (``make check-clock``)
     - Final DEF ``fb83fe345b43f9ee``, 307 nets rerouted (189 new, 57 with changed pins, 61 neighbours, 25 of them near a new cell), 202 cells added. The own clock check fails: skew 0.633 ns against 0.6 ns, latest late arrival 2.283 ns at the new ``storage[2][42]``. The base revision's final DEF stayed ``175dd3ef9ad39441`` with both settings off.
     - Trace the new registers' clock.
   * - narrow, the same layout in a timing session on sign-off's slow-corner parasitics
     - The FIFO's gated leaf nets arrive at 2.05 to 2.08 ns. Each far group's ``sg13g2_buf_8`` drives 260 to 570 um of wire (1,405 um for a group of one register), since the route from the channel to the corner passes round the east end of the upper chirp table, and adds 0.17 to 0.19 ns; the wire among its registers adds 0.02 to 0.06 ns. The earliest early arrival is 1.650 ns (``u_sense.u_fir.carry[0][24]``), so a register may arrive at 2.250 ns at the latest.
     - Try to shorten the new registers' clock path (below).
   * - narrow, the group's clock taken from the clock gate's output (the ``sg13g2_slgcp_1``) ahead of the leaf's buffer, by a ``sg13g2_buf_8`` or ``sg13g2_buf_4`` beside the gate, with groups within 100 or 200 um (patched copies of the script, not kept, as for every row down to the last)
     - Skew 0.729 ns with the buffer among the leaf's registers, and 0.719, 0.661, 0.702, 0.719 and 0.665 ns beside the gate. Where two buffer inputs and their wire load a gate, its output slews at 0.11 to 0.18 ns and its registers arrive at 2.16 to 2.25 ns; where the free run for a buffer lay far from the gate (135 um for one) or a gate took three, the gate slowed its own start registers too (2.369 ns at ``storage[3][40]``).
     - Taken back: the gates are too weak for more loads.
   * - narrow, a small buffer (``sg13g2_buf_1``, ``_2`` or ``_4``) beside the gate driving the group's ``sg13g2_buf_8``
     - Skew 1.048, 0.706 and 0.957 ns: the small buffer adds 0.16 to 0.20 ns at the slow corner.
     - Taken back.
   * - narrow, the group's buffer fed from the leaf as in the script: ``sg13g2_buf_16`` in place of ``_8``; the buffer among its registers (``_8`` and ``_4``); the tree's trunk rule (``CTS_NDR_0``, double spacing) on the group's wire; the buffer at the leaf load nearest its registers; groups within 200 um
     - Skew 0.661 (the larger input slows the leaf), 0.721 and 0.769 (the leaf buffer drives the long wire), 0.825 and 0.940 (longer detours, 441 and 447 nets rerouted; the second with the buffer at the leaf load nearest its registers), 0.627 and 0.634 ns.
     - Draw each enable's registers together.
   * - narrow, each clock enable's registers drawn to their own centre by a factor of 0.3 inside the window; also moved halfway to the window's lower east corner; also the buffer beside the leaf's driver; also a pair of inverters (``sg13g2_inv_4`` or ``_8`` at the leaf, ``sg13g2_inv_8`` among the registers) in place of the buffer
     - Skew 0.614 and 0.635 ns (wire weights of 5 and 20 um), 0.617, 0.620 and 0.629, and 0.690, 0.647 and 0.685 ns. Rerouted nets 297 to 335 in all of them.
     - Both settings stay off: no tried clock path reaches the corner within the skew limit.
   * - narrow, the script of Sign-off 5 up to the detailed route, then every untouched net held as special wiring (its wire shapes and vias copied unchanged) in a session of the layout program read from the DEF, with the 347 touched nets routed globally and in detail round them (a probe outside the project)
     - The detailed router's rounds ended at 66 to 104 violations, and its final check counted 1,400, of which 1,394 are shorts and spacing on Metal1 and Metal2. 124 held nets take part: 55 run on Metal1 over 63 of the new cells, and the rest stand where the touched nets need to reach their pins.
     - Holding the neighbours does not close the route: about 124 of them must give way, so the count stays near 470.
   * - narrow, pin-access weighing of 20 um a wire shape without grouped placement (``make csc_narrow-doppler-layout DOPPLER_PIN_ACCESS_csc_narrow=20`` at ``a507811``)
     - New cells 109.5 um from their targets on average, 102 strong buffers and 103 repair cells, 359 nets touched before any neighbour moves.
     - Not kept: in the chirp channel, sites clear of start wires lie farther away, and the change's own nets alone pass the goal.

Why the narrow revision misses its rerouted-net goal
----------------------------------------------------

The goal of 350 rerouted nets was set from the patch (two and a half times its 140 cells) before the first ECO layout and is kept. On the narrow layout of the final script, the nets that the change itself makes already come to 347: 278 new nets and 69 start nets whose pins changed. The new nets are many because the chirp channel has few free runs wide enough for a flop near the FIFO: the script's log of Sign-off 5 places the new cells 103.2 um from their targets on average (49.6 um on the base), which takes 93 strong buffers for loads beyond 150 um of their drivers and 85 cells of repair (32 on the base). The 163 neighbours that the detailed router moves come on top. Routing every untouched net first cut the neighbours from 326 to 163. The goal would need the router to move at most three neighbours. A probe that also marked every untouched net as not to be touched during the detailed route, on the same start, gave a final DEF equal to the byte to that of the script (sha256 ``668321b67791fc7e``): the detailed router moves such nets' wires all the same. Held as special wiring, which the router cannot move, 124 of them stand in the way of the new cells and their nets, and the route leaves 1,400 violations.

The only free room near the FIFO is the corner above the upper chirp table at the east edge. Placing the new cells there as one group, on sites clear of the start wires, brings the rerouted nets to about 300 (284 to 364 over the settings tried, 441 and 447 with the trunk rule), and a whole sign-off run of one such layout passed every check but two: ``record``, which holds Sign-off 5's figures, and ``goals``, which asked for the pending row of ``nets_rerouted`` to be removed since it no longer failed. But the corner lies far from the FIFO's clock gates in the chirp channel: the route round the table is 260 to 570 um, and the new registers' clock arrives 14 ps or more after the latest arrival that the clock skew target allows (best 0.614 ns against 0.6 ns). The gates themselves are too weak to drive more loads, and every other clock path tried was slower.

The picture ``runs/csc_narrow_doppler_grouped.png`` (drawn by ``eco/eco_map.py`` from the final DEF of the best of those layouts, skew 0.614 ns and 312 nets rerouted, against the release's) shows the changed area: the new cells in red, most of them in the corner above the upper chirp table (blue), and the clock buffers and write multiplexers in the chirp channel below it.

The narrow ECO therefore keeps the placement of Sign-off 5, which meets every target of the specification, and the goal stays open (``signoff/pending``). Room for the new cells near the FIFO would have had to be kept free in the narrow revision's placement, which release 1.0 fixed before the change was known.

Results
-------

The final layouts are those of the clean ``make signoff`` run recorded in ``runs/signoff_5.rst``.
