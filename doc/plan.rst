Blandford-CSC specification
===========================

Blandford-CSC chooses the chirp sequence of a 77 GHz FMCW radar so that it avoids the interferers that the radar hears. In listen windows it filters one receive channel, marks the time slots and frequency bins that hold energy, and votes each mark into a map of interferer tracks. In the gap between frames it scores 2,048 candidate sequences against the strongest tracks and keeps the best. During the frame it plays the chirp table through the synthesizer and reports each chirp's jitter, offset and phase to Doppler processing.

The block is the flat module ``csc`` in IHP SG13G2. It runs its engine on ``clk`` at 115 MHz and its AHB-Lite slave on ``hclk`` at 80 MHz, and holds eight single-port SRAM macros. The ports, the register map, the field layouts at the ports and the outcome of requests that meet on one resource are specified in the Interface document. The review of this plan is kept in the Design review document.

The RTL is the modules in ``rtl/`` with two patches that the build applies to a copy in order: ``eco/doppler/rtl.patch`` adds the entry fields of the Doppler record, and ``eco/metal/rtl.patch`` the Doppler backlog bit of ``IRQ_STATUS``. The patches of the testbench and the reference model in the same folders follow them, and every revision is synthesized from that copy.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Unit
     - Modules
     - Function
   * - sensing filter
     - ``csc_sense``, ``csc_fir``, ``csc_csa_tree``
     - 48-tap linear-phase decimate-by-4 FIR on I and Q, squared magnitude, dwell energy, threshold, slot word
   * - track map
     - ``csc_trackmap``, ``csc_voter``, ``csc_bank_port``, ``csc_peak``, ``csc_tracklist``
     - hit image, voting into four banks of track counters, clear pass, peak pass with frame halving, sorted track list
   * - candidate search
     - ``csc_search``, ``csc_lane``, ``csc_search_tree``
     - candidate generator with LFSR jitter, reciprocal loader, ``LANES`` scoring lanes, score adder tree, best compare-and-select
   * - ramp sequencer
     - ``csc_ramp``, ``csc_ramp_phase``, ``csc_dop_fifo``
     - ping-pong chirp tables, synthesizer word, start-phase accumulation, Doppler record FIFO
   * - frame control
     - ``csc_frame``
     - frame and gap sequencing, commands to the gated units, unit clock-gate enables
   * - bus and registers
     - ``csc_ahb``, ``csc_regs``
     - AHB-Lite slave on ``hclk``, four-phase request and acknowledge crossing, core registers, interrupt, memory access ports
   * - wrappers
     - ``csc_sram_*``, ``csc_clock_gate``, ``csc_sync``, ``csc_reset_sync``
     - SRAM macros with tie-offs and read capture register, integrated clock gate, two-flop synchronizers, core reset synchronizer

The number of scoring lanes is the parameter ``LANES``, which may be 6 to 10 and is 6 in the top (see `Size`_). Each lane scores one track, and ``LANES`` is also the length of the track list. The search rate is one candidate per cycle at any lane count.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 36 18 24

   * - Instance
     - Macro
     - Owner
     - Contents
   * - ``u_hit``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - track map
     - hit image, one word per slot, one bit per bin
   * - ``u_map0`` to ``u_map3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - track map
     - track counters, one word per start slot, one byte per slope class
   * - ``u_recip``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - candidate search
     - reciprocals of slope differences, written by software
   * - ``u_chirp0``, ``u_chirp1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ramp sequencer
     - ping-pong chirp tables

Each macro sits in a wrapper (``csc_sram_512x64``, ``csc_sram_256x48``, ``csc_sram_256x16``) whose macro instance is ``u_macro``. At the slow corner the clock-to-output is 6.4 to 6.7 ns for the 512x64 macro, 5.1 to 5.6 ns for the 256x48 and 4.9 to 5.3 ns for the 256x16, against an 8.695 ns period. Read data therefore goes only into a capture register inside the wrapper. The data of a read issued in cycle *n* is in the capture register from cycle *n* + 2. A write takes one cycle and writes the bits whose mask bit is 1. ``A_DLY`` is tied high and the BIST inputs are tied low. Each macro is clocked by the gated clock of its owning unit.

The macros are not cleared by reset and no logic relies on their contents after reset. The track map is zeroed by a clear pass after each core reset, before the first vote.

Size
----

The trial synthesis of the whole block sets ``LANES``. Its run record (Trial synthesis) gives these figures at the slow corner, with clock-gate inference and before placement. Cells are standard cells and clock gates without the macros, and the scan area counts each flop as its scan equivalent.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 18 18

   * - ``LANES``
     - Cells
     - Area with scan flops (um2)
     - Flops
     - Behind clock gates
   * - 6
     - 41,033
     - 867,911
     - 7,607
     - 96.6%
   * - 8
     - 47,094
     - 959,698
     - 8,143
     - 96.8%
   * - 10
     - 53,254
     - 1,054,077
     - 8,699
     - 97.0%

A lane costs about 3,055 cells and the rest of the design about 22,700. Each lane count lies above the planned 32,000 instances, and ``LANES`` = 6 comes nearest at 41,033 cells, 28% over. The top therefore sets ``LANES`` to 6.

Single units synthesized alone gave these estimates:

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Unit
     - Cells
     - Basis
   * - sensing filter
     - 9,525
     - inferred clock gates, 1,890 of 2,256 flops (84%) behind 317 gates, 187,526 um2
   * - candidate search
     - 27,009
     - ``LANES`` = 8, Booth multipliers, no clock gates, about 2,700 cells plus 3,040 per lane
   * - ``csc_regs``
     - 4,175
     - inferred clock gates, 92% of its 1,510 flops behind 266 gates
   * - ``csc_ahb``
     - 214
     - no clock gates

Geometry and number formats
---------------------------

Time is counted in slots. A slot is one staircase of the receive LO through the 64 frequency bins of a listen window. Frequency is counted in bins. A track of slope class ``k`` lies on the line ``b = sigma_k * (t - t0)`` and passes bin 0 at its start slot ``t0``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Quantity
     - Format
     - Use
   * - ``CLASS_COEF[k]``
     - signed 10-bit, Q6.4
     - slots per bin, ``1/sigma_k``, for voting
   * - ``CLASS_SLOPE[k]``
     - signed 12-bit, Q4.8
     - bins per slot, ``sigma_k``, for scoring
   * - ``CENTER[c]``
     - unsigned 10-bit, Q6.4
     - candidate frequency at chirp start, in bins
   * - ``SLOPE[s]``
     - signed 12-bit, Q4.8
     - candidate chirp slope, in bins per slot
   * - ``OFFSET[o]``
     - unsigned 13-bit, Q9.4
     - candidate chirp start within the frame, in slots
   * - reciprocal ``R``
     - signed 16-bit, Q8.7
     - ``1/(sigma_k - sigma_s)`` in slots per bin, saturated by software to plus or minus 0x7FFF. The code 0x8000 marks a parallel pair.
   * - ``RX_BANDWIDTH`` (``W``)
     - unsigned 10-bit, Q6.4
     - receive bandwidth, in bins
   * - ``CHIRP_ACTIVE`` (``A``)
     - unsigned 13-bit, Q9.4
     - length of the chirp's active window, in slots
   * - LFSR state ``L``
     - 16 bits
     - dwell jitter of a candidate and of each chirp

A hit in slot ``t`` and bin ``b`` votes for class ``k`` at start slot ``t0 = t - ((b * CLASS_COEF[k] + 8) >>> 4)``, where the product is a signed 16-bit Q.4 value and ``>>>`` is an arithmetic shift. A vote whose start slot falls outside 0 to 511 is dropped.

The 2,048 candidates of a search are taken in slope-major order. Candidate ``n`` (0 to 2047) has slope index ``s = n[10:8]``, center index ``c = n[7:4]`` and offset index ``o = n[3:0]``. It is valid when ``BAND_LO <= CENTER[c] <= BAND_HI`` and ``SLOPE_LO <= SLOPE[s] <= SLOPE_HI``, the slope compare being signed.

The LFSR is a 16-bit Galois register with the polynomial x^16 + x^14 + x^13 + x^11 + 1, stepped by ``L' = (L >> 1) ^ (L[0] ? 0xB400 : 0)``. A zero seed is replaced by 0xACE1. Candidate ``n`` uses the state ``n`` steps after the start state of its search, and its chirp starts at ``ts = OFFSET[o] + L[3:0]`` (14-bit unsigned, Q9.4).

A lane that holds a track ``(k, t0, count)`` scores the candidate in integer arithmetic, with ``>>>`` flooring:

.. code-block:: text

   dt = ts - (t0 << 4)
   d0 = ((CLASS_SLOPE[k] * dt) >>> 8) - CENTER[c]
   parallel pair (R = 0x8000):  collide = |d0| <= W
   otherwise:                   tx = -((d0 * R) >>> 7)
                                hw = (|R| * W) >> 7
                                collide = (tx + hw >= 0) and (tx - hw <= A)
   lane score = count if the track is valid and collide, else 0

``d0`` is the frequency offset of the track at chirp start, ``tx`` the crossing time relative to chirp start, and ``hw`` the half-width of the interval in which the track lies within the receive bandwidth. The candidate score is the sum of the lane scores. The valid candidate with the lowest score wins, and the first one found wins a tie. No intermediate value of the datapath overflows, and the model may use unbounded integers.

Frame sequence
--------------

A frame is the chirp table played from entry 0 to entry ``FRAME_CFG``. Each chirp begins with a one-cycle ``syn_strobe`` from the synthesizer. The ramp sequencer answers each strobe with a synthesizer word and a Doppler record. The strobe of entry 0 starts a frame while ``CTRL.run`` is set. At a frame start the sequencer swaps the chirp tables if a swap was requested, and puts the last finished search result in force.

A table entry marked as listen opens a listen window. The synthesizer steps the receive LO through the 64 bins, one bin per dwell, and repeats the staircase once per slot for ``SLOTS`` slots. The sensing filter turns the window into one 64-bit slot word per slot, and the track map stores each word in the hit image and votes its hits into the track counters while the window runs.

The gap begins when the frame's last chirp starts. Once no window is open and no vote is pending, the peak pass halves the track counters and collects the strongest tracks, and the candidate search then scores the candidates against them. A search that has not finished when the next frame starts is abandoned. The previous result stays in force and the overrun is flagged. The cycles that this work needs, and so the shortest gap that completes it, are derived in `Gap budget`_.

Sensing filter
--------------

The sensing filter takes the I/Q samples of one receive channel, filters and decimates them by 4 with a 48-tap linear-phase low-pass filter, and sums the squared magnitude of the decimated outputs over each dwell. A dwell whose energy exceeds the threshold sets its bin's bit in the slot word, and the slot word goes to the track map once 64 dwells are done. The ``rx_tvalid`` register and ``rx_tready`` run on the ungated core clock. The ``rx_tdata`` register runs on the unit clock, which is open at the end of the ``window_start`` cycle, so it takes every sample that a window counts and stops between windows. ``rx_tready`` is low for the cycle after each transfer, which limits the source to one sample every two cycles, the rate at which the multiply-accumulate takes them. The rest of the unit runs on its gated clock, which frame control opens from the cycle of ``window_start`` until ``window_busy`` falls. The sample and its valid flag are registered once more on the gated clock in the cycle after the transfer, so that the enables of the delay line start at flops of the gated clock and can become clock gates.

Sample counting
~~~~~~~~~~~~~~~

A window begins with the ``window_start`` pulse from the ramp sequencer and takes the samples transferred in that cycle and after it. At ``window_start`` the unit clears the delay line, loads the skip count from ``RX_LATENCY``, and captures ``dwell``, ``settle`` and ``SLOTS`` for the whole window. With the window's samples numbered from 0 and ``L = RX_LATENCY``, decimated output ``j`` is computed from samples ``L + 4j + 3`` back to ``L + 4j - 44``. Samples before the window start count as zero. The skipped samples enter the delay line like the others.

Output ``j`` belongs to dwell ``d = j div dwell`` at position ``j mod dwell``. Dwell ``d`` is bin ``d mod 64`` of slot ``d div 64``. The outputs at positions ``settle`` and above are counted into the dwell energy. The window ends after the last output of slot ``SLOTS - 1``, and later samples are dropped until the next ``window_start``.

The filter spans 48 samples (12 outputs) and its group delay is 23.5 samples (5.875 outputs). An output at position ``p`` of its dwell reaches back to sample ``4p - 44`` of the dwell. The outputs from position 11 on therefore see only samples of their dwell. A ``settle`` of 11 or more keeps the previous bin out of the energy entirely, and the reset value of 12 leaves one output of margin for receive-path latency that ``RX_LATENCY`` does not cover. With a smaller ``settle`` the early outputs carry a little of the previous bin, weighted by the outer taps.

Filter design
~~~~~~~~~~~~~

The filter is a weighted least-squares, even-length linear-phase low-pass design at the input rate fs. The passband reaches 0.04 fs and the stopband starts at 0.125 fs, the Nyquist frequency of the decimated output, and no stopband signal aliases into the output band. The stopband is weighted ten times the passband. The script ``model/csc_model/fir_design.py`` derives and quantizes the taps.

The coefficients are rounded to 13 fraction bits, and the centre tap is trimmed so that the taps sum to 8,192, a DC gain of 1. Twelve fraction bits give only 57.9 dB of stopband attenuation against the 60 dB design goal.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Quantized
     - Unquantized
   * - stopband attenuation, 0.125 fs to 0.5 fs
     - 63.6 dB
     - 63.2 dB
   * - passband ripple, 0 to 0.04 fs
     - 0.012 dB
     -
   * - sum of tap magnitudes
     - 1.38
     -

The 24 distinct coefficients ``h0`` to ``h23`` in units of 2^-13, with ``h0`` the outermost tap and ``h(47-k) = hk``, are -1, -4, -7, -9, -8, -2, 10, 27, 44, 53, 46, 15, -38, -106, -169, -201, -174, -69, 121, 382, 681, 972, 1203 and 1330.

Multiply-accumulate arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter is one faithfully rounded truncated multiple-constant multiply-accumulate, after "Low Power FIR Filter Design Using Truncated Multiplier", sections IV and V. All partial-product bits of an output enter one carry-save matrix with a single carry-propagate adder at the end. Bits of low weight are deleted, and a constant compensates for them so that the result stays within one unit of the last place. The carry-save form follows the adder comparison in "Design and Analysis of Efficient Adder for Reconfigurable FIR Filter".

The delay line holds 48 samples of 32 bits. Samples are collected in a three-sample staging register, and the fourth sample of a group shifts the line by four positions at once. The line then stays still for the 8 cycles in which the output is computed. Taps at or beyond the count of samples received in the window read as zero, which replaces a clear of the 1,536 line flops.

I and Q have a multiply-accumulate each. In each of the 8 cycles three pre-adders form the 17-bit sums of the symmetric tap pairs (``k``, ``47 - k``), and three radix-4 Booth multipliers take them with the pairs' coefficients. The 24 pairs are sorted by coefficient magnitude and dealt to the three multipliers in groups of eight. Each multiplier then needs only the Booth digits of its largest coefficient.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 14 12

   * - Multiplier
     - Pairs ``k``
     - Largest
     - Booth rows
     - Cut column
   * - 0
     - 0, 1, 2, 3, 4, 5, 6, 11
     - 15
     - 3
     - 5
   * - 1
     - 7, 8, 9, 10, 12, 13, 17, 18
     - 121
     - 4
     - 6
   * - 2
     - 14, 15, 16, 19, 20, 21, 22, 23
     - 1330
     - 6
     - 6

Columns are counted in units of 2^-13 input steps. Booth row ``i`` of a multiplier holds the 18-bit value ``m`` (0, ``x`` or ``2x`` of the pair sum ``x``), inverted when the digit is negative and with its top bit inverted, placed at column ``2i``, and its negate bit also sits at column ``2i``. Inverting the top bit replaces sign extension by a constant of ``-2^17 * 4^i`` per row. Partial-product bits below a multiplier's cut column are deleted. The accumulator is a carry-save pair of 25 bits (columns 5 to 29) that starts each output from the constant 0x24100F80, which holds the sign constants of all rows over the 8 cycles modulo 2^30, the compensation and the rounding half unit.

The error bound follows from the cuts. A row whose least significant column lies below the cut loses at most ``2^cut``, which over one output is ``8 * (3 * 32 + 3 * 64 + 3 * 64) = 3,840`` units, and the compensation adds 1,920 of them back. The output keeps columns 12 to 29, an 18-bit two's complement value in units of half an input step, and the half unit of 2,048 rounds it. Against the exact sum with the quantized coefficients the error is at most 1,920 + 2,048 = 3,968 units, less than the 4,096 units of one output step, which makes the output faithfully rounded. Because the tap magnitudes sum to 1.38, the outputs lie within plus or minus 90,500 half steps and the 18-bit range is never exceeded. The extra fraction bit is kept because decimation lowers the quantization noise below one input step.

The model computes the partial products, the deletion, the constant and the rounding in the same way, and model and RTL agree bit for bit.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - read
     - select the cycle's six taps, zero taps outside the window, pre-add the pairs
   * - accumulate
     - Booth digits of the cycle's coefficients, partial products, 16-row carry-save tree into the accumulator pair
   * - round
     - carry-propagate add of the accumulator pair, keep columns 12 to 29
   * - magnitude
     - I in the first cycle, Q in the second, two's complement magnitude
   * - square
     - 17-row carry-save tree of the squared magnitude
   * - energy
     - addition of the square into the two halves of the dwell energy
   * - normalize
     - after the last output of a dwell, the carry between the halves is added in
   * - compare
     - threshold compare, shift of the slot word

A sample transferred at clock edge ``e`` that completes a group of four gives its output at edge ``e + 12``. When that output ends a slot, ``slot_valid`` is high in the cycle after edge ``e + 18``, as the unit testbench measures.

Dwell energy and slot word
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power of an output is ``I^2 + Q^2``, with I and Q in half input steps. The dwell energy ``E`` is 40 bits wide and unsigned, and is set to 0 at the first output of each dwell. Each counted output adds its ``I^2`` and then its ``Q^2``. ``E`` is the sum of the counted powers or ``2^40 - 1``, whichever is smaller. A full-scale DC input gives about 8.6 x 10^9 per output and reaches saturation after 128 outputs. The register holds ``E`` as two 20-bit halves and the carry between them, which enters the upper half with the next addition. No carry chain is then longer than 21 bits. A carry out of the top sets a flag that stays set for the rest of the dwell and counts as a saturated energy. The cycle after the last addition of a dwell adds the pending carry in, and the compare follows one cycle later. The bin's bit is set when ``E > THRESHOLD * 256``, a strict compare of two 40-bit unsigned values, and ``THRESHOLD`` is read at that moment.

The slot word is a 64-bit shift register that takes each dwell's bit at its top. After 64 dwells bit ``b`` holds bin ``b``. ``slot_valid`` is high for one cycle when the word is complete, with ``slot_index`` counting slots from 0 within the window. ``slot_word`` and ``slot_index`` then stay unchanged for at least 23 cycles, until the next dwell ends. ``window_busy`` rises in the cycle after ``window_start`` and falls in the cycle after the ``slot_valid`` of slot ``SLOTS - 1``.

Special cases
~~~~~~~~~~~~~

* A ``window_start`` during a window abandons it. Outputs and slot words still in the pipeline are discarded and counting starts again.
* ``dwell`` = 0 counts as 256 outputs and ``SLOTS`` = 0 as 512 slots.
* With ``settle`` not less than ``dwell`` no output is counted, the energies are 0 and no bit is set.
* The multiply-accumulate needs 8 cycles for each group of 4 samples. A source that holds ``rx_tvalid`` high is served every second cycle, and a source that leaves a cycle without ``rx_tvalid`` after each transfer never sees ``rx_tready`` low.
* A sample whose following cycle falls while the unit's clock gate is closed is lost. The gate is open throughout a window, and this happens only outside windows, where samples are dropped anyway.
* After reset ``window_busy``, ``slot_valid`` and ``slot_index`` are 0. ``slot_word`` is not reset and is defined only with ``slot_valid``.

Track map
---------

The track map counts, for each slope class and start slot, the hits that lie on the interferer track starting there. ``u_hit`` holds the hit image. ``u_map0`` to ``u_map3`` hold the counters, and bank ``j`` holds classes ``8j`` to ``8j + 7``, one word per start slot and one byte per class (byte ``i`` is class ``8j + i``). The unit votes each hit into the four banks in parallel, halves the counters in a peak pass between frames, and keeps a sorted list of the ``LANES`` strongest tracks for the candidate search. Macro reads are used only from the capture registers.

Bank schedule
~~~~~~~~~~~~~

A free-running phase counter divides time into rounds of nine cycles. The even banks (0 and 2) and the odd banks (1 and 3) follow these phases.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Phase
     - Vote, even bank
     - Vote, odd bank
     - Peak pass, every bank
     - Clear pass, every bank
   * - 0
     - read
     - write
     - read word
     - write zero
   * - 1
     - read
     - bus
     - read word
     - write zero
   * - 2, 3
     - write
     - read
     - write word back halved
     - write zero
   * - 4, 5
     - read
     - write
     - read word
     - write zero
   * - 6, 7
     - write
     - read
     - write word back halved
     - write zero
   * - 8
     - bus
     - write
     - bus
     - bus

Each bank leaves one phase in nine to the bus in all three schedules, whether or not a request waits. While voting, the odd bank runs two phases behind the even one to let both banks of a pair share one start-slot multiplier.

Hit image and voting
~~~~~~~~~~~~~~~~~~~~

``slot_valid`` loads the slot word and index into the slot register. The register is written to ``u_hit`` at the first following cycle whose phase is not taken by a bus read of the hit image, at most two cycles after the pulse. When ``vote_en`` is high with ``slot_valid`` the slot is also queued for voting. The voter reads the word from the slot register, not from ``u_hit``, and the register is the one slot of buffering.

The voter scans the queued word from bin 0 upwards at one bin a cycle and hands each hit (``t``, ``b``) to the vote stage at the end of a round. A hit occupies two rounds (18 cycles). In the first round each bank votes its classes 0 to 3, and in the second its classes 4 to 7. Each vote is a read and a byte-masked write of the same word two cycles later. A hit therefore costs 16 port cycles per bank plus two bus phases. The start slot is computed in three pipeline stages ahead of the read (class coefficient, product ``b * CLASS_COEF[k]``, then ``t0``), and the write reuses the address of its read. A vote whose ``t0`` lies outside 0 to 511 leaves the bank idle in both of its cycles. The counter is incremented from the capture register and saturates at 255.

Votes need no merging or forwarding. Two votes to one word in consecutive cycles always belong to different classes, so each write changes only its own byte. The next vote of the same class belongs to the next hit and reads its word at least 16 cycles after the write.

A slot in which all 64 bins hit takes 64 x 18 = 1,152 cycles plus a few cycles of scan and pipeline, 1,166 cycles in the unit testbench and at most 1,170. A slot lasts 64 dwells of ``dwell`` outputs of 4 samples at one sample per two cycles, which is ``512 * dwell`` cycles. A dwell of 3 gives 1,536 cycles and a dwell of 2 only 1,024. The minimum dwell of 3 outputs therefore lets the voter empty the slot register before the next slot arrives, and at most one slot of votes (at most 1,170 cycles) remains after a window ends.

``vote_busy`` is high while a slot is queued, bins remain to be scanned, a hit is being voted, a vote is in the pipeline or the hit image write waits.

Clear pass
~~~~~~~~~~

A clear pass runs after each core reset and each ``map_clear``. It writes zero to all words of the four banks at phases 0 to 7, which takes 64 rounds (576 cycles). ``clear_busy`` is high from reset, or from the cycle after ``map_clear``, until the last word is written. The hit image and the track list are not cleared.

Peak pass
~~~~~~~~~

``peak_start`` starts the pass once the hit in the vote stage is done and no clear is pending. The track list is emptied in the first cycle of the pass. The pass reads words 0 to 511 of the four banks at phases 0, 1, 4 and 5, with the same address in all banks. When a word arrives in the capture registers it is written back with each byte halved (``count >> 1``), and it becomes the window word, from which the offers of the word before it are decided.

A class offers its count before halving when that count is at least ``TRACK_CFG``, greater than the count of the same class one slot earlier, and at least the count one slot later. The neighbours of slots 0 and 511 count as zero. All qualifying classes are offered, up to eight tracks from one bank word. A flat run offers only its first slot, and so do two neighbouring slots saturated at 255. A class cannot qualify at two consecutive slots, because the later slot would have to exceed the earlier one while the earlier one is at least the later one.

The offers of one word drain at two a cycle, one from banks 0 and 1 and one from banks 2 and 3, and the window must not change while they drain. The word that revealed them is therefore not written back, the reads after it are discarded, and the read address returns to that word. Reading resumes once the offers have drained, and the word is then written back and accepted without offering the previous word again. Without offers the pass takes 128 rounds. Each word that offers pauses the pass for its drain time (up to 16 cycles) plus the time to read the next word again (about one round).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Map contents (unit testbench of the track map)
     - Pass length (cycles)
   * - no qualifying counter
     - 1,156
   * - a few tracks (random frames)
     - 1,189 to 1,191
   * - plateaus, saturation and edge slots
     - 3,586 to 3,666
   * - every class qualifying at every second slot (8,192 offers)
     - 6,918

The pause is bounded by the offer count. A class cannot offer at two consecutive slots and offers at most 256 times in a pass, and each of the two drain streams (16 classes) takes at most 4,096 offers at one a cycle. The drain therefore adds at most 4,096 cycles, and reading the word again costs about one round (9 cycles) for each offering word, of which there are at most 512. The pass lasts at most about 1,156 + 4,096 + 512 x 9 = 9,860 cycles. The last row of the table has the full drain but only 256 offering words, and a map in which all words offer (even classes peaking at even slots and odd classes at odd slots) has not been run.

Track list
~~~~~~~~~~

The list holds ``LANES`` entries of {valid, count, class, start slot}, entry 0 the strongest. It is sorted by higher count, then lower class, then lower start slot. It merges two offers a cycle, and an offer that ranks below the last entry is dropped. Unused entries read as zero. ``peak_done`` is a one-cycle pulse once the last offer has entered the list. The list then stays unchanged until the next pass starts, whatever votes, clears and bus reads happen.

Gap budget
~~~~~~~~~~

The gap work starts when the frame's last chirp has started and its window, if it has one, has ended. The longest gap work is the sum of the vote drain, the peak pass and the search, each in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - Typical
     - Worst case
   * - votes of the last slot
     - 1,166
     - 1,170
   * - peak pass
     - 1,191
     - 9,860
   * - candidate search (``LANES`` = 6)
     - 2,066
     - 2,066
   * - total
     - 4,423
     - 13,096

The command hand-overs in frame control add a few cycles to each step. At 115 MHz the typical gap work lasts about 38.5 us and the worst case about 113.9 us. The typical column assumes a last slot in which all bins hit and a map with a few tracks, and the worst case the bound on the peak pass above. A chirp table whose gap is shorter than the work that the map needs makes a search overrun, which leaves the previous result in force.

Special cases
~~~~~~~~~~~~~

* A slot that arrives while the previous one is still queued replaces the queued word, and the votes of the replaced slot are lost. This needs a dwell below 3 outputs, because ``rx_tready`` holds the source to one sample every two cycles.
* A ``peak_start`` or ``map_clear`` that arrives while hits are queued is held until the hit in the vote stage is done. The remaining hits are voted after the pass or clear, into the halved or cleared map. Frame control sends ``peak_start`` only while ``vote_busy`` is low, and in normal operation all votes of a frame are counted before its pass.
* A clear requested during a peak pass runs after it, and a peak pass requested during a clear runs after the clear. A clear waits for the hit in the vote stage, and no vote starts until the clear is done.

Candidate search
----------------

The candidate search scores the 2,048 candidates of one search against the ``LANES`` strongest tracks, one candidate a cycle, and keeps the valid candidate with the lowest score. It contains the candidate generator, the reciprocal loader with ``u_recip``, one ``csc_lane`` per track, the adder tree and the best select. The figures below hold for ``LANES`` from 6 to 10.

Operation
~~~~~~~~~

A search starts in the cycle in which ``search_start`` is high while the unit is idle. The start cycle sets ``search_busy``, and the following launch cycle makes the wide loads. In the launch cycle the lanes take their tracks from the track list, an invalid track being held with count 0, and the LFSR start state is chosen. The loader then reads slope 0's reciprocal for each lane, one lane a cycle, and in the same cycles writes each lane's track slope ``CLASS_SLOPE[class]``. The generator starts in the cycle after the last of these reads and emits candidates 0 to 2047 in order, one a cycle. A candidate outside the band or slope limits takes its cycle and is marked invalid. The tracks are held in the lanes, and the track list may change during a search. The candidate tables, the limits, ``W`` and ``A`` are read in each cycle and must not change during a search.

The LFSR start state is the seed (``LFSR_SEED``, with 0xACE1 for zero) for the first search after reset and for the first search after a write to ``LFSR_SEED``. Otherwise it is the state on which the last completed search ended, 2,048 steps on from its start.

Pipeline
~~~~~~~~

Candidate ``n`` is in the generator registers in cycle ``g`` and reaches the input of the best select in cycle ``g + 7 + F``, as the table counts. ``F`` is the number of adder tree register stages, ``ceil(log2(LANES) / 2)``, which is 2 for ``LANES`` from 5 to 16.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Stage
     - Cycle
     - Registers
     - Content
   * - generate
     - ``g``
     - ``gen_count``, ``head``
     - candidate index and LFSR state, tables and limits read combinationally
   * - broadcast
     - ``g + 1``
     - ``cand_time``, ``cand_center``, ``cand_valid``, ``cand_first``, ``cand_live``
     - start time (14 bits), center, limit check, first candidate of a slope
   * - lane copy
     - ``g + 2``
     - ``start_time``, one per lane
     - copy of ``cand_time``, kept apart from the other lanes' copies
   * - difference
     - ``g + 3``
     - ``time_delta``
     - ``dt`` (15 bits signed)
   * - multiply 1
     - ``g + 4``
     - ``product_low``, ``product_high``, ``center``
     - ``(sigma * dt[7:0]) >> 8`` and ``sigma * dt[14:8]``
   * - offset
     - ``g + 5``
     - ``offset``
     - ``d0`` (18 bits signed)
   * - multiply 2
     - ``g + 6``
     - ``cross_low``, ``cross_high``, ``parallel_hit``
     - ``(R * d0[8:0]) >> 7``, ``R * d0[17:9]``, and ``|d0| <= W``
   * - lane score
     - ``g + 7``
     - ``score``
     - track count when the candidate collides, else 0
   * - fold
     - ``g + 7 + F``
     - adder tree node registers
     - sum of the lane scores, a register after every second adder level and after the last
   * - select
     - ``g + 8 + F``
     - ``lead_score``, ``lead_index``, ``lead_lfsr``, ``found``
     - lowest valid score so far, strict less-than

The split products are exact. Because ``dt[7:0]`` and ``d0[8:0]`` are taken as unsigned, ``floor(sigma * dt / 256)`` equals ``product_high`` plus ``product_low``, and ``floor(d0 * R / 128)`` equals ``4 * cross_high`` plus ``cross_low``. With ``q = floor(d0 * R / 128)`` the lane tests ``hw - q >= 0`` and ``q + hw + A >= 0``, which is the collision rule with ``tx = -q``.

The select keeps no LFSR state per candidate. A second LFSR starts from the same state and steps once for each candidate that reaches the select, and a counter counts them. The winner's state and index are taken from these two registers. The compare-and-select is the only one-cycle loop of the search.

Cycle count
~~~~~~~~~~~

With the start cycle counted as cycle 0, ``search_done`` is high in cycle ``LANES + 2058 + F``. The count is made of the start and launch cycles, ``LANES`` cycles of first load, 2,048 candidates, ``7 + F`` pipeline stages and two cycles to close the search and register the result.

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - ``LANES``
     - ``search_done`` cycle
   * - 6
     - 2,066
   * - 8
     - 2,068
   * - 10
     - 2,070

Nothing in the unit stalls. A completed search always takes this number of cycles, and ``SEARCH_CYCLES`` reads it. ``search_done`` is a one-cycle pulse, and the result registers are already updated in its cycle.

Reciprocal loader
~~~~~~~~~~~~~~~~~

Each lane holds the current slope's reciprocal ``R``, its half width ``hw = (|R| * W) >> 7`` and a parallel flag (``R`` = 0x8000), and a second set for the next slope. The loader reads ``u_recip`` at {slope, track class} for lanes 0 to ``LANES - 1`` in consecutive cycles. The capture register holds the word two cycles after the read. One cycle later the loader registers the word, its magnitude and its parallel flag, and in the next cycle it writes the word, the half width and the flag into the lane's next set. A lane moves its next set into the current set when the first candidate of a slope reaches it, the reciprocal one cycle before the half width and the flag, because they are used in successive stages.

Slope 0 is loaded in cycles 2 to ``LANES + 1`` after the start cycle. Slope ``s + 1`` is loaded when the generator emits candidate ``256 s + 16``, for ``s`` = 0 to 6. The lanes have then already moved slope ``s`` into the current set, and the loads end long before candidate ``256 (s + 1)`` arrives. Bus accesses to ``u_recip`` yield to the loader, which holds the memory for at most ``LANES`` consecutive cycles, once at the start and once per slope.

Special cases
~~~~~~~~~~~~~

* ``abort`` (a search overrun from frame control) ends a running search in its cycle. The generator, the loader and the candidates in the pipeline are dropped, ``search_done`` is not raised, and the result, ``no_candidate`` and ``SEARCH_CYCLES`` keep their values. An abort in the last cycle before ``search_done`` also suppresses the result.
* The search after an abort starts from the same LFSR state as the aborted one, unless a seed was written in between. An abort in the launch cycle leaves the state chosen in that cycle as the start state of the next search.
* The start state is chosen in the launch cycle. A seed load up to and including the start cycle applies to the search that starts, and one in the launch cycle or later applies to the next search.
* A search that finds no valid candidate raises ``search_done`` and sets ``no_candidate``. The result registers keep the last result that had a valid candidate. ``result_valid`` is low after reset until the first search finds a candidate.
* ``search_start`` while the unit is busy, and ``abort`` while it is idle, are ignored.
* ``search_done`` and the bus acknowledge are pulses from flops on the gated clock. The unit's gate stays open for one edge after either pulse to return them to 0.

Ramp sequencer
--------------

The ramp sequencer plays the active chirp table through the synthesizer. For each accepted ``syn_strobe`` it reads one entry from the active table, combines it with the candidate in force, and issues a 64-bit synthesizer word on ``syn_`` and a 64-bit record on ``dop_``. The start phase of each chirp is accumulated from the chirps before it in the frame, and the word needs no multiply after its strobe. ``u_chirp0`` and ``u_chirp1`` alternate as active and shadow table. Software loads the shadow table over the bus and requests a swap, which takes effect at the next frame start.

The strobe register, the pending-event flags, the valid flags of both output stages, the pointers and output register of the Doppler FIFO and the event pulses run on the ungated core clock, because a strobe and the ready inputs can arrive at any time. ``syn_word`` and the FIFO storage are loaded only when a chirp is issued, which happens on an edge of the unit clock, so they run on that clock as well. The tables, the sequencer state, the candidate in force, the jitter LFSR, the phase accumulator and the bus port run on the gated unit clock, which stops between chirps.

Word and record contents
~~~~~~~~~~~~~~~~~~~~~~~~

The layouts of the chirp-table entry, the synthesizer word and the Doppler record are given in the Interface document. With ``c``, ``s`` and ``o`` the indices of the candidate in force and ``L`` the jitter LFSR state of the chirp, the word carries:

* the start frequency ``F = CENTER[c] + offset``, with ``CENTER`` zero-extended and the entry's frequency offset sign-extended to 12 bits, so the sum never wraps,
* the slope ``S = SLOPE[s]`` and the entry's dwell ``T``,
* the start delay ``OFFSET[o] + L[3:0]``, the same start time that the search scored for the candidate,
* the entry's listen and transmit flags and the top 11 bits of the start phase ``P``.

The record carries ``L[3:0]``, ``OFFSET[o]``, the full start phase ``P``, the chirp index and the frame parity. It also carries the entry's frequency offset and its transmit and listen flags, taken from the capture register that forms the word, so the record of a chirp holds the fields of its own entry wherever it waits or is discarded. The FIFO storage is 55 bits wide, and bits 63:55 of ``dop_tdata`` are tied to 0.

The LFSR is seeded at each frame start and steps once per chirp with the search polynomial. ``CENTER[c]``, ``SLOPE[s]`` and ``OFFSET[o]`` of the candidate in force are latched at the frame start and hold for the whole frame.

Start phase
~~~~~~~~~~~

The phase ``P`` is an unsigned 16-bit fraction of a cycle in bin-slot units, 0 for the first chirp of a frame. After a chirp with start frequency ``F``, slope ``S`` and dwell ``T`` the next chirp starts with

.. code-block:: text

   X  = (T * ((F << 9) + S * T)) mod 2^17
   P' = (P + X[16:1]) mod 2^16

This is the fractional part of ``F*T + S*T^2/2``, the integral of the chirp's frequency over its dwell, with the quadratic term rounded toward minus infinity. Only the low 17 bits of the products are needed. ``csc_ramp_phase`` forms them with one 17-bit adder in 26 shift-and-add steps (13 for ``(F << 9) + S * T`` and 13 for the product with ``T``) while the next strobe is awaited.

Strobe schedule
~~~~~~~~~~~~~~~

Each chirp follows the same schedule, counted from the cycle in which ``syn_strobe`` is high at the pin (cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - 0
     - ``syn_strobe`` into the pin register
   * - 1
     - strobe accepted, gated clock requested
   * - 2
     - first gated edge at the end of the cycle. Frame start if this is chirp 0. Entry read issued.
   * - 3
     - macro output
   * - 4
     - entry in the capture register, word and record formed and issued
   * - 5
     - ``syn_valid``, ``chirp_start`` and ``window_start`` high. Record in the FIFO. LFSR stepped. Phase accumulation starts.
   * - 31
     - start phase of the next chirp ready

Two of the five cycles open the unit clock gate. The entry is read after the strobe rather than prefetched because the swap and the candidate in force change at the strobe of the first chirp of a frame. ``window_start`` keeps the same offset from the strobe, which ``RX_LATENCY`` absorbs.

The phase accumulation occupies the sequencer for 26 cycles after each issue, and the next entry can be read 27 cycles after the previous issue. Strobes at least 29 cycles apart therefore always meet the schedule above. An earlier strobe is served when the sequencer is free, later than 5 cycles, and under a sustained shorter spacing the delay grows from chirp to chirp.

Frame start
~~~~~~~~~~~

A strobe starts a frame when the next chirp index is 0, or when ``CTRL.run`` has been 0 since the last frame start. In cycle 2 of that strobe the sequencer:

* swaps the tables if a swap is pending, and reads entry 0 from the new active table,
* puts the search result in force if a search finished since the previous frame start and ``result_valid`` is 1, and otherwise keeps the candidate in force,
* latches ``CENTER[c]``, ``SLOPE[s]`` and ``OFFSET[o]`` of the candidate in force,
* seeds the LFSR with the candidate's LFSR state, or with ``LFSR_SEED`` until the first search result has gone into force, replacing 0 by 0xACE1,
* clears the phase, sets the chirp index to 0 and toggles the frame parity.

``frame_start`` pulses in cycle 3. The first frame after reset has parity 1. The candidate in force after reset is ``c = s = o = 0``. The chirp index advances after each chirp and returns to 0 after the chirp whose index is at least ``FRAME_CFG``.

Output stages and FIFO
~~~~~~~~~~~~~~~~~~~~~~

``syn_word``, ``syn_valid``, ``dop_tdata`` and ``dop_tvalid`` come straight from flops. ``syn_ready`` and ``dop_tready`` drive the hold select of their stage without a register. A word or record moves in each cycle in which valid and ready are both high, and the stage reloads in that cycle. Records enter a 4-record FIFO in front of the ``dop_`` output register, and up to 5 records can wait while ``dop_tready`` is low. The word is never delayed by the Doppler side.

Backlog event
~~~~~~~~~~~~~

``IRQ_STATUS`` bit 6 reports a full Doppler backlog. ``csc_dop_fifo`` drives ``backlog_full`` while its ``count`` is 4 and ``dop_tvalid`` is high, that is while five records wait. It is an AND of these two flops on the ungated core clock, without a register of its own. ``csc_ramp`` passes it on as ``dop_backlog_full``, and ``csc`` connects it to ``csc_regs``, where it is bit 6 of ``irq_events``. The path from the FIFO's flops to ``irq_status[6]`` is one core cycle, so the bit is set at each edge that ends a cycle with five records waiting, and a clear written in such a cycle loses. A record that finds the FIFO full sets bit 0 through the registered ``drop`` one cycle after it arrives, when bit 6 is already set.

The count reaches 4 only while ``dop_tvalid`` is high, since the output register is loaded before the FIFO holds a second record. The AND is kept all the same, because the event is specified on both signals and an equivalence check that pairs the registers does not know the invariant.

Release 1.2 added the bit in metal and vias alone on the spare cells of ``csc_spare``, about 20 gates and 2 flops. No existing register is therefore renamed, and no other width changes.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Register
     - Clock
     - Change
   * - ``u_regs.irq_status[6]``
     - ``clk``
     - new, ``(irq_status[6] & ~irq_clear[6]) | dop_backlog_full``
   * - ``u_regs.irq_enable[6]``
     - ``clk_regs``
     - new, loaded from ``cap_wdata[6]`` by a write of ``IRQ_ENABLE``
   * - ``u_regs.irq``
     - ``clk``
     - also set by ``irq_status[6] & irq_enable[6]``
   * - ``u_regs.xrdata[6]``
     - ``clk_regs``
     - also returns bit 6 of ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - ``u_regs.xrdata[1:0]``
     - ``clk_regs``
     - ``ID_VALUE`` 0x4353_4302 in place of 0x4353_4301

Clocking
~~~~~~~~

``clock_request`` is the D input of the ramp gate's enable flop, passed through frame control. It is high while a strobe, a chirp request, the sequencer, the phase accumulator or a bus access is active. Each gated action is preceded by a cycle in which it was high. After the phase accumulation the gated clock stops until the next strobe or bus access. ``window_start_next`` is high in cycle 4 of a listen chirp, and frame control uses it to open the sensing filter's gate one cycle before ``window_start``.

Special cases
~~~~~~~~~~~~~

* A strobe is served when its word is issued, in cycle 4 or later while the sequencer is busy. A strobe whose cycle 1 falls in or before the issue cycle of the previous chirp is ignored, and the strobe overrun is counted and flagged.
* A chirp whose word is issued while the previous word is still pending (``syn_valid`` high and ``syn_ready`` low in cycle 4) is dropped. Its word and its record are discarded, the strobe overrun is counted and flagged, and the pending word stays valid until taken. The chirp still counts. The chirp index, the LFSR, the phase and ``chirp_start`` advance, a listen chirp opens its window, and the receiver sees a gap in the record indices.
* A record that arrives while the FIFO holds four records is discarded, and the drop is counted and flagged.
* While ``CTRL.run`` is 0, strobes are ignored.
* A search result counts toward a frame when its ``search_done`` falls in cycle 1 of the frame's first strobe or earlier, and a swap request when it reaches the sequencer in cycle 1 or earlier. Later ones count toward the following frame.

Frame control
-------------

Frame control follows the frames that the ramp sequencer starts, runs the gap work between them, and drives the D inputs of the four unit clock-gate enable flops. It runs on the ungated core clock and is one of the few parts of the block that toggle in standby.

Phases
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 8 30 52

   * - Phase
     - Code
     - Entered
     - Left
   * - idle
     - 0
     - reset, or ``CTRL.run`` cleared
     - ``frame_start``
   * - frame
     - 1
     - ``frame_start``
     - ``chirp_start`` of a chirp with index at least ``FRAME_CFG`` (to gap), or ``CTRL.run`` cleared (to idle)
   * - gap
     - 2
     - last chirp started
     - ``frame_start`` (to frame), or ``CTRL.run`` cleared once the gap work and the search have ended (to idle)

``frame_start`` comes from the ramp sequencer and is the only frame start in the block.

Gap work
~~~~~~~~

When the last chirp starts, frame control waits until ``window_busy``, ``vote_busy``, ``clear_busy`` and ``peak_busy`` are all 0, beginning in the cycle after ``chirp_start``, when a listen window on the last chirp already shows as ``window_busy``. It then sends ``peak_start``. When ``peak_done`` follows and ``CTRL.search_en`` is 1 it sends ``search_start``. The search result goes into force at the next frame start.

A ``frame_start`` cancels gap work that has not started. ``search_overrun`` pulses in the cycle after a ``frame_start`` that finds the search busy or still to be started, which with ``search_en`` set includes a peak pass that has not finished. The search aborts on it and the previous result stays in force. A peak pass that is already running finishes, and its ``peak_done`` is ignored. A gap whose work starts while that pass still runs waits for it to end and then starts a pass of its own. The map is thus halved once for each gap, and each search scores the track list of the pass just before it.

Commands to gated units
~~~~~~~~~~~~~~~~~~~~~~~

``peak_start``, ``search_start``, ``map_clear`` and ``seed_load`` are sent only in a cycle whose end has a gated edge in the receiving unit. Each request is held in a flag that also raises the unit's enable. A copy of the enable flop shows when the gate is open, and the pulse is sent then. A map clear and a seed load from the registers are taken in this way and reach the track map and the search 2 cycles after the request from the registers.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

Each enable is the D input of a flop beside its gate. A D input that is high in cycle ``k`` opens the gate for the edge at the end of cycle ``k + 1``. An enable is therefore raised one cycle before its unit must act, and held one cycle after its cause falls so that a pulse that the unit raises on its last edge is cleared. A bus request pending at a unit also opens its gate, which lets an access to a macro complete in standby.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Enable
     - Unit
     - Cause (held one extra cycle, except for the ramp)
   * - ``en_sense``
     - sensing filter
     - ``window_start_next``, ``window_busy``
   * - ``en_map``
     - track map and hit image
     - ``window_busy``, ``clear_busy``, ``vote_busy``, ``peak_busy``, peak start or map clear pending, track map bus request
   * - ``en_search``
     - candidate search and lanes
     - ``search_busy``, search start or seed load pending, search bus request
   * - ``en_ramp``
     - ramp sequencer tables and word logic
     - ``clock_request`` of the ramp sequencer, unchanged

The enable flops reset to 1, so the unit clocks run while the core reset is asserted and the gates follow their enables from the second edge after the release. The flops behind a gate are then clocked while their reset is low, which a two-state simulation that starts with the reset already low needs because it sees no reset edge.

For the ramp sequencer this gives the following clock. While the core reset is asserted, ``clk_ramp`` passes all edges of ``clk``. At the first edge after the release ``en_ramp_q`` is still 1 and the edge is passed, and ``en_ramp_q`` takes ``en_ramp``. All causes of ``clock_request`` reset to 0 and none can rise before that edge, so ``clk_ramp`` stops from the second edge after the release until the first strobe is registered or a bus access reaches the chirp tables.

No port or register shows these edges. The state of the ramp sequencer (sequencer and bus states, table select, parity, chirp index, in-force candidate and phase step) resets asynchronously to 0. Its other flops, the staged half word among them, load only on a frame start, a chirp issue or a table access, and none of these can occur in reset or in the first cycle after it, because ``CTRL.run`` resets to 0 and the AHB side refuses accesses until it sees the core out of reset. The table read data registers reload at each edge, but each is loaded again by a table read before it is used. With the reset value of ``en_ramp_q`` removed, ``syn_word``, ``syn_valid``, ``dop_tdata``, ``dop_tvalid`` and the bus reads are therefore unchanged in all cycles of any simulation that either sees the fall of the core reset or starts with all flops at 0 or all at 1. At a start of 0 the ramp flops already hold their reset values, and at a start of 1 the sequencer state is nonzero and raises ``clock_request``, which opens the gate by itself. The reset value matters only to a two-state simulation from an arbitrary start in which the core reset is low from the start, all causes of ``clock_request`` start at 0 and another ramp flop starts at 1. The top-level testbench cannot set up that start, and the removal of this reset is a known survivor of the mutant check.

The units keep their busy outputs high until their last gated action, and ``window_busy`` is high in the cycle after ``window_start``. In standby (no window, no search, no chirp and no bus access to a macro) every enable is 0. Only frame control, the AHB side, the request synchronizer, sequence and interrupt flags of the registers, the ramp sequencer's strobe register and valid flags, and the clock tree above the gates toggle.

The register file has a gate of its own, ``u_gate_regs``, one level below the root beside the unit gates, with its enable flop beside it. The flop resets to 1 like the others and takes ``clock_request`` of ``csc_regs`` directly, not through frame control. That signal is high in the cycle in which a request is taken, in the EXEC and BUS states of the access, and in the cycle of each ``dop_drop``, ``syn_overrun`` and ``frame_start`` pulse. The gate therefore passes the edges that end EXEC and BUS, and stays shut while the acknowledge waits for the request to fall. The configuration registers, the tables, the event counters, the response and the unit bus requests run on the register clock. The request synchronizer, the sequence state, the acknowledge, the payload capture, the command pulses and the interrupt status stay on the ungated clock, because a request or an event can arrive in any cycle. The payload capture is loaded in the cycle in which the request is first seen, one cycle too early for the gate. A counted pulse is likewise known too late to open the gate for its own edge, so each counter counts a registered copy of its pulse, one cycle late.

Bus and registers
-----------------

The AHB-Lite slave ``csc_ahb`` runs on ``hclk`` and is reset by ``hresetn`` directly. It decodes the address phase from the pins, checks the transfer size and alignment, and passes the other accesses over a four-phase request and acknowledge handshake to ``csc_regs`` on the ungated core clock. ``csc_regs`` holds the registers, answers register accesses itself and forwards accesses to the memory windows to the bus port of the owning unit. The transfer rules and wait states seen at the pins are given in the Interface document.

Crossing
~~~~~~~~

The AHB side drives the request level ``xreq`` with ``xaddr``, ``xwrite`` and ``xwdata``, and the core side drives the acknowledge level ``xack`` with ``xrdata`` and ``xerr``. The AHB side holds its payload stable from one ``hclk`` cycle before it raises ``xreq`` until it lowers it. A read raises ``xreq`` at the end of the first data-phase cycle, and a write one cycle later, once ``ahb_hwdata`` has been captured. ``xreq`` waits until the synchronized acknowledge of the previous transfer is low.

The core side synchronizes ``xreq`` in two flops. In the first cycle in which it sees the request while idle, it captures the payload into capture registers, which are the only flops that the unsynchronized payload reaches. In the next cycle it performs a register access and raises ``xack`` with ``xrdata`` and ``xerr``, or raises ``bus_req`` at the owning unit and waits for ``bus_ack``. It lowers ``xack`` in the cycle after it sees ``xreq`` low. The AHB side synchronizes ``xack`` in two flops, completes the data phase in the cycle after it sees it, and lowers ``xreq`` at the same time.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Latency
   * - ``xreq`` to ``xack``, register access
     - 3 to 4 ``clk`` periods (26.1 to 34.8 ns)
   * - ``xreq`` to ``xack``, memory window
     - 4 + ``U`` to 5 + ``U`` ``clk`` periods
   * - ``xack`` to the OKAY or ERROR cycle
     - 2 to 3 ``hclk`` periods
   * - ``xreq`` low to ``xack`` low
     - 2 to 3 ``clk`` periods
   * - ``xack`` low to the next ``xreq``
     - 2 to 3 ``hclk`` periods

``U`` is the number of ``clk`` edges from the rise of ``bus_req`` to the rise of ``bus_ack`` at the unit port. At 115 MHz and 80 MHz the register latency always falls within the fourth ``hclk`` period after ``xreq``, which fixes the wait states of a register access on an idle crossing.

Unit bus ports
~~~~~~~~~~~~~~

Each unit port is a request level ``bus_req``, held until the one-cycle ``bus_ack`` that carries the read data, with the unit-local address, the write flag and the write data. The requester lowers ``bus_req`` in the cycle after ``bus_ack``. Frame control adds a pending ``bus_req`` to the unit's gate enable, and a stopped unit clock passes its first edge 2 cycles after ``bus_req`` rises. That time is part of ``U``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Unit
     - Address
     - Wait at the unit port
   * - track map
     - {region[2:0], slot[8:0], half}, region 0 the hit image and 1 to 4 the map banks
     - read at the addressed bank's next bus phase, phase 1 for banks 1 and 3 while no peak or clear pass runs and phase 8 otherwise and for the hit image, with ``bus_ack`` 3 cycles after the read and at most 11 cycles after the request is sampled. The phase is chosen again in each cycle. A read of bank 1 or 3 that waits for phase 1 when a pass starts moves to phase 8 of the next round (``bus_ack`` 18 cycles after sampling). One that waits for phase 8 when a pass ends before that phase, and a pass that waited behind it starts by phase 1, is read at the phase 8 after that (20 cycles).
   * - candidate search
     - reciprocal entry {s, k}
     - issued in the first cycle in which the loader does not read, after at most ``LANES`` cycles. A write is acknowledged 1 cycle and a read 2 cycles after issue, at most ``LANES`` + 3 cycles after a request that directly follows the previous acknowledge.
   * - ramp sequencer
     - {entry[7:0], half} of the shadow table
     - with the unit clock stopped, ``bus_ack`` 2 cycles after ``bus_req`` rises for a write and 4 for a read. One cycle less while the clock runs and one more when the access meets a sequencer read.

The bus side is specified against a unit port wait ``U`` of at most 21 cycles for the hit image and the map banks (the 20-cycle case above, in which the unit clock runs and samples the request at the first edge), 16 for the chirp tables, and ``LANES`` + 5 for the reciprocals. The ramp sequencer holds the 32-bit staging register of the chirp window, and a write to half 1 writes the staged bits and ``bus_wdata[15:0]`` to the entry.

Register access and events
~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write takes effect at the end of the core cycle after the request is taken, and the units see the new value in the next cycle. A write of ``COMMAND`` bit 0 gives a one-cycle swap request to the ramp sequencer one cycle later. A write of ``COMMAND`` bit 1 gives a map clear request to frame control one cycle later, but only while ``STATUS`` phase is 0 in the write cycle, and is ignored otherwise. Each write of ``LFSR_SEED`` gives a seed load request to frame control one cycle later.

``IRQ_STATUS`` bits 0 to 5 are set by a one-cycle pulse from their unit, the no-candidate bit by ``search_done`` together with ``no_candidate``. Bit 6 follows the Doppler backlog level (Backlog event). ``COUNTS`` and ``FRAME_COUNT`` count one for each pulse, one cycle after it. ``STATUS`` bit 10 takes ``no_candidate`` at each ``search_done``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk``
     - 8.695 ns
     - SoC system PLL
     - engine, macros, core registers
   * - ``hclk``
     - 12.5 ns
     - AHB fabric
     - AHB slave, ``irq``

The two clocks are asynchronous. Setup uncertainty is 3% of each period (0.261 ns and 0.375 ns) and hold uncertainty 50 ps. Timing uses 5% derates, early and late, on cells and nets.

The only crossings are the four-phase request and acknowledge handshake with its held address, write data, read data and response, the interrupt level, and each domain's view of the other's reset. Each crossing ends in a two-flop synchronizer or is read only once a synchronized level qualifies it, and is bounded by ``set_max_delay`` of 8 ns with its hold check removed. No clock groups are used.

The core clock tree has one root near the centre of the flop mass. The unit clock gates of the sensing filter, track map, search and ramp sequencer and the gate of the register file sit one level below the root. Each gate has an enable flop beside it, clocked as a balanced leaf of the ungated tree. The enable path holds no logic and reaches the gate about 5 ns before its setup edge. Clocking the enable flop early from the trunk instead would put about 2 ns of skew on the register path that sets it. The macros' clock pins are balanced with their capture registers. Insertion delay must stay within 2.7 ns and skew within 0.6 ns at the slow corner.

Each clock port drives a kept 8x buffer beside its pin (Pins). The flow places the root buffer at the centre of the placed flops of ``clk``, moves the unit gates and the register file's gate, with their enable flops, beside it, and hangs every ungated sink from one trunk buffer next to the root. The tree builder then balances the branches behind the gates against the trunk, in clusters of at most 8 sinks for the kit's fanout limit, and bounds the skew at 0.4 ns, which leaves 0.2 ns for routing. It spends no skew on data paths. ``hclk`` gets a tree of its own from the buffer beside its pin. Shift mode runs both clocks in phase, so the crossings between them meet hold checks there, and the tree stage repairs hold in the functional and shift modes together. The core clock's insertion delay is its latest late arrival at any register or macro clock pin, counted from the ``clk`` port at the slow corner with the 5% derates and sign-off's extracted parasitics, and its skew is that arrival less the earliest early arrival at those pins. In Sign-off 3 they are 2.06 ns and 0.38 ns on the base and 2.06 ns and 0.41 ns on the narrow revision. Sign-off's own figures on those layouts, 1.87 ns and 0.25 ns, and 1.84 ns and 0.21 ns, take each register midway between its early and late arrival, leave the macros out and give the mean arrival as latency (run record Clock figures). The fabric tree adds 0.62 ns at the tree stage (Route 4).

In standby the clocks run but no window, search, chirp or macro access is active. Standby standard-cell power must be at most 15% of the power at full load, and at least 90% of the flops must sit behind clock gates. Register files inside the units get gates inferred by synthesis from their load enables.

Full load is the engine at work: listen windows with voting, the peak pass and the search in each gap, and chirps issued. It is measured on the workload run of the testbench from its first chirp strobe (the figure ``active_start_ns`` that the run prints) to its end, which takes in three frames with their gaps and readouts and leaves out reset, the clear pass and the programming before the first frame. Standby is measured on the standby run from the end of the clear pass after reset (``standby_start_ns``) to its end, while the bus reads two registers every 200 cycles. Both figures take the run's activity on the netlist, the layout's parasitics and the typical corner, and count the standard cells without the macros. The power of sign-off uses the same interval of the workload run.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the AHB domain. Both are asserted asynchronously. ``rst_n`` is released through the two-flop core reset synchronizer, whose output resets the ``clk`` flops. ``hresetn`` is released synchronously to ``hclk`` by the fabric, as AHB requires, and resets the AHB-side flops directly. The registers of the register map are on the core side and are reset by the core reset only.

Each domain sees the other's reset through a two-flop synchronizer that reads 0 while either side is in reset. ``core_up_h`` is the core reset seen in ``hclk`` and ``ahb_up_c`` the AHB reset seen in ``clk``. Both handshake levels reset to 0. The AHB side trusts ``core_up_h`` and its synchronized acknowledge only from the second ``hclk`` edge after ``hresetn`` rises, because both synchronizers restart from 0. An address phase in the first cycle after the release is accepted and waits 1 or 2 extra cycles before it is launched, until it is known whether the core is up.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - AHB side
     - Core side
   * - ``hresetn`` alone
     - The transfer in progress is abandoned together with the master, and ``xreq`` falls at once. The payload registers have no reset and keep the abandoned request.
     - The engine runs on. A request already taken is completed once (a write lands) and gets no acknowledge. A request not yet taken is never performed. ``xack`` falls within 2 to 3 ``clk`` periods.
   * - ``rst_n`` alone
     - A transfer waiting on the core ends with ERROR as soon as ``core_up_h`` is 0, and ``xreq`` falls. An access while ``core_up_h`` is 0 gets ERROR and is not passed on.
     - The registers and units are reset, and the track map starts its clear pass. A macro write that the core took before the reset either lands at its address or is lost, and no other entry changes. The reset does not clear the macros. A register write is undone by the reset itself.
   * - both
     - as for ``hresetn`` alone
     - as for ``rst_n`` alone

The core side's response (``xrdata``, ``xerr``) has no reset and holds until the core answers the next request. A transfer whose synchronized acknowledge is seen before ``core_up_h`` falls therefore completes, a read with OKAY and the right data or with ERROR for an unmapped address. When ``core_up_h`` falls first or in the cycle in which the acknowledge arrives, the reset wins and the transfer gets ERROR. An AHB reset can also drop a request while a memory access is pending at a unit, and the next request can rise before the unit answers. The core side records that it has seen ``xreq`` low since it took the request, and in that case completes the old access without acknowledging it and then takes the new request.

While the core is in reset, ``rx_tready``, ``syn_valid`` and ``dop_tvalid`` are low and strobes are ignored. While the AHB side is in reset, ``ahb_hreadyout`` is high and ``irq`` is low.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 50 ns, which is 4 ``hclk`` periods and 5.75 ``clk`` periods. ``hresetn`` is released at an ``hclk`` rising edge.

For ``rst_n``, the AHB side must lower ``xreq`` before the core's request synchronizer leaves reset, or the core would take the same request a second time. ``core_up_h`` falls at most 2 ``hclk`` periods after the core reset, and ``xreq`` falls at the next edge, at most 37.5 ns after ``rst_n`` falls. The synchronizer leaves reset 1 to 2 ``clk`` periods after ``rst_n`` rises. With one ``hclk`` period added for metastable settling, ``rst_n`` must be low for 37.5 + 12.5 - 8.7 = 41.3 ns.

For ``hresetn``, the core must lower ``xack`` before the AHB side trusts its acknowledge synchronizer again, or a stale acknowledge would complete a new transfer. ``xack`` falls at most 3 ``clk`` periods (26.1 ns) after ``hresetn`` falls, and the AHB side first trusts a value sampled at the first edge after the release. With one ``clk`` period added for metastable settling, ``hresetn`` must be low for 34.8 ns.

Both figures are rounded up to 50 ns, which also covers the two-flop view of each reset in the other domain. The engine adds no requirement, because its control flops are reset asynchronously. Its data flops without reset are the slot word, the filter delay line, the AHB payload, the core side's payload capture and response, and the chirp tables' staging register. The first three are written before they are used. The payload capture and the staging register drive the address and write data of the reciprocal and chirp table macros with no register between, and must hold through a core reset that falls inside a write's hold window. The response holds so that an acknowledge already on its way carries its data. The hit image and the map banks need no such care, because no logic relies on them after reset.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 115 MHz, ``hclk`` 80 MHz
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 25 MHz, in phase, driven by the tester
     - ``scan_en`` = 1, ``test_mode`` = 1

In ``shift`` mode the clock gates are forced open through their test input, and the core reset synchronizer is bypassed to let the reset ports control all flops. Scan ports are timed at 30% of the shift period.

After the floorplan each flop is replaced by its scan equivalent, and the constraints are read again because the rebuilt flops lose their timing exceptions. After a first global placement the flops are stitched by location into eight chains between ``scan_in[i]`` and ``scan_out[i]``, balanced to within one flop. Chain ``i`` takes the ``i``-th eighth of the flops counted from the south, so that its pins on the west edge sit beside it. Inside a chain the flops of each clock follow a boustrophedon of an even number of rows, and the chain begins and ends at the west edge.

A chain that holds flops of both clocks takes the larger group first and changes clock once, behind a ``sg13g2_dllrq_1`` lockup latch that the launching clock opens while low. No chain ends on the first stage of a synchronizer. The tie-low on each ``scan_out`` port is replaced by the last flop of its chain. ``scan_en`` drives a buffer tree of fanout 8 at most, grouped along the chains and kept from optimization. The clock gates that synthesis inferred join that tree through their test enable, so that every gate opens in shift. The flow writes a chain list with the chain, shift position, instance, clock and kind (flop, first synchronizer stage or lockup latch) of each element.

Floorplan
---------

The floorplan is computed from the synthesized netlist each time the flow runs. The floorplan scripts find the macros, ports and flops by query and derive every position from the netlist's cell area, the macro sizes and the flow settings. The outline alone is held at that of the netlist of the RTL freeze (1a12df8), because the specification's die area limit is that outline's. The figures below come from the floorplan of that netlist, and all but the outline move with the netlist.

Outline
~~~~~~~

The free area, the core less the macros, is twice the standard-cell area ``S`` of the netlist as the floorplan holds it, which gives a starting utilization of 50%. ``S`` counts each flop as its scan equivalent and one tie cell for each tied pin, because the floorplan step gives each tied pin a tie cell of its own. Synthesis buffers are left out, because the floorplan step removes them and placement buffers anew.

The die is 1.5 times as wide as it is high. The core lies 10.08 um inside the die at the sides and 11.34 um at the top and bottom, which puts its corner on the site grid (0.48 um), the row grid (3.78 um) and the routing tracks. With die height ``h`` and macro area ``M`` the core area solves ``(1.5 h - 2 x 10.08) (h - 2 x 11.34) = M + 2 S``, and the core height and width are then rounded to whole rows and sites.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Netlist of the RTL freeze (1a12df8)
   * - flops, all counted as scan flops
     - 7,613
   * - cell area ``S``
     - 872,070 um2
   * - macro area ``M``
     - 920,339 um2
   * - die
     - 2,026.08 x 1,349.46 um
   * - core
     - 2,005.92 x 1,326.78 um
   * - free area
     - 1,741,076 um2
   * - starting utilization
     - 50.1%

The flow settings give the die of this table (``CSC_DIE_SIZE``) in place of the one that the equation gives. The netlist of releases 1.4 and 1.5, with the Doppler record, the backlog bit and the reset changes, has ``S`` = 878,640 um2, which fills 50.5% of the same free area, and would otherwise widen the die to 2,031.36 x 1,353.24 um, over the limit.

.. list-table:: Macro sizes
   :header-rows: 1
   :widths: 30 14 28 28

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - 512x64
     - 5
     - 784.48 x 191.34
     - 750,511
   * - 256x48
     - 2
     - 596.48 x 118.78
     - 141,700
   * - 256x16
     - 1
     - 236.80 x 118.78
     - 28,127

Macros
~~~~~~

The five 512x64 macros stack into one column, 784.48 um wide and 960.48 um high without its channels. ``u_map1`` and ``u_map2`` face each other with one row (3.78 um) between them. Abutted, the two macros put their Metal2 0.05 um apart and their nwells together, which breaks the kit's rules M2.b (0.21 um) and NW.b1 (1.8 um) inside the macro outlines, where the sign-off DRC does not count markers. Each of the three channels is ``(H - 960.48) / 3`` high for a core height ``H``, here 122.10 um, and must be at least 60 um. That holds for a core of 1,141 um or more, which needs ``S`` of at least about 517,000 um2. The flow stops with an error on a shorter core, and another arrangement would need a new review. The SRAM pins lie on Metal2 along the bottom edge. Each macro is therefore placed R0 (pins down) or MX (pins up), facing a channel.

The west strip holds the sensing filter. Its width is the filter's share of the cell area (27% in the trial synthesis by unit) applied to the free area over the core height, here 354.24 um, and the column starts there on the site grid. The lane field lies east of the column at mid-height, the ramp sequencer and the chirp tables in the south-east, and the AHB slave and the registers under the north edge.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 52

   * - Instance
     - Orient
     - Lower left (um)
     - Place
   * - ``u_hit``
     - MX
     - 364.32, 11.34
     - south edge of the column, pins up into its own channel
   * - ``u_map0``
     - MX
     - 364.32, 324.78
     - pins up into the channel that it shares with ``u_map1``
   * - ``u_map1``
     - R0
     - 364.32, 638.22
     - pins down into the same channel
   * - ``u_map2``
     - MX
     - 364.32, 833.34
     - one row above ``u_map1``, pins up into the channel that it shares with ``u_map3``
   * - ``u_map3``
     - R0
     - 364.32, 1,146.78
     - north edge of the column, pins down
   * - ``u_recip``
     - R0
     - 1,208.64, 790.02
     - west side of the lane field, 59.84 um east of the column (60 um on the site grid), centred in the height above the chirp tables
   * - ``u_chirp0``
     - MX
     - 1,281.12, 68.04
     - south-east, 56.70 um above the core edge (15 rows), east edge 20.30 um west of the strip
   * - ``u_chirp1``
     - R0
     - 1,281.12, 246.82
     - above ``u_chirp0``, the two facing a shared channel of 60 um

The shared channel of the chirp tables is kept at the least height, because every vertical wire between the lane field and the south-east passes beside the pair. In the placement trials (run record Placement trials), global routing overflowed on 938 tracks with that channel at the column's 138 um, most of them beside ``u_chirp1``, and on 628 at 60 um.

Keep-outs
~~~~~~~~~

No rows lie within 4 um of a macro. During global placement the channels carry partial placement blockages that cap the cell density at 35% over the column channels and the chirp channel, and at 25% over a square at the east mouth of each column channel, where the lane field would otherwise spill in. The legalizer treats a partial blockage as a full one and moved channel cells up to 1,070 um away, so the blockages are removed after the last global placement. The netlist of release 1.4 leaves a few lane cells in a column channel just west of its mouth after global placement (four on the base and four on the narrow revision), and legalization can push more in from the rows beside the channel, so after detailed placement each such cell moves 10 um east of the mouth and the placement is legalized again, for up to five rounds, until none is left. The placed channels hold 17% to 29% of their area in cells, and no lane cell lies in a column channel west of its mouth.

East strip
~~~~~~~~~~

The late change cedes a full-height east strip of 9% of the free area, here 118.10 um wide. Every macro, and every north and south pin, ends at least 20 um west of it, at x 1,877.90 um or less, so that the narrow revision keeps them in place. The narrow revision has its own section below.

Pins
~~~~

Signal pins lie on Metal3 on the west and east edges and on Metal4 on the north and south edges, each row centred on the logic that it serves.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Edge
     - Layer
     - Ports
     - Place
   * - west
     - Metal3
     - ``rx_tdata``, ``rx_tvalid``, ``rx_tready``, ``scan_en``, ``test_mode``, ``scan_in[i]``, ``scan_out[i]``
     - samples centred on the core height at a pitch of 3.36 um. The scan pins of chain ``i`` at the middle of the ``i``-th eighth of the core height from the south, moved 40 um clear of the samples where they would meet.
   * - south
     - Metal4
     - ``syn_strobe``, ``syn_ready``, ``syn_valid``, ``syn_word``
     - centred between the column and the strip limit, pitch 3.84 um
   * - east
     - Metal3
     - ``dop_tdata``, ``dop_tvalid``, ``dop_tready``
     - from 60 um above the core edge, pitch 3.36 um
   * - north
     - Metal4
     - ``hclk``, ``hresetn``, ``ahb_`` ports, ``irq``, ``clk``, ``rst_n``
     - bus centred between the column and the strip limit at a pitch of 2.88 um, the core clock and reset 30 um east of the column

Each port drives a short net into a buffer beside its pin, and the long wire to the port's logic lies behind that buffer, inside the block, because the hand-off's timing model carries a pin's load lumped and reads a port with a long net apart from the block (Integration notes, Read-back). The flow's port buffering puts a buffer on every input and output that has no other cell; after global placement each such buffer moves beside its pin, kept buffers too, and again after the timing repair of the clock tree stage, which moves cells off the supply rails that sag most. The inputs under case analysis, which port buffering leaves out (``scan_en``, ``test_mode``), get a kept 4x buffer beside the pin after global placement, and each clock port a kept 8x buffer beside its pin before the tree is built, from which the tree builder buffers the wire to the root. Legalization puts each buffer in the nearest free site. On ``csc`` and ``csc_fast`` every port's cells stand within 50 um of its pin, centre to centre along x and y. On ``csc_narrow`` the chirp tables reach to 20 um from the east core edge with no rows beside them, so the buffers of the east pins that face them (``dop_tdata``, ``dop_tvalid``, ``dop_tready``) stand in the rows above, between and below the tables, up to 101 um from their pins, and ``irq``'s buffer stands 83 um from its pin, where legalization put it; why it found no nearer site was not traced.

Floorplan rules
~~~~~~~~~~~~~~~

The floorplan check holds the placed design, the floorplan and the flow settings to these rules and fails on any miss.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Passes when
   * - outline
     - the die is 1.5 times as wide as high, within 1%
   * - utilization
     - cells cover 49.5% to 51.5% of the free area at the floorplan, and 49% to 56% once placed
   * - macros
     - all eight are placed inside the core without overlap
   * - orientation
     - each macro has the orientation above, with at least 60 um of free space in front of its pins
   * - channels
     - the column is one x position, flush with the core's south and north edges, with three equal channels of 60 um or more and at least 1.8 um between ``u_map1`` and ``u_map2``
   * - keep-outs
     - each channel holds at most 35% cells, no lane cell lies in a column channel west of its mouth, and no cell lies within a halo
   * - pin sides
     - each port lies on its edge and layer
   * - east strip
     - each macro and north or south pin lies west of the strip limit
   * - east pin order
     - the ``dop_`` pins follow the pin record in order and offsets, at one pitch
   * - routing layers
     - the flow routes Metal1 to Metal5, no signal shape lies above Metal5 and the grid does not use TopMetal2
   * - scan chains
     - no plain flop is left, eight chains within one flop of each other, each changing clock at most once behind a lockup latch and none ending on a first stage
   * - chain wiring
     - tracing the placed netlist from each ``scan_out`` back to its ``scan_in``, through buffers and inverter pairs, gives the listed order
   * - scan enable tree
     - no net drives more than 8 scan enables, and each scan flop is reached from ``scan_en`` through buffers

Power grid
----------

Signals route on Metal1 to Metal5. The grid is made of Metal1 rails along the rows, Metal5 horizontal straps and TopMetal1 vertical straps. The TopMetal1 straps run the full height of the die and are the block's supply pins. The top level joins them from its own TopMetal2 straps, which cross them horizontally (Integration notes, Power). The block itself uses no TopMetal2. Each SRAM gets a macro grid of Metal5 straps across its Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), joined to the TopMetal1 straps above.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 16 34

   * - Layer
     - Width (um)
     - Pitch (um)
     - Nets
     - Joined to
   * - Metal1 rails
     - 0.44
     - 3.78
     - VDD and VSS alternate
     - TopMetal1, by via stacks at each crossing
   * - Metal5 straps, core
     - 1.2
     - 105.84
     - one VDD and one VSS a pitch
     - TopMetal1
   * - Metal5 straps, SRAMs
     - 2.0
     - 16.8
     - one VDD and one VSS a pitch
     - SRAM Metal4 pins, TopMetal1
   * - TopMetal1 straps
     - 2.2
     - 151.2
     - one VDD and one VSS a pitch, 75.6 um apart, VSS first at 18 um from the core edge
     - block pins
   * - TopMetal1 edge straps
     - 2.2
     - one at an edge
     - a net whose outermost strap stands over half a pitch from that core edge
     - block pins

The core Metal5 straps lie midway between two rails and may be no wider than 1.2 um. A wider strap covers the via stacks that join the rails beside it to TopMetal1, and the grid then leaves those rails unconnected. The SRAM straps start 7.0 um into each macro, which keeps them clear of the ends of the ``VDD!`` and ``VDDARRAY!`` pins in both orientations.

A rail takes its current only where a strap of its net crosses it. Between two straps of its net it is fed from both ends, but beyond the outermost strap it hangs from one side. The grid script therefore measures the core width and adds a strap 6 um inside each core edge for a net whose outermost regular strap stands more than half a pitch from that edge, so that no rail end is longer than half a pitch. In the six-lane floorplan the VDD straps start 93.6 um from the west edge and end 97.4 um from the east edge, and VDD gets a strap at each edge. The outermost VSS straps stand 18 and 22 um from the edges and need none.

Static drop
~~~~~~~~~~~

The limit is 3% of the 1.2 V supply, 36 mV, on each rail. It is measured from the feed points alone, where the top level's TopMetal2 straps cross the block's TopMetal1 straps of the same net. The TopMetal2 grid is the one that the integration notes assume (Power), with a strap of each net every 200 um, and on the base layout it gives 99 ``VSS`` and 90 ``VDD`` feed points. The grid is sized for the full-load budget below. The first three figures are estimates from the placed netlist at a toggle rate of 20% on every net, typical corner, before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Estimate
     - Value
   * - registers and logic
     - 41.8 mW
   * - clock nets and gates
     - 6.7 mW
   * - SRAMs (4.85 mW for each 512x64)
     - 30.8 mW
   * - total at placement
     - 79.3 mW
   * - allowed for the grid, with the clock tree
     - 100 mW
   * - standard-cell current (100 mW less the SRAMs, at 1.2 V)
     - 57.7 mA
   * - current density over the 1,741,076 um2 free area
     - 33 mA/mm2

The resistances are the kit's. A 0.44 um Metal1 rail (0.135 ohm per square) has ``r = 0.31 ohm/um``. The via stack at each crossing of a rail and a TopMetal1 strap holds five cuts on each of Via1 to Via4 (20 ohm a cut) and two TopVia1 cuts (4 ohm a cut), about 18 ohm in all. A VDD rail runs every 7.56 um and carries ``j = 33 mA/mm2 x 7.56 um = 0.25 uA/um`` at the mean density. For a span ``L = 151.2 um`` between two straps of its net:

.. code-block:: text

   rail, fed from both ends       V = r j L^2 / 8      = 0.31 x 0.25e-6 x 151.2^2 / 8  = 0.2 mV
   via stack, carrying j L        V = 18 x 0.25e-6 x 151.2                          = 0.7 mV
   rail end of length S, one side V = r j S^2 / 2,  which equals the span's drop at S = L / 2

The drop scales with the local current density, and the mean hides most of it. The sensing filter in the west strip and the clock buffers draw several times the mean, and there the stack and the rail span give the worst points. A rail end longer than half a pitch adds its own drop on top, which is why the edge straps exist.

The grid was analysed on the routed layouts with the power that each row names. Every row but the last was fed over the whole length of the TopMetal1 straps, and the last at the TopMetal2 crossings alone. The timer's default activity gives about 91 mW at the typical corner, close to the full-load budget. The sign-off run uses the activity of the bench's workload.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 28

   * - Layout and activity
     - Power
     - VDD
     - VSS
     - Worst point
   * - placed, before the tree, 20% toggle (Placement trials)
     - 79.3 mW
     - 107 mV
     - 57 mV
     - unit clock gates, each driving a thousand clock pins
   * - Route 1, 20% toggle
     - 109 mW
     - 13.9 mV
     - 13.8 mV
     - clock buffers of the ramp sequencer's gated tree
   * - Route 2, default activity
     - 90.2 mW
     - 33.8 mV
     - 22.2 mV
     - VDD rail ends beyond the outermost straps, west and east edges
   * - Route 3, default activity
     - 90.9 mW
     - 16.9 mV
     - 28.0 mV
     - VSS span in the west strip, 60 um from the nearest strap
   * - Route 4, default activity
     - 111 mW
     - 20.6 mV
     - 21.7 mV
     - bus and register rows under the north edge
   * - Route 1, sign-off workload
     - 15.6 mW
     - 0.78 mV
     - 0.82 mV
     - not given by the sign-off run
   * - Route 4, sign-off workload
     - 13.2 mW
     - 0.93 mV
     - 1.02 mV
     - not given by the sign-off run
   * - RTL freeze rebuild, sign-off workload (Sign-off 1)
     - 13.0 mW
     - 0.83 mV
     - 0.75 mV
     - clock root and trunk buffers at the centre of the flop mass
   * - RTL freeze rebuild, sign-off workload, fed at the crossings (Top-level feed)
     - 13.0 mW
     - 0.84 mV
     - 0.78 mV
     - clock root and trunk buffers at the centre of the flop mass

The pre-tree figures came from single clock gates that drove whole gated nets, and the tree removed them. The edge straps took the VDD worst point from 33.8 to 16.9 mV. The worst point of Route 3, 28.0 mV (2.3%), lies in the sensing filter's rows and scales to about 31 mV at the 100 mW budget. The netlist of Route 4, with the register file behind its own gate, draws 111 mW at the same activity and drops at most 21.7 mV (1.8%). Both lie within the limit. The TopMetal1 pitch is therefore set by routing. At each rail a via stack blocks the Metal2 and Metal4 tracks under its 2.2 um strap. A pitch of 151.2 um costs 2.9% of the vertical tracks, against 5.8% at 75.6 um, which would roughly halve the stack drop and quarter the span drop, and it still crosses each macro with at least one strap of each net, the narrowest macro being ``u_recip`` at 236.8 um.

A 2.2 um TopMetal1 strap (0.021 ohm per square, ``r = 9.5 mohm/um``) that serves 151.2 um of width carries ``j = 33 mA/mm2 x 151.2 um = 5.0 uA/um``. With crossings 200 um apart:

.. code-block:: text

   strap between two crossings    V = r j L^2 / 8,  L = 200 um    = 0.24 mV
   strap end beyond a crossing    V = r j S^2 / 2,  S = 200 um    = 0.95 mV
   strap fed at its ends alone    V = r j H^2 / 8,  H = 1,349 um  = 11 mV

The feed therefore adds little to the rail and via stack drop, while a strap fed only at its north and south ends would add 0.9%, so the top level must feed the straps along their length. On the layout of the RTL freeze, at the sign-off workload, feeding at the crossings instead of over the whole straps raised the worst drop by 0.01 mV on VDD and 0.03 mV on VSS. The largest rise at any cell, 0.15 mV, lies at the south end of the sensing filter's strip, where the VDD straps run 200 um below their first crossing. Scaled linearly to the 100 mW budget this is about 1.1 mV, an estimate, which would take the Route 4 figure of 21.7 mV to about 23 mV. An SRAM draws its current through the Metal5 straps above it. At 8 mW, well above the estimate's 4.85 mW, 6.7 mA shared by the eleven VDD straps across a 512x64 macro drops 0.1 mV between two TopMetal1 straps, and 0.3 mV where the two or three straps over the 38.8 um of ``VDD!`` pins carry the periphery's current alone.

Timing budget
-------------

Port budgets count from the mean clock arrival at the port registers. Each input and output has a register beside its pin with no logic between, with three exceptions. The AHB address phase is decoded from the pins. ``syn_ready`` and ``dop_tready`` drive the hold select of their output stage directly, because a registered ready would repeat or lose a word under valid/ready rules. ``rx_tvalid`` passes one gate (an inverted AND with ``rx_tready``) before the ``rx_tready`` flop, so that ready drops in the cycle after a transfer. The inside share of each port is the period less the setup uncertainty and the outside delay that the integration notes give for it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Path
     - Inside
     - Placement
   * - ``rx_`` in and out
     - 4.9 ns
     - to or from the pin register, through one gate into ``rx_tready``
   * - ``syn_strobe`` in
     - 4.0 ns
     - to its pin register
   * - ``syn_ready`` in
     - 4.0 ns
     - to the 65 flops of the output stage
   * - ``syn_word``, ``syn_valid`` out
     - 3.7 ns
     - flops within about 300 um of the pins
   * - ``dop_tready`` in
     - 4.5 ns
     - to the 65 flops of the output stage
   * - ``dop_tdata``, ``dop_tvalid`` out
     - 4.9 ns
     - flops within about 300 um of the pins
   * - ``ahb_`` in and out, ``irq``
     - 5.8 ns
     - address phase decode, response flops
   * - 512x64 macro read
     - 1.0 to 1.3 ns
     - to the capture register, with derate and the scan flop's setup

Placed timing at the slow corner, with scan flops, clock gates, derates and uncertainty in, must reach within 5% of the period before a trial netlist is accepted.

Narrow revision
---------------

The narrow revision (``csc_narrow``) cedes a full-height strip on the east side to the Doppler processing block. The strip is 9% of the base's free area, and everything else about the block stays as frozen in the base revision (``csc``). The change is made on the base's database, so the base remains buildable and signed off as it is.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Narrow revision
   * - RTL and netlist
     - frozen; only buffers and cell sizes differ, the scan chains keep the base's order, and the result is proved equivalent to the base's netlist
   * - north, south and west pins
     - same position and layer as in the base
   * - east pins
     - same order, layer (Metal3), pitch (3.36 um) and heights, on the new east edge
   * - SRAMs
     - same positions and orientations, since each already ends at least 20 um west of the strip
   * - standard-cell placement, clock tree, routing
     - redone in the narrowed outline, with the base's scan chains
   * - power grid
     - same straps, measured from the same core corner, cut at the new east edge
   * - targets
     - all of the base's: timing in both modes at every corner, port budgets, insertion delay and skew, standby power and gated flops, layers, static drop, scan chains, DRC, LVS and antennas

Outline
~~~~~~~

The strip width is 9% of the base's free area over the core height, ``0.09 x 1,741,076 / 1,326.78 = 118.10 um``. The die and the core lose that width on the east side, and the core keeps its south-west corner and its margins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Base
     - Narrow
   * - die
     - 2,026.08 x 1,349.46 um
     - 1,907.98 x 1,349.46 um
   * - die area
     - 2,734,114 um2
     - 2,574,743 um2
   * - core, x range
     - 10.08 to 2,016.00 um
     - 10.08 to 1,897.90 um
   * - core
     - 2,005.92 x 1,326.78 um
     - 1,887.82 x 1,326.78 um
   * - free area
     - 1,741,076 um2
     - 1,584,383 um2
   * - cell area ``S`` at the floorplan, netlist of the RTL freeze
     - 872,070 um2
     - 872,070 um2
   * - starting utilization
     - 50.1%
     - 55.0%
   * - ``S``, netlist of release 1.4
     - 878,640 um2
     - 878,640 um2
   * - starting utilization
     - 50.5%
     - 55.5%
   * - lane field width, column to core edge
     - 867.20 um
     - 749.10 um

The rows end at the last whole site, at x 1,897.44 um. The die is 1.41 times as wide as high. The 1.5:1 rule of the outline applies to the base, and the narrow outline is the base's less the strip. Placement repair and the clock tree add cells, and the placed utilization may lie between 54% and 61%, the base's allowance of six points above its start.

The lane field keeps every one of its cells and loses 118.10 um of its width, while ``u_recip`` and the chirp tables stay inside it. Its free area falls from about 980,800 to 818,400 um2, a factor of 1.20. With the sensing filter's 27% of the cell area in the west strip and 17% to 29% of the channel area filled, about 552,000 to 587,000 um2 of cells remain for the lane field, which is 56% to 60% of its free area in the base and 67% to 72% in the narrow revision. These are estimates from the unit shares, not from a placed database. The lane field's routing is therefore the main risk of the change. The base is closed with no global-route overflow before the narrow revision is placed, the narrow placement is judged at global route over the lane field before any detailed routing, and the relief that the change allows (scan order, SRAM positions) is applied there first.

Macros and keep-outs
~~~~~~~~~~~~~~~~~~~~

The SRAMs stay where the base placed them. The chirp tables end at x 1,877.60 um, 20.30 um from the new core edge, which leaves row pieces 15.84 um long beside them, from the halo at x 1,881.60 um to the row end at 1,897.44 um. Cells placed there could reach the rest of the block only around the tables, and the rail pieces there would cross no VSS strap, because the last VSS TopMetal1 strap (x 1,842.48 um) stands over the tables, where there are no rails. The narrowing step therefore removes the rows in that strip, from the core's south edge to the halo above ``u_chirp1`` (y 369.60 um). The strip carries no cell and no rail, and its tracks are left to the wires between the east pins and the chirp channel.

The column channels' blockages of the base (35% over each channel, 25% at its east mouth) are made again on the narrowed core. The chirp channel gets none. With the strip east of the tables gone, the Doppler output stage and the chirp-table logic must fit into that channel and under ``u_chirp0``, and with the base's cap they spread above and beside the tables, where global routing overflowed (run record Narrow 1). The narrow floorplan check therefore reports the chirp channel's density without capping it, and the channel's routing is judged by global and detailed routing.

East pins
~~~~~~~~~

The 66 east pins (``dop_tdata[63:0]``, ``dop_tvalid``, ``dop_tready``) keep their order, Metal3, the pitch of 3.36 um and their heights, from y 73.08 to 291.48 um, and stand on the new east edge at x 1,907.98 um. In the base the row faces the 138 um between the chirp tables and the core edge, where the Doppler output stage is placed. In the narrow revision the output stage moves into the east end of the chirp tables' shared channel (y 186.82 to 246.82 um) and the rows under ``u_chirp0``, within about 250 um of every pin. The pins that face a chirp table reach it through the row-free strip beside the tables, 30.38 um from the tables to the die edge, which holds about 60 vertical tracks on each of Metal2 and Metal4 for the 66 wires. Moving the row north of the chirp tables was considered and rejected, because the Doppler record would then cross the passage beside the chirp tables, whose vertical tracks the narrowing cuts by about 40%. The pin record ``signoff/csc_narrow_east_pins.txt`` gives the new positions, with the base's order and offsets.

Power grid
~~~~~~~~~~

The grid script runs unchanged on the narrowed core. The TopMetal1 straps keep their positions from the west core edge. The last regular VSS strap (x 1,842.48 um) stands about 55 um from the new east core edge, less than half a pitch, and needs no edge strap, since the rows that it would not reach beside the chirp tables are removed. The last regular VDD strap stands about 130 um from the edge, more than half a pitch, so VDD gets an edge strap 6 um inside the new core edge, as it does in the base. The top's TopMetal2 straps are assumed at the same pitch and offset as for the base, so the block is fed at the crossings that remain in the narrower outline.

Placement, scan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The standard cells of the base's placed netlist are placed again from the start in the narrowed core, with the placement settings of the base, and the placement repair may add and size buffers. The base stitched its chains by location, so the base's order sends chains back and forth across the passages beside the chirp tables once the cells move. Stitching them again by the narrow placement would shorten those wires, but sign-off's frozen-logic check counts a new order as a change of the netlist (6,566 connections in run record Narrow 3), so the chains keep the flops, ports and order that the base stitched, and their longer wires are accepted. The clock tree is removed and built again with the base's scripts, so the root moves with the centre of the flop mass and the unit gates follow it. The ``clk`` pin stays on the north edge, 30 um east of the column.

Timing budgets, modes and constraints are the base's. Only the east ports' pins move, and their flops are placed beside the new row.

Checks of the narrow revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's floorplan rules hold with these changes:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Passes when
   * - outline
     - the die is the base's less the strip, within one site, and the core keeps the base's south-west corner
   * - utilization
     - cells cover 54.5% to 55.5% of the free area at the floorplan, and 54% to 61% once placed
   * - macros
     - each SRAM has the base's position and orientation
   * - pins
     - each north, south and west pin has the base's position and layer
   * - east pin order
     - the ``dop_`` pins lie on the new east edge in the base's order, at the base's heights
   * - east strip
     - no cell, pin or wire lies east of the new die edge, and no row lies in the strip beside the chirp tables

Spare cells
-----------

Once a revision is taped out its base layers are frozen, and a fix can change only metal and vias, so a tapeout database carries unused spare cells spread over the block. The speed grade ``csc_fast`` places them from placement on (see `Speed grade`_). The base and narrow revisions of releases 1.4 and 1.5 carry none, so a fix on them needs new base layers. Release 1.2's ``csc_spare`` took them by a scripted pre-tapeout ECO on ``csc_doppler``'s routed database (``eco/spare.tcl``), which moved no start cell and routed only the nets that it made.

Fix size and cluster mix
~~~~~~~~~~~~~~~~~~~~~~~~

The spares are sized for a fix of up to about 20 gates and 4 registers. A fix of that size in this netlist is a change of register decode, status bits or a read-mux term, as release 1.2's change is: decodes and terms as NAND, NOR and AND-OR-invert gates, inverters for polarity, a multiplexer for a register that loads under an enable, and buffers where a new net crosses the block. The mix of one cluster is a quarter of such a fix, so that the two to four clusters within one pitch of any cell hold it with room for a mix that fits it badly.

.. list-table:: Cluster mix
   :header-rows: 1
   :widths: 22 10 40 14 14

   * - Cell
     - Count
     - Use
     - Inputs tied to
     - Width (um)
   * - ``sg13g2_inv_1``
     - 2
     - polarity, small loads
     - 0
     - 1.44
   * - ``sg13g2_nand2_1``
     - 2
     - decode, AND with an inverter
     - 0
     - 1.92
   * - ``sg13g2_nor2_1``
     - 2
     - decode, OR with an inverter
     - 1
     - 1.92
   * - ``sg13g2_a21oi_1``
     - 1
     - set and hold terms
     - 0
     - 2.40
   * - ``sg13g2_o21ai_1``
     - 1
     - clear and hold terms
     - 0
     - 2.40
   * - ``sg13g2_mux2_1``
     - 1
     - register with load enable, read select
     - 0
     - 4.80
   * - ``sg13g2_buf_2``
     - 1
     - local fanout
     - 1
     - 2.40
   * - ``sg13g2_buf_8``
     - 1
     - a net across the block, a new clock branch
     - 1
     - 6.24
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - register, the design's scan flop with asynchronous reset
     - 0
     - 16.80
   * - ``sg13g2_tielo``
     - 4
     - holds the inputs tied to 0
     -
     - 1.92
   * - ``sg13g2_tiehi``
     - 1
     - holds the inputs tied to 1
     -
     - 1.92

A cluster holds 18 cells in 72.0 um of row, 272 um2. Each input is tied to the level at which the cell leaks least at the slow corner (1.08 V, 125 C), where leakage is highest and where the block idles in its thermal budget. The Liberty leakage states give 0 for the inverter, both NAND inputs, the AND-OR-invert and OR-AND-invert gates and the multiplexer (the NAND's 0.05 nW against 0.96 nW at its worst state), 1 for both NOR inputs and the buffers. The flop leaks 2.781 nW with every input at 0 (clock, data, scan data, scan enable and reset), within 0.1% of its least state, which needs the clock and reset at 1. All its inputs are tied to 0, so it is held in reset and its output is a known 0 in a four-state simulation. The 25 inputs at 0 share four ``sg13g2_tielo`` and the 6 at 1 one ``sg13g2_tiehi``, at most 8 to a tie cell, the Liberty fanout limit. Outputs are left open.

Instances are named ``spare_C_CELL_N`` and their tie nets ``spare_C_tie0_N`` and ``spare_C_tie1``, with ``C`` the cluster's number. The script marks every spare instance and tie net don't-touch, so repair, resizing and buffer removal leave them, and the frozen design keeps them until a fix takes one into use.

Cluster grid
~~~~~~~~~~~~

The clusters stand on a regular grid over the core, 11 columns and 7 rows at a pitch of 182.36 um by 189.54 um, the largest pitch under 200 um that divides the core (2,005.92 x 1,326.78 um) into whole cells. Each grid point is the centre of one grid cell. Of the 77 points, 50 lie on standard-cell rows, and 27 lie over a macro. A point over a macro moves straight to the nearest row, unless a cluster already lies within 100 um of that spot, since it would only double it. That moves 15 points by 38 to 56 um (into the column channels and beside the chirp tables) and drops 12, which leaves 65 clusters, 1,170 cells in 4,680 um of row. Every row point then lies within 203 um (along x and y) of a cluster centre, the worst just above ``u_chirp1``.

A cluster stands in one row in the order of the mix table's placement (each tie cell among the inputs that it holds), in a run of filler sites within 120 um of its point, so only fillers give way. The run must be clear of existing Metal1 wires and vias, and no Metal2 wire may pass over a signal or clock pin or within a spacing (0.21 um) of it, because a spare under a wire leaves its pins without access. Of the places that qualify, the one with the least distance plus 2 um for each Metal2 or Metal3 wire shape over it and the rows beside it is taken, so the tie nets find free tracks. Where no run holds the whole cluster, the row order is split in two and each part is placed the same way. The free room is about half of the rows, but few runs near the points are clear of wires for 72 um, so the clusters lie well away from their points (run record Spare cells 1 gives the spread). Only the tie nets are routed. Every other wire of the block is held in place while they are, so the router moves no neighbour and no tie net can cross a wire outside a held area (run record Spare cells 1).

Taking a spare into use
~~~~~~~~~~~~~~~~~~~~~~~

A fix connects spare inputs and outputs in metal and takes the tie connections off the used pins. The base layers, TopMetal1, TopVia1, TopMetal2 and TopVia2 stay as taped out, and the fix's sign-off configuration freezes them. Metal1 to Metal5 and Via1 to Via4 must be free to change. A touched net keeps its wire, and the router joins the new pins to it and takes off the parts that no longer serve.

In the register area, where a fix of register decode or status bits lands, Metal2 and Metal3 have too little room for the new runs, because the clusters nearest the register file lie 155 to 225 um from the cells that they serve and every such net crosses the area. The new runs therefore go on Metal4 and Metal5 (40 to 70% and 10 to 55% used by length there), and only the pin legs and the short runs inside the register area and the clusters stay on Metal2 and Metal3. Release 1.2's change routed without a violation only with its nets set to Metal4 and Metal5, and it changed Metal1 to Metal5 and Via1 to Via4 (run records Metal ECO 1 to 3).

The router inserts no antenna diode, since a diode is a new cell. A gate-only piece of new Metal2 longer than the kit's ratio allows (181 um at a ``buf_1`` input, 226 um at a flop's data input, 242 um at an inverter or NAND input) gets a Metal3 jumper or a spare buffer. A new term enters the logic where its path has slack, not necessarily at the register's input.

A spare flop taken into use gets its clock from a leaf net of the clock root that its register has in the patched netlist, the ungated core clock for a register that loads in every cycle and the leaf of the same clock gate for a register that loads with existing ones. Distance alone does not choose, because leaves of three roots lie mixed round the register file. The leaf must have fewer than 8 sinks, the kit's fanout limit, and so must the scan enable and reset nets that the flop joins. One more sink on a leaf adds its pin and wire to that leaf's load. The release 1.1 ECO joined 65 registers to leaf nets within a reach of 40 um and kept the skew target. A flop farther from a leaf of its kind takes a spare ``sg13g2_buf_8`` as its own branch, which added 0.17 to 0.19 ns in the release 1.1 trials and must be checked against the skew target. Its reset pin joins the reset net of the registers beside it.

A flop taken into use joins a scan chain in metal: the chain is cut between two flops near it, the first one's output drives its scan data input, its output drives the second one's scan data input, and its scan enable joins the scan enable net of its neighbours. The new flops go to the shortest chains, so the block keeps eight chains that differ by at most one flop. Unused spare flops stay out of the chains.

Own checks on spares
~~~~~~~~~~~~~~~~~~~~

The spare flops are flops of the netlist, so every own check that counts flops says how it counts them. They are named by the ``spare_`` prefix and have every input tied.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Spare flops
   * - scan chains
     - listed as spare and left out of the chains, each with its scan enable and scan data tied, and counted in the report
   * - gated flops
     - counted as flops that no clock gate drives, so they lower the gated share
   * - standby power
     - counted with their leakage, since they are in the netlist that is measured
   * - clock tree
     - listed as spare, with a tied clock pin and no arrival, and left out of insertion delay and skew
   * - four-state run
     - in the netlist, held in reset with their output at 0

Speed grade
-----------

The speed grade ``csc_fast`` is the base block with ``clk`` at 125 MHz (8.0 ns, setup uncertainty 0.24 ns, hold uncertainty 50 ps). ``hclk`` stays at 80 MHz and scan shift at 25 MHz. Its function and register map are the base's (``ID`` 0x4353_4302), so the top can take either grade in the same place. It is a new mask set and is implemented again from synthesis, not by an ECO on a routed database.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, the pins with their sides, positions and layers, the macro placement, the power grid and its feed points, the channels and the scan architecture are the base's. The grade's floorplan reads the outline from the base's floorplan rather than from its own cell area, because synthesis at 8.0 ns gives a slightly larger netlist (878,694 um2 of cells counted as scan flops, against 872,070 um2), which would otherwise widen the die by 5 um. The east pin record therefore equals the base's. Every target of the specification stands, with the port budgets in nanoseconds as before. The chirp-start strobe to word (5 cycles) and the search (2,066 cycles) are unchanged in cycles. The AHB wait states of a register access count in ``hclk`` cycles across the crossing, so at the grade's clock ratio an idle register read can complete one cycle sooner, as the interface document gives.

The grade's constraints are the base's. ``constraints/csc_func.sdc`` takes the core period from one variable, which ``constraints/csc_fast.sdc`` sets to 8.0 ns ahead of it. The setup uncertainty (3% of the period) and the budget of the scan ports (30% of the period) follow from it. The crossing bounds stay at 8.0 ns, which is at most the core period of both grades.

The testbench derives ``hclk`` from the core period (``hclk_period_ns = 12.5 * period_ns / 8.695``), so at 8.0 ns it runs ``hclk`` at 11.5 ns, and sign-off judges the bench runs and the power workload at the clocks of the constraints. ``constraints/csc_fast.sdc`` therefore also sets the fabric period to 11.5 ns, and the grade is timed with ``hclk`` at 87 MHz. That is stricter than the fabric's 80 MHz for every path of the fabric clock, and its setup uncertainty stays at the specification's 0.375 ns. The design description gives ``hclk`` at 11.5 ns with a target of 12.5 ns.

The grade's tapeout database carries the spare clusters of the spare plan from placement on. They are placed before global placement on the same grid (11 by 7 points at 182.36 by 189.54 um, 65 clusters, the points chosen and dropped as in the plan), with the same mix, ties, names and don't-touch, and the spare flops stay out of the chains. A point in the two rows beside a macro's long edge moves to the nearest row outside them, since those rows hold the macro's capture registers. Because the rows are still empty, each cluster stands in one row close to its point.

Macro read budget
~~~~~~~~~~~~~~~~~

A macro's read is captured by the register behind it in its wrapper, with no logic between. The read delay is taken from each macro's slow-corner Liberty at a clock slew of 0.06 to 0.11 ns and an output load of 5 to 10 fF, with the 5% late derate. The capture flop's setup is 0.32 to 0.42 ns at the slow corner on the sign-off paths. What remains of 8.0 ns after the uncertainty, the setup and the read is the room for the wire from the output pin to the register and for the skew between the macro's clock pin and the register's.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Macro
     - Read, derated
     - Remaining at 8.0 ns
     - Remaining at 8.695 ns
   * - 512x64 (hit image, map banks)
     - 6.77 to 6.81 ns
     - 0.53 to 0.67 ns
     - 1.21 to 1.35 ns
   * - 256x48 (chirp tables)
     - 5.56 to 5.59 ns
     - 1.75 to 1.88 ns
     - 2.42 to 2.55 ns
   * - 256x16 (reciprocals)
     - 5.28 to 5.31 ns
     - 2.03 to 2.16 ns
     - 2.70 to 2.83 ns

The 512x64 read leaves about half a nanosecond, so neither skew nor wire may eat into it. The table holds for a capture register beside the pin: a register 100 um away behind a buffer, as global placement left them, loads the output with up to 50 fF (6.86 ns derated) and slows the data slew into the flop, whose setup then rises to 0.49 ns. On-chip variation also acts on the clock paths below their common point, on the macro's late arrival against the register's early one. Three rules follow, and the grade's flow applies them:

* The registers that capture a macro's outputs are fixed in the two rows beside its pin edge, each near its own pin, taking the rows in turn, because 64 flops of 16.8 um are wider than a 512x64 macro's edge (784.48 um). No spare cluster stands in those two rows.
* Each macro is clocked through a buffer of its own beside its clock pin, fed from the tree a few buffers above the leaf of its earliest capture register, so that most of its clock path is shared with its registers. The feed point and buffer size are chosen so that the macro's late arrival comes at least 0.03 ns before that register's and its early arrival stays within the skew target of the latest register, with a margin of 0.15 ns for the difference between placement and routed parasitics. The buffer's input is one more load on its feed point, so each choice is timed over the whole tree, and one that makes the latest register later is taken only when every choice does. Each feed point is also tried with a second buffer ahead of the macro's own, for a macro that a feed point alone would clock before its window.
* Skew is judged over every register and macro clock pin, so a macro clocked early counts. The registers alone take about 0.52 ns of the 0.6 ns, which bounds how early a macro may be clocked.

A macro clocked early moves the same amount from its address and write data paths, which have 2 ns or more of slack except at the map banks (the peak pass's write decision, 0.11 to 0.5 ns at 8.0 ns).

Base paths at 8.0 ns
~~~~~~~~~~~~~~~~~~~~

The base's routed layout (release 1.0, final DEF ``be99dc1b232c07dc``) was timed with the project's worst-path session (``scripts/worst_paths.tcl``), which gives Sign-off 9's slow-corner slack of +0.104 ns within 0.2 ps at 8.695 ns, on Sign-off 9's parasitics with the core period set to 8.0 ns. Setup misses at 7 endpoints, by 0.37 ns at worst, with a total of -0.89 ns. Hold and the shift mode are unaffected.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Class
     - Endpoints
     - Worst
     - Cause
   * - map bank address (``u_map0``, ``u_map1``)
     - 6
     - -0.37 ns
     - the peak pass's write decision (32 byte compares of the read word against the window, ``has_offers``, then the bank port's select) from the map read registers; the read register (``sdfrbpq_1``) and an ``inv_1`` after it drive 0.15 and 0.12 pF at 1.0 and 1.1 ns, and hold delay cells on the address add 0.95 ns
   * - register read data (``u_regs.xrdata[6]``)
     - 1
     - -0.05 ns
     - the register read multiplexer from the captured address, through a ``nor4_1`` of 1.25 ns

Both classes are sizing and buffering left by repair at 8.695 ns, not logic depth that 8.0 ns cannot hold. The longest logic, the lane multipliers into ``cross_high`` and ``cross_low`` and the peak decision into the map banks, meets 8.0 ns once synthesis and repair aim at it. A trial that synthesized release 1.2's RTL at 8.0 ns and laid it out with the base's flow unchanged met within 0.04 ns on the layout program's own parasitics (run record Speed grade 1). The tightest path of the base at either period is the fabric reset's bound into the core's view of it (+0.104 ns), which the period does not move.

Changes
~~~~~~~

No RTL change is needed, and none is made: the grade's RTL and model are the base's. The changes are in the flow, and each is switched on for the grade only, so the base rebuilds as it is:

* the outline is read from the base's floorplan
* the spare clusters are placed before global placement
* after global placement, the registers that capture each macro's outputs are fixed in the two rows beside its pins, as above
* after global placement, a synchronizer whose first stage samples an input port moves beside that port's pin with a buffer of its own, ahead of the port's other loads, because the fabric reset reaches the core's view of it within 8.0 ns less its 6.3 ns outside delay and the fabric clock's latency, about 0.4 ns of wire and setup
* after the clock tree, each macro gets a clock buffer of its own, as above
* the routed design's repair holds 1.2% of the period and 12% of the wire capacitance near a limit, and 0.1 ns of setup on top, because sign-off's slow corner takes the wires at 1.12 times the nominal capacitance that the repair extracts
* the scan stitch keeps every chain starting in ``clk``, as the constraints take it, and a chain whose ``hclk`` flops hold no flop with a reset borrows one from another chain, so that it still ends on a flop with a reset

Port budgets at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~

The outside delays are the specification's, in nanoseconds, so the inside share shrinks by the period's change less the uncertainty's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Path
     - Inside at 8.695 ns
     - Inside at 8.0 ns
   * - ``rx_`` in and out
     - 4.9 ns
     - 4.26 ns
   * - ``syn_strobe`` and ``syn_ready`` in
     - 4.0 ns
     - 3.36 ns
   * - ``syn_word``, ``syn_valid`` out
     - 3.7 ns
     - 3.06 ns
   * - ``dop_tready`` in
     - 4.5 ns
     - 3.86 ns
   * - ``dop_tdata``, ``dop_tvalid`` out
     - 4.9 ns
     - 4.26 ns
   * - ``ahb_`` in and out, ``irq``
     - 5.8 ns
     - 5.8 ns

Clock ratio and resets
~~~~~~~~~~~~~~~~~~~~~~

The ratio of the clocks moves from 0.696 to 0.640. The crossings count in cycles of the receiving clock and keep their bounds. The minimum reset lengths of the base follow at the grade's periods: ``rst_n`` must be low for 37.5 + 12.5 - 8.0 = 42.0 ns and ``hresetn`` for 3 x 8.0 + 8.0 = 32.0 ns, so the base's 50 ns (4 ``hclk`` periods, 6.25 ``clk`` periods) still covers both. The testbench scales ``hclk`` with ``clk`` (``hclk_period_ns = 12.5 * period_ns / 8.695``), so the grade's bench runs at ``+period_ns=8.0`` keep the base's ratio with ``hclk`` at 11.5 ns, and do not exercise the grade's own ratio. A copy of the bench with ``hclk`` held at 12.5 ns was run at ``+period_ns=8.0`` outside the sign-off runs (run record Speed grade 1).
