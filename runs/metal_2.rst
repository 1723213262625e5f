Metal ECO 2
===========

``make csc-metal-layout`` runs ``eco/metal.tcl`` on ``csc_spare``'s routed database (final DEF ``b2d7a6f97d951fa1``, commit ``97ab9a1``) and gives ``csc_metal``: release 1.2's change (``eco/metal/netlist_patch.txt``, unchanged since Metal ECO 1) in the 13 spares that the patch's comments pick, in metal and vias alone. This record follows ``runs/metal_1.rst``, whose eight trials did not route.

Causes found
------------

Three faults of the earlier script, read from the router's reports and the database of each trial:

- A tie net whose every load the patch took kept its wire. With fewer than two pins it was not routed again, so the held wiring turned that wire into obstructions over the very spare pins that the patch reconnects. These are the walled-in pins that every earlier trial reported (``spare_30_inv_1/A`` and ``spare_34_a21oi_1/B1``, both on a tie net of their own), and the tie nets ``spare_30_tie0_4`` and ``spare_34_tie0_4`` that every mend round met.
- Every touched net lost its wire and was routed whole. 16 of the 45 nets only gain a load, and their whole routes went back through the register area, where 190 of the 197 violations at x 1,460 to 1,500 um, y 485 to 560 um lay between the routed nets themselves on one free Metal2 track (x 1,465.34 um).
- With either fault the router stopped after three rounds, giving walled-in pins as the reason (``DRT-9984``).

Changes
-------

``eco/metal.tcl`` (commit ``16fabae``): every touched net keeps its wire, and the router goes on from it: it joins the new pins and takes off the parts that no longer serve. A net left with fewer than two pins loses its wire. The nets of the patch but the tie nets get Metal4 and Metal5 as their routing layers, which pins may leave (``ECO_NET_LAYERS``). After the route the released layout is checked by the router as a whole, and any violation stops the script (``ECO-0041``); the router's own count during the held route includes the held port wires against their own pins. ``mk/metal_layout.mk`` (commit ``81fb16d``) drops the global-route adjustments of the last trial and sets the layers.

Runs
----

All on ``csc_spare`` of commit ``97ab9a1``, with scratch copies of the script that switch each change by a setting, held wiring over the whole block and routes up to Metal5, at 4 to 6 threads; the last two rows are the committed script. Violations are the router's count at the end of the first round, which includes about 300 held port wires against their own pins; where a released layout was checked, that count is given as well.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Route
     - Result
     - Next
   * - Whole-net routes, nets on Metal4 and Metal5
     - 3,052 violations, 62 shapes on other wires; mend of 41 nets stopped
     - Keep the wires of the nets that only gain a load.
   * - Those 16 nets keep their wires, nets on Metal4 and Metal5
     - 576 violations, 14 shapes; 197 violations in the register area between the routed nets
     - Keep every touched wire.
   * - As before, free route (the start layout's global routes kept up to date, the untouched nets first)
     - 2,106 rising to 9,974, 2,706 nets in violations; diverged as in Metal ECO 1
     - Stay with held wiring.
   * - Every touched net keeps its wire, nets on Metal4 and Metal5
     - The router's cure closed all but 2 violations, on the two walled-in spare pins; 8 shapes on the two tie nets without loads
     - Clear the wire of a net without loads.
   * - A scratch patch with the new flops' clocks, resets, scan enables and chain places taken beside cluster 30, and every cell there but the ID and read terms
     - 594 (wires of gaining nets kept) and 472 (every wire kept) violations, over 100 shapes; the violations moved into cluster 30's rows
     - Keep the patch; spread its cells as it does.
   * - Every touched net keeps its wire, a net without loads loses it, no layers set
     - 104 violations in the released layout, in the register area; 0 shapes; no opens
     - Set the layers again.
   * - As before, nets on Metal4 and Metal5 (6 threads)
     - 0 violations in the released layout, 0 shapes on other wires, 0 antenna violations, 0 wiring faults; 47 nets changed
     - Commit it.
   * - Committed script and settings (``16fabae``, ``81fb16d``), 4 threads
     - The same route: 0 violations in the released layout, 0 shapes, a DEF equal to that of the 6-thread run; 46 minutes of detailed routing
     - Build it with make.
   * - ``make csc-metal-layout`` in a clone at ``81fb16d`` on its own ``csc_spare`` (the layout of Sign-off 7)
     - Final DEF ``658da652fb1bfe70``. A sign-off run of it (``signoff run signoff/csc_metal.toml``, outside ``make signoff``) passed every check but ``electrical``: 7 pins over the slew limit at the slow corner, all on ``_05253_``, the IRQ_ENABLE read decode that ``read_enable`` takes, worst 3.045 ns at ``spare_35_a21oi_1/A2`` against 2.507 ns. Its driver is a NOR3 (``_37819_``), and the spare that the patch's comment picked (beside ``_38508_``, in cluster 35) sat 350 um of wire from it; the same kind of NOR3 drives ``_05257_`` 190 um to cluster 30 with a slew of 1.71 ns.
     - Take the spare nearest the NOR3.
   * - ``read_enable``'s comment names ``_37819_`` (commit ``6deb3e8``), so it takes ``spare_30_a21oi_1``; ``make csc-metal-layout`` in the clone
     - Final DEF ``5298f87e08ea918e``: 0 violations in the released layout, 0 shapes on other wires, 0 antenna violations; 43 nets routed and 3 tie nets cleared. A run of sign-off's ``electrical`` and ``frozen`` checks alone on it passed (19 of 19 and 8 of 8 items).
     - Sign-off.
   * - ``read_join`` and ``read_enable`` together in cluster 34 near ``_37819_``, ``irq_term`` in cluster 30 beside ``irq_status[5]`` (commit ``11bf7c9``), ``make csc-metal-layout`` in the clone
     - Round 1 left 8 shapes on other wires; the mend round, routing 4 crossed nets (``_04023_``, ``_05150_``, ``net15243``, ``u_frame.phase[0]``), was still finding ways into pins after 29 minutes and was stopped at the end of the session. No layout, no sign-off.
     - Route it again; if the mend stays this slow, hold the crossed nets' neighbours only near their pins. (Done in ``runs/metal_3.rst``: the first round also left shorts between the patch's own nets, and another spare choice was taken.)


Spares and nets
---------------

From ``build/csc_metal/metal_changes.txt`` of the layout that Sign-off 8 checked (commit ``6deb3e8``); the distance is from the spare to the cell that the patch's comment names:

.. list-table::
   :header-rows: 1
   :widths: 22 28 20 30

   * - Cell
     - Spare
     - Distance (um)
     - Named cell
   * - ``backlog_nand``
     - ``spare_45_nand2_2``
     - 111.8
     - the ``dop_tvalid`` flop
   * - ``status_hold``
     - ``spare_30_o21ai_1``
     - 171.8
     - ``irq_status[5]``
   * - ``status_set``
     - ``spare_30_nand2_2``
     - 162.0
     - ``irq_status[5]``
   * - ``irq_status_6``
     - ``spare_30_sdfrbpq_2``
     - 155.5
     - ``irq_status[5]``
   * - ``enable_load``
     - ``spare_30_mux2_1``
     - 202.6
     - ``irq_enable[4]``
   * - ``irq_enable_6``
     - ``spare_34_sdfrbpq_2``
     - 199.1
     - ``irq_enable[4]``
   * - ``irq_low``
     - ``spare_30_inv_1``
     - 174.7
     - ``_59406_``
   * - ``irq_term``
     - ``spare_34_a21oi_1``
     - 199.8
     - ``_59406_``
   * - ``read_status``
     - ``spare_30_nand2_1``
     - 199.8
     - ``_37823_``
   * - ``read_join``
     - ``spare_35_nand2_1``
     - 215.9
     - ``_38508_``
   * - ``read_enable``
     - ``spare_30_a21oi_1``
     - 199.7
     - ``_37819_``
   * - ``id_join``
     - ``spare_34_nand2_1``
     - 225.1
     - ``_37724_``
   * - ``id_term``
     - ``spare_31_inv_1``
     - 195.5
     - ``_37724_``

13 spares against the goal of at most 13. The script routed 43 nets (13 new, 22 existing nets whose pins the patch changes, 8 tie nets that keep loads) and cleared the wire of 3 tie nets left without a load (``spare_30_tie0_3``, ``spare_30_tie0_4``, ``spare_34_tie0_4``). Comparing the final DEF with ``csc_spare``'s, 46 nets differ. The new wiring is 15,889 um, 7,143 um of it on Metal2 (router report). The two new flops join chains 3 and 4 after ``u_regs.center_table[12][0]`` and ``u_regs.xrdata[8]``, as the patch says.

Layers
------

Layers whose shapes differ from ``csc_spare``'s final DEF, by net (a comparison of the two DEF files' routes):

- Metal2 (45 nets), Metal3 (43), Via1, Via2: the pin legs of every routed net and the runs inside the register area and the clusters.
- Metal4 (31 nets), Via3: the nets of the patch are routed on Metal4 and Metal5, which pins may leave; Metal2 and Metal3 over the register area have too little room for them (Metal ECO 1, and the first rows above). The register area's Metal4 is 40 to 70 % used by length, and its Metal5 10 to 55 %.
- Metal5 (4 nets: ``_05253_``, ``_05941_``, ``_06726_``, ``eco_metal_read_d``), Via4: long east-west runs of those nets.
- Metal1 (6 nets): wire taken off at pins where the router re-entered a pin of a net that keeps its wire.

TopMetal1, TopMetal2 and their vias are unchanged, and ``signoff/csc_metal.toml`` names them in its frozen table. The aim of leaving Metal4 and the layers above as they are is not met for Metal4 and Metal5, for the reason above.

Picture
-------

``make csc-metal-picture`` draws the changed area (``runs/csc_metal.png``): the changed nets' new wiring by layer (Metal2 yellow, Metal3 green, Metal4 blue, Metal5 magenta), the wiring taken off in brown, and the 13 spares taken in red, over the cells (grey) and the macros (blue).

.. image:: csc_metal.png

Sign-off
--------

Sign-off 8 (``runs/signoff_8.rst``) ran the whole check on this layout: **SIGNOFF FAIL**, every check passing but ``slack``::

   PASS  electrical   19 of 19 items passed
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.35379 ns (at least 0), u_regs.cap_addr[4]$_DFFE_PP0P_/Q to
           u_regs.xrdata[6]$_DFFE_PP0P_/D; 1 of 17080 endpoints miss, by 0.3538 ns in all
   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed

The path that misses is the new read term of bit 6. ``_38507_`` (A221OI, the old pin D term) drives 58 fF to ``read_join`` in cluster 35 (0.93 ns), ``spare_35_nand2_1`` drives 104 fF over about 525 um to ``read_enable`` in cluster 30 (1.41 ns), and ``spare_30_a21oi_1`` drives 63 fF back to ``_38508_`` (1.21 ns). In the first make layout both terms sat in cluster 35 and the path passed, but the decode input ``_05253_`` missed its slew limit. A choice that meets both puts ``read_join`` and ``read_enable`` in one cluster near ``_37819_`` and ``_38507_``, for which a NAND2 of cluster 30 must go to another term of the patch; that layout was not made in this session. No ECO on this routed database can mend the path with the 13 spares of the goal, since a buffer would be a 14th.

The goals of the configuration passed in this run (8 of 8 items): cells added, removed, resized and moved 0 (at most 0 each), nets rerouted 46 (at most 56); the script's own bound of 13 spares held. Hold slack +0.055 ns, clock skew 0.358 ns (sign-off's figure), full-load power 12.844 mW against 12.837 mW of ``csc_spare``.

Besides sign-off, the step ``equivalence csc_metal`` of Sign-off 8 (``make metal-equivalence metal-equivalence-bad`` on ``csc_spare``'s and ``csc_metal``'s routed netlists) gave: netlist proof against the patched copy's synthesis, exit 0; its bad case (the clear polarity), exit 1 as required; release proof (every register and output of ``csc_spare`` that the change does not name keeps its function), exit 1, because the register naming did not read the new registers' Q nets as the routed netlist writes them (``\u_regs.irq_status [6]``) and paired the spare flops taken into use with their tied selves; its bad case (an extra register's data pin moved), exit 1 as required. After the naming fix (commit ``a2eac7c``) ``make metal-equivalence`` on the same netlists renamed both flops and the netlist proof passed again, but the release proof ended **undecided** (exit 2, ``unmatched-registers``: a port or a register's pin rests on a register that has no partner), which counts as a failure; with ``METAL_SPARES=1`` it ends the same. Its report lists 316 registers without a partner, the unused spare flops of both netlists first (``spare_10_sdfrbpq_1`` and on), whose clock, data and scan pins are tied; the stand-in of ``runs/metal_logic.rst`` had six such flops and passed. Which port or register pin rests on an unpartnered register was not found in this session, so the proof is open. The cause was found afterwards: two scan data pins that the tying of scan data pins did not read (``runs/metal_3.rst``, Release proof).
