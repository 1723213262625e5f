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
#. Placement: each new cell, the widest first, takes the run of filler sites nearest its target that is wide enough. Only fillers give way, and every start cell is locked from here to the end of routing.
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

Why the narrow revision misses its rerouted-net goal
----------------------------------------------------

The goal of 350 rerouted nets was set from the patch (two and a half times its 140 cells) before the first ECO layout and is kept. On the narrow layout of the final script, the nets that the change itself makes already come to 347: 278 new nets and 69 start nets whose pins changed. The new nets are many because the chirp channel has few free runs wide enough for a flop near the FIFO: the script's log of Sign-off 5 places the new cells 103.2 um from their targets on average (49.6 um on the base), which takes 93 strong buffers for loads beyond 150 um of their drivers and 85 cells of repair (32 on the base). The 163 neighbours that the detailed router moves come on top. Routing every untouched net first cut the neighbours from 326 to 163. The goal would need the router to move at most three neighbours. A probe that also marked every untouched net as not to be touched during the detailed route, on the same start, gave a final DEF equal to the byte to that of the script (sha256 ``668321b67791fc7e``): the detailed router moves such nets' wires all the same. Wires marked fixed in the database were not tried. Room for the new cells would have had to be kept free in the narrow revision's placement, which release 1.0 fixed before the change was known. The goal therefore stays open (``signoff/pending``).

Results
-------

The final layouts are those of the clean ``make signoff`` run recorded in ``runs/signoff_5.rst``.
