Faults 1: gap work and core reset, mended and tested
===================================================

Three faults were found in the function of every release from 1.0 to 1.3, each against the specification. The RTL change is commit ``c4b62db`` and the tests are commit ``665d77f``. The layouts that ship the mended function are recorded in Release 1.4 layouts and Sign-off 11.

Faults and changes
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Change
   * - A gap that starts while the previous gap's peak pass runs takes that pass's ``peak_done``, and its search scores an empty track list
     - ``peak_ready`` in ``csc_frame`` did not wait for ``peak_busy``. The track map queued the new ``peak_start``, frame control took the running pass's ``peak_done`` as its own, and the search started in the cycle in which the queued pass emptied the list.
     - ``peak_ready`` also waits for ``peak_busy``. The running pass's ``peak_done`` then falls while this gap's pass has not started, and is ignored.
   * - A register read whose acknowledge is in the AHB side's synchronizer when ``rst_n`` falls ends with OKAY and returns 0
     - The core reset cleared ``xrdata`` and ``xerr`` while the acknowledge that qualifies them was already on its way, and ``core_up_h`` falls later through its own synchronizer.
     - ``xrdata`` and ``xerr`` have no reset. They hold until the core takes the next request.
   * - A core reset just after a write edge of the reciprocal or a chirp table macro can move the write's address and data inside the macro's hold window
     - The payload capture (``cap_addr``, ``cap_write``, ``cap_wdata``) and the chirp tables' staging register drive the macros' ``A_ADDR`` and ``A_DIN`` with no register between, and were cleared asynchronously. The slow-corner Liberty of the 256x16 asks ``A_ADDR`` to hold 0.31 to 1.38 ns and ``A_DIN`` 0.20 to 0.90 ns after ``A_CLK``.
     - The payload capture and the staging register have no reset. The other inputs of these macros come from flops whose reset leaves them as they are during a bus write (``load_active`` and ``seq_read`` at 0). The hit image and the map banks are not relied on after reset.

The crossing declaration of ``u_regs.xrdata`` and ``u_regs.xerr`` now gives the reason that holds with the change, and the specification and the Interface document describe the mended behaviour.

Tests
-----

``tb/csc_tb_faults.sv`` holds three runs, which ``tb/csc_tb_faults.patch`` hooks into a copy of the patched bench. ``make bench-faults`` runs them as sign-off builds the bench and again with ``CSC_TB_PROBES``, which adds the checks that reach inside the design, at 8.695 and 8.0 ns. The runs were made on the RTL before the change (``e44d96f``) and after it (``c4b62db``), each in a copy of its own tree with the patched copy built there.

.. list-table::
   :header-rows: 1

   * - Run
     - Before, as sign-off builds it
     - Before, with the probes
     - After, both builds, both periods
     - Run time
   * - ``gap_overlap``
     - FAIL, 3 mismatches
     - FAIL, 4
     - PASS
     - 0.12 to 0.20 s
   * - ``reset_read``
     - FAIL, 102 (94 at 8.0 ns)
     - FAIL, 102 (94)
     - PASS
     - 0.30 to 0.52 s
   * - ``reset_table``
     - PASS
     - FAIL, 12
     - PASS
     - 0.36 to 0.66 s

The messages before the change, of which the fourth and the last come from the probes::

   search busy during a peak pass in 93 STATUS reads
   search done 848.2 cycles after a read that saw a peak pass, less than a search
   read of 0048 gave 80000000, expected 8000003e
   search_start while a peak pass runs or waits
   ID point 34: read of 0000 ended OKAY with 00000000, expected 43534302, core reset at 51.0 ns
   u_search.u_recip A_ADDR 00 A_DIN 0000 changed from 09 8b86 after its write edge, core reset falling

``make bench-faults-bad`` puts each fault back into a copy of the mended RTL (``tests/cases/fault_*.sed``) and requires its run to fail with the named message, and each did. The twelve runs of the bench pass on the mended copy with the patch applied, and ``signoff run signoff/csc_fast.toml --only bench`` on the mended copy before the new runs existed gave 16 of 16 items passed, 2,066 search cycles and 5 cycles from strobe to word.

How the runs work
-----------------

* ``gap_overlap``: frame A has a four-slot listen window, and frame B is one chirp whose strobe comes about 400 cycles into pass A. No ``STATUS`` read may show peak busy and search busy together, search done must come at least a whole search after the last read that saw a pass, the track list must be the one computed from the hit image read back after one halving, the map words must show two halvings, and with every reciprocal at 0 the best score must be the sum of pass B's list (62).
* ``reset_read``: the core reset falls in 1.5 ns steps, held 50 to 70 ns, across reads of ``ID``, an unmapped address and a ``RECIP`` entry. Every read ends with ERROR or with OKAY and the right data, and an unmapped one with ERROR. The base's ratio uses the run's clocks, and the grade's (``clk`` 8.0 ns, ``hclk`` 12.5 ns) is reached by stretching ``hclk`` between transfers, put back after each sweep.
* ``reset_table``: the core reset falls 0.05 to 0.5 ns after each ``clk`` edge of a ``RECIP`` or chirp table write in turn, 228 resets. A write that ended OKAY must have landed, one that ended ERROR holds the old or the new value, and every other entry keeps its contents. With the probes, each of the three macros' ``A_ADDR`` and ``A_DIN`` must keep the values of a write edge until the next edge when the reset falls between them.

What the tests leave out
------------------------

* Sign-off's bench may hold twelve runs, which the existing runs fill, and may not reach inside the design. The three runs are therefore extra runs of each configuration, which coverage and mutants play and the bench check and a release run do not, and ``make bench-faults`` runs them in CI and in ``make signoff``.
* In sign-off's build ``reset_table`` passes on the faulty RTL, because a zero-delay simulation lands the write. Only the probes catch the third fault.
* Stretching ``hclk`` moves the ``hclk`` period that sign-off measures for ``reset_read`` to 12.77 ns at the base's period and 11.76 ns at the grade's, about 2%. The grade's exact clocks (8.0 and 12.5 ns) are reached only at ``+period_ns=8.0``, and at 8.695 ns the same ratio runs at 8.695 and 13.586 ns.
* In ``gap_overlap`` pass B is short, so on the faulty RTL the search ends 848 cycles after the pass rather than before it. With every reciprocal at 0 every candidate ties, so the score is checked and not the chosen candidate. Only the 17 map words that held a count of 4 or more are read back.
* A bus write to ``u_chirp0`` under a reset is not reached: the core reset makes ``u_chirp1`` the shadow table, so ``u_chirp0``'s check never sees a write.
* The read sweep covers ``RECIP`` but no ``MAP`` bank, and only the first reset of each sweep meets traffic, since it clears ``CTRL``.
