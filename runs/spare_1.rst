Spare cells 1
=============

``make csc-spare-layout`` runs ``eco/spare.tcl`` on the released routed database of ``csc_doppler`` (final DEF ``175dd3ef9ad39441``) and should give ``csc_spare``, release 1.1 with the 65 spare clusters of the plan. The placement step gives the plan's figures in every run below: a grid of 11 x 7 points at 182.36 x 189.54 um, 50 points on rows, 15 moved to a row, 12 dropped, 65 clusters of 18 cells, 1,170 cells. No run has yet given a routed layout. The tie nets (325) do not route without moving existing wires, and when the existing wires are held the tie nets end with about 1,200 violations. ``csc_spare`` therefore has no layout, no sign-off run and no picture, and ``csc_metal``, which starts from it, has not begun.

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
     - Find why the held-wiring router runs tie nets on Metal1.

Diagnosis so far
----------------

Without held wiring the router reaches each new pin by moving the wires over it, and each move breaks the spacing of the next wire. With 325 new nets spread over 65 places the moves spread faster than the router repairs them, where the release 1.1 ECO, with its new cells in two areas, converged from 675 violations in one iteration (``build/csc_doppler/eco.log``). With held wiring nothing else moves, and the remaining violations show the tie nets drawn on Metal1 through the cells and along the rails, as if the router had no way up to Metal2 at those pins. The pin check that chose the places reads the held Metal2 shapes by row band, and the obstructions cover the same shapes, so the two should agree. The cause was not found in this session. The next runs should read the router's pin access points for one cluster, compare the obstructions with the held wires in that window, and route one cluster alone.

What was not run
----------------

No run reached the flow's final steps, so there is no ``csc_spare`` DEF, GDS, sign-off run, own check or picture, and the goals (1,170 cells added, none moved, at most 910 nets rerouted) were not measured. The metal-only revision ``csc_metal`` needs ``csc_spare`` and was not started, apart from its change in RTL, model and testbench.
