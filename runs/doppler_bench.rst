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
     - ``csc_fir``: Q bit 3 (bit 19) of tap 1 stuck at 1 where multiplier 0 reads it
     - it takes 32 units (1/128 of an output step) off the Q sum of pair 1, which lowers the output only when the sum lies in the lowest 32 units of its step; no port or register shows the filter output, and no run put such an output into a bin at the edge of the threshold. Caught since by ``rounding_edge``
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

No trial case caught mutant 6. A window would need its counted Q outputs within 32 units of a truncation step while its odd bins sit just above the threshold, and none was found in 20,000 tries a bin. Mutant 101 needs a reset outside the specification. The two better tests are now bench runs (`Runs for the seed-2 survivors`_). A third run, which sets the threshold to the window rather than the window to the threshold, later caught mutant 6 (`Mutant 6`_). Mutant 101 remains open for the bench.

Runs for the seed-2 survivors
-----------------------------

Two bench runs answer mutants 5, 28 and 107. ``model/gen_bench_cases.py`` writes their cases to ``tests/cases/bench_parallel_lane.hex`` and ``tests/cases/bench_seed_change.hex``, and ``make doppler-src`` generates them again from the patched model, as it does the other cases.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Case
     - Read back
   * - ``parallel_lane``
     - One frame votes the six tracks of the ``tracks`` run. After the votes every ``SLOPE`` entry is set to the class slope of the track in lane 5, so that every candidate is parallel to it. The centres, offsets, ``RX_BANDWIDTH`` (under 512) and ``CHIRP_ACTIVE`` are then drawn until the best candidate changes both when lane 5's parallel decision is inverted and when its band reaches 512 further on the high side. The committed case has a bandwidth of 36 and a chirp length of 361, and its best candidate 0 would become candidate 14 or candidate 3.
     - track list, ``BEST_SCORE``, ``BEST_PARAMS``, ``STATUS``
   * - ``seed_change``
     - Four frames of the two tracks of the smoke case. ``LFSR_SEED`` is written after the first search, and written as 0 during the chirps of the third frame. The fourth frame writes no seed, so its search chains on. The generator checks that a search chained from the previous end state would have given another result in the second and third frames.
     - after every search: track list, best result, hit image, interrupts and frame count

``design.json`` and ``eco/doppler/design.json`` already list twelve runs, the most that sign-off's design check allows. With the two runs added there, the design check failed (``fail bench/runs: 14 runs (at most 12)``) and bench, coverage and mutants were not run. The two runs are therefore an extra bench of the same testbench, ``[[extra_bench]]`` in ``signoff/csc.common.toml`` and ``signoff/csc_doppler.common.toml``, which the coverage and mutant checks of every revision play (on the patched copy for the ECO revisions). The bench check still plays the twelve runs of ``design.json`` alone, and a release run leaves the extra bench out. The reports give both figures, so the seed-2 draw below reads 28 of 30 and 18 of 20 with the extra bench and 86.7% and 85% by the design's own bench alone.

The new generator code moves the hunk of ``eco/doppler/model.patch`` in the case generator from line 833 to line 898. Its header was refreshed so that the patch applies without offset, and its content is unchanged, as are the other two patches. The eight existing case files regenerate byte-identical in ``tests/cases`` (sha256) and in the patched copy (compared with the copy of commit 5051eca). The model tests pass, 73 on the release and 76 on the patched copy.

The runs after the change are of commit 5ed01df. The runs before it are of an export of commit 5051eca, with ``-j 3``:

.. code-block:: sh

   signoff run signoff/csc.toml -j 4 --only design,bench,coverage,mutants --out build/signoff/csc_function
   make doppler-src
   signoff run signoff/csc_doppler.toml -j 4 --only design,bench,coverage,mutants --out build/signoff/dop_function
   signoff run signoff/csc_doppler.toml -j 4 --seed 2 --only design,bench,mutants --out build/signoff/dop_function_seed2

Every run passed design, bench (twelve runs, search 2,066 cycles, strobe to word 5 cycles), coverage where run (100% of lines and of branches) and mutants.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 24 24

   * - Configuration and draw
     - Caught before
     - Caught after
     - Survivors before
     - Survivors after
   * - ``csc``, default
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 15
     - 15
   * - ``csc_doppler``, default
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 16
     - 16
   * - ``csc_doppler``, seed 2
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 5, 6, 15, 28, 101, 103, 107
     - 6, 15, 101, 103

In the seed-2 draw the mutant check caught mutants 5 and 28 with ``parallel_lane`` and mutant 107 with ``seed_change``. Each new run was also played on its own with sign-off's mutant build of that draw, with its mutant and with mutant 150, which lies outside the draw and leaves the design unchanged:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Run
     - Mutant
     - Result
   * - ``parallel_lane``
     - 5
     - BENCH FAIL, 1 mismatch (``BEST_PARAMS`` 10740e00, expected 85f00000)
   * - ``parallel_lane``
     - 28
     - BENCH FAIL, 1 mismatch (``BEST_PARAMS`` 10be0300, expected 85f00000)
   * - ``parallel_lane``
     - none
     - BENCH PASS
   * - ``seed_change``
     - 107
     - BENCH FAIL, 11 mismatches (``BEST_PARAMS`` of the last three searches, and the jitter of 4 words and 4 records that follow them)
   * - ``seed_change``
     - none
     - BENCH PASS

The first lines of the failing reports::

   156801.670 ns mismatch: read of 0044 gave 10740e00, expected 85f00000 under ffffffff
   156801.670 ns mismatch: read of 0044 gave 10be0300, expected 85f00000 under ffffffff
   165751.670 ns mismatch: read of 0044 gave ef710000, expected cd740000 under ffffffff
   166670.108 ns mismatch: syn_ word 00082a0eea23346c, expected 00082a6eea23346c

Both runs also passed on the release RTL in a simulator build of the released testbench, and in the mutant check's runs without a mutant on ``csc`` and ``csc_doppler``.

Gate-level simulation was not run, so the new runs have not been played on a netlist. The configurations of the narrow revisions, which include the same common files, were not run. No whole ``make signoff`` was run with the new runs.

Mutant 6
--------

Sign-off's mutant check of seed 2 on commit cd13706 reported::

   note: survivor 6 (all): .../rtl/csc_fir.sv:148: u_sense.u_fir.g_read[0].newer[211] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 19 of 32)

The stuck bit lies in the newer tap multiplexer of multiplier 0, on the read of line position 1, and not in the older tap line as the table first had it. It is Q bit 3 of the second newest sample, which multiplier 0 takes in cycle 1 as the newer tap of pair 1 (coefficient -4). Where that bit is 0 the fault adds 8 to the pair's Q sum. The coefficient is one Booth digit of -1 in row 1, and the row's bits below column 5 are deleted, so the row falls by exactly 32 units whatever the other bits are. The output keeps columns 12 to 29, so it drops by one step exactly when columns 5 to 11 of the good sum are all 0, and is unchanged otherwise. I is not touched.

A constant level never shows the fault. Its exact sum is a multiple of 8,192 units, and the rounding half unit and the compensation add 3,968 units, of which the deleted bits take back at most 3,840. The low 12 bits of the sum therefore lie between 128 and 3,968 at every level. Random samples reach the lowest 32 units in about one output in 128, and the trial cases then also needed a fixed threshold to fall between the two energies of that output, which is why they missed it.

The run ``rounding_edge`` turns this round. It plays one listen window of one slot with ``RX_LATENCY`` = 8, ``dwell`` = 12 and ``settle`` = 11, so each dwell counts one output, and that output sees exactly the 48 samples of its own bin. Each bin holds a constant level without noise, and its first sample, which meets the outer tap of coefficient -1, carries an offset on Q. The generator draws an I level, fixes the Q output that the bin needs, and takes the largest offset that still gives that output, which leaves the Q sum in the lowest 32 units of its step. Odd bins get the smallest positive Q whose power exceeds ``THRESHOLD * 256`` and even bins the largest negative Q whose power does not. One unit less on Q then clears every odd bin and sets every even one. Every level keeps Q bit 3 of tap 1 at 0. The generator checks the slot word (0xAAAAAAAAAAAAAAAA) and, with the stuck bit applied in the model, that every bin would change. The committed case has ``THRESHOLD`` = 5,638,761, Q levels of 12,855 to 18,880 in magnitude, I levels of up to 13,986 and offsets of -6,113 to 6,239. It reads the hit image, the track list, the best result, six words of each map bank and the interrupts.

The run is a third plusarg of ``[[extra_bench]]`` in ``signoff/csc.common.toml`` and ``signoff/csc_doppler.common.toml``, because ``design.json`` and ``eco/doppler/design.json`` stay at twelve runs. The new generator code lies after the hunk of ``eco/doppler/model.patch`` and the testbench change after the last hunk of ``eco/doppler/tb.patch``, so all three patches apply without offset and are unchanged. The ten existing case files regenerate byte-identical in ``tests/cases`` and in the patched copy (compared with a patched export of commit cd13706). The model tests pass, 73 on the release and 76 on the patched copy.

Four sign-off runs were made:

.. code-block:: sh

   signoff run signoff/csc_doppler.toml -j 4 --seed 2 --only design,bench,mutants --out build/signoff/m6
   signoff run signoff/csc_doppler.toml -j 4 --seed 2 --only design,bench,mutants --out build/signoff/m6_after
   signoff run signoff/csc.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/a2_csc
   signoff run signoff/csc_doppler.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/a2_csc_doppler

The first ran on commit cd13706 and the others on commit db4a9fc, each after ``make doppler-src``. Every run passed design, bench (twelve runs, search 2,066 cycles, strobe to word 5 cycles), coverage where run (100% of lines and of branches) and mutants.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 24 24

   * - Configuration and draw
     - Caught before
     - Caught after
     - Survivors before
     - Survivors after
   * - ``csc``, default
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 15
     - 15
   * - ``csc_doppler``, default
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 16
     - 16
   * - ``csc_doppler``, seed 2
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 6, 15, 101, 103
     - 15, 101, 103

The figures before for the default draws are those of the runs of commit 5ed01df above. In the seed-2 draw the mutant check now catches mutant 6 with ``rounding_edge`` (``mutants.csv``: ``6,all,caught,"csc_tb.test=rounding_edge,cases=cases"``). By the design's own bench alone that draw still reads 86.7% and 85%, since the bench check and a release run leave the extra bench out. The run was also played alone on the mutant build of the seed-2 run after the change:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Run
     - Mutant
     - Result
   * - ``rounding_edge``
     - 6
     - BENCH FAIL, 12 mismatches (4 track entries, both words of the hit image, 6 map words)
   * - ``rounding_edge``
     - 150 (none)
     - BENCH PASS

Every bin of the hit image changed, as intended::

   142289.170 ns mismatch: read of 0308 gave 80030f03, expected 80040f03 under ffffffff
   143064.170 ns mismatch: read of 1000 gave 55555555, expected aaaaaaaa under ffffffff
   143064.170 ns mismatch: read of 1004 gave 55555555, expected aaaaaaaa under ffffffff

``rounding_edge`` also passed on the release RTL in the coverage and mutant checks of ``csc``, where the mutant check plays every run without a mutant. It simulates 149 us, in about 0.1 s.

The seed-2 draw was not run on the ``csc`` configuration, and the narrow revisions' configurations were not run. Gate-level simulation of the new run was not run. No whole ``make signoff`` was run with it.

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
