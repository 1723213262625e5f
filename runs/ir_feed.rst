Top-level feed
==============

Sign-off had fed each supply net over all of its TopMetal1 pin shapes, which holds the whole length of every strap at the supply and says little about the grid below. The top level reaches the block only from its TopMetal2 straps, so the static drop was measured again with the block fed at those crossings alone. The TopMetal2 grid is the one that the integration notes assume: horizontal straps 6 um wide, one of each net every 200 um, ``VSS`` at 100 um and ``VDD`` at 200 um above the die's south edge.

The feed points were generated from the routed DEF of the RTL freeze rebuild (the layout of Sign-off 1) and judged with the power and ir checks alone::

   make power-sources POWER_DEF=build/base_head/final.def
   signoff run signoff/csc.toml -D layout=build/base_head --only power,ir --out build/power/so_ir

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal1 straps
     - Crossings on each
     - Feed points
   * - ``VDD``
     - 13 regular and 2 edge straps
     - 6
     - 90
   * - ``VSS``
     - 14 regular straps and one 137 um piece
     - 7 on a full strap, 1 on the piece
     - 99

The run passed both rails::

   PASS  power        4 of 4 items passed, 341 s
   PASS  ir           2 of 2 items passed, 844 s
           note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 99 points of power.sources

.. list-table::
   :header-rows: 1

   * - Figure
     - Fed over the pins (Sign-off 1)
     - Fed at the crossings
   * - power on the workload, typical corner
     - 12.96 mW
     - 12.96 mW
   * - worst ``VDD`` drop
     - 0.828 mV (0.069%)
     - 0.840 mV (0.070%)
   * - worst ``VSS`` drop
     - 0.754 mV (0.063%)
     - 0.784 mV (0.065%)
   * - mean ``VDD`` drop
     - 0.113 mV
     - 0.140 mV
   * - mean ``VSS`` drop
     - 0.119 mV
     - 0.141 mV

The limit is 36 mV (3%) on each rail. The worst point of both rails is still the pair of clock buffers at the centre of the flop mass, ``clk_root_buf`` at (1,059.1, 634.5) um on ``VDD`` and ``clk_trunk_buf`` at (1,050.2, 631.6) um on ``VSS``. They drive the whole core tree from one spot, and their drop lies in the Metal1 rails and the via stacks between two TopMetal1 straps, not in the feed. The nearest ``VDD`` crossing lies 35 um south of the root buffer and 48 um west, at (1,010.9, 600) um.

Comparing the two voltage files cell by cell shows where the feed itself costs drop. The largest rise on ``VDD`` is 0.148 mV, at the sensing filter's flops near (280, 38) um, where the ``VDD`` straps run 200 um south of their first crossing. On ``VSS`` it is 0.079 mV near (189, 389) um, midway between two crossings. The mean rise is 0.027 mV on ``VDD`` and 0.022 mV on ``VSS``.

No rail failed, so the grid in the power grid script was left as it is, and the layout was not rebuilt.

Not checked
-----------

* The drop with this feed at the 100 mW budget was not run. Scaling the largest rise linearly from 12.96 mW gives about 1.1 mV, an estimate, on top of the 21.7 mV that Route 4 gave over the pins.
* Only the offset above was run. Another offset at the same pitch moves the crossings and changes which strap ends hang longest.
* The TopVia2 cuts and the top level's own straps are not modelled. They belong to the top's share of the chip limit.
* The ``VSS`` TopMetal1 piece at x 1,177.94 um, from y 781.83 to 919.17 um beside ``u_recip``, is part of the ``VSS`` pin and takes one feed point. Where the grid script makes it was not traced.
* The narrow revision was not generated, since its layout does not exist yet.

The bad case (``make power-sources-bad``) removes the ``VSS`` TopMetal1 wires from the same DEF by ``sed``, and the generator stopped with ``FAIL VSS: no TopMetal1 straps`` and a non-zero exit, writing no file.
