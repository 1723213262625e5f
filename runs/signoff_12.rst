Sign-off 12: release 1.4 from an empty build folder
===================================================

One ``make signoff SIGNOFF_FLAGS=--record`` ran from 01:50 to 03:55 in a fresh clone of commit ``7a7d24f`` with an empty build folder and an empty ``HOME``. Three extra DRC runs (Extra DRC 6) loaded the machine beside it. It gave **SIGNOFF PASS** on ``csc``, ``csc_narrow`` and ``csc_fast``, and every own check, proof, fault run and clock check passed. The make step failed on one own step, the read-back of the hand-off's timing models, on ``csc`` and ``csc_fast``.

::

   step synthesis: 121 s, pass
   step layout csc: 175 s, pass
   step layout csc_narrow: 143 s, pass
   step layout csc_fast: 259 s, pass
   step feed points: 4 s, pass
   step equivalence csc_narrow: 70 s, pass
   step sign-off csc: 1642 s, pass
   step sign-off csc_narrow: 1765 s, pass
   step own checks csc: 3441 s, pass
   step own checks csc_narrow: 3552 s, pass
   step bench faults: 1301 s, pass
   step sign-off csc_fast: 1663 s, pass
   step equivalence csc_fast: 596 s, pass
   step own checks csc_fast: 945 s, pass
   step clock checks: 54 s, pass
   step hand-off csc: 28 s, pass
   step hand-off csc_narrow: 26 s, pass
   step hand-off csc_fast: 25 s, pass
   step hand-off read-back: 41 s, FAIL

The final DEFs equal those built in the working folder (``csc`` ``8f92148d72d372c5``, ``csc_narrow`` ``addf4cb397e7192d``, ``csc_fast`` ``a4a55e21858c97f7``), so the layouts rebuild from committed files.

::

   SIGNOFF PASS csc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS csc_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS csc_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its figures into ``runs/signoff.csv``, which the release commit carries.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``csc``
     - ``csc_narrow``
     - ``csc_fast``
   * - setup, slow corner; hold, fast corner
     - +0.207 ns; +0.048 ns
     - +0.346 ns; +0.027 ns
     - +0.440 ns; +0.038 ns (``clk`` 8.0 ns)
   * - power on the workload, typical corner
     - 13.07 mW
     - 13.03 mW
     - 14.47 mW
   * - static drop, VDD and VSS
     - 0.085% (1.02 mV), 0.064%
     - 0.080% (0.96 mV), 0.071%
     - 0.090% (1.08 mV), 0.075%
   * - mutants, all and control
     - 96.7% (survivor 16), 100%
     - 96.7% (survivor 16), 100%
     - 96.7% (survivor 16), 100%
   * - lines, branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - rtl check, compare points on random cycles
     - 476 of 25,152
     - 473 of 25,152
     - 475 of 25,152
   * - insertion delay, skew (``make check-clock``)
     - 2.088 ns, 0.408 ns
     - 2.199 ns, 0.480 ns
     - 2.341 ns, 0.563 ns
   * - standby, gated flops
     - 13.3%, 98.3%
     - 13.6%, 98.3%
     - 14.5%, 96.7%
   * - utilization at the floorplan
     - 50.47%
     - 55.48%
     - 50.50%
   * - scan
     - 8 chains of 960
     - 8 chains of 960
     - 8 chains of 960, 130 spare flops outside

Survivor 31 of Sign-off 11 is caught on all three by ``ahb_reset_take``. Both equivalence proofs (``csc_narrow`` against the base's synthesized netlist, ``csc_fast``'s final netlist against the patched copy) ended EQUIVALENT and their swapped-gate cases NOT-EQUIVALENT. The fault runs passed on the mended RTL and failed, each with its message, with each fault put back.

Hand-off read-back
------------------

The hand-offs of all three revisions were written. Their read-back compares each port check of the timing model, placed in a wrapper, with the block's own session on the hand-off netlist and parasitics, once with the constraints' driving cells (within 20 ps) and once with a 0.07 ns ramp on every input (within 8 ps). The step stopped at the first failing comparison of ``csc``; ``b0636ce`` runs every comparison and lists each failure, and the read-back then ran again on the same hand-offs:

.. list-table::
   :header-rows: 1

   * - Comparison, 265 port checks each
     - ``csc``
     - ``csc_narrow``
     - ``csc_fast``
   * - driving cells, slow
     - **47.0 ps** at ``rx_tvalid``; ``ahb_hrdata`` bits 20.1 to 20.3 ps
     - 14.4 ps
     - **20.2 ps** at ``scan_in[0]``
   * - ramp, slow
     - **13.1 ps** at ``rx_tvalid``, 10.0 ps at ``scan_in[0]``
     - 2.8 ps
     - **10.5 ps** at ``scan_in[0]``
   * - driving cells, fast
     - **28.5 ps** at ``rx_tvalid``
     - 13.6 ps
     - 16.7 ps
   * - ramp, fast
     - 4.0 ps
     - 1.7 ps
     - 3.6 ps
   * - abstract in a top floorplan
     - 287 pins, 0 unrouted, 0 violations
     - as ``csc``
     - as ``csc``

The bad cases (a model with the fabric reset's checks moved to ``clk``, an abstract with a buried pin, the grade's constraints at the base's period) failed as they must.

The model is a Liberty cell whose input pins carry the port net's capacitance lumped, while the block's session drives the port's distributed net. The two agree while the net is short, and the failing ports are those with long nets. The port nets, from sign-off's slow extraction:

.. list-table::
   :header-rows: 1

   * - Revision
     - Longest port nets
   * - ``csc``
     - ``rx_tvalid`` 221 fF, ``scan_in[0]`` 146 fF, ``scan_en`` 132 fF, ``syn_strobe`` 107 fF, ``rx_tdata[16]`` 102 fF
   * - ``csc_narrow``
     - ``scan_out[5]`` 214 fF, ``scan_en`` 208 fF, ``syn_ready`` 102 fF, ``dop_tready`` 101 fF
   * - ``csc_fast``
     - ``scan_in[0]`` 145 fF, ``scan_en`` 99 fF, ``rx_tdata[20]`` 83 fF

``rx_tvalid``'s pin lies on the west edge at x 0.36 um, and its input buffer ``input7795`` (``sg13g2_buf_1``) at x 1,154.88 um, beside its loads in ``u_sense``, so the pin drives 1.15 mm of wire. The flow adds a buffer to every input port and leaves its placement to global placement, which pulls it to its loads; the post-tree step that puts a buffer back beside a pin acts only on a port that feeds logic directly. Placing each input port's first buffer beside its pin would shorten these nets, and was not done here, since it changes every layout after its sign-off. The ``ahb_hrdata`` bits, timed against ``hclk``, miss by 0.1 to 0.3 ps; ``hclk``'s port net carries 48.5 fF, and Hand-off 4 gives how a clock port's net moves the model's clock arrival. The miss stands in ``signoff/pending`` under ``handoff-readback``.
