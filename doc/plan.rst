Blandford-CSC specification
===========================

Blandford-CSC chooses the chirp sequence of a 77 GHz FMCW radar so that it avoids the interferers that the radar hears. In listen windows it filters one receive channel, marks the time slots and frequency bins that hold energy, and votes each mark into a map of interferer tracks. In the gap between frames it scores 2,048 candidate sequences against the strongest tracks and keeps the best. During the frame it plays the chirp table through the synthesizer and reports each chirp's jitter, offset and phase to Doppler processing.

The block is the flat module ``csc`` in IHP SG13G2. It runs its engine on ``clk`` at 115 MHz and its AHB-Lite slave on ``hclk`` at 80 MHz, and holds eight single-port SRAM macros. Ports, registers and the outcome of requests that meet on one resource are specified in :doc:`interface`. The review of this plan is kept in :doc:`design_review`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - sensing filter
     - ``csc_sense``
     - 48-tap symmetric decimate-by-4 FIR on I and Q, squared magnitude, dwell energy, threshold, slot word
   * - track map
     - ``csc_trackmap``
     - hit image, voting into four banks of track counters, frame halving, peak pass, sorted track list
   * - candidate search
     - ``csc_search``, ``csc_lane``
     - candidate generator with LFSR jitter, broadcast, ``LANES`` scoring lanes, score adder tree, best compare-and-select, reciprocal loader
   * - ramp sequencer
     - ``csc_ramp``
     - ping-pong chirp tables, phase accumulation, synthesizer word, Doppler record FIFO
   * - bus and registers
     - ``csc_ahb``, ``csc_regs``
     - AHB-Lite slave on ``hclk``, four-phase request and acknowledge crossing, core registers and memory ports
   * - frame control
     - ``csc_frame``
     - frame and gap sequencing, unit clock-gate enables, status
   * - wrappers
     - ``csc_sram_*``, ``csc_clock_gate``, ``csc_sync``, ``csc_reset_sync``
     - SRAM macros with tie-offs and read capture register, integrated clock gate, two-flop synchronizers

The number of scoring lanes is the parameter ``LANES``. Each lane scores one track, so ``LANES`` is also the length of the track list. The search rate is one candidate per cycle at any lane count.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Instance
     - Macro
     - Contents
   * - ``u_hit``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - hit image, one word per slot, one bit per bin
   * - ``u_map0`` to ``u_map3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - track counters, one word per start slot, one byte per slope class
   * - ``u_recip``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - reciprocals of slope differences, written by software
   * - ``u_chirp0``, ``u_chirp1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ping-pong chirp tables

At the slow corner the clock-to-output of the 512x64 macro is 6.4 to 6.7 ns against an 8.695 ns period. Read data therefore goes only into a capture register inside the wrapper, and every read has a latency of two cycles. ``A_DLY`` is tied high and the BIST inputs are tied low. The macros are not cleared by reset. The track map is zeroed by a clear pass after every core reset, before the first vote.

Geometry and number formats
---------------------------

Time is counted in slots. A slot is one staircase of the receive LO through the 64 frequency bins of a listen window. Frequency is counted in bins. A track of slope class ``k`` lies on the line ``b = sigma_k * (t - t0)``, so it passes bin 0 at its start slot ``t0``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Quantity
     - Format
     - Use
   * - ``CLASS_COEF[k]``
     - signed Q6.4
     - slots per bin, for voting
   * - ``CLASS_SLOPE[k]``
     - signed Q4.8
     - bins per slot, for scoring
   * - ``CENTER[c]``
     - unsigned Q6.4
     - candidate frequency at chirp start, in bins
   * - ``SLOPE[s]``
     - signed Q4.8
     - candidate chirp slope, in bins per slot
   * - ``OFFSET[o]``
     - unsigned Q9.4
     - candidate chirp start, in slots
   * - reciprocal ``R``
     - signed Q8.7
     - ``1/(sigma_k - sigma_s)`` in slots per bin; 0x8000 marks a parallel pair
   * - ``RX_BANDWIDTH`` (``W``)
     - unsigned Q6.4
     - receive bandwidth, in bins
   * - ``CHIRP_ACTIVE`` (``A``)
     - unsigned Q9.4
     - length of the chirp's active window, in slots

A hit in slot ``t`` and bin ``b`` votes for class ``k`` at ``t0 = t - ((b * CLASS_COEF[k] + 8) >>> 4)``. A vote whose start slot falls outside 0 to 511 is dropped.

For a candidate with indices ``(s, c, o)`` and LFSR state ``L``, the chirp starts at ``ts = OFFSET[o] + L[3:0]`` (Q9.4). A lane that holds a track ``(k, t0, count)`` computes, in integer arithmetic with arithmetic (flooring) shifts:

.. code-block:: text

   dt = ts - (t0 << 4)
   d0 = ((CLASS_SLOPE[k] * dt) >>> 8) - CENTER[c]
   parallel pair:  collide = |d0| <= W
   otherwise:      tx = -((d0 * R) >>> 7)
                   hw = (|R| * W) >> 7
                   collide = (tx + hw >= 0) and (tx - hw <= A)
   lane score = count if the track is valid and collide, else 0

``d0`` is the frequency offset of the track at chirp start, ``tx`` the crossing time relative to chirp start, and ``hw`` the half-width of the interval in which the track lies within the receive bandwidth. The candidate score is the sum of the lane scores. The candidate with the lowest score among those inside the band and slope limits wins, and the first one found wins a tie.

Frame sequence
--------------

A frame is the chirp table played from entry 0 to entry ``FRAME_CFG.last``. Every chirp begins with a one-cycle ``syn_strobe`` from the synthesizer. The strobe of entry 0 starts a frame while ``CTRL.run`` is set. At a frame start the sequencer swaps the chirp tables if a swap was requested, and puts the last finished search result in force.

A table entry marked as listen opens a listen window. The synthesizer steps the receive LO through the 64 bins, one bin per dwell, and repeats the staircase once per slot for ``SLOTS`` slots. The sensing filter clears its delay line at the window start, skips ``RX_LATENCY`` input samples, and then counts decimated outputs, so each output belongs to a known bin and slot. The filter spans 12 decimated outputs, so the first outputs of each dwell mix two bins. The first ``settle`` outputs of a dwell are left out of its energy. A dwell holds ``dwell`` outputs, at least 3 and more than ``settle``. A dwell whose energy exceeds the threshold sets its bin's bit, and the slot word is written to the hit image at the end of the slot.

The voter takes each finished slot word and votes every set bit into the four map banks, which work in parallel. A vote is a read and a byte-masked write of a single-port macro, so a hit costs 16 port cycles per bank. With dwells of at least 3 outputs a slot lasts at least 1,536 cycles, and a slot of 64 hits needs 1,024 port cycles plus the bus slots, so voting keeps pace with any window. At most one slot of votes drains after the window ends.

The gap begins once the strobe of the frame's last entry has been taken, no window is open and no vote is pending. The peak pass then reads every word of the four banks, writes it back halved, and offers every qualifying counter to the track list. The candidate search follows the pass when ``CTRL.search_en`` is set.

.. list-table:: Cycle budgets
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Core cycles
     - Basis
   * - one slot of a listen window
     - 512 x ``dwell``
     - 64 dwells of ``dwell`` outputs, 4 samples per output, one sample per two cycles
   * - votes of one slot, every bin hit
     - 1,092
     - 64 hits x 16 port cycles, plus one bus cycle in 16
   * - clear pass after reset
     - 546
     - 512 writes per bank, plus one bus cycle in 16
   * - peak pass, no pause
     - 1,092
     - read and write-back of 512 words per bank, plus one bus cycle in 16
   * - candidate search
     - at most 2,100
     - 2,048 candidates, the first reciprocal load and the pipeline depth
   * - ``syn_strobe`` to ``syn_valid``
     - at most 6
     - the next word is precomputed before its strobe

A search that has not finished when the next frame starts is abandoned. The previous result stays in force, and the overrun is counted and flagged.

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

The only crossings are the four-phase request and acknowledge handshake with its held address, write data, read data and response, the interrupt level, and each domain's view of the other's reset. Every crossing ends in a two-flop synchronizer or is qualified by one, and is bounded by ``set_max_delay`` of 8 ns with its hold check removed. No clock groups are used.

The core clock tree has one root near the centre of the flop mass. The unit clock gates of the sensing filter, track map, search and sequencer sit one level below the root. Each gate has an enable flop beside it, clocked as a balanced leaf of the ungated tree and set one cycle ahead of need, so the enable path holds no logic and reaches the gate about 5 ns before its setup edge. The macros' clock pins are balanced with their capture registers. Insertion delay must stay within 2.7 ns and skew within 0.6 ns at the slow corner.

In standby the clocks run, but no window or search is active. Only frame control, the AHB side and the tree above the unit gates then toggle. Standby standard-cell power must be at most 15% of the power at full load, and at least 90% of the flops must sit behind clock gates.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the AHB domain. Both are asserted asynchronously. ``rst_n`` is released through a two-flop synchronizer. ``hresetn`` is released synchronously to ``hclk`` by the fabric, as AHB requires, and resets the AHB-side registers directly, so an access in the first ``hclk`` cycle after its release is served.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - 50 ns (4 cycles of ``hclk``)
     - The engine, the core registers and the core side of the handshake return to their reset state. An AHB transfer waiting on the core ends with an ERROR response and the AHB side drops its request. Every access gets ERROR while the core is in reset. After release the core takes no request until it has seen the request level low, so a request from before the reset is never performed.
   * - ``hresetn``
     - 50 ns (4 cycles of ``hclk``)
     - The AHB side returns to idle with ``ahb_hreadyout`` high. The engine keeps running. The core completes an access in progress without performing it twice, and never acknowledges it. A request made after the release is served normally.

The minimum length covers the two-flop view of the reset in the other domain and one handshake step in the slower clock. No port accepts a transfer while the logic behind it is in reset: ``rx_tready`` and ``ahb_hreadyout`` are held as :doc:`interface` states, and ``syn_valid`` and ``dop_tvalid`` are low.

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
     - both 25 MHz, in phase
     - ``scan_en`` = 1, ``test_mode`` = 1

In ``shift`` mode the clock gates are forced open through their test input, and the reset synchronizer is bypassed, so the reset ports control every flop. Every flop is replaced by its scan twin after the floorplan. The flops are stitched by location into eight chains, balanced to within one flop, between ``scan_in[i]`` and ``scan_out[i]``. A chain holds one clock domain, or changes domain once behind a lockup latch. No chain ends on the first stage of a synchronizer. Scan ports are timed at 30% of the shift period.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is high. Its free area, the core less the macros, is twice the standard-cell area of the scan netlist at floorplan, which gives a starting utilization of 50%. The eight macros cover 920,339 um2:

.. list-table::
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

With a cell area ``S``, the core area is ``920,339 + 2S`` um2, its height ``H = sqrt((920,339 + 2S)/1.5)`` and its width ``1.5H``. The macro column stacks the five 512x64 macros with three channels of ``(H - 956.7)/3`` each, which must be at least 60 um. That holds for a core of 1,137 um or more, which needs ``S`` of at least about 510,000 um2. A shorter core needs another arrangement, reviewed before it is built.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Region
     - Place
     - Contents
   * - west strip
     - x 0 to 200 um
     - sensing filter, ``rx_`` and scan pins
   * - macro column
     - x 200 to 984.5 um
     - ``u_map0`` and ``u_map1`` facing one channel, ``u_map2`` and ``u_map3`` facing another, ``u_hit`` at the south edge with its own channel, voter, bank ports and peak pass in the channels
   * - lane field
     - east of the column, mid-height
     - candidate generator, broadcast, lanes, adder tree and best select, ``u_recip`` on its west side
   * - south-east
     - below the lane field
     - ``u_chirp0`` and ``u_chirp1`` facing a shared channel, ramp sequencer, ``syn_`` pins on the south edge, ``dop_`` pins on the east edge
   * - north-east
     - under the north edge
     - AHB slave, registers, ``ahb_``, ``irq``, clock and reset pins

The SRAM pins lie on Metal2 along the bottom edge, so each macro is placed R0 (pins down) or MX (pins up), facing its logic. The channels are covered by soft blockages against filler logic, and the lanes never sit in them.

The east neighbour may later take a full-height strip of 9% of the free area from the east edge. The base outline therefore keeps every macro and every north and south pin at least 20 um west of that strip, so that the narrower revision keeps them in place.

Power grid
----------

Signals route on Metal1 to Metal5. The grid is made of Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, and the TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the top level and is not used. Metal5 straps cross the Metal4 supply pins of the SRAMs in a macro grid. The static IR drop must stay within 3% of the supply on each rail.

Timing budget
-------------

Every port budget counts from the mean clock arrival at the port registers. Every input and output has a register beside its pin with no logic between, with two exceptions. The AHB address phase is decoded from the pins, and ``syn_ready`` and ``dop_tready`` drive the hold select of their output registers directly.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Path
     - Outside
     - Inside
     - Note
   * - ``rx_`` in and out
     - 3.5 ns
     - 4.9 ns
     - to or from the first flop
   * - ``syn_strobe`` in
     - 4.4 ns
     - 4.0 ns
     - to its pin register
   * - ``syn_ready`` in
     - 4.4 ns
     - 4.0 ns
     - to the 65 flops of the output stage
   * - ``syn_word``, ``syn_valid`` out
     - 4.7 ns
     - 3.7 ns
     - flops within about 300 um of the pins
   * - ``dop_tready`` in
     - 3.9 ns
     - 4.5 ns
     - to the 65 flops of the output stage
   * - ``dop_tdata``, ``dop_tvalid`` out
     - 3.5 ns
     - 4.9 ns
     - flops within about 300 um of the pins
   * - ``ahb_`` and ``irq``
     - 6.3 ns
     - 5.8 ns
     - 12.5 ns period less 0.375 ns uncertainty
   * - 512x64 macro read
     - 
     - 1.0 to 1.3 ns
     - to the capture register, with derate and scan-flop setup

The inside figures are the period less the setup uncertainty and the outside delay.
