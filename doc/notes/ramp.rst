Ramp sequencer
==============

The ramp sequencer (``csc_ramp``) plays the active chirp table through the synthesizer. For every accepted ``syn_strobe`` it reads one entry from the active table, combines it with the candidate in force, and issues a 64-bit synthesizer word on ``syn_`` and a 64-bit record on ``dop_``. The start phase of each chirp is accumulated from the chirps before it in the frame, so the word for the next chirp needs no multiply after its strobe. Two 256x48 tables (``u_chirp0``, ``u_chirp1``) alternate as active and shadow table. Software loads the shadow table over the bus and requests a swap, which takes effect at the next frame start.

The unit has two clocks. The strobe register, the pending-event flags, both output stages, the Doppler FIFO and the event pulses run on ``clk_free``. The tables, the sequencer state, the candidate in force, the jitter LFSR, the phase accumulator and the bus port run on the gated unit clock ``clk``, which is stopped between chirps.

Chirp-table entry
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [10:0]
     - frequency offset
     - signed, Q6.4 bins
   * - [23:11]
     - dwell (chirp length)
     - unsigned, Q9.4 slots
   * - [24]
     - listen flag
     -
   * - [25]
     - transmit flag
     -
   * - [47:26]
     - reserved
     - stored and read back, not used

Synthesizer word
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - [11:0]
     - start frequency F, signed Q7.4 bins
     - CENTER[c] + frequency offset
   * - [23:12]
     - slope, signed Q4.8 bins per slot
     - SLOPE[s]
   * - [36:24]
     - dwell, Q9.4 slots
     - entry dwell
   * - [50:37]
     - start delay, Q9.4 slots
     - OFFSET[o] + L[3:0]
   * - [51]
     - listen flag
     - entry
   * - [52]
     - transmit flag
     - entry
   * - [63:53]
     - start phase
     - P[15:5]

Here c, s and o are the indices of the candidate in force and L is the jitter LFSR state of the chirp. CENTER is zero-extended and the offset sign-extended before the 12-bit sum, which therefore never wraps. The start delay is the same start time that the search scores for the candidate.

Start phase
-----------

The phase P is an unsigned 16-bit fraction of a cycle in bin-slot units. It is 0 for the first chirp of a frame. After a chirp with start frequency F, slope S and dwell T, the next chirp starts with

   P' = (P + X[16:1]) mod 2^16, where X = (T × ((F << 9) + S × T)) mod 2^17.

This equals the fractional part of F·T + S·T²/2, the integral of the chirp's frequency over its dwell, with the quadratic term rounded toward minus infinity. Only the low 17 bits of the products are needed, so ``csc_ramp_phase`` forms them with one 17-bit adder in 26 shift-and-add steps (13 for (F << 9) + S × T, 13 for the product with T) while the next strobe is awaited.

Doppler record
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - jitter L[3:0]
   * - [16:4]
     - start offset OFFSET[o], Q9.4 slots
   * - [32:17]
     - start phase P
   * - [40:33]
     - chirp index
   * - [41]
     - frame parity
   * - [63:42]
     - zero

The chirp index and the frame parity let the receiver see a missing record and realign. A record whose index is not the previous index plus one (or 0 after the last chirp) follows a lost chirp, and a change of parity marks a new frame even when chirp 0 was lost.

Strobe schedule
---------------

Every chirp follows the same schedule, counted from the cycle in which ``syn_strobe`` is high (cycle 0).

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - ``syn_strobe`` at the pin register
   * - 1
     - strobe accepted, ``clock_request`` asserted
   * - 2
     - first gated edge at the end of the cycle; frame start if this is chirp 0; entry read issued
   * - 3
     - macro output
   * - 4
     - entry in the capture register; word and record formed and issued
   * - 5
     - ``syn_valid``, ``chirp_start`` and ``window_start`` high; record in the FIFO; LFSR stepped; phase accumulation starts
   * - 31
     - phase of the next chirp ready

``syn_valid`` therefore rises 5 cycles after the strobe for every chirp, and ``window_start`` keeps the same 5-cycle offset from the strobe, which the receive latency count absorbs. The entry is read after the strobe rather than before it because the first chirp of a frame cannot be prefetched: the swap and the candidate in force change at its strobe. Two cycles of the five are spent opening the unit clock gate.

The phase accumulation occupies the sequencer for 26 cycles after each issue, so it can read the next entry 27 cycles after the previous issue. Strobes at least 29 cycles apart therefore always see the 5-cycle latency. An earlier strobe is served when the sequencer is free, later than 5 cycles, and under a sustained shorter spacing the delay grows from chirp to chirp. A strobe that arrives while the previous strobe has not yet been served is ignored and counted as an overrun. While ``run`` is 0 strobes are ignored.

Frame start
-----------

A strobe starts a frame when the next chirp index is 0 or when ``run`` has been 0 since the last frame start. In cycle 2 of that strobe the sequencer:

* swaps the tables if a swap is pending, and reads entry 0 from the new active table,
* puts the search result in force if a search finished (``search_done``) since the previous frame start and ``result_valid`` is 1, otherwise keeps the candidate in force,
* latches CENTER[c], SLOPE[s] and OFFSET[o] of the candidate in force for the whole frame,
* seeds the LFSR with the candidate's LFSR state, or with LFSR_SEED before any result, replacing 0 by 0xACE1,
* clears the phase, sets the chirp index to 0 and toggles the frame parity (the first frame after reset has parity 1),
* pulses ``frame_start`` in cycle 3.

A ``search_done`` or ``swap_request`` in the frame-start cycle counts toward the following frame. The candidate in force after reset is c = s = o = 0. The chirp index advances after each chirp and returns to 0 after the chirp whose index is at least ``last_chirp``. The LFSR steps once per chirp with the search polynomial.

Output stages
-------------

``syn_word``, ``syn_valid``, ``dop_tdata`` and ``dop_tvalid`` come straight from flops. ``syn_ready`` and ``dop_tready`` drive the hold select of their stage without a register, so a word or record moves in every cycle in which valid and ready are both high and the stage reloads in that cycle.

A chirp whose word is issued while the previous word is still pending (``syn_valid`` high and ``syn_ready`` low in cycle 4) is dropped: its word and its record are discarded, ``syn_overrun`` pulses, and the pending word stays valid until taken. The chirp still counts (chirp index, LFSR, phase and ``chirp_start`` advance), so the receiver sees a gap in the record indices.

Records enter a 4-record FIFO in front of the ``dop_`` output register, so up to 5 records can wait while ``dop_tready`` is low. A record that finds the FIFO full is discarded and ``dop_drop`` pulses. The word is never delayed by the Doppler side.

Table access
------------

The bus port addresses the shadow table with ``bus_addr[8:0]`` = {entry, half}. A write to half 0 stores ``bus_wdata`` in a 32-bit holding register, and a write to half 1 writes {``bus_wdata[15:0]``, held bits} to the entry. A read of half 0 returns bits 31:0 and a read of half 1 returns bits 47:32 in bits 15:0. With the unit clock stopped, ``bus_ack`` follows the rise of ``bus_req`` by 2 cycles for a write and 4 cycles for a read (one cycle less while the clock runs, one more when the access meets a sequencer read). ``bus_req`` must fall in the cycle after ``bus_ack``.

The sequencer's entry read takes priority, so a bus access waits one cycle when it meets it. Bus and sequencer never use the same macro at once, except in the frame-start cycle with a swap. The bus access presented in that cycle waits and then goes to the new shadow table, the one that was active during the ending frame. Software must therefore wait for the swap-pending status to clear before it loads the next table, and the holding register is kept across the swap.

Macro contents are used only after a read, so nothing depends on them after reset. The capture register holds the entry from cycle 4 until the next read of the same table, because the macro keeps its output until its next read.

Clocking and standby
--------------------

``clock_request`` is the D input of the ramp gate's enable flop (passed through frame control). It is high while a strobe, a chirp request, the sequencer, the phase accumulator or a bus access is active. Every gated action is preceded by a cycle in which ``clock_request`` was high, so the gate is open for it. Between chirps, after the phase accumulation, the gated clock stops. Of the unit's flops only the strobe register, the event flags, the two output stages and the FIFO stay on ``clk_free``, and all but the valid bits, pointers and flags load only on an event, so synthesis can gate them.

``window_start_next`` is high in cycle 4 of a listen chirp. Frame control uses it to open the sensing filter's gate one cycle before ``window_start``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - gated unit clock
   * - ``clk_free``
     - in
     - 1
     -
     - ungated core clock
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``syn_strobe``, ``syn_ready``
     - in
     - 1
     - free
     - synthesizer strobe and ready
   * - ``syn_word``, ``syn_valid``
     - out
     - 64, 1
     - free
     - synthesizer word
   * - ``dop_tdata``, ``dop_tvalid``
     - out
     - 64, 1
     - free
     - Doppler record
   * - ``dop_tready``
     - in
     - 1
     - free
     - Doppler ready
   * - ``run``, ``last_chirp``
     - in
     - 1, 8
     -
     - CTRL.run, FRAME_CFG
   * - ``swap_request``
     - in
     - 1
     - free
     - COMMAND.swap pulse
   * - ``lfsr_seed``
     - in
     - 16
     -
     - LFSR_SEED
   * - ``center_table``, ``slope_table``, ``offset_table``
     - in
     - 160, 96, 208
     -
     - CENTER, SLOPE, OFFSET, entry i at bits [w·i +: w]
   * - ``search_done``
     - in
     - 1
     - free
     - search finished, pulse
   * - ``result_valid``, ``result_center``, ``result_slope``, ``result_offset``, ``result_lfsr``
     - in
     - 1, 4, 3, 4, 16
     -
     - search result, held until the next search
   * - ``bus_req``, ``bus_addr``, ``bus_we``, ``bus_wdata``
     - in
     - 1, 9, 1, 32
     -
     - table access
   * - ``bus_ack``, ``bus_rdata``
     - out
     - 1, 32
     - gated
     - acknowledge pulse and read data
   * - ``frame_start``, ``chirp_start``, ``window_start``
     - out
     - 1
     - free
     - pulses
   * - ``chirp_index``, ``chirp_listen``
     - out
     - 8, 1
     - free
     - last issued chirp, valid with ``chirp_start``
   * - ``window_start_next``
     - out
     - 1
     -
     - ``window_start`` in the next cycle
   * - ``syn_overrun``, ``dop_drop``
     - out
     - 1
     - free
     - pulses for the status and counters
   * - ``active_table``, ``swap_pending``
     - out
     - 1
     -
     - status
   * - ``clock_request``
     - out
     - 1
     -
     - D input of the ramp gate enable
