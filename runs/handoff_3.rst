Hand-off 3
==========

The timing models of all four revisions were read back again to find why they differ from the block's own sessions by 10.9 ps (base) and 18.3 ps (narrow) where every other part of the hand-off agrees to about a picosecond. The runs used the scripts of commit bbc6a35. The hand-offs were built from the layouts of Sign-off 5 (final DEF ``be99dc1b232c07dc`` for ``csc``, ``34c541da6a0bc965`` for ``csc_narrow``, ``175dd3ef9ad39441`` and ``668321b67791fc7e`` for the two ECO revisions), each with the parasitics of a ``signoff run --only parasitics`` of its own.

Views per corner
----------------

Each view is written in a session that holds only its corner, so the fast view cannot take the slow clock-to-output. The first entry of the ``syn_word[9]`` clock-to-output table reads 0.974 ns in ``csc_fast.lib`` and 2.230 ns in ``csc_slow.lib``.

Cause of the read-back difference
---------------------------------

The constraints drive every input, the clock ports included, from an ``sg13g2_buf_4``. In the block's session that cell drives the port's distributed net, the wire to the first clock buffer included. A timing model only has the pin's lumped capacitance, and its arcs were written for a ramp at the pin. The read-back so far gave the model's clock pin the arrival and slew that the block's session had at the first clock buffer. With a ramp of that slew at the port instead of the driving cell, the block's own tree reaches the reference registers later, by the same amounts that the model did:

.. list-table::
   :header-rows: 1

   * - Slow corner, base revision
     - ``clk`` reference register
     - ``hclk`` reference register
   * - block, ``sg13g2_buf_4`` at the port
     - 1.9598 ns
     - 0.9945 ns
   * - block, ramp of the same slew at the port, plus the port's arrival
     - 1.9656 ns (0.0773 ns ramp)
     - 1.0070 ns (0.1043 ns ramp)
   * - difference
     - +5.8 ps
     - +12.5 ps

With ramps on both sides the model follows the block. The clock-to-output of four ports, with the same ramp on ``clk`` and ``hclk`` in the block's session and the model's, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock pin ramp
     - ``syn_word[9]``, block / model
     - ``irq``, block / model
     - ``ahb_hrdata[5]``, block / model
   * - 0 ns
     - 2.5612 / 2.5609 ns
     - 1.5533 / 1.5515 ns
     - 1.9977 / 1.9960 ns
   * - 0.05 ns
     - 2.5915 / 2.5913 ns
     - 1.5840 / 1.5823 ns
     - 2.0285 / 2.0268 ns
   * - 0.0966 ns
     - 2.6192 / 2.6176 ns
     - 1.6111 / 1.6087 ns
     - 2.0556 / 2.0532 ns
   * - 0.174 ns
     - 2.6557 / 2.6532 ns
     - 1.6476 / 1.6445 ns
     - 2.0920 / 2.0890 ns

The model's arcs therefore depend on the clock pin's slew as the tree does. The statement of Hand-off 2 that they depend on it more steeply was wrong: that reading came from the driving cell, which the model never sees.

Two other boundaries were tried and not kept. The driving cell on the wrapper's clock ports in place of the copied edge gave 7.8 ps (slow) and 5.5 ps (fast) on the base, since the cell then drives only the pin's capacitance. A model header with the kit's slew thresholds (20% and 80%, no derate) in place of the writer's (30% and 70%, derate 0.5) brought the inputs closer but put the clock-to-output arcs 8 to 20 ps early at ramps of 0.05 to 0.174 ns, so the writer's header matches its own tables and stays.

Read-back with a ramp
---------------------

``make handoff-readback`` now also compares both sessions with a 0.07 ns ramp on every input in place of the driving cells (``STA_RAMP`` and ``MODEL_RAMP`` in the two scripts), within 8 ps. The comparison with the constraints' driving cells stays, within 20 ps. Results, from ``make handoff-readback-REVISION`` on the hand-offs above:

.. list-table::
   :header-rows: 1

   * - Revision
     - Port checks
     - Driving cells, slow / fast
     - Ramp, slow / fast
   * - ``csc``
     - 252
     - 10.9 / 10.9 ps
     - 5.8 / 1.4 ps
   * - ``csc_narrow``
     - 252
     - 18.3 / 17.1 ps
     - 3.4 / 2.2 ps
   * - ``csc_doppler``
     - 265
     - 10.9 / 10.9 ps
     - 5.8 / 1.4 ps
   * - ``csc_narrow_doppler``
     - 265
     - 18.3 / 17.1 ps
     - 3.4 / 2.2 ps

What remains with ramps is on the AHB address-phase inputs of the base at the slow corner (``ahb_haddr[0]`` and ``[1]``, ``ahb_hsize``, ``ahb_htrans[1]``, ``ahb_hsel``, ``ahb_hready``), where the model reads setup up to 4.9 to 6.0 ps worse than the block, pessimistic, at ramps of 0.0186, 0.0392, 0.07, 0.0966 and 0.12 ns alike. So it is no interpolation between the table's indices, and its cause was not found. The worst of these paths runs from ``ahb_haddr[0]`` through nine cells to ``u_ahb.xaddr[11]$_DFFE_PP_``.

``make handoff-readback-bad`` now also runs the broken model (``hresetn`` checks against ``clk``) with the ramp, and that comparison fails as the other does::

   FAIL hresetn clk: checked in the model (-8.2841), not in the block
   FAIL hresetn hclk: checked in the block (4.0946), not in the model

Not run: the hand-off excerpt, which needs a whole sign-off report, failed as expected on these partial runs and was not part of this record.
