Spare cells 1
=============

``make csc-spare-layout`` runs ``eco/spare.tcl`` and ``eco/spare_mend.tcl`` on the released routed database of ``csc_doppler`` (final DEF ``175dd3ef9ad39441``) and gives ``csc_spare``, release 1.1 with the 65 spare clusters of the plan. The placement step gives the plan's figures in every run below: a grid of 11 x 7 points at 182.36 x 189.54 um, 50 points on rows, 15 moved to a row, 12 dropped, 65 clusters of 18 cells, 1,170 cells. The last run below, at commit ``97ab9a1``, routes the 325 tie nets with no shape on another net's wire; its sign-off is in section Layout.

Runs
----

Every run placed the cells into runs of filler sites, so no start cell moved, and marked the spares and tie nets don't-touch. The violation counts are the detailed router's, after each of its iterations.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Placement and routing
     - Result
     - Next
   * - Each cell, widest first, into the nearest filler run that holds it; the router free to move existing wires, which are routed first
     - 4,414, 80,187 and 163,076 violations; stopped. Iteration 0 left 1,910 Metal1 spacing and 1,943 Metal2 shorts, where new pins lay under existing wires.
     - Keep the spares off existing wires.
   * - As before, in the parts of the runs that no Metal1 or Metal2 shape crosses (0.3 um margin)
     - 4,482 and 7,434; stopped. Cells spread up to 438 um from their point, so tie nets ran long. The violations lay in the filter strip, the lane field by the register file and the FIFO corner.
     - Keep each cluster together.
   * - Each cluster in its row order (tie cells among their loads) in one run clear of Metal1, split in halves where none holds it
     - 2,102 and 14,176; stopped. 1,004 of the first 1,172 were Metal2 shorts between tie nets and existing nets, in 53 of the 65 clusters.
     - Hold the existing wires.
   * - Held wiring: near the clusters every other signal wire becomes a routing obstruction, its wire is detached and its net marked special for routing, and the wires go back after it
     - Router converged on the tie nets alone, ending at 1,290 (2,073 listed): 1,316 Metal1 shorts between tie nets and 324 with other nets. The global and final reports could not run on the shorted layout (``RCX-0577``, 440 faults).
     - Place where Metal2 and Metal3 are free.
   * - As before, each place scored by its distance plus 2 um for each Metal2 or Metal3 shape over it and the rows beside it
     - 1,458 falling to about 1,300 and rising again; stopped. Cells 85 um from their points on average.
     - Clear Metal2 over the pins.
   * - Runs clear of Metal1 and Metal2 over the whole cell
     - No room for a flop within 360 um of cluster 2 (``ECO-0020``). In the filter strip Metal2 crosses almost every site.
     - Clear only the pins' Metal2 landing.
   * - Runs clear of Metal1, and a free Metal2 stretch of 0.66 um (a Via1 landing and its spacing) over or beside every signal pin
     - 1,332 falling to 1,046 and back to about 1,200; stopped. The violations are Metal1 shorts of the tie nets with the spares' own Metal1 (1,217) and with the VSS and VDD rails (377), so the router ran the tie nets along the rails.
     - Route the tie nets from Metal2 up. The obstructions take most of Metal2 and Metal3 from the global router near the clusters, which then gave the tie nets guides on Metal1.
   * - As before, tie nets routed on Metal2 to Metal5, obstructions within 30 um of the spares
     - Converged to 8 violations. The flow's extraction then found 100 nets touching other nets (``RCX-0577``), where tie nets had left the held area and crossed wires that it did not hold.
     - Hold the wires within 30 um of each tie net's pins rather than of the cells.
   * - Held area round each tie net's pins, and a check after routing (``held_shorts`` in ``eco/hold.tcl``) for tie net shapes on other nets
     - 8 violations, 8 tie net shapes on held wires, 15 extraction faults. Each of the 8 is a held Metal2 wire over a spare's pin (``Same Net`` in the router's report), which the router's pin access ignores.
     - Route the 8 again with the held nets that they cross.
   * - Second round with the crossed nets free to move
     - The moved nets are long, left their held areas and crossed 438 shapes; a third round took 235 nets. Stopped.
     - Keep Metal2 off the pins instead.
   * - No Metal2 over any signal pin or within 0.21 um of it, held area 30 um
     - 369 shapes of 24 tie nets on other wires: the stricter rule spreads the clusters, and their routes left the held area.
     - Hold a wider area.
   * - Every wire of the block held
     - The router's pin access had not ended after 17 minutes (1,678,451 obstructions). Stopped.
     - Fence the held area instead.
   * - Held area 30 um, and outside it every routing layer blocked by obstructions, then by global-route capacity cuts instead
     - Obstructions: pin access not ended after 13 minutes. Capacity cuts: 539, 381, 354, 393 violations, not converging. Stopped.
     - Widen the held area without a fence.
   * - A Via1 landing free on one Metal2 track over each pin, held area 40 um
     - 588 falling to about 450. Stopped.
     - Go back to the strict pin rule with a wide held area.
   * - No Metal2 over any pin, held area 60 um; the tie nets that cross held wires routed once more alone
     - Round 1 leaves 4 shapes on held wires. Round 2 leaves 33. With the 0.66 um stretch rule in place of the strict one (a scratch copy of the script), 6 and 101.
     - Move the cells of the failing tie nets.
   * - As before, with the cells of each failing tie net moved to the next place that meets the rules before round 2 (commit ``498db8e``)
     - Round 1 leaves 4 shapes, round 2 106: the moved cells lie farther from their ties, and one tie net then runs 440 um across held wires. The script stops with ``ECO-0022``.
     - Move only the cell at each crossing.
   * - Held wiring as in ``498db8e``, and before round 2 only the cell nearest each crossing moved (the script as committed)
     - Round 1 leaves the same 4 shapes. Four flops move, one of them 106 um because no nearer place met the rules, and its tie net then crossed 98 held shapes in round 2. The script stops with ``ECO-0022``.
     - Route without held wiring on this placement.
   * - The placement of the last run, routed without held wiring as the release 1.1 ECO routes (global routes kept up to date through the edits, untouched nets first; a scratch copy of the script)
     - 2,155, 1,292, 17,392 and 21,935 violations; stopped. Keeping the pins clear of wires does not stop the spread.
     - See below.
   * - The first round of the held-wiring route as in ``498db8e``, its database saved, and a second stage (a scratch copy of the two-stage script) that routes each crossed held net again with every other wire held within 30 um of its pins, the tie nets included (the moved nets listed in ``spare_moved_nets.txt``)
     - Round 1 leaves 4 crossings, as before. The second stage routed the 4 crossed nets, which are long (one runs 370 um), ended with 16 violations and left 177 shapes on other wires. Stopped.
     - Find why the 4 pins were reached through held wires.
   * - Reading the 4 crossings of round 1
     - Each lies on the clock pin of a spare flop, under an existing Metal2 wire that covers the whole pin (pin 0.625 um wide, wire 0.2 um in its middle). The pin rule of the placement read only pins of use SIGNAL, and a flop's clock pin has use CLOCK.
     - Count clock pins in the rule.
   * - Clock pins in the pin rule (commit ``9a3b7bf``), held area 60 um
     - The clusters move a little. Round 1 leaves 285 shapes on other wires, of 7 tie nets whose routes ran 250 to 1,580 um round the held obstructions, for pins at most 60 um apart (except cluster 31's, split 260 um apart), and crossed unheld wires beyond the held area. The second stage diverged (1,278) and stopped with ``ECO-0022``.
     - Hold every wire of the block, so no route can leave the held area.
   * - Clock pins in the pin rule, every wire of the block held (1,678,451 obstructions, commit ``97ab9a1``)
     - The router's pin access and first iteration take 17 minutes at 4 threads. Round 1 leaves no tie net shape on another net's wire; the second stage has nothing to route. The router's last report lists 372 shorts, all between a port's pin and the obstruction made from its own net's wire, which goes when the wires are given back. The flow's final steps report no extraction fault.
     - Sign-off.

Diagnosis
---------

Without held wiring the router reaches each new pin by moving the wires over it, and each move breaks the spacing of the next wire. With 325 new nets spread over 65 places the moves spread faster than the router repairs them, where the release 1.1 ECO, with its new cells in two areas, converged from 675 violations in one iteration. With every other wire held as obstructions the router moves nothing else, but two faults remained. First, its pin access chose a way into a pin through a held wire that covered the whole pin; all 4 crossings of the best 60 um run were such pins, the clock pins of spare flops, which the placement rule had not read. Second, a held area round the pins does not bound the routes: blocked near the cluster, a tie net went round the obstructions and crossed wires outside the area. Moving the crossed wire instead did not work, since the crossed nets are long and met the same two faults. With clock pins in the pin rule and every wire of the block held, neither fault is left, at the price of 17 minutes of pin access.

Layout
------

Commit ``97ab9a1``, ``make csc-spare-layout`` in a fresh clone with an empty build folder. ``runs/csc_spare.png`` shows the block with the spare cells in red (``make csc-spare-picture``).

.. code-block:: text

   spare: 1170 cells placed 83.8 um from their cluster's point on average, at most 276.7 um (cluster 31)
   spare: 4939 fillers gave way
   spare: round 1 routes 325 tie nets, 50688 nets held, 1678451 obstructions
   spare: round 1 leaves 0 tie net shapes on other nets
   spare: 0 nets routed again

A sign-off run on that layout without ``--record`` (a trial before the whole run) passed every check but ``record``, which wants the revision's first row in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
          cells_added 1170 (at most 1170), cells_moved 0 (at most 0), nets_rerouted 325 (at most 910)
   figures: setup_slack_ns=0.10346 hold_slack_ns=0.056824 power_mw=12.837 wire_length_um=3.286e+06
   SIGNOFF FAIL csc_spare (not signed off): 30 passed; failed: record

The whole ``make signoff`` that records it is in run record Sign-off 7.
