Sensing filter
==============

The sensing filter ``csc_sense`` takes one receive channel's I/Q samples, filters and decimates them by 4 with a 48-tap linear-phase low-pass filter, and sums the squared magnitude of the decimated outputs over each dwell. A dwell whose energy exceeds the threshold sets its bin's bit in the slot word, and the slot word goes to the track map once 64 dwells are done. The unit is placed in the west strip beside the ``rx_`` pins.

The unit contains three modules. ``csc_sense`` holds the port registers, the sample and output counters, the squarer, the energy accumulator and the slot word. ``csc_fir`` holds the delay line and the multiply-accumulate. ``csc_csa_tree`` is the carry-save adder tree that both use.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - gated unit clock, open during listen windows
   * - ``clk_free``
     - in
     - 1
     - ungated core clock, clocks only the ``rx_`` port registers and ``rx_tready``
   * - ``rst_n``
     - in
     - 1
     - ``core_rst_n``
   * - ``rx_tdata``
     - in
     - 32
     - [15:0] I, [31:16] Q, two's complement
   * - ``rx_tvalid``
     - in
     - 1
     - sample offered
   * - ``rx_tready``
     - out
     - 1
     - 0 in reset and in the cycle after each transfer, 1 otherwise
   * - ``window_start``
     - in
     - 1
     - one-cycle pulse at the listen strobe
   * - ``rx_latency``
     - in
     - 12
     - ``RX_LATENCY``, samples skipped after the strobe
   * - ``dwell``, ``settle``
     - in
     - 8, 8
     - ``DWELL_CFG`` fields
   * - ``slots``
     - in
     - 10
     - ``SLOTS``, slots per window
   * - ``threshold``
     - in
     - 32
     - ``THRESHOLD``
   * - ``window_busy``
     - out
     - 1
     - window in progress
   * - ``slot_valid``
     - out
     - 1
     - one-cycle pulse, a slot word is ready
   * - ``slot_index``
     - out
     - 9
     - slot number within the window, valid with ``slot_valid``
   * - ``slot_word``
     - out
     - 64
     - bit b set when bin b hit, valid with ``slot_valid``

Input port and clocking
-----------------------

``rx_tdata`` and ``rx_tvalid`` go straight into registers clocked by ``clk_free``. ``rx_tready`` is a flop on ``clk_free`` with ``rst_n`` as asynchronous reset. A sample is transferred at a ``clk_free`` edge where ``rx_tvalid`` and ``rx_tready`` are both 1. ``rx_tready`` becomes 1 at the first edge after reset release, so a sample offered at that edge is not transferred. After that it is 0 for exactly the cycle that follows each transfer and 1 in every other cycle, inside and outside windows, so samples outside a window are accepted and dropped. A second flop holds the ``rx_tready`` value of the previous cycle and qualifies the registered ``rx_tvalid``.

The multiply-accumulate needs 8 cycles for each group of 4 samples, so the filter takes at most one sample every two cycles, and ``rx_tready`` enforces that rate. A source that holds ``rx_tvalid`` high is served every second cycle. A source that leaves at least one cycle without ``rx_tvalid`` after each transfer never sees ``rx_tready`` low. To drop ``rx_tready`` in the very next cycle, ``rx_tvalid`` passes one gate (an inverted AND with ``rx_tready``) before the ``rx_tready`` flop. That fits the 4.9 ns that the ``rx_`` inputs leave inside the block, and it is the one ``rx_`` input with logic before its first flop. The random case of the unit testbench offers some samples back to back.

The rest of the unit runs on the gated ``clk``. The sample and its valid flag are registered once more on ``clk`` in the cycle after the transfer, so that every enable of the delay line starts at a flop of the gated clock and synthesis can turn the enables into clock gates. The gate must therefore be open from the ``window_start`` cycle until ``window_busy`` falls. A sample whose cycle after transfer falls in a closed gate is lost, which is harmless outside windows.

Sample counting
---------------

A window takes the samples transferred in the ``window_start`` cycle and after it. At ``window_start`` the unit clears the delay line, loads the skip counter with ``RX_LATENCY``, and captures ``dwell``, ``settle`` and ``SLOTS`` for the whole window. Every sample of the window enters the delay line, including the skipped ones. With samples numbered n = 0, 1, ... from the window start and L = ``RX_LATENCY``, decimated output j is computed from samples L + 4j + 3 back to L + 4j - 44. Samples before the window start count as zero.

Output j belongs to dwell d = j div ``dwell`` and to position j mod ``dwell`` within it. Dwell d is bin d mod 64 of slot d div 64. Positions from ``settle`` up are counted into the dwell energy. The window ends after the last output of slot ``SLOTS`` - 1. Later samples are dropped until the next ``window_start``.

A ``window_start`` during a window abandons it. Outputs and slot words still in the pipeline are discarded, and counting starts again. ``dwell`` = 0 counts as 256 outputs and ``SLOTS`` = 0 as 512 slots. With ``settle`` not less than ``dwell`` no output is counted, every energy is 0 and no bit is set.

Filter delay, settle rule and minimum dwell
--------------------------------------------

The filter spans 48 samples, which is 12 outputs, and its group delay is 23.5 samples, or 5.875 outputs. Output j of a dwell that starts with output j0 reaches back to sample L + 4j0 + 4(j - j0) - 44, so every output at position 11 or later sees only samples of its own dwell. A ``settle`` of 11 or more keeps the previous bin out of the energy entirely. The reset value of 12 leaves one output of margin for receive-path latency that ``RX_LATENCY`` does not cover. With a smaller ``settle`` the outputs at positions below 11 carry a little of the previous bin, weighted by the filter's outer taps.

The minimum dwell of 3 outputs is set by the track map, not by this unit. At one sample every two cycles a slot lasts 512 x ``dwell`` cycles. A slot in which all 64 bins hit costs the voter 1,024 port cycles per bank, plus one cycle in 16 for the bus, about 1,092 cycles. A dwell of 3 gives 1,536 cycles, and a dwell of 2 only 1,024.

Filter design
-------------

The filter is a weighted least-squares, even-length linear-phase low-pass design at the input rate fs. Its passband reaches 0.04 fs and its stopband starts at 0.125 fs, the Nyquist frequency of the decimated output, so no stopband signal aliases into the output band. The stopband has ten times the weight of the passband. The script ``model/csc_model/fir_design.py`` derives the taps, quantizes them and prints the constants that ``rtl/csc_fir.sv`` and ``model/csc_model/sense.py`` hold.

The coefficients are rounded to 13 fraction bits, and the centre tap is trimmed so that the taps sum to exactly 8,192, a DC gain of 1. Twelve fraction bits give 57.9 dB of stopband attenuation and do not meet the 60 dB target. Thirteen give the figures below.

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

The 24 distinct coefficients h0 to h23 (h47-k = hk, in units of 2^-13, h0 the outermost tap) are: -1, -4, -7, -9, -8, -2, 10, 27, 44, 53, 46, 15, -38, -106, -169, -201, -174, -69, 121, 382, 681, 972, 1203, 1330.

Multiply-accumulate
-------------------

The filter is built as one faithfully rounded truncated multiple-constant multiply-accumulate, after "Low Power FIR Filter Design Using Truncated Multiplier", sections IV and V. All partial-product bits of an output go into one carry-save matrix with a single carry-propagate adder at the end. Bits of low weight are deleted, and a constant compensates for them so that the result stays within one unit of the last place. The carry-save form follows the comparison of adders in "Design and Analysis of Efficient Adder for Reconfigurable FIR Filter".

The delay line holds 48 samples of 32 bits. Samples are collected in a three-sample staging register, and the fourth sample of each group shifts the line by four positions at once. The line then stays still for the 8 cycles in which the output is computed. Instead of clearing 1,536 flops at the window start, taps at or beyond the count of samples received in the window read as zero.

I and Q have a multiply-accumulate each. In each of the 8 cycles, three pre-adders form the 17-bit sums of symmetric tap pairs (k, 47 - k), and three Booth multipliers take them with the pairs' coefficients. The 24 pairs are sorted by coefficient magnitude and given to the three multipliers in groups of eight, so each multiplier needs only the radix-4 Booth digits of its largest coefficient. This is the non-uniform word length of the cited design applied to a shared multiplier.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 14 12

   * - Multiplier
     - Pairs k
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
     - 201
     - 4
     - 6
   * - 2
     - 14, 15, 16, 19, 20, 21, 22, 23
     - 1330
     - 6
     - 6

Columns are counted in units of 2^-13 input steps. Booth row i of a multiplier holds the 18-bit value m, which is 0, x or 2x of the pair sum x, inverted when the digit is negative and with its top bit inverted, placed at column 2i. The negate bit of row i sits at column 2i. Inverting the top bit replaces sign extension by a constant of -2^17 x 4^i per row. The partial-product bits below a multiplier's cut column are deleted. The accumulator is a carry-save pair of 25 bits (columns 5 to 29) that starts each output from the constant 0x24100F80. The constant holds the sign constants of all rows over the 8 cycles, modulo 2^30, plus the compensation and the rounding half unit.

A row with its least significant column below the cut loses at most 2^cut. Over an output that is 8 x (3 x 32 + 3 x 64 + 3 x 64) = 3,840 units, and the compensation adds 1,920, half of it. The output keeps columns 12 to 29, so it is an 18-bit two's complement value in units of half an input step, and the half unit of 2,048 rounds it. The error against the exact sum with the quantized coefficients is then at most 1,920 + 2,048 = 3,968 units, less than the 4,096 units of one output step. The output is faithfully rounded. Because the taps' magnitudes sum to 1.38, every output lies within plus or minus 90,500 half steps, so the 18-bit range is never exceeded. The extra fraction bit is kept because decimation lowers the input's quantization noise below one input step.

The partial products, deletion, constant and rounding are computed exactly this way by the model, so model and RTL agree bit for bit. The model's tests also check the faithful rounding bound against the exact sum.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - read
     - select six taps by cycle, zero taps outside the window, pre-add the pairs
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

A sample transferred at clock edge e that ends a group gives its output at edge e + 12, and when that output ends a slot ``slot_valid`` is high in the cycle after edge e + 18 (the unit testbench measures this).

Dwell energy and threshold
--------------------------

The power of an output is p = I^2 + Q^2, with I and Q in half input steps. The dwell energy E is 40 bits wide and unsigned. It is set to 0 at the first output of each dwell, and every counted output adds its I^2 and then its Q^2. E saturates at 2^40 - 1, so it is the sum of the counted powers or 2^40 - 1, whichever is smaller. Saturation can occur: a full-scale DC input gives a power of 8.6 x 10^9 per output, which reaches 2^40 after 128 outputs.

The register holds E as two 20-bit halves and the carry between them, which enters the upper half with the next addition. Every carry chain is then 21 bits long. A carry out of the top sets a flag that stays set for the rest of the dwell and counts as a saturated energy. The cycle after the last addition of a dwell adds the pending carry in, and the compare follows one cycle later.

After the last output of a dwell, the bin's bit is set when E > {``THRESHOLD``, 8'b0}, a strict compare of two 40-bit unsigned values. ``THRESHOLD`` is read at that moment, so a write takes effect from the next dwell that ends.

Slot word and window end
------------------------

The slot word is a 64-bit shift register that takes each dwell's bit at its top, so after 64 dwells bit b holds bin b. ``slot_valid`` is high for one cycle when the word is complete, with ``slot_index`` counting slots from 0 in the window. Both ``slot_word`` and ``slot_index`` stay unchanged for at least the 23 cycles that follow, until the next dwell ends.

``window_busy`` rises in the cycle after ``window_start`` and falls in the cycle after the ``slot_valid`` of slot ``SLOTS`` - 1. It is therefore still high while the last slot word is offered. After reset it is 0, as are ``slot_valid`` and ``slot_index``. ``slot_word`` is not reset and is defined only with ``slot_valid``.

Size
----

The unit was synthesized on its own with the IHP slow library, once by the generic open flow without clock gates and once by the project's synthesis script, which turns register enables into clock gates. The delay line and its staging register hold 1,632 of the flops. Without gates each of them has a hold multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis
     - Cells
     - Flops
     - Flops behind gates
   * - generic, no clock gates
     - 11,404
     - 2,239
     - none
   * - project script, inferred gates
     - 9,525
     - 2,256
     - 1,890 (84%), 317 gates

The second netlist has a cell area of 187,526 um2. Its timing estimate meets the 8.695 ns period with 0.04 ns to spare, while the path report with the 5% late derate still shows up to 0.53 ns of negative slack on the energy halves and the pre-adders. Built against a 7.8 ns period, those paths arrive within the 8.695 ns period, so they close when synthesis is asked for speed.
