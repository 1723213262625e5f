Bench coverage and mutants
==========================

The functional checks of sign-off were run on the top-level bench with

.. code-block:: sh

   signoff run signoff/csc.toml --only design,bench,coverage,mutants -j 8

Coverage counts lines and branches over all twelve runs, and the mutant check draws 30 mutants over all modules and 20 more in control logic. The draw was the same in every run below. The figures after the changes come from clean copies of commit b2c1bab and of commit 3a06e42, which gates the register file, each with the backpressure case of b2c1bab (without the overrun count check described under `Fault in the RTL`_).

Standby run after the ready pacing
----------------------------------

The first run failed on the standby run, so coverage and mutants could not be judged::

   fail run/test=standby: BENCH FAIL: 20 mismatches in standby, after:
   9464.170 ns mismatch: rx_tready low in standby

The run sampled ``rx_tready`` at an arbitrary time and expected it high, but ``rx_tready`` is now low in the cycle after each transfer, as the Interface document specifies. The check was replaced by a monitor that runs in every run and requires ``rx_tready`` low in exactly the cycles that follow a transfer.

The reset_both run also failed in the simulator of ``tools/``, at its first two points. There ``rst_n`` rises 0 and 1.3 ns after ``hresetn``, and the first access after the release was served. The AHB side decides such an access only once it trusts its view of the core, two ``hclk`` edges after the release, so the access may be served when the core reset has left its synchronizer before the first of those edges. The run now requires ERROR only when ``rst_n`` rises later than one ``hclk`` period less one ``clk`` period after ``hresetn``.

Surviving mutants
-----------------

Ten of the 30 mutants over all modules survived the first run, and one of the 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 6 44 18 32

   * - No.
     - Mutant
     - After
     - Caught by
   * - 0
     - ``csc_lane``: bit 0 of ``d0`` stuck at 0 in the low crossing product of lane 5
     - caught
     - tracks, edge searches
   * - 1
     - ``csc_csa_tree``: one input bit inverted in a carry-save XOR of the I filter
     - caught
     - bins, threshold-edge windows
   * - 2
     - ``csc_peak``: the count of class 14 loses bit 5 when class 14 is the low offer
     - caught
     - peaks, designed track list
   * - 3
     - ``csc_fir``: a Booth digit of multiplier 2 inverted
     - caught
     - bins, threshold-edge windows
   * - 15
     - ``csc``: the ramp gate enable flop without reset
     - survived
     - none, see below
   * - 17
     - ``csc_tracklist``: start slot bit 7 lost on the two-place move
     - caught
     - peaks, designed track list
   * - 20
     - ``csc_reset_sync``: the first synchronizer stage without reset
     - caught
     - reset release monitor, every run
   * - 24
     - ``csc_fir``: one bit of the doubled partial product inverted in the Q filter
     - caught
     - bins, threshold-edge windows
   * - 28
     - ``csc_fir``: a tap 26 valid bit stuck at 1
     - caught
     - bins, stale-line window
   * - 30
     - ``csc_lane``: bit 1 of the track slope stuck at 1 in lane 0
     - caught
     - tracks, edge searches
   * - 109
     - ``csc_regs``: every scalar register write also writes ``IRQ_ENABLE``
     - caught
     - registers, readback after all writes

Mutant 15 removes the reset of the enable flop of the ramp sequencer's clock gate. The flop then follows ``en_ramp`` during reset and closes the gate. Every flop behind that gate either resets to 0 or holds a value that nothing reads before the first frame start, so no port shows the difference. The proof of the mutant check did not finish on it, and it stays a survivor.

New and extended tests
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What was added
   * - every run
     - ``rx_tready`` low exactly in the cycles after a transfer. After each release of ``rst_n``, ``rx_tready`` rises at the third ``clk`` edge, or at the first in test mode.
   * - registers
     - all read-write scalar registers written with distinct values and then read back, so that a write reaching another register shows. An incrementing burst of SEQ transfers, written and read back.
   * - reset_core
     - core resets from one cycle before the address phase of a write, so that the write meets the reset while it waits for its data. A reset in test mode, where ``rst_n`` drives the core reset directly.
   * - bins
     - two windows in which the one counted output of every bin lies within one threshold step of the threshold, bin 0 exactly on it, even bins at or below and odd bins above, with noise so that the rounding differs from bin to bin. A window without receive latency after a loud one, whose first outputs must not see the old samples in the delay line.
   * - peaks
     - ``COMMAND.map_clear`` while idle, with the cleared words read back, and a map clear written during a frame, which must be ignored. A track list built so that class 14 offers a count of 32 alone and three classes offer in pairs at start slots 176 to 217, which moves listed entries down by two places at every position from 2 on.
   * - tracks
     - a cleared map with six tracks voted again in every frame, and 24 frames whose candidate tables, limits, ``RX_BANDWIDTH`` and ``CHIRP_ACTIVE`` are chosen from the model so that the best candidate or its score changes when one lane decision at the edge of the collision rule turns. Each frame aims at one lane and one direction of error, in q or in d0. Every second frame gives the listed classes a slope of 0, so that all lanes meet their edges at the same candidates.
   * - errors
     - ``CTRL.run`` cleared after the second chirp of a frame: the phase returns to idle, the third strobe is ignored, no search follows, and the next frame starts at chirp 0.
   * - backpressure
     - strobes two cycles apart while ``syn_ready`` is held low, first 200 and then 65,536, with the strobe overrun count of ``COUNTS`` read after each burst.

The expected values come from the model and the Interface document. The threshold-edge windows, the designed track list and the edge searches use the model only to choose inputs, and each asserts in the generator that the model gives the case it was built for.

Results
-------

Before, on the bench with the standby check fixed::

   lines     99.143 % (at least 90), 1272 of 1283 covered
   branches  98.964 % (at least 90), 573 of 579 covered
   all       66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent, 1 set aside)
   control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

After, at commit b2c1bab::

   lines     100 % (at least 90), 1279 of 1279 covered
   branches  100 % (at least 90), 576 of 576 covered
   all       96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

At commit 3a06e42 the counts are 1292 of 1292 lines and 580 of 580 branches, with the same mutant verdicts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - lines
     - 99.1%
     - 100%
   * - branches
     - 99.0%
     - 100%
   * - mutants, all modules
     - 20 of 30
     - 29 of 30
   * - mutants, control logic
     - 19 of 20
     - 20 of 20
   * - runs, total time in Verilator
     - 2.9 s
     - 6.3 s, 7.3 s with the overrun bursts

The points newly reached are the ERROR of a write whose core goes down while it waits for its data (``csc_ahb``), ``CTRL.run`` cleared in a frame (``csc_frame``), the test-mode bypass of the core reset synchronizer and ``map_clear`` in the track map. Two branches are excluded in ``signoff/csc.toml``, because no input reaches them: the default arm of the AHB transfer state case, and the track map's direct answer to a write or to a region above 4, which the registers never send to that port.

Every run passes in Verilator and in the simulator of ``tools/`` at commit b2c1bab, and at commit 3a06e42 every run but backpressure does.

Fault in the RTL
----------------

The backpressure run now fails, and stays in ``tb/pending`` until the RTL is fixed. An ignored strobe (a strobe while the previous one waits) and a dropped word (a word issued while the previous one is still pending) are each a strobe overrun, and the Interface document counts each in ``COUNTS``. The ramp sequencer raises one ``syn_overrun`` pulse for both when they fall in the same cycle, so the count falls short::

   read of 0050 gave 00c00002, expected 00c80002 under ffffffff
   read of 0050 gave f7ec0002, expected ffff0002 under ffffffff

After the first burst of 200 strobes, 191 of the 199 overruns were counted, and after 65,536 more the count stood at 0xF7EC instead of the saturated 0xFFFF. A probe in a separate build counted 65,736 overrun events in the run, 2,267 of them in the same cycle as another. This needs strobes closer than the minimum spacing of 29 cycles. Both simulators give the same counts. While the run fails, sign-off cannot judge coverage and mutants, and those two checks are listed in ``tb/pending`` with the figures above.

The sequencer now passes the number of overruns of a cycle (0, 1 or 2) to the registers, which add it to ``COUNTS`` and saturate at 0xFFFF. The bench then showed a second, smaller miss (199 of 200) that was its own: it read ``COUNTS`` right after the last strobe of the burst, while the last strobe taken is dropped only at its issue, up to 31 cycles later. The case now waits 64 cycles before the read. All twelve runs pass, and ``tb/pending`` is removed.

Mutant 15 and the ramp clock in reset
-------------------------------------

The mutant check of the current base revision, and again of this branch, catches 28 of the 30 mutants over all modules and 20 of 20 in control logic. The survivors are mutant 15 and mutant 27::

   all       93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   note: survivor 15 (all): rtl/csc.sv:353: en_ramp_q is never reset
   note: survivor 27 (all): rtl/csc_fir.sv:76: bit 1 of a constant inverted in 'end else if (clear) begin', in the logic of u_sense.u_fir.line_fill (Yosys's $mux, pin B, bit 1 of 6)

Mutant 27 is described in `Mutant 27 and the fill count at window start`_.

Mutant 15 removes the reset of ``en_ramp_q``. In the mutant the flop follows ``en_ramp``, which is 0 in reset, so the ramp clock is stopped during the core reset and at the first edge after the release, where the design passes those edges. The specification (Frame control, Clock-gate enables) now states the ramp clock in both periods and why no port shows it. The ramp state resets asynchronously to 0, its other flops load only on a frame start, a chirp issue or a table access, and none of these can happen in reset or in the first cycle after it. A start of all zeros leaves the ramp flops at their reset values, and a start of all ones raises ``clock_request`` through the sequencer state and opens the gate without the reset. The difference needs a two-state start with the core reset low from the beginning, all causes of ``clock_request`` at 0 and another ramp flop at 1. The testbench may use only the ports, without DPI or references into the design, so it cannot set up that start, and no assertion was added.

The following runs of the mutant were made to confirm this. None failed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run of mutant 15
     - Runs
     - Result
   * - sign-off mutant check, last run (tracks, start of all ones)
     - 1
     - BENCH PASS
   * - sign-off bench binary with the mutant selected, starts of all zeros and all ones
     - 24
     - all BENCH PASS
   * - copy of the RTL without the reset, simulator of ``tools/``, four states
     - 12
     - all BENCH PASS
   * - the same copy, simulator of ``tools/``, random two-state starts 1 to 8 of the design, workload
     - 8
     - all BENCH PASS
   * - the same copy in Verilator, random starts with seeds 1 to 4, workload
     - 4
     - all BENCH PASS

The random starts reached none of the rare starts that would show the mutant. The survivor stays listed as a weakness of the bench. The mutant check still passes its bars with it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base revision
     - This branch
   * - mutants, all modules
     - 28 of 30
     - 28 of 30
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
   * - mutant 15
     - survived
     - survived
   * - lock, design, bench
     - pass
     - pass, 12 of 12 runs

The base figures come from the sign-off run of the base revision. This branch was run with ``signoff run signoff/csc.toml --only lock,design,bench,coverage,mutants`` and with ``--only lock,design,bench``. Coverage passed at 100% of lines and branches with the exclusions above. The bench was not changed, so the gate-level runs were not repeated.

Mutant 27 and the fill count at window start
--------------------------------------------

Mutant 27 loads ``line_fill`` with 2 instead of 0 when ``clear`` (the ``window_start`` pulse) restarts the delay line of ``csc_fir``. The taps at 0 and 1, which still hold samples of the previous window, are then marked as valid. The mutant check at commit b2c1bab did not catch it by a run. Its proof showed that no output changes, and the mutant was replaced in the draw::

   27,all,equivalent,,"rtl/csc_fir.sv:76: bit 1 of a constant inverted in 'end else if (clear) begin', ..."

The first whole sign-off run, on the layout of commit 1a12df8, gave the same verdict. The later runs, the base revision and this branch included, report no mutant as proved equivalent. The proof of mutant 27 ends there without a result (its log is empty), so it counts as a survivor, and no run of the bench fails on it.

No port can show the mutant. ``line_fill`` only masks the taps that the sequencer reads while it sums an output (``busy``). A clear stops the sequencer, and a sum starts only on the fourth sample of a group with the receive latency passed (``sample_valid``, ``block_end`` and ``compute``). That same edge loads ``line_fill`` from the sample count, which the clear sets to 0 in both designs. Between the clear and that edge the masked taps reach only the pre-add registers, and the accumulator takes those only in the cycle after a summing cycle (``read_valid``). The value that the clear writes into ``line_fill`` is therefore never summed, and any constant there gives the same outputs. The rule of the specification that samples before the window start count as zero (Sensing filter) holds in the mutant, and the stale-line window of the bins run passes.

The following runs of the mutant were made. The copy of the RTL differs from the frozen RTL only in the clear value of ``line_fill``.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Run of mutant 27
     - Runs
     - Result
   * - sign-off bench binary with the mutant selected, starts of all zeros, all ones and random, every run
     - 36
     - all BENCH PASS
   * - the same binary with mutant 24 or 28 selected, bins run
     - 2
     - both BENCH FAIL
   * - copy of the RTL with the mutant in Verilator, random starts with seeds 1 to 4, every run
     - 48
     - all BENCH PASS
   * - the same copy, simulator of ``tools/``, four states, every run
     - 12
     - all BENCH PASS
   * - the same copy, simulator of ``tools/``, random two-state starts 1 to 4 of the design, every run
     - 48
     - all BENCH PASS
   * - filter alone, frozen and mutant side by side on the same random inputs, outputs compared in every cycle, simulator of ``tools/``, four states, seeds 1 to 4
     - 1,700,000 cycles
     - no difference in 51,891 outputs
   * - the same pair in Verilator, starts of all zeros and all ones
     - 2,000,000 cycles
     - no difference
   * - the same pair with ``fill`` cleared to 4 instead, as a bad case, simulator of ``tools/``
     - 200,000 cycles
     - outputs differ in 194,919 cycles

The random inputs of the pair place clears at random points of the sample groups and of the sums, with a clear in 1 of 24 cycles, a sample in 1 of 2, ``block_end`` in 1 of 3, ``compute`` in 3 of 4 and a one-cycle reset in 1 of 5,000. ``line_fill`` differed between the two filters in 354,387 of the 1.7 million cycles and never while the sequencer was summing. With random starts in Verilator each filter powers up with its own contents in the output registers, which have no reset, so their outputs differ before the first result. The pair was therefore compared there only from equal starts.

Mutant 27 is equivalent at the ports, so no test can catch it. It stays a survivor of the mutant check and counts against its bar as mutant 15 does, and it is listed under `Not checked`_. The bench was not changed, so sign-off was not run again. The figures are those of the earlier run of this branch, with the same RTL and bench.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - mutant 27
     - survived, not examined
     - survived, changes no port
   * - mutants, all modules
     - 28 of 30
     - 28 of 30
   * - mutants, control logic
     - 20 of 20
     - 20 of 20

Not checked
-----------

* Saturation of the Doppler drop count. Each drop needs an issued chirp, at least 27 cycles apart, so 65,535 drops take about 1.8 million cycles, beyond the run time.
* The wrap of ``FRAME_COUNT``, which needs 2^32 frames.
* Mutant 15, which no port shows in any start that the testbench can set up.
* Mutant 27, which changes no port but stays a survivor, because the proof of the mutant check gives no answer for it.
* A proof of mutant 27. An induction in Yosys over up to 16 cycles of the filter beside its mutant, with the fill count, the tap reads, the pre-add and the partial products left free in each copy, had proved 3,796 of 3,890 matched bits by direct steps but not the accumulators, and it was stopped after 22 minutes without a result. The mutant rests on the reasoning and the runs above.
