Hand-off 5: port buffers beside their pins
==========================================

Sign-off 12's read-back failed on ``csc`` and ``csc_fast`` at ports whose nets run up to 1.2 mm from the pin to the port's buffer, which global placement had pulled to the port's logic (Sign-off 12, Hand-off read-back). These runs tried the fix that ``8910951`` commits: after global placement each port's buffer moves beside its pin (``flow/port_buffer_sites.tcl``, sourced by the post-placement hook), and legalization, repair and routing follow as before. The layouts below were built with the files of that commit in the working build folder. The buffer of a port counts when it is the port net's only cell; a port that feeds a kept tree (``scan_en``) or a clock stays as it is. Each revision was laid out again in the working build folder from global placement on, then timed with a partial sign-off run, ``--only slack,electrical,parasitics,corners,clocks`` (``csc_narrow`` also ``frozen``), whose parasitics the hand-off and its read-back took.

::

   port buffers: 265 moved beside their pins, the farthest rx_tvalid from 1193.5 um    (csc)
   port buffers: 266 moved beside their pins, the farthest scan_in[0] from 1199.1 um   (csc_fast)

``csc_narrow`` is cut from the base's placed database, so it takes the base's buffer sites.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``csc``
     - ``csc_narrow``
     - ``csc_fast``
   * - final DEF
     - ``6e2e6f4a5552a223``
     - ``510d44a2fac4a877``
     - ``a4a7e30a4fafcd62``
   * - partial sign-off run
     - 5 passed
     - 6 passed, ``frozen`` among them
     - 5 passed
   * - setup, slow; hold, fast (release 1.4's layout)
     - +0.232 ns; +0.038 ns (+0.207; +0.048)
     - +0.183 ns; +0.045 ns (+0.346; +0.027)
     - +0.316 ns; +0.044 ns (+0.440; +0.038)
   * - longest port net but ``scan_en``, slow extraction
     - 36.3 fF (``hclk``), from 221 fF
     - 48.5 fF (``hclk``), from 214 fF
     - 21.4 fF (``hclk``), from 145 fF
   * - ``scan_en``'s port net
     - 171 fF
     - 77 fF
     - 300 fF
   * - read-back, driving cells, slow and fast (20 ps)
     - 10.9 ps, 11.2 ps
     - 18.1 ps, 17.3 ps
     - 9.2 ps, 7.3 ps
   * - read-back, ramp, slow and fast (8 ps)
     - 2.0 ps, 1.3 ps
     - 2.9 ps, 2.0 ps
     - 3.8 ps, 1.0 ps
   * - abstract in a top floorplan
     - 287 pins, 0 unrouted, 0 violations
     - as ``csc``
     - as ``csc``
   * - insertion delay, skew (``make check-clock``)
     - 2.106 ns, 0.419 ns
     - 2.204 ns, 0.449 ns
     - 2.065 ns, **0.626 ns**

With the buffers beside their pins every read-back comparison passes on all three revisions, the closest 1.9 ps inside its bound (``csc_narrow``, driving cells, slow corner). ``csc_narrow``'s driving-cell figure rose from 14.4 to 18.1 ps; the comparison does not name its port, and it was not traced.

The speed grade's clock tree came out shorter (latest register 2.008 ns at the tree stage, against 2.270 ns), and the grade's macro clock step found no feed point inside the lead window for three macros::

   [WARNING FLW-0748] u_trackmap.u_map1.u_macro misses its clock window by 0.080 ns: late 1.624 ns against 1.907, early 1.469 ns against 1.549
   [WARNING FLW-0748] u_trackmap.u_map2.u_macro misses its clock window by 0.091 ns: late 1.977 ns against 1.886, early 1.789 ns against 1.549
   [WARNING FLW-0748] u_trackmap.u_map3.u_macro misses its clock window by 0.029 ns: late 1.932 ns against 1.903, early 1.748 ns against 1.549

``u_map1``'s macro is clocked early enough to set the earliest arrival of the routed block, 1.439 ns at its clock pin, and the skew misses its target by 26 ps. The step takes the feed point with the most room only among those that leave the tree's latest register where it was, and for ``u_map1`` it chose one buffer above the leaf of its capture register with a 4x buffer, whose early arrival lies 0.080 ns before the window. A working version that also offered 2x and 1x macro buffers was run to the tree stage: it gave ``u_map0``, ``u_map2`` and ``u_map3`` a 1x buffer, but ``u_map1`` kept the same feed point, 4x buffer and early arrival (1.469 ns), and why the slower sizes lost there was not traced. That version was not routed, and the committed step offers 16x, 8x and 4x. A feed point on the capture register's own leaf or a longer branch was not tried.

The grade's macro clock
-----------------------

Commit ``6f31166`` also tries each feed point with a 4x buffer ahead of the macro's own buffer, which adds a buffer's delay where a feed point alone clocks the macro too early. With it the grade's tree stage gave:

.. code-block:: text

   macro clock: u_ramp.u_chirp0.u_macro fed 2 buffers above the leaf of u_ramp.u_chirp0.rdata\[5\]$_DFF_P_ through a 4x buffer and sg13g2_buf_8, late 1.862 ns (at most 1.899), early 1.685 ns (at least 1.549)
   macro clock: u_trackmap.u_map1.u_macro fed 1 buffers above the leaf of u_trackmap.u_map1.rdata\[62\]$_DFF_P_ through sg13g2_buf_8, late 1.896 ns (at most 1.907), early 1.715 ns (at least 1.549)
   [WARNING FLW-0748] u_trackmap.u_map2.u_macro misses its clock window by 0.091 ns: late 1.977 ns against 1.886, early 1.789 ns against 1.549

Five macros took the second buffer. ``u_map1`` now lies inside its window on a single 8x buffer, because the macros placed before it changed the tree, and ``u_map2`` is clocked 0.061 ns after its earliest capture register, as in the layout above. The first try named the net between the two buffers as the first buffer, and sign-off's extraction then found no parasitics on those five nets (``5 of 51032 loaded nets have no or partial parasitics``); the committed step names it apart. On the grade's new layout (final DEF ``54bfbb06fdf086a1``), with the files of ``6f31166`` but for a comment:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``csc_fast``
   * - partial sign-off run (slack, electrical, parasitics, corners, clocks)
     - 5 passed
   * - setup, slow; hold, fast
     - +0.240 ns; +0.049 ns
   * - insertion delay, skew (``make check-clock``)
     - 2.037 ns, 0.499 ns; earliest ``u_map0``'s macro clock pin, 1.538 ns
   * - read-back, driving cells, slow and fast; ramp, slow and fast
     - 7.8 ps, 7.3 ps; 3.8 ps, 0.9 ps
   * - abstract in a top floorplan
     - 287 pins, 0 unrouted, 0 violations
   * - global route
     - 224 tracks over the adjusted capacity on 192 edges, none short

On the layouts of ``csc`` (``6e2e6f4a5552a223``) and of this ``csc_fast``, the own checks then ran in the working folder and passed:

.. list-table::
   :header-rows: 1

   * - Own check
     - ``csc``
     - ``csc_fast``
   * - scan trace and shift
     - 8 chains of 960
     - 8 chains of 960, 130 spare flops outside
   * - four-state runs (RTL, synthesized and final netlists)
     - pass
     - pass
   * - standby power; gated flops
     - 13.1%; 98.3%
     - 13.0%; 96.7%
   * - utilization at the floorplan; pins and east pin record
     - 50.47%; pass
     - 50.50%; pass
   * - equivalence of the final netlist with the patched copy, and the swapped gate
     - ``-``
     - EQUIVALENT; NOT-EQUIVALENT
   * - bad cases of scan, gating, utilization and pins
     - not run
     - fail as they must

The other checks of a whole run, ``csc_narrow``'s own checks and ``make signoff`` were not run on these layouts, and release 1.4 keeps the layouts of Sign-off 12.
