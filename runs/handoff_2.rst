Hand-off 2
==========

The hand-off of release 1.0 was built again from the released layouts and sign-off runs of Sign-off 3, copied into the build folder (``csc``, ``csc_narrow`` and ``signoff/REVISION``). ``make handoff`` took 30 s per revision, ``make handoff-sta`` about 100 s and ``make handoff-readback`` about 115 s per revision. Both excerpts confirm the signed-off files::

   SIGNOFF PASS csc_narrow
   checks: 30 pass, 4 n/a
   layout: final.def is the signed-off file (sha256 34c541da6a0bc965)

Narrow revision's setup
-----------------------

The plain session on the released narrow hand-off read functional setup at +0.1003 ns against sign-off's +0.1909 ns. The worst path is the same in both, from the track threshold register to the address of the first map bank::

   Startpoint: u_regs.track_threshold[1]$_DFFE_PP0P_
   Endpoint: u_trackmap.u_map0.u_macro
   hand-off:  10.7616   data arrival time   10.8619   data required time   0.1003   slack (MET)
   sign-off:  10.6701   data arrival time   10.8610   data required time   0.1909   slack (MET)

The required time differs by 0.9 ps, so neither the reference registers nor the derates nor the port delays take part. The arrival is 91.5 ps later. The launch clock adds 4.6 ps and the data path 86.7 ps, spread over the whole path and most on the long nets (``rebuffer14712/Y`` 93.1 fF against 91.2 fF and 11.4 ps, ``_35514_/Y`` 13.7 ps, ``rebuffer19476/X`` 258.8 fF and 6.6 ps). The same session on sign-off's own parasitics read +0.1909 ns, equal to sign-off. The cause is the extraction. The hand-off SPEF came from the router's own extraction engine with the kit's rules, and its slow file holds 593.2 pF on the 51,080 nets against 580.5 pF in sign-off's, 2.2% more. On the base revision the worst path is the ``hresetn`` bound, which has little wire, so the difference stayed at 2 ps there.

The hand-off now delivers sign-off's three SPEF files (commit 50c274d), and the constraints are resolved and the models written on them. The reference registers then changed on the base's ``clk`` and on the narrow revision's ``clk`` (``doc/integration.rst``). The clock reaches each hand-off reference register within 1.6 ps of the register that sign-off chose at the same corner:

.. list-table::
   :header-rows: 1

   * - Arrival at the reference register (ns)
     - ``csc`` hand-off
     - ``csc`` sign-off
     - ``csc_narrow`` hand-off
     - ``csc_narrow`` sign-off
   * - ``hclk``, slow, late
     - 0.9945
     - 0.9960
     - 0.9888
     - 0.9884
   * - ``hclk``, fast, early
     - 0.3777
     - 0.3765
     - 0.3701
     - 0.3714
   * - ``clk``, slow, late
     - 1.9598
     - 1.9584
     - 1.9320
     - 1.9304
   * - ``clk``, fast, early
     - 0.7755
     - 0.7761
     - 0.7768
     - 0.7777

Worst slack of the plain sessions (``make handoff-sta``) in ns, before on the released hand-off and after on the new one. Total negative slack was 0 in every session.

.. list-table::
   :header-rows: 1

   * - Session
     - ``csc`` before
     - ``csc`` after
     - ``csc`` sign-off
     - ``csc_narrow`` before
     - ``csc_narrow`` after
     - ``csc_narrow`` sign-off
   * - func setup, slow
     - 0.1021
     - 0.1052
     - 0.1037
     - 0.1003
     - 0.1909
     - 0.1909
   * - func hold, fast
     - 0.0555
     - 0.0567
     - 0.0567
     - 0.0328
     - 0.0338
     - 0.0348
   * - shift setup, slow
     - 4.5867
     - 4.6065
     - 4.6065
     - 3.1432
     - 3.1777
     - 3.1777
   * - shift hold, fast
     - 0.0555
     - 0.0567
     - 0.0567
     - 0.0328
     - 0.0338
     - 0.0348

Seven of the eight sessions equal sign-off or read up to 1.0 ps pessimistic. The base's functional setup reads 1.5 ps optimistic, on the fabric reset's bound into the core clock domain (``hresetn`` to ``u_ahb_up_sync.stage1$_DFF_PP0_/D``). Its launch counts from the ``hclk`` reference register ``u_ahb.state[0]``, which the clock reaches at 0.9945 ns, while sign-off's register at the slow corner, ``u_ahb.ahb_hrdata[12]``, has 0.9960 ns. One register for both corners cannot be pessimistic at both, and this offset remains.

Timing models
-------------

The models gave ``hresetn`` setup and hold checks against ``clk`` and ``rst_n`` a setup check against ``clk``. The constraints bound both ports by a maximum delay of 8 ns, which the writer leaves out, and check no hold. The hand-off script now cuts the checks of every port that such a bound names at the registers that the port alone reaches (commit 053b898)::

   model: no check of hresetn at u_ahb_up_sync.stage1$_DFF_PP0_/D
   model: no check of rst_n at u_core_reset.stage1$_DFF_PN0_/RESET_B
   model: no check of rst_n at u_core_reset.stage2$_DFF_PN0_/RESET_B

The read-back (commit 2b850f7) then showed that the clock-to-output arcs left the 5% derates out. Their early and late groups differed by under 1 ps, and ``syn_word[9]`` took 2.5439 ns in the model against 2.6632 ns in the block. The script now scales the late group by 1.05 and the early group by 0.95. Port slack of the narrow revision's model against its block session, by the largest difference per corner:

.. list-table::
   :header-rows: 1

   * - Model of ``csc_narrow``
     - Setup, slow
     - Hold, fast
     - Checks that the constraints do not make
   * - as written
     - 135.7 ps (outputs optimistic)
     - 67.9 ps (outputs optimistic)
     - ``hresetn`` against ``clk``, ``rst_n`` against ``clk``
   * - checks cut, arcs scaled
     - 18.3 ps
     - 17.1 ps
     - none

The first row was measured on a model written with the cuts but without the scaling, so the two extra checks are those of the released model. The remaining difference is one offset per clock, at both corners: the model places the internal clock 5 to 8 ps later than the block on ``clk`` and 10 to 18 ps later on ``hclk``. With the clock pin's slew set to 0 the offset on ``hclk`` turned to 47 ps earlier, so the model's arcs depend on that slew more steeply than the block's tree. This was not mended, and the read-back's bound is 20 ps.

.. list-table::
   :header-rows: 1

   * - Read-back
     - ``csc``
     - ``csc_narrow``
   * - port checks compared per corner
     - 252
     - 252
   * - largest difference, slow, fast
     - 10.9 ps, 10.9 ps
     - 18.3 ps, 17.1 ps
   * - bounds in the block, not in the model (slow)
     - ``hresetn`` +0.1052, ``rst_n`` +7.0606
     - ``hresetn`` +0.2186, ``rst_n`` +7.5218
   * - abstract in a floorplan with 40 um around the block
     - 287 pins routed, 0 violations
     - 287 pins routed, 11,474 um of wire, 0 violations

``make handoff-readback-bad`` passed. The model with the ``hresetn`` checks moved to ``clk`` failed::

   FAIL hresetn clk: checked in the model (-8.3122), not in the block
   FAIL hresetn hclk: checked in the block (4.0916), not in the model

and the abstract with ``dop_tdata[0]`` moved under the block's obstructions stopped in global routing (``GRT-0116``).

Fill
----

Neither GDS holds a shape on datatype 22 (filler) or 23 (no fill) of any layer, the SRAM cells included. The narrow layout holds 10,645 ``sg13g2_fill_1`` and 158,345 ``sg13g2_fill_2`` cells in its rows. The flow leaves ``USE_FILL`` unset, so its fill step copies the routed layout. The layers that the SRAM cells draw were read from the GDS: Activ, GatPoly and Metal1 to Metal4 with their pin and text datatypes, and no Metal5 or TopMetal. The merged Activ of the narrow GDS, read with KLayout, covers 33.1% of the die, below the 35% of AFil.g. The same script was stopped on GatPoly after Activ had taken 136 s. ``doc/integration.rst`` gives the top's fill from these and the kit's density rules.

Not checked
-----------

- The fill that ``doc/integration.rst`` describes was not drawn or run through the kit's density deck. Of the block's own densities only Activ was measured, and TopMetal1 and TopMetal2 follow from the straps.
- The read-back covers the functional mode at the slow and fast corners. The typical models and the shift mode have no model comparison.
- The floorplan read-back routes the signal pins only. The supply pins were not joined from TopMetal2.
- The clock tree path values of the models (``min_clock_tree_path``, ``max_clock_tree_path``), which a top with ideal clocks reads, were not compared with the block.
