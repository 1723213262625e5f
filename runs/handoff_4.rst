Hand-off 4
==========

``make handoff-csc_fast`` wrote the hand-off of the speed grade from its final layout (final DEF ``31b2ebfd55bbc1f9``) and the whole sign-off run of that layout (Speed grade 2), and its read-back ran with the scripts of commit ``d056cac``. The files are those of every revision (GDS, abstract LEF, Liberty and SPEF at three corners, netlist, constraints of both modes, sign-off excerpt, east pin record), and the functional constraints carry ``clk`` at 8.0 ns and ``hclk`` at 11.5 ns. The east pin record equals the base's.

Read-back
---------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Comparison, 265 port checks each
     - Bound
     - Largest difference
     - Result
   * - driving cells, slow corner
     - 20 ps
     - 23.4 ps (72 over)
     - fail
   * - driving cells, fast corner
     - 20 ps
     - 21.2 ps (35 over)
     - fail
   * - ramp, slow corner
     - 8 ps
     - 6.4 ps
     - pass
   * - ramp, fast corner
     - 8 ps
     - 2.6 ps
     - pass
   * - abstract in a top floorplan
     - no unrouted pin, no violation
     - 287 pins, 0 unrouted, 0 violations
     - pass

Every port that fails is timed against ``hclk``, and all of them by 20 to 23 ps in the same direction. The cause is the one that Hand-off 3 found: the constraints drive the clock port from an ``sg13g2_buf_4``, which in the block's session drives the port's distributed net to the first clock buffer and in the model only the pin's lumped capacitance. In ``csc_fast`` the tree builder placed ``hclk``'s first buffer 640 um from its pin (the port net carries 74 fF at the slow corner, against 52 fF in the base), so the model's ``hclk`` arrives about 22 ps early against the block's. With a ramp at the ports, which both sessions read alike, the model agrees within 6.4 ps.

The driving-cell comparison fails for ``csc_fast``, and its hand-off is delivered with that result stated. A layout that places ``hclk``'s first buffer beside its pin, as the base's tree happened to, would shorten that net. It was not made, since it changes the grade's layout after its sign-off.
