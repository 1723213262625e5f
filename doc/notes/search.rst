Candidate search
================

The candidate search ``csc_search`` scores the 2,048 candidates of one search against the ``LANES`` strongest tracks, one candidate a cycle, and keeps the candidate with the lowest score. It contains the candidate generator, the reciprocal loader with the reciprocal memory ``u_recip``, one ``csc_lane`` per track, the adder tree ``csc_search_tree`` and the best select. The unit runs on its gated unit clock. ``LANES`` may be 6 to 10, and every figure below holds for each of these values.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - gated search clock
   * - ``rst_n``
     - in
     - 1
     - ``core_rst_n``
   * - ``search_start``
     - in
     - 1
     - pulse, starts a search when the unit is idle
   * - ``abort``
     - in
     - 1
     - pulse, ends a running search without a result (search overrun)
   * - ``search_busy``
     - out
     - 1
     - high from the cycle after the start until ``search_done``
   * - ``search_done``
     - out
     - 1
     - one-cycle pulse, result registers already updated
   * - ``track_valid``, ``track_count``, ``track_class``, ``track_t0``
     - in
     - LANES x (1, 8, 5, 9)
     - track list, entry i at bits [w*i +: w]
   * - ``class_slope``
     - in
     - 32 x 12
     - ``CLASS_SLOPE``, class k at bits [12k +: 12]
   * - ``center``, ``slope``, ``offset``
     - in
     - 16 x 10, 8 x 12, 16 x 13
     - candidate tables, entry i at bits [w*i +: w]
   * - ``band_lo``, ``band_hi``
     - in
     - 10, 10
     - ``BAND_LIMITS``
   * - ``slope_lo``, ``slope_hi``
     - in
     - 12, 12
     - ``SLOPE_LIMITS``, signed
   * - ``rx_bandwidth``, ``chirp_active``
     - in
     - 10, 13
     - W and A
   * - ``lfsr_seed``, ``seed_load``
     - in
     - 16, 1
     - ``LFSR_SEED`` and its write pulse
   * - ``bus_req``, ``bus_addr``, ``bus_we``, ``bus_wdata``
     - in
     - 1, 8, 1, 32
     - reciprocal access from the registers, entry ``bus_addr``, data in ``bus_wdata[15:0]``
   * - ``bus_ack``, ``bus_rdata``
     - out
     - 1, 32
     - one-cycle acknowledge, read data in ``bus_rdata[15:0]`` (upper half 0)
   * - ``result_valid``
     - out
     - 1
     - a search has found a valid candidate since reset
   * - ``best_c``, ``best_s``, ``best_o``, ``best_lfsr``, ``best_score``
     - out
     - 4, 3, 4, 16, 16
     - best candidate of the last search that found one
   * - ``no_candidate``
     - out
     - 1
     - the last completed search found no candidate inside the limits
   * - ``search_cycles``
     - out
     - 16
     - cycles from the start cycle to the ``search_done`` cycle of the last completed search

The track inputs are sampled in the start cycle and held in the lanes, so the track list may change during a search. The tables, limits, W and A are used as they are in each cycle and must not change during a search.

Operation
---------

A search starts in the cycle in which ``search_start`` is high while the unit is idle and ``abort`` is low. The start cycle sets ``search_busy`` and the launch flop, and every wide load of the new search is made in the following launch cycle, so the start input drives only a few control flops. In the launch cycle the lanes take their tracks, the count of an invalid track being held as 0, and the LFSR start state is chosen. The loader then reads slope 0's reciprocal for every lane, one lane a cycle, and in the same cycles writes each lane's track slope ``CLASS_SLOPE[class]``. The generator starts in the cycle after the last of these reads and emits candidate n = 0 to 2047 in order, one a cycle, with s = n[10:8], c = n[7:4] and o = n[3:0]. A candidate outside the band or slope limits takes its cycle and is marked invalid.

The start state of the LFSR is the seed (0xACE1 for a zero seed) for the first search after reset and for the first search after a ``seed_load`` pulse. Otherwise it is the state on which the last completed search ended, which is 2048 steps on from its start. Candidate n uses the state after n steps, and its start time is ``OFFSET[o] + L[3:0]``.

Pipeline
--------

Candidate n leaves the generator in cycle g and reaches the best select in cycle g + 7 + F, where F is the number of adder tree register stages, ceil(log2(LANES) / 2), which is 2 for every ``LANES`` from 5 to 16.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Stage
     - Cycle
     - Registers
     - Content
   * - generate
     - g
     - ``gen_count``, ``head``
     - candidate index and LFSR state, tables and limits read combinationally
   * - broadcast
     - g + 1
     - ``cand_time``, ``cand_center``, ``cand_valid``, ``cand_first``, ``cand_live``
     - start time (14 bits), center, limit check, first candidate of a slope
   * - lane copy
     - g + 2
     - ``start_time`` (one per lane)
     - copy of ``cand_time``, kept apart from the other lanes' copies
   * - difference
     - g + 3
     - ``time_delta``
     - dt = t_s - 16 t0 (15 bits signed)
   * - multiply 1
     - g + 4
     - ``product_low``, ``product_high``, ``center`` (lane copy of ``center_delay2``)
     - sigma x dt[7:0] shifted right by 8, and sigma x dt[14:8]
   * - offset
     - g + 5
     - ``offset``
     - d0 (18 bits signed)
   * - multiply 2
     - g + 6
     - ``cross_low``, ``cross_high``, ``parallel_hit``
     - R x d0[8:0] shifted right by 7, R x d0[17:9], and abs(d0) <= W
   * - lane score
     - g + 7
     - ``score``
     - track count when the candidate collides, else 0
   * - fold
     - g + 7 + F
     - ``u_tree`` node registers
     - sum of the lane scores, a register after every second adder level and after the last
   * - select
     - g + 8 + F
     - ``lead_score``, ``lead_index``, ``lead_lfsr``, ``found``
     - lowest valid score so far, strict less-than, so the first found wins a tie

The split products are exact. Because dt[7:0] and d0[8:0] are taken as unsigned, floor(sigma x dt / 256) equals ``product_high`` plus ``product_low``, and floor(d0 x R / 128) equals 4 x ``cross_high`` plus ``cross_low``. The lane therefore tests hw - q >= 0 and q + hw + A >= 0 on q = floor(d0 x R / 128), which is the contract's test with tx = -q.

The best select keeps no per-candidate LFSR state in the pipeline. A second LFSR (``tail``) starts from the same state and steps once for every candidate that reaches the select, and ``select_count`` counts them, so the winner's state and index are taken from these two registers.

Cycle count
-----------

With the start cycle counted as cycle 0, ``search_done`` is high in cycle LANES + 2058 + F, that is 2066, 2068 and 2070 for 6, 8 and 10 lanes. Nothing in the unit stalls, so every completed search takes exactly this number of cycles, and ``search_cycles`` reads it. The sum is made of the start and launch cycles, LANES cycles of first load, 2048 candidates, 7 + F pipeline stages and two cycles to close the search and register the result.

Reciprocal loader
-----------------

Each lane holds the current slope's reciprocal R with its half width hw = (abs(R) x W) >> 7 and a parallel flag (R = 0x8000), and a second set for the next slope. The loader reads ``u_recip`` at {slope, track class} for lane 0 to LANES - 1 in consecutive cycles. The capture register of the memory gives the word two cycles after the read. One cycle later the loader registers the word, its magnitude and its parallel flag, and in the next cycle it writes the word, the half width and the flag into the lane's next set. A lane moves its next set into the current set when the first candidate of a slope reaches it, the reciprocal one cycle before the half width and the flag, because they are used in successive stages.

Slope 0 is loaded in cycles 2 to LANES + 1 after the start cycle. Slope s + 1 is loaded when the generator emits candidate 256 s + 16, for s = 0 to 6. At that point the lanes have already swapped in slope s, and the loads end long before candidate 256 (s + 1) arrives.

Bus access to the reciprocal memory
-----------------------------------

The bus port and the loader share ``u_recip``. An access is issued in the first cycle in which ``bus_req`` is high, no bus access is outstanding and the loader does not read. The loader always has priority. A write is acknowledged in the cycle after it is issued, and a read two cycles after, with the word in ``bus_rdata[15:0]`` in the acknowledge cycle. The unit takes no request in the acknowledge cycle, so ``bus_req`` must be low in the following cycle unless it starts a new access. The loader holds the memory for at most LANES consecutive cycles, once at the start and once per slope, so a request waits at most LANES cycles before it is issued. The unit bench measured a longest time of LANES + 3 cycles from a request that directly follows the previous acknowledge to its own acknowledge. The bus may access the memory during a search. A read returns the stored word, and a write during a search changes the result of the slopes that are loaded after it, so software writes the reciprocals while the unit is idle.

Abort, no candidate and restart
-------------------------------

``abort`` ends a running search in the cycle in which it is high. The generator, the loader and the candidates in the pipeline are dropped, ``search_done`` is not raised, and the result registers, ``no_candidate`` and ``search_cycles`` keep their values. The next search starts from the same LFSR state as the aborted one, unless a seed was written in between. An abort in the last cycle before ``search_done`` also suppresses the result. An abort in the launch cycle leaves the state chosen in that cycle as the start state of the next search. ``search_start`` while the unit is busy, and ``abort`` while it is idle, are ignored.

A search that finds no candidate inside the limits raises ``search_done`` and sets ``no_candidate``, and the result registers keep the last search result that had one. ``result_valid`` is low after reset until the first search finds a candidate. The start state is chosen in the launch cycle. A ``seed_load`` pulse up to and including the start cycle therefore applies to the search that starts, and a pulse in the launch cycle or later applies to the next one.

Clocking
--------

``search_done`` and ``bus_ack`` are one-cycle pulses from flops. The clock gate of the unit must stay open for one edge after either pulse, so that the flop returns to 0 before the gate closes.

Size and timing estimate
------------------------

A trial synthesis with Yosys (Booth multipliers, slow-corner library, no scan) gives 27,009 cells for ``LANES`` = 8, of which 2,291 are flops. One lane alone is 3,036 cells with 245 flops, so the unit is about 2,700 cells plus 3,040 per lane. Without Booth recoding a lane is 3,703 cells. After fanout repair with the library's wire-load model and an ideal clock, the longest register-to-register path is 7.55 ns at the slow corner (0.93 ns slack before derate and uncertainty). It lies in the second multiplier stage, from ``offset`` through the Booth selects and the final carry chain to ``cross_high``. These figures are estimates from a netlist that was neither placed nor scan-inserted.

Verification
------------

The model is ``csc_model.search``, and its tests are in ``model/tests/test_search.py``. The unit bench ``tests/unit/csc_search_tb.sv`` reads a vector file given by ``+vectors=FILE`` from ``tests/cases/search_*.hex``, written by ``model/gen_search_vectors.py``. Each file holds several searches with their tables, tracks, reciprocal image and the model's result for 6 to 10 lanes. The bench writes the image through the bus port, runs each search, compares the result, the flags and the cycle count, and in some searches aborts a first attempt or reads the memory during the search.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Searches
   * - ``search_random``
     - four random searches with LFSR chaining, an aborted first attempt and bus reads during a search
   * - ``search_parallel``
     - tracks parallel to a candidate slope (code 0x8000) and one step off it (saturated reciprocals)
   * - ``search_limits``
     - band limits and slope limits that exclude every candidate, and limits that admit one center and one slope
   * - ``search_ties``
     - all scores 0, and all scores equal to the full track sum
   * - ``search_extremes``
     - largest and smallest table values, reciprocals and W and A, for the widths of every stage
   * - ``search_window``
     - candidates on the boundaries abs(d0) = W, tx - hw = A and tx + hw = 0, and one step outside
