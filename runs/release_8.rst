Release run 8: release 1.5
==========================

``make release`` and then ``make release-fast`` ran ``signoff run --release`` on ``csc``, ``csc_narrow`` and ``csc_fast``, one after the other, in the clone of Sign-off 13 moved to commit ``d45a577`` (which adds Sign-off 13's figures to ``runs/signoff.csv`` and removes the pending row of the hand-off read-back), on the layouts that Sign-off 13 built (final DEFs ``df62f8ca13cf2456``, ``26e7dcf1c9bce2f3``, ``68d6e838e5af6a58``), from 10:03 to 11:30. CI and three extra DRC runs loaded the machine beside them.

::

   SIGNOFF PASS csc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS csc_narrow: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS csc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Revision
     - Time
     - Checks
     - ``record``
   * - ``csc``
     - 1,735 s
     - 30 passed
     - 19 of 19 figures within 2% of Sign-off 13's row
   * - ``csc_narrow``
     - 1,684 s
     - 31 passed, ``frozen`` among them
     - 19 of 19
   * - ``csc_fast``
     - 1,767 s
     - 30 passed
     - 19 of 19

Each run notes that the kit's extra DRC rules are not part of a release of over 10,000 cells; they ran on the same final DEFs in Extra DRC 7 and found no marker. No pending row stands, and Sign-off 13's ``make signoff`` passed every own step, the hand-off read-back among them.
