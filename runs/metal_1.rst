Metal ECO 1
===========

``eco/metal.tcl`` builds the release 1.2 change (``eco/metal/netlist_patch.txt``: 11 gates and 2 flops from spares, 4 pin moves) on ``csc_spare``'s routed database, changing metal and vias alone. No run has given a routed layout, so ``csc_metal`` has no layout, sign-off run or picture, and its goals were not measured.

Spares taken
------------

Each cell of the patch takes the unused spare of its master nearest the existing cell that its comment names (the script before this took the centroid of the cells on its nets and stopped on a cell whose nets reach only new cells, ``ECO-0034``). On ``csc_spare`` of commit ``97ab9a1``:

.. code-block:: text

   metal: backlog_nand takes spare_45_nand2_2, 111.8 um from its target
   metal: status_hold takes spare_30_o21ai_1, 171.8 um from its target
   metal: status_set takes spare_30_nand2_2, 162.0 um from its target
   metal: irq_status_6 takes spare_30_sdfrbpq_2, 155.5 um from its target
   metal: enable_load takes spare_30_mux2_1, 202.6 um from its target
   metal: irq_enable_6 takes spare_34_sdfrbpq_2, 199.1 um from its target
   metal: irq_low takes spare_30_inv_1, 174.7 um from its target
   metal: irq_term takes spare_34_a21oi_1, 199.8 um from its target
   metal: read_status takes spare_30_nand2_1, 199.8 um from its target
   metal: read_join takes spare_35_nand2_1, 215.9 um from its target
   metal: read_enable takes spare_35_a21oi_1, 219.7 um from its target
   metal: id_join takes spare_34_nand2_1, 225.1 um from its target
   metal: id_term takes spare_31_inv_1, 195.5 um from its target
   metal: 13 spares used, 45 nets routed again

The register file's cells that the change joins lie at x 1,467 to 1,500 um, y 491 to 612 um. The nearest clusters (30, 31, 34 and 35) stand 105 to 277 um from their grid points, which lie about 90 um to either side of it, so the 12 spares that serve the register file lie 155 to 225 um (along x and y) from their targets (the backlog gate beside the FIFO, 112 um), and most of the 45 nets cross the register area.

Runs
----

The first four runs used the database of the spare script's first round before clock pins counted in its pin rule (4 tie net crossings left in it); the last four used ``csc_spare`` of commit ``97ab9a1``. All at 4 threads but the last.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Route
     - Result
     - Next
   * - Held wiring (eco/hold.tcl) within 40 um of the routed nets' pins, routes on Metal2 and Metal3
     - 680 violations rising to 1,434; 1,128 shapes on other wires. The mend round would have routed 556 crossed nets. Stopped.
     - Let the routes use Metal4 and Metal5.
   * - As before, routes up to Metal5
     - 613 shapes on other wires; the mend round took 398 nets. Stopped.
     - Move the wires over the routed pins too.
   * - As before, with every net whose Metal2 lies over a routed pin (or within a spacing of it) routed as well, for two rounds
     - 45 nets became 124 and then 324, six times the goal of 56 rerouted nets. Stopped before routing.
     - Hold every wire of the block.
   * - Every wire of the block held, routes up to Metal5
     - 1,868 violations, 51 shapes on other wires. Stopped in the mend round.
     - Route without held wiring on the real ``csc_spare``.
   * - ``csc_spare``: global routes of the start layout kept up to date through the edits, the untouched nets routed first (the release 1.1 ECO's way)
     - 2,733, 3,740, 4,189 and 12,059 violations; the router gave up after 4 rounds of its second call at 11,828 (the count no longer falls).
     - Keep the new nets' long runs off Metal2 and Metal3.
   * - As before, global-route adjustments of 0.95 on Metal2 and Metal3
     - 2,790 rising to 20,148, ending at 12,382. No change.
     - Same adjustments with every wire held.
   * - ``csc_spare``: every wire of the block held, routes up to Metal5, adjustments of 0.95 on Metal2 and Metal3
     - 2,448 violations and 55 shapes on other wires. Only 434 of the violations are against held wires; the rest lie between the 45 routed nets themselves and against pins, on Metal2 in the register area. Stopped in the mend round.
     - Free the neighbours in the register area only.
   * - ``csc_spare``: as the free route, with every net that has a shape outside a window over the register area (x 1,280 to 1,670 um, y 380 to 800 um) held, its shapes within 50 um of the window as obstructions; 4,647 nets wholly inside left free to move (a scratch copy of the script, 8 threads)
     - 1,652, 2,369, 2,574 and 10,060 violations; the router gave up at 9,632, and 2,134 shapes of the routed nets lay on held wires (routes to the backlog gate beside the FIFO left the window).
     - See below.

Diagnosis
---------

Twelve of the change's 13 cells lie 155 to 225 um from the registers that they serve, so each of the 45 nets runs through the register area, where Metal2 and Metal3 are nearly full and every route must come down to Metal2 at its pins. With every other wire held, the free tracks there are too few for 45 nets, which short against each other; without held wiring, the router moves neighbours and the moves spread, as they did for the spare cells. Neither the layer adjustments nor a wider held area changed that, and freeing only the neighbours inside the register area diverged as the whole block did. The spare-cell plan's grid (a cluster every 182 x 190 um, 13 cells of one fix spread over 5 clusters) puts the nearest spare of each kind that the change takes 155 to 225 um from the register file, which the plan's figure of 203 um from any row point to a cluster centre allowed.

Ways not yet tried: route the 45 nets in small groups, each group held against the ones before; take a spare ``buf_8`` near the register file to split each long net into a short local part and a long part on Metal4 and Metal5; or, for the base revision's next tapeout database, a denser cluster grid round the register file and the FIFO, where a fix of this kind lands.

Script state
------------

``mk/metal_layout.mk`` runs the configuration of the last run (every wire held, routes up to Metal5, adjustments 0.95 on Metal2 and Metal3), so ``make csc-metal-layout`` runs that trial again (not run under make this session; at ``97ab9a1`` the make rule lacked its start layout as a prerequisite, fixed since). The proofs of the patch (run record Metal logic) and the bench on the patched copy (run record Metal bench) stand on their own, and the metal equivalence step of ``make signoff`` fails for want of the layout's netlist.
