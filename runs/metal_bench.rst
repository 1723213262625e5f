Release 1.2 bench
=================

Release 1.2 (revision ``csc_metal``) reads ``ID`` as 0x4353_4302 and adds bit 6 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, the Doppler backlog full event. It is verified on the patched copy that ``make metal-src`` builds in ``build/metal/src`` from the Doppler copy, with the patches of ``eco/metal`` applied in sorted order (``model.patch``, ``rtl.patch``, ``tb.patch``, ``tb_cases.patch``). The copy's bench cases are generated again after patching.

Testbench changes
-----------------

``tb.patch`` changes the testbench and ``tb_cases.patch`` the case generator. The checks follow the interface description (Interrupt, Register map, Requests that meet, Resets during a transfer).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - every run
     - After the first reset, ``ID`` reads 0x4353_4302 and ``IRQ_STATUS`` and ``IRQ_ENABLE`` read 0 in all bits. At the end of the run ``ID`` is read again, and ``IRQ_ENABLE`` must hold the seven bits last written since the last core reset.
   * - every case run
     - Each read of ``IRQ_STATUS`` also compares bit 6 with the case generator's model, which sets it after each chirp that leaves five records held and again after each clear while they are held. The generator's clears write all seven bits.
   * - ``backpressure``
     - The first frame fills the backlog, so bit 6 is read as 1 at its gap and cleared once the port drains. The later reads expect 0.
   * - ``registers``
     - ``IRQ_ENABLE`` bit 6 is written and read back. Writing ones to ``IRQ_STATUS`` sets nothing. Then eight transmit chirps play into a Doppler port held low (the backlog test below).
   * - ``reset_ahb``
     - In mid-traffic the port is held until five records wait. With bit 6 enabled and ``irq`` high, ``hresetn`` is asserted alone, and the access in the first cycle after its release reads ``IRQ_STATUS`` with bit 6 set. ``ID`` and ``IRQ_ENABLE`` read as before, ``irq`` returns, and the five records leave once the port is released.
   * - ``reset_core``
     - As for ``reset_ahb``, but ``rst_n`` is asserted alone. The access in the first cycle after the release gets ERROR, and the first access served reads ``IRQ_STATUS`` as 0. ``IRQ_ENABLE`` reads 0, ``irq`` stays low, and no record comes out once the port is released.

The backlog test of the ``registers`` run holds ``dop_tready`` low and sends strobes 60 cycles apart:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - Expected
   * - four records wait
     - bit 6 and bit 0 read 0, ``irq`` low, ``dop_tvalid`` high
   * - fifth record
     - ``irq`` rises between 2 clk plus 2 hclk periods and 2 clk plus 4 hclk periods after the start of the cycle in which the fifth word is taken, and bit 6 reads 1 with bit 0 at 0
   * - clear of bit 6 while five wait
     - bit 6 still reads 1 and ``irq`` stays high
   * - sixth record
     - bits 6 and 0 read 1, ``COUNTS`` gives one record dropped; a clear of both leaves bit 6 alone
   * - ``IRQ_ENABLE`` without bit 6, then with it
     - ``irq`` falls, then rises
   * - port released
     - exactly five records leave, each with its own entry's fields; bit 6 still reads 1 and ``irq`` stays high
   * - clear once drained
     - bit 6 reads 0 and ``irq`` falls
   * - two more chirps into a ready port
     - both records pass, and bit 6 stays 0

The interface gives the interrupt latency as 2 ``clk`` cycles plus 3 to 4 ``hclk`` cycles. The bench reads the three ``hclk`` cycles as three edges, of which the first can follow at once, so its earliest accepted time is 2 ``clk`` plus 2 ``hclk`` periods (42.4 ns). The run measured 44.4 ns with the bench's default seed, and 53.4 ns with ``+seed=2`` in a separate simulator build of the same copy.

Sign-off runs
-------------

Both runs are of commit 83c2c29, on the copy that ``make metal-src`` built from it:

.. code-block:: sh

   signoff run signoff/csc_metal.toml -j 4 --only design,bench,coverage,mutants --out build/signoff/metal_function
   signoff run signoff/csc_metal.toml -j 4 --seed 2 --only design,bench,coverage,mutants --out build/signoff/metal_function_seed2

Commit 88ba659 later changed only a comment in ``tb.patch``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Default draw
     - Draw of seed 2
   * - ``design``
     - PASS, 14 of 14
     - PASS, 14 of 14
   * - ``bench``
     - PASS, all twelve runs, search 2,066 cycles, strobe to word 5 cycles
     - PASS, the same
   * - ``coverage``
     - PASS, 100% of lines and 100% of branches
     - PASS, the same
   * - ``mutants``, all modules
     - 29 of 30 (96.7% by the design's own bench alone)
     - 28 of 30 (86.7% by the design's own bench alone)
   * - ``mutants``, control logic
     - 20 of 20 (100% alone)
     - 18 of 20 (85% alone)
   * - survivors
     - 16
     - 6, 15, 101, 103

``make metal-model-test`` passed 92 model tests on the copy of commit 88ba659. The figures equal those of ``csc_doppler`` after the runs ``parallel_lane`` and ``seed_change`` were added (``runs/doppler_bench.rst``), survivors included. The extra bench (``parallel_lane``, ``seed_change``) ran in coverage and mutants on the copy.

Mutants
-------

Neither draw put a mutant into the logic of release 1.2 (the backlog event, bit 6 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, ``ID``), so the bad cases below stand for it. The survivors are all of the release 1.1 logic and were analysed for ``csc_doppler``:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - No.
     - Mutant
     - Reason it survives
   * - 16
     - ``csc``: the ramp gate enable ``en_ramp_q`` never reset
     - the known survivor of release 1.0, it only keeps the ramp clock running
   * - 6
     - ``csc_fir``: one bit of the older tap line stuck at 1
     - it moves the Q sum of one tap by 1/128 of an output step, and no run moves a hit bit with it
   * - 15
     - ``csc_clock_gate``: ``en_ramp_q`` stuck at 1 at the ramp gate
     - the ramp clock held on, the same class as 16
   * - 101
     - ``csc_regs``: ``dop_drop_q`` never reset
     - the core reset holds ``dop_drop`` at 0 for longer than a clock period, so only a reset shorter than the specification's minimum could show it
   * - 103
     - ``csc_ramp``: ``chirp_index`` loaded in every cycle but the issue
     - the index is read only at the issue, where both forms hold it

No better test was written for them in this change.

Bad cases
---------

``make metal-bench-bad`` plays each new check on a bad input. Fourteen cases each edit one line of the copy's ``tb/csc_tb.sv`` with a sed script ``tests/cases/metal_NAME.sed``, build it with the release 1.2 RTL and play one run, which must end in BENCH FAIL with the named message. A fifteenth builds the unchanged release 1.2 bench with the release 1.1 RTL of the Doppler copy and plays five runs with the copy's cases. All fifteen ran on commit 88ba659 and failed as required.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - Case
     - Edit
     - Run
     - Result
   * - ``wrong_id``
     - ``ID`` expected as 0x4353_4301
     - workload
     - BENCH FAIL, 2 mismatches
   * - ``status_after_reset``
     - bit 6 expected after the first reset
     - standby
     - BENCH FAIL, 1 mismatch
   * - ``enable_read_back``
     - bit 6 of the final ``IRQ_ENABLE`` read inverted
     - workload
     - BENCH FAIL, 1 mismatch
   * - ``full_at_four``
     - bit 6 expected with four records waiting
     - registers
     - BENCH FAIL, 1 mismatch
   * - ``irq_early``
     - earliest ``irq`` rise moved to 2 clk plus 4 hclk periods
     - registers
     - BENCH FAIL, 1 mismatch
   * - ``irq_late``
     - latest ``irq`` rise moved to 2 clk plus 1 hclk period
     - registers
     - BENCH FAIL, 1 mismatch
   * - ``clear_wins``
     - bit 6 expected clear after the clear against five waiting records
     - registers
     - BENCH FAIL, 1 mismatch
   * - ``drop_unflagged``
     - bit 0 expected clear after the sixth record
     - registers
     - BENCH FAIL, 1 mismatch
   * - ``masked_irq``
     - ``irq`` expected high with bit 6 masked
     - registers
     - BENCH FAIL, 1 mismatch
   * - ``kept_after_clear``
     - bit 6 expected after the clear once drained
     - registers
     - BENCH FAIL, 1 mismatch
   * - ``set_by_ready_port``
     - bit 6 expected after records pass a ready port
     - registers
     - BENCH FAIL, 1 mismatch
   * - ``ahb_reset_clears``
     - bit 6 expected clear in the first access after ``hresetn``
     - reset_ahb
     - BENCH FAIL, 1 mismatch
   * - ``core_reset_keeps``
     - bit 6 expected in the first access served after ``rst_n``
     - reset_core
     - BENCH FAIL, 1 mismatch
   * - ``core_reset_records``
     - records expected from the port after ``rst_n``
     - reset_core
     - BENCH FAIL, 1 mismatch
   * - release 1.1 RTL
     - none
     - registers, backpressure, reset_ahb, reset_core, workload
     - BENCH FAIL, 16, 4, 8, 5 and 2 mismatches

The first line of each failing report, in the order of the table, and for the release 1.1 RTL the first bit-6 mismatch of backpressure, registers and reset_ahb (each of its five runs also fails on ``ID``)::

   5389.170 ns mismatch: read of 0000 gave 43534302, expected 43534301 under ffffffff
   5614.170 ns mismatch: read of 0010 gave 00000000, expected 00000040 under ffffffff
   462076.670 ns mismatch: read of 0014 gave 00000008, expected 00000048 under ffffffff
   69089.170 ns mismatch: read of 0010 gave 00000020, expected 00000040 under 00000041
   69339.170 ns mismatch: irq rose 44.367 ns after the fifth waiting record, before 2 clk and 3 hclk cycles
   69326.670 ns mismatch: irq did not rise for the fifth waiting record
   69701.670 ns mismatch: read of 0010 gave 00000060, expected 00000000 under 00000041
   70126.670 ns mismatch: read of 0010 gave 00000061, expected 00000040 under 00000041
   70664.170 ns mismatch: irq 0 with the backlog bit masked
   71501.670 ns mismatch: read of 0010 gave 00000020, expected 00000040 under 00000041
   72439.170 ns mismatch: read of 0010 gave 00000020, expected 00000040 under 00000041
   121739.170 ns mismatch: IRQ_STATUS 00000060 in the first access after the ahb reset (error 0)
   288926.670 ns mismatch: point 30: 0010 read 00000000 after the core reset, expected 00000040
   289486.983 ns mismatch: 0 records left the port after the core reset
   162951.670 ns mismatch: read of 0010 gave 0000002b, expected 0000006b under 00000078
   69364.170 ns mismatch: irq did not rise for the fifth waiting record
   121739.170 ns mismatch: IRQ_STATUS 00000020 in the first access after the ahb reset (error 0)

Configuration
-------------

``signoff/csc_metal.toml`` includes ``signoff/csc.limits.toml`` unedited, the power sources of the base outline and a new ``signoff/csc_doppler_record.common.toml``. That file holds the settings that every revision with the release 1.1 record shares (modes, crossings, allowed constant outputs, scan insertion, macros and coverage exclusions). ``signoff/csc_doppler.common.toml`` now includes it and keeps the extra-rule deck switch and its extra bench under ``build/doppler/src``, while ``csc_metal.toml`` lists its own extra bench under ``build/metal/src``. Merged, ``csc_doppler`` and ``csc_narrow_doppler`` read the same settings as before the split, and ``make drc-extra DRC_DESIGN=csc_doppler`` still derives its configuration. The layout parts of ``csc_metal`` (its frozen table, goals and deck switch) are not written yet, and its ``def`` and ``gds`` name ``$layout/final.def`` and ``$layout/final.gds`` under ``build/csc_metal``.

Not run
-------

Only design, bench, coverage and mutants were run. Gate-level simulation was not, so the new checks have not been played on a netlist. The bench's own seed was 1 in both sign-off runs, since ``--seed`` draws other mutants and leaves the bench alone. The narrow revisions and ``csc_doppler`` were not run again after the common file was split. The ``reset_both`` run has no backlog step, and no run asserts a reset in the cycle in which the fifth record enters.
