Metal ECO 3
===========

This record follows ``runs/metal_2.rst``. There, the patch of commit ``11bf7c9`` (both read terms in cluster 34, ``irq_term`` in cluster 30) had no finished layout, and the release proof of ``csc_metal`` ended undecided. Both are settled here. The probe runs below used scratch copies of ``eco/metal.tcl`` in a build folder of their own, on ``csc_spare``'s routed database of the Sign-off 7 and 8 clone (final DEF ``b2d7a6f97d951fa1``), at 4 threads. The layout that make built is given under Layout.

The patch of 11bf7c9
--------------------

The first round of ``11bf7c9``'s patch was run again with its database saved, and its router report and wires were read:

- The router stopped after three rounds with 937 violations. Besides the held port wires against their own pins, there were more than 600 shorts and spacing faults **between the patch's own nets**, on Metal2. 121 of them lie at x 1,460 to 1,480 um, y 500 to 520 um, just below the two NOR3 drivers ``_37819_`` and ``_37823_``: ``_06726_``, ``clknet_leaf_14_clk_trunk``, ``_03958_`` and ``_05257_``. About 250 more lie south of cluster 30, at y 360 to 380 um: ``eco_metal_irq_c``, ``u_regs.irq_status[6]``, ``spare_31_tie0_3`` and ``net8228``. Three of the routed nets (``_05253_``, ``_05257_``, ``_06726_``) share whole Metal2 segments at x 1,468.7 um.
- The 8 shapes on other wires are 4 routed nets on one Metal2 run of ``u_frame.phase[0]`` at x 1,469.18 um (the same corner), ``net12359`` on ``_04023_``, ``_05153_`` on ``net15243``, and ``eco_metal_id_c`` on ``_05150_``.
- The mend round, run from the saved database in a process of its own, was as slow as it had been inside the script: after 8 minutes at 4 threads it was still finding ways into pins. So the slowness does not come from a second router call in one process. With the other wires held only within 30 um of the crossed nets' pins, the mend ended in 6 minutes. But it left 129 shapes on other wires, because the new routes of the long crossed nets left the held area.

The mend only moves the crossed held wires. The shorts between the patch's nets would therefore have stopped the script at its whole-layout check (``ECO-0041``) however the mend had ended. The cause is the spare choice: with the read pair and ``irq_term`` where ``11bf7c9`` put them, too many of the patch's nets enter the register area's corner beside the NOR3 drivers.

Spare choices
-------------

Each trial is the patch with every cell's comment naming its spare (the cells and their connections as in ``11bf7c9``), routed by the committed ``eco/metal.tcl``. The changes listed are from the choice of Sign-off 8's layout (commit ``6deb3e8``, ``runs/metal_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Choice
     - Result
   * - V1: ``read_join`` and ``read_enable`` in cluster 34 with ``id_join``; ``irq_term`` and ``irq_low`` in cluster 35
     - 0 shapes on other wires, but 83 router violations left in the released layout, all on Metal2 at x 1,460 to 1,480 um, y 480 to 520 um (``_06726_``, ``_05257_``, ``_05253_``, ``_06744_``). The script stopped (``ECO-0041``).
   * - V3: as V1, ``irq_term`` and ``irq_low`` in cluster 31
     - 912 violations after round 1, 7 shapes on other wires (``u_frame.phase[0]`` again); stopped in the mend.
   * - V7: as V1, with ``read_status`` also in cluster 34, and ``id_join`` and ``id_term`` in cluster 35
     - 735 violations after round 1, 6 shapes (``_04023_``, ``_05590_``, ``u_frame.phase[0]``); stopped in the mend.
   * - V5: Sign-off 8's choice with ``read_join`` alone moved to cluster 34
     - 774 violations after the router's first rounds; stopped unfinished once V2 had routed.
   * - V2: ``read_join`` and ``read_enable`` together in cluster 30, nearest ``_37819_``; ``read_status`` in cluster 34, the other cluster within about 220 um of ``_37823_``; ``irq_term`` in cluster 34 and ``id_join`` on cluster 34's other NAND2, as in Sign-off 8's layout
     - Round 1 leaves 0 shapes on other wires. The router's cure closed its violations (795 after the first rounds), and the whole-layout check found 0 violations. 42 nets routed, 3 tie nets cleared. Detailed routing took 54 minutes.

V2 is committed as ``187c3ba``. It keeps cluster 30's westward nets as in Sign-off 8's layout, which routed clean. The read pair goes to cluster 30, where ``read_status`` was, and ``read_status`` takes cluster 34's free NAND2.

A later metal fix in the register area will meet the same crowding on Metal2 beside ``_37819_`` and ``_37823_``, since the NOR3s drive the read decodes (``_05253_`` and ``_05257_``) that a new read bit joins. Its spare choice must be routed in trials before the patch is fixed, because only one of the five choices here closed.

Read-path estimate
------------------

To compare choices before routing, a scratch timing session read the patched database before routing, with placement-based (Steiner) parasitics and the slow corner's constraints from an earlier sign-off run of ``csc_metal``. On Sign-off 8's layout it gave +0.691 ns for the path that sign-off found at -0.354 ns (``u_regs.cap_addr[4]`` to ``u_regs.xrdata[6]``), so the estimate reads about 1.05 ns high on this path. The estimated slack of the worst path through the new read term:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Choice
     - Estimate (ns)
     - Less 1.05 ns
   * - Sign-off 8 (read pair 525 um apart)
     - +0.691
     - -0.35 (sign-off: -0.354)
   * - V5
     - +1.178
     - +0.13
   * - V2
     - +1.727
     - +0.68
   * - V1, V7
     - +1.902
     - +0.85

The estimates rank the choices only. They do not stand in for sign-off, whose run of V2's layout is under Sign-off. The same estimate put the decode nets' slews at about 1.0 ns for every choice, against 3.045 ns that sign-off measured on ``_05253_`` in the first make layout. So the estimate says nothing about the slew limit, and the choices keep each NOR3's branch within about 220 um, as Sign-off 8's layout did.

Release proof
-------------

The release proof of Sign-off 8 (exit 2, ``unmatched-registers``) ended undecided because two scan data pins were left untied. ``scripts/tie_scan_data.tcl`` ties every scan data pin low for the functional proofs, but its pattern read an escaped net name only when the name ended at the closing space. So ``.SCD(\u_regs.irq_status [6])`` of ``u_regs.center_table[12][3]`` and ``.SCD(\u_regs.irq_enable [6])`` of ``u_regs.xrdata[4]`` stayed connected. These are the chain neighbours that the patch gave the two new registers, and the routed netlist writes those nets this way. Those two pins rested on the new registers, which have no partner in ``csc_spare``. The 316 unpaired registers that the report counted are mostly the unused spare flops, which have no load and which the checker leaves as dead. They were not the cause.

Commit ``8f97acb``:

- The pattern takes a plain or escaped name with a bit select. Any scan data pin still on a net afterwards stops the script (exit 1). The bad case ``tests/cases/scan_data_concatenation.v`` (a concatenation on a scan data pin) is the first step of ``metal-release-equivalence-bad``, which requires that failure.
- The sign-off step runs the proofs with ``METAL_SPARES=1``. With it, the release proof's count expects the two spare flops that the change takes to be left without partner in ``csc_spare``, and the bad cases' patches take spares of the start netlist as the layout does.

On Sign-off 8's routed netlists (``csc_spare`` and ``csc_metal`` of ``6deb3e8``), ``make metal-equivalence metal-equivalence-bad METAL_SPARES=1`` then gave:

- netlist proof: equivalent, exit 0;
- release proof: equivalent, exit 0, with 8,768 registers paired and 2 unpaired on each side (the two spare flops taken and the two new registers);
- netlist bad case and release bad case: exit 1, as required;
- the untied scan data case: exit 1, as required.

Layout
------

``make csc-metal-layout`` in the Sign-off 7 and 8 clone, at commit ``187c3ba``, on that clone's ``csc_spare`` (final DEF ``b2d7a6f97d951fa1``), at 4 threads, from 23:23 to 00:19. The route took 50 minutes and the flow's final steps 5. It gave final DEF ``04f95a6116d51ed3``, the same database as V2's probe run, and the same final DEF as the flow's final steps run on the probe's database in a second clone. ``metal.log``:

- 13 spares used (goal: at most 13); 42 nets routed and 3 tie nets cleared (``spare_30_tie0_3``, ``spare_30_tie0_4``, ``spare_34_tie0_4``);
- round 1 leaves 0 shapes on other wires; 0 router violations in the released layout; no cell new, moved, changed or removed (the script's own checks);
- the routed nets' wiring is 14,974 um: Metal2 7,210, Metal3 5,448, Metal4 1,773, Metal5 529 (router report).

Spares, from ``build/csc_metal/metal_changes.txt``:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Cell
     - Spare
     - Change from Sign-off 8's layout
   * - ``backlog_nand``
     - ``spare_45_nand2_2``
     -
   * - ``status_hold``, ``status_set``, ``irq_status_6``
     - ``spare_30_o21ai_1``, ``spare_30_nand2_2``, ``spare_30_sdfrbpq_2``
     -
   * - ``enable_load``, ``irq_enable_6``
     - ``spare_30_mux2_1``, ``spare_34_sdfrbpq_2``
     -
   * - ``irq_low``, ``irq_term``
     - ``spare_30_inv_1``, ``spare_34_a21oi_1``
     -
   * - ``read_status``
     - ``spare_34_nand2_1``
     - from ``spare_30_nand2_1``
   * - ``read_join``
     - ``spare_30_nand2_1``
     - from ``spare_35_nand2_1``
   * - ``read_enable``
     - ``spare_30_a21oi_1``
     -
   * - ``id_join``, ``id_term``
     - ``spare_34_nand2_2``, ``spare_31_inv_1``
     - ``id_join`` from ``spare_34_nand2_1``

Layers whose shapes differ from ``csc_spare``'s final DEF (a scratch comparison of the two DEF files' routes, by net): Metal1 (6 nets, wire taken off at pins that the router entered again), Metal2 (45 nets), Metal3 (41), Metal4 (30), Metal5 (4: ``_05257_``, ``_05941_``, ``clknet_leaf_14_clk_trunk``, ``eco_metal_id_c``), and Via1 to Via4. TopMetal1, TopMetal2 and their vias are unchanged. The patch's nets are routed on Metal2 to Metal5, not on Metal4 and Metal5 alone. Their pin legs and the runs inside the register area and the clusters are on Metal2 and Metal3, which hold 12,658 of the 14,974 um. Metal4 and Metal5 take the longer runs, because Metal2 and Metal3 over the register area have too little room for them (``runs/metal_2.rst``). So the aim of leaving Metal4 and the layers above unchanged is not met for Metal4 and Metal5.

``make csc-metal-picture`` draws the changed area (``runs/csc_metal.png``, from this layout): the new wiring by layer (Metal2 yellow, Metal3 green, Metal4 blue, Metal5 magenta), the wiring taken off in brown, the 13 spares in red.

.. image:: csc_metal.png

A partial sign-off run on the same final DEF, in the second clone (``signoff run signoff/csc_metal.toml --only slack,electrical,frozen,goals`` with an output folder of its own), before the whole run::

   PASS  frozen       8 of 8 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   ERROR goals        5 of 8 items passed

``goals`` errs on the three figures that the runs it leaves out measure (bench cycles, die area). Its own items passed: cells added, removed, resized and moved 0, nets rerouted 45 (at most 56). At the slow corner, the read path of bit 6 now meets setup with +0.616 ns (``u_regs.cap_addr[4]`` to ``u_regs.xrdata[6]``; -0.354 ns in Sign-off 8) and the ID path with +0.598 ns (``u_regs.xrdata[1]``). The block's worst setup slack is +0.103 ns, on the ``hresetn`` synchronizer as in ``csc_spare``, and hold is +0.057 ns.
