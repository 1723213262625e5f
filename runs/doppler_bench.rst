Doppler record bench
====================

The Doppler record change of release 1.1 is verified on the patched copy that ``make doppler-src`` builds in ``build/doppler/src``. The model patch makes every model record carry the entry's frequency offset and flags, and the copy's bench cases and ramp vectors are generated again from it after patching. The bench compares each record whole with the model, so the new fields are checked on every record of every run that checks records. The bench patch adds two things. A mismatch names the fields that differ, and in the three reset runs each traffic record is checked against the entry of its own index in the table that the traffic loaded, so that the fields are also checked in mid-traffic around each reset.

Sign-off's functional checks ran on commit 8733484 with a configuration that includes ``signoff/csc.limits.toml`` and a copy of ``signoff/csc.common.toml`` in which the allowed constant outputs are cut to ``dop_tdata[55]`` to ``dop_tdata[63]``, and reads ``eco/doppler/design.json``:

.. code-block:: sh

   signoff run CONFIG -j 4 --only design,bench,coverage,mutants --out build/signoff/dop_function
   signoff run CONFIG -j 4 --seed 2 --only design,bench,mutants --out build/signoff/dop_function_seed2

Commit 0b3aff3 later changed only the ramp unit vectors, which sign-off does not read.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - model tests of the patched copy
     - 76 passed (73 of release 1.0 and 3 new)
   * - ``design``, ``bench``
     - PASS, all twelve runs, strobe to word 5 cycles, search 2,066 cycles
   * - ``coverage``
     - PASS, 100% of lines and 100% of branches
   * - ``mutants``, default draw
     - PASS, 29 of 30 and 20 of 20 caught
   * - ``mutants``, draw of seed 2
     - PASS, 26 of 30 and 17 of 20 caught
   * - ``make doppler-unit-tests``
     - every unit bench passes, the ramp bench with 35 words, 33 records, 2 overruns and 2 drops
   * - release 1.0 bench (``signoff/csc.toml --only design,bench``)
     - PASS, unchanged

The cases of the specification are covered by these runs. Every case run also swaps its first table in at its first frame start.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - Run
     - Records
     - Negative offsets
     - Special cases
   * - errors
     - 26
     - 8
     - table swap in mid-run, after which entry 0 has both flags and entry 2 neither
   * - backpressure
     - 14
     - 7
     - strobe overrun with a dropped chirp, full FIFO with 3 records dropped, random ready
   * - reset_core, reset_ahb, reset_both
     - 2 each, and 2, 6 and 1 in traffic
     - random
     - core and AHB resets in mid-traffic, then the smoke case after a last reset
   * - workload, tracks, peaks, bus_wait, bins
     - 12, 76, 15, 6, 9
     - 9, 72, 6, 3, 0
     - listen chirps
   * - ramp unit bench
     - 33
     - random
     - table swap with records of both tables waiting in the FIFO, overruns, drops

Mutants
-------

Neither draw put a mutant into bits 54:42 of the record path, so the bad cases below stand for those. The only survivor of the default draw is the ramp gate enable ``en_ramp_q`` without its reset, the known survivor of release 1.0. The draw of seed 2 left seven survivors, none of them in the record path.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - No.
     - Mutant (seed 2)
     - Reason it survives
   * - 5, 28
     - ``csc_lane``: the parallel-track test of lane 5 inverted, and a band bit of lane 0 stuck at 1 in it
     - no search of any run gives lane 5 a valid track parallel to a candidate: parallel pairs occur only in lanes 0 and 4 of the first two frames of ``tracks``, and most runs use a bandwidth of 600, where bit 9 is set anyway
   * - 6
     - ``csc_fir``: one bit of the older tap line stuck at 1
     - it takes 32 units (1/128 of an output step) off the Q sum of tap 1 in slot 0; no port or register shows the filter output, and no hit bit moves in any run
   * - 15
     - ``csc_clock_gate``: ``en_ramp_q`` stuck at 1 at the ramp gate
     - the ramp clock held on, the same class as the known survivor
   * - 101
     - ``csc_regs``: ``dop_drop_q`` without its reset
     - it samples ``dop_drop`` during reset, and the core reset holds ``dop_drop`` at 0 for longer than a clock period, so it is 0 at every release; only a reset shorter than the specification's 50 ns minimum could show it
   * - 103
     - ``csc_ramp``: ``chirp_index`` loaded in every cycle but the issue
     - ``chirp_index`` is read only with ``chirp_start``, when both forms hold the issued index, so no port can show it
   * - 107
     - ``csc_frame``: a pending seed load held at 0
     - every run writes ``LFSR_SEED`` only before its first search after reset, when the search unit reads the register directly; a seed written between two searches is never tried

These survivors lie in logic that the change does not touch, and the seed 2 figures still meet both bars.

The reasons in the table come from a later reading of the five survivors that had not been analysed. The mutant run of seed 2 was repeated on the ECO revision's configuration with the same seven survivors. A copy of the model counted, over the 52 searches of the eight generated cases, the events that each mutant changes and whether the chosen results change, and an instrumented simulation of the unmutated RTL counted the same events in all twelve runs. All twelve runs also passed again with each of the five mutants in sign-off's mutant build. Neither copy is kept in the project. Trial cases, written outside the project under the names of existing runs and played on sign-off's mutant build, showed two better tests:

* A frame in which the candidate slope equals the class slope of the sixth track, with a bandwidth under 512 and centres chosen so that lane 5's collisions decide the best candidate, fails with mutant 5 and with mutant 28 and passes without them (``BEST_PARAMS`` read 4019002b and ded00100 against d5a10000).
* A second search after a new ``LFSR_SEED`` has been written fails with mutant 107 and passes without it (``BEST_PARAMS`` read 8b6b0000 against 5a3c0000).

No trial case caught mutant 6. A window would need its counted Q outputs within 32 units of a truncation step while its odd bins sit just above the threshold, and none was found in 20,000 tries a bin. Mutant 101 needs a reset outside the specification. The two better tests are not yet in the bench, since a new bench run changes the functional checks of all four revisions and needs a whole ``make signoff``. All five remain open for the bench of release 1.0.

Bad cases
---------

``make doppler-bench-bad`` edits one file of the patched copy with a sed script in ``tests/cases/`` and runs one bench run on it. Each must fail with a mismatch in the named field.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 26

   * - Case
     - Edit
     - Run
     - Result
   * - ``doppler_flags_swapped``
     - listen and transmit flag swapped in the record
     - errors
     - BENCH FAIL, 19 mismatches
   * - ``doppler_offset_other_table``
     - frequency offset read from the table not in play
     - errors
     - BENCH FAIL, 26 mismatches
   * - ``doppler_fields_unqueued``
     - entry fields taken beside the FIFO storage, from the newest chirp
     - backpressure
     - BENCH FAIL, 4 mismatches

The first lines of each report::

   52756.913 ns mismatch: dop_ record 0023e200000000db, expected 0043e200000000db, differs in transmit flag, listen flag
   52756.913 ns mismatch: dop_ record 00400200000000db, expected 0043e200000000db, differs in frequency offset
  136698.443 ns mismatch: dop_ record 003ece02caf00ede, expected 00287202caf00ede, differs in frequency offset

The flags-swapped case misses the 7 records of the errors run whose flags are equal, which is why that run's second table sets both flags on one entry and neither on another. The third case passes the errors and workload runs, because a record that leaves the FIFO at once still meets its own entry at the FIFO input.

The traffic check of the reset runs was seen to fail by hand on the flags-swapped case. In the reset_ahb run all 6 traffic records failed it, besides the 2 records of the smoke case::

   12186.043 ns mismatch: dop_ record 0031660000000001 of chirp 0 differs in transmit flag, listen flag from entry 1800459

The ramp unit bench was also built by hand on the first and third cases. It stopped at record 0 on the swapped flags and at record 4 on the unqueued fields, a record that waited across the table swap::

   record 0: got 005be6000000409f, expected 003be6000000409f, differs in transmit flag, listen flag
   record 4: got 002eca080b484090, expected 0076ea080b484090, differs in frequency offset, listen flag

Not run
-------

Gate-level simulation of the patched copy was not run, because it needs the patched netlist. The traffic check sees few records in the reset runs (2, 6 and 1), because the traffic strobes are 700 to 1,900 cycles apart and each core reset clears ``CTRL.run``. No top-level run swaps the table while records wait in the FIFO. Only the ramp unit bench covers that case.
