Release run 7: release 1.4
==========================

``make release`` and then ``make release-fast`` ran ``signoff run --release`` on ``csc``, ``csc_narrow`` and ``csc_fast``, one after the other, in the clone of Sign-off 12 moved to commit ``2263171`` (which adds Sign-off 12's figures to ``runs/signoff.csv`` and the pending row of the hand-off read-back), on the layouts that Sign-off 12 built (final DEFs ``8f92148d72d372c5``, ``addf4cb397e7192d``, ``a4a55e21858c97f7``), from 04:11 to 05:27.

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
     - 1,570 s
     - 30 passed
     - 19 of 19 figures within 2% of Sign-off 12's row
   * - ``csc_narrow``
     - 1,417 s
     - 31 passed, ``frozen`` among them
     - 19 of 19
   * - ``csc_fast``
     - 1,521 s
     - 30 passed
     - 19 of 19

Each run notes that the kit's extra DRC rules are not part of a release of over 10,000 cells; they ran on the same final DEFs in Extra DRC 6 and found no marker. The pending row of the hand-off read-back is the project's own (its key has no colon), so the release runs do not judge it, and the read-back stays failed on ``csc`` and ``csc_fast`` (Sign-off 12).
