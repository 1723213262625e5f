Sign-off 13: release 1.5 from an empty build folder
===================================================

Sign-off 12 failed on one own step, the read-back of the hand-off's timing models of ``csc`` and ``csc_fast``, at ports whose nets ran up to 1.15 mm from the pin to the port's first cell. Commit ``8910951`` had moved each port's sole buffer beside its pin after global placement (Hand-off 5). On those layouts, built in the working folder, ports were still far from their pins, measured as ``make port-distances`` now measures, from the pin to the farthest cell on the port net, centre to centre along x and y:

.. list-table::
   :header-rows: 1

   * - Port
     - ``csc``
     - ``csc_narrow``
     - ``csc_fast``
     - Cause
   * - ``scan_en``
     - 918 um, 4 cells
     - 462 um
     - 390 um
     - port buffering leaves out the inputs under case analysis, so the pin drove the unit clock gates and the kept enable tree directly
   * - ``scan_out[1]``, ``syn_ready``
     - 267 um, 218 um
     - under 50 um
     - under 50 um
     - the timing repair of the clock tree stage moves cells off the supply rails that sag most, and moved these two port buffers
   * - ``hclk``, ``clk``
     - 391 um, 116 um
     - 499 um, 226 um
     - 225 um, 216 um
     - the tree builder places the first buffer of a clock port's wire
   * - ``dop_tdata``, ``dop_tvalid``, ``dop_tready``
     - under 50 um
     - 50 to 100 um
     - under 50 um
     - no rows beside the chirp tables, which reach to 20 um from the narrow core's east edge

Commit ``af47123`` mends the first three causes. An input with no buffer of its own gets a kept 4x buffer beside its pin after global placement (``scan_en``, ``test_mode``), each clock port a kept 8x buffer beside its pin ahead of the tree (``flow/cts_root.tcl``), and the port buffers move beside their pins again after the clock tree stage's repair (``flow/cts_repair.tcl``). Kept buffers move with the others, because the narrow revision places the base's netlist anew and its global placement had pulled the kept ``scan_en`` and ``test_mode`` buffers up to 1,237 um from their pins. The fourth cause is the narrow outline's and stays.

::

   port buffers: 265 moved beside their pins, the farthest rx_tvalid from 1193.5 um; a kept buffer at scan_en, test_mode   (csc, placement)
   clock root: a kept buffer beside the pin of clk, hclk                                                                  (csc, tree stage)
   port buffers: 267 moved beside their pins, the farthest irq from 46.5 um; a kept buffer at no port                      (csc, after the tree's repair)
   port buffers: 267 moved beside their pins, the farthest syn_ready from 24.2 um; a kept buffer at hresetn                (csc_fast, after the tree's repair)

``make port-distances`` (``5435013``), run in the clone after the run, gives the distances on its final layouts:

::

   == csc
   ports: 287, farthest 25.7 um (syn_word[12]), 0 beyond 50 um
   == csc_narrow
   port dop_tdata[16]      100.1 um to output15193 (1 cells on the net)
   ...
   ports: 287, farthest 100.1 um (dop_tdata[16]), 32 beyond 50 um
   == csc_fast
   ports: 287, farthest 20.5 um (hresetn), 0 beyond 50 um

The 32 ports of ``csc_narrow`` beyond 50 um are 31 of the east pins that face the chirp tables and ``irq`` (82.6 um), whose buffer legalization put 47 um west and 37 um south of its pin; why it found no nearer site was not traced. The eight unread AHB inputs have no cell.

The run
-------

One ``make signoff SIGNOFF_FLAGS=--record`` ran from 08:10 to 10:03 in a fresh clone of commit ``af47123`` with an empty build folder and an empty ``HOME``. Partial sign-off runs and three extra DRC runs (Extra DRC 7) loaded the machine beside it. It passed whole: **SIGNOFF PASS** on ``csc``, ``csc_narrow`` and ``csc_fast``, and every own check, proof, fault run, clock check, hand-off and read-back passed.

::

   step synthesis: 104 s, pass
   step layout csc: 175 s, pass
   step layout csc_narrow: 173 s, pass
   step layout csc_fast: 199 s, pass
   step feed points: 3 s, pass
   step equivalence csc_narrow: 42 s, pass
   step sign-off csc: 1573 s, pass
   step own checks csc: 2124 s, pass
   step own checks csc_narrow: 2510 s, pass
   step bench faults: 510 s, pass
   step sign-off csc_narrow: 1791 s, pass
   step equivalence csc_fast: 840 s, pass
   step sign-off csc_fast: 1683 s, pass
   step own checks csc_fast: 1883 s, pass
   step clock checks: 69 s, pass
   step hand-off csc: 38 s, pass
   step hand-off csc_narrow: 47 s, pass
   step hand-off csc_fast: 34 s, pass
   step hand-off read-back: 511 s, pass

::

   SIGNOFF PASS csc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS csc_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS csc_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its figures into ``runs/signoff.csv``, which the release commit ``d45a577`` carries. The final DEFs equal those built in the working folder from the same commit (``csc`` ``df62f8ca13cf2456``, ``csc_narrow`` ``26e7dcf1c9bce2f3``, ``csc_fast`` ``68d6e838e5af6a58``), so the layouts rebuild from committed files.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``csc``
     - ``csc_narrow``
     - ``csc_fast``
   * - setup, slow corner; hold, fast corner
     - +0.203 ns; +0.049 ns
     - +0.085 ns; +0.019 ns
     - +0.396 ns; +0.033 ns (``clk`` 8.0 ns)
   * - power on the workload, typical corner
     - 12.86 mW
     - 13.15 mW
     - 14.02 mW
   * - static drop, VDD and VSS
     - 0.098% (1.17 mV), 0.082%
     - 0.094% (1.13 mV), 0.074%
     - 0.073% (0.88 mV), 0.068%
   * - mutants, all and control
     - 96.7% (survivor 16), 100%
     - 96.7% (survivor 16), 100%
     - 96.7% (survivor 16), 100%
   * - lines, branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - rtl check, compare points on random cycles
     - 477 of 25,152
     - 579 of 25,152
     - 473 of 25,152
   * - insertion delay, skew (``make check-clock``)
     - 2.130 ns, 0.451 ns
     - 2.372 ns, 0.558 ns
     - 2.128 ns, 0.511 ns
   * - standby, gated flops
     - 12.6%, 98.3%
     - 14.8%, 98.3%
     - 13.2%, 96.7%
   * - utilization at the floorplan
     - 50.47%
     - 55.48%
     - 50.50%
   * - scan
     - 8 chains of 960
     - 8 chains of 960
     - 8 chains of 960, 130 spare flops outside
   * - global-route overflow (flow log)
     - 38 tracks on 31 edges, none short
     - 1,634 tracks on 571 edges, none short
     - 273 tracks on 216 edges, none short

Against Sign-off 12, ``csc_narrow`` lost setup (+0.346 to +0.085 ns), hold (+0.027 to +0.019 ns), skew (0.480 to 0.558 ns) and standby room (13.6% to 14.8% against 15%), and its global route ends with 1,634 tracks over the adjusted capacity against 751; every figure stays within its limit. Which of the three changes moved them was not traced. ``csc_fast``'s macro clock step placed all eight macros inside their clock windows, and its skew fell from 0.563 to 0.511 ns. Both equivalence proofs (``csc_narrow`` against the base's synthesized netlist, ``csc_fast``'s final netlist against the patched copy) ended EQUIVALENT and ``csc_fast``'s swapped-gate case NOT-EQUIVALENT. The fault runs passed on the mended RTL and failed, each with its message, with each fault put back.

Hand-off read-back
------------------

The read-back compares each port check of the timing model, placed in a wrapper, with the block's own session on the hand-off netlist and parasitics, once with the constraints' driving cells (within 20 ps) and once with a 0.07 ns ramp on every input (within 8 ps):

.. list-table::
   :header-rows: 1

   * - Comparison, 265 port checks each
     - ``csc``
     - ``csc_narrow``
     - ``csc_fast``
   * - driving cells, slow (Sign-off 12)
     - 3.8 ps (47.0)
     - 3.8 ps (14.4)
     - 3.0 ps (20.2)
   * - ramp, slow
     - 1.9 ps (13.1)
     - 1.9 ps (2.8)
     - 1.7 ps (10.5)
   * - driving cells, fast
     - 2.4 ps (28.5)
     - 2.3 ps (13.6)
     - 2.4 ps (16.7)
   * - ramp, fast
     - 0.7 ps (4.0)
     - 1.4 ps (1.7)
     - 1.6 ps (3.6)
   * - abstract in a top floorplan
     - 287 pins, 0 unrouted, 0 violations
     - as ``csc``
     - as ``csc``

The bad cases (a model with the fabric reset's checks moved to ``clk``, an abstract with a buried pin, the grade's constraints at the base's period) failed as they must. The longest port nets in the hand-off's slow parasitics are 2.5 fF on ``csc`` (``dop_tdata[20]``), 18.2 fF on ``csc_narrow`` (``dop_tdata[16]``) and 2.1 fF on ``csc_fast`` (``scan_en``), against 221 fF, 214 fF and 145 fF in Sign-off 12; the clock ports carry 1.4 to 1.8 fF.
